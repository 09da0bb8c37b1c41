"""Host software for the four-port AXI transaction breakpoint pod."""

__version__ = "3.0.0"
