# Clock targets of the host bridge's out-of-context run, in MHz
import os

ctx.addClock("clk", float(os.environ.get("CLK_MHZ", "100")))
ctx.addClock("usb_clk", float(os.environ.get("USB_MHZ", "80")))
