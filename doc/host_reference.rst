Host software reference
=======================

The host software is one Python package, ``reunion_pod``, with one command, ``pod``.
It speaks the host packet protocol of the Interface page to the pod, either through
the board's FT232H or through a TCP socket into the top-level testbench, where a DPI
bridge stands in for the FT232H's USB side. Everything the package knows about the pod
comes from the Interface page and the specification, and where those leave a choice
to the host, the choice is made here and marked as the host's.

The package is layered. A transport moves bytes, the protocol layer turns the four
commands into Python calls, the register map names every register, and the settings,
readout and flash modules use those to do the work of the command line. Each layer
builds on the ones below it and on nothing else, so the protocol's tests can run
against a byte-level fake device and the command line's tests against the testbench.

Package layout
--------------

The package lives in ``host/`` at the top of the repository and installs with
``pip install ./host``. It needs Python 3.11, which has ``tomllib`` in its standard
library. The only other dependency is ``pyftdi`` (0.57 or later), and only the hardware
transport uses it. It is declared as the optional extra ``hardware``
(``pip install './host[hardware]'``) and imported when a hardware transport is opened,
so the package installs and runs on the simulation transport without it. The build
backend is setuptools, and ``pyproject.toml`` declares the console script
``pod = "reunion_pod.cli:main"``.

.. list-table:: Modules of ``reunion_pod``
   :header-rows: 1

   * - Module
     - Owns
   * - ``errors``
     - every exception class of the package and its exit code
   * - ``transport``
     - the transport base class, the simulation and hardware transports, their
       default time-outs, and the choice of transport from the options
   * - ``protocol``
     - the class ``Pod``: the four commands, batches, block read splitting, response
       checks, resynchronization and the ``ID`` and ``VERSION`` check
   * - ``registers``
     - the register map: names, addresses, access, fields and reset values
   * - ``settings``
     - reading the settings file, the limit checks, the register image and the load
       sequence
   * - ``readout``
     - reading status, breakpoint log, histories, latency statistics, histograms and
       trace, each with its precondition
   * - ``decoders``
     - decoding words into records, with no I/O, and the JSON lines and CSV writers
   * - ``flash``
     - the SPI command sequences of a flash update
   * - ``cli``
     - the ``pod`` command: options, choice of transport, output and exit codes
   * - ``__main__``
     - ``python -m reunion_pod``, the same as ``pod``

The package's tests sit in ``tests/host/``, beside the project's other unit tests.
Settings files and other inputs that the tests use are written by the project and go
in ``tests/cases/host/``.

Transports
----------

Every transport is a subclass of ``transport.Transport`` and is a context manager
whose exit calls ``close()``. Only one client can use the pod at a time.

.. list-table:: Transport interface
   :header-rows: 1

   * - Member
     - Meaning
   * - ``name: str``
     - for messages, such as ``sim 127.0.0.1:7301`` or the FTDI URL
   * - ``defaults: Timeouts``
     - the transport's default time-outs (table below)
   * - ``write(data: bytes) -> None``
     - hands every byte to the link in order, or raises ``TransportError``. It may
       block while the FT232H or the socket is full, for at most the response
       time-out, and then raises ``TransportError``
   * - ``read(count: int, timeout: float) -> bytes``
     - returns as soon as ``count`` bytes have arrived, or when ``timeout`` seconds
       have passed since the call, with the bytes that arrived, 0 to ``count`` of
       them. It never returns more than ``count``, and later bytes stay buffered for
       the next call. A ``timeout`` of 0 returns what is already buffered. A short read is
       not an error at this level, and a closed connection raises ``TransportError``
   * - ``drain(quiet_time: float, limit: float) -> int``
     - discards incoming bytes until none has arrived for ``quiet_time`` seconds and
       returns the number discarded. If bytes still arrive ``limit`` seconds after the
       call, it raises ``ResyncError``
   * - ``close() -> None``
     - releases the connection or the USB interface; a second call does nothing

Time-outs are in wall-clock seconds. The testbench runs far slower than the pod, 11 to
16 µs of pod time a wall second (Simulation transport, section Time), so the simulation
transport has defaults of its own. Each is the pod time its wait can take, divided by a
floor of 2 µs of pod time a wall second, so that a loaded machine slows a test down
without failing it. The flash model's sector erase (450 µs in the testbench) gives
``flash_erase`` 600 s, and a settle window of 4,096 prototype cycles at 1 MHz (4.1 ms)
gives ``settle`` 3,600 s. The response time-out bounds the silence inside an answer,
not the answer, so a block that streams for minutes of wall time (a history of 10,240
words takes 1.23 ms of pod time, about 80 s) stays within 60 s. The hardware figures
are the host's choice and have not been tried on a board.

.. list-table:: ``Timeouts`` fields and defaults (seconds)
   :header-rows: 1

   * - Field
     - Use
     - Hardware
     - Simulation
     - Option
   * - ``response``
     - longest wait for the next byte of a response
     - 1
     - 60
     - ``--timeout``
   * - ``drain_quiet``
     - quiet time that ends a drain
     - 0.05
     - 2
     -
   * - ``drain_limit``
     - longest drain
     - 10
     - 600
     -
   * - ``nop_answer``
     - wait for the first byte after a resynchronizing no-operation
     - 0.2
     - 10
     -
   * - ``poll_interval``
     - pause between two reads of a polled status bit
     - 0.01
     - 0.2
     -
   * - ``holdoff``
     - wait for the user-table hold-off after a load
     - 1
     - 60
     -
   * - ``settle``
     - wait for flushed ports to resume hits after a load
     - 30
     - 3,600
     - ``pod load --settle-timeout``
   * - ``freeze``
     - wait for a port's history to freeze, or for the trace to stop
     - 1
     - 60
     -
   * - ``capture``
     - ``pod wait``
     - 600
     - 3,600
     - ``pod wait --timeout``
   * - ``flash_erase``
     - one sector erase
     - 1
     - 600
     -
   * - ``flash_program``
     - one page program
     - 0.05
     - 10
     -
   * - ``connect``
     - opening the connection
     - 5
     - 10
     -

``resync_attempts``, a field of ``Timeouts`` as well, is 16 on both transports. A
polled wait reads its status once more after its time-out has passed, so a late poll
cannot report a time-out for a condition that already holds.

Simulation transport
~~~~~~~~~~~~~~~~~~~~

``SimulationTransport(host, port)`` opens one TCP connection to the bridge, which
listens on 127.0.0.1, so ``host`` is normally ``127.0.0.1``. The connection carries the
FT232H byte stream in both directions as raw bytes, with no framing. A byte sent by
the host is a byte that the FT232H hands to the pod, and a byte received is one that
the pod wrote to the FT232H. The transport sets ``TCP_NODELAY``. A refused or failed
connection, and an end of stream while reading (the testbench has ended), raise
``TransportError``.

Tests that steer the testbench itself use the bridge's separate control connection,
described on the bridge's own page (Host simulation transport). The ``pod`` command
never opens it.

Hardware transport
~~~~~~~~~~~~~~~~~~

``HardwareTransport(url)`` opens the FT232H with ``pyftdi`` from an FTDI URL, by default
``ftdi://ftdi:232h/1``. On opening it resets the device, sets the latency timer to 1 ms,
selects the single-channel synchronous 245 FIFO mode (``Ftdi.BitMode.SYNCFF``, mode
``0x40``) and purges both FT232H buffers. The board's FT232H EEPROM must already select
the 245 FIFO interface, and the package does not program it. ``drain()`` purges both
buffers before it starts to read, as the Host bridge page asks after a reset (section
Resets). ``close()`` returns the device to its reset bit mode. A missing ``pyftdi``, no
device at the URL, or a USB error raises ``TransportError``.

Choice of transport
~~~~~~~~~~~~~~~~~~~

``--sim HOST:PORT`` selects the simulation transport and ``--url URL`` the hardware
transport, and giving both is a usage error. With neither, the environment variable
``POD_SIM`` (``HOST:PORT``) selects the simulation transport, and otherwise the
hardware transport opens the default URL.

Protocol layer
--------------

``protocol.Pod(transport, timeout=None)`` wraps a transport. ``timeout`` replaces the
transport's response time-out. Multi-byte fields are little endian, as the Interface
page says (section Host packet protocol).

.. list-table:: Commands
   :header-rows: 1

   * - Call
     - Bytes sent
     - Answer checked
     - Returns
   * - ``write_register(address, value)``
     - ``0x01``, address (2), value (4)
     - ``0x81``
     - ``None``
   * - ``read_register(address)``
     - ``0x02``, address (2)
     - ``0x82``, data (4)
     - ``int``
   * - ``block_read(space, start, count)``
     - ``0x03``, space (1), start word (4), word count (2), once per piece
     - ``0x83``, then 4 bytes per word
     - ``list[int]`` of ``count`` words
   * - ``no_operation()``
     - ``0x04``
     - ``0x84``
     - ``None``

Arguments outside ``0 <= address <= 0xFFFF``, ``0 <= value < 2**32``,
``0 <= space <= 255``, ``0 <= start`` and ``start + count <= 2**32`` raise
``ValueError`` before anything is sent.

A block read is split into pieces of at most 65,536 words, each sent only after the
answer to the one before it has arrived in full. A piece of 65,536 words sends a count
of 0. A count of 0 sends nothing and returns an empty list. For example,
``block_read(9, 0, 200000)`` sends the pieces (9, 0, 65536), (9, 65536, 65536),
(9, 131072, 65536) and (9, 196608, 3392).

Response checks
~~~~~~~~~~~~~~~

Each answer is read in two steps.

#. The first byte must be the command's opcode plus ``0x80``. A ``0xFF`` means that the
   pod took a byte as an unknown opcode, and any other byte is out of step. Both raise
   ``BadOpcode``.
#. The rest is read with repeated ``read(remaining, response)`` calls. A call that
   returns no byte at all raises ``ResponseTimeout``. The time-out is therefore the
   longest silence within an answer, not a limit on the whole answer, because a trace
   block flows only as fast as the SDRAM controller streams it.

After any ``ProtocolError`` the ``Pod`` counts itself out of step, and its next command
resynchronizes first. If that fails, the command raises ``ResyncError``.

Batches
~~~~~~~

``Pod.batch(window=512)`` returns a context manager with ``write_register``,
``read_register`` and ``no_operation``. Commands are sent without waiting for their
answers, in order, as long as the answers still owed come to at most ``window`` bytes
(1 for a write or a no-operation, 5 for a read). ``read_register`` returns a ``Reply``
whose ``value`` is set when the batch has ended. The block exits once every answer has
arrived and been checked. The first bad answer stops the batch, and its error names
that command. No block read is batched.

The window keeps the pod from stalling: the FT232H's transmit buffer is taken as
1 Kbyte (assumed), and while the answers owed fit in it the pod never waits to send,
so it keeps taking commands and a blocked host write cannot deadlock against an
unread answer.

Resynchronization
~~~~~~~~~~~~~~~~~

``Pod.resynchronize()`` runs at the start of every ``pod`` command, after a
``ProtocolError``, and on request. It returns the number of no-operations sent.

#. Drain: ``transport.drain(drain_quiet, drain_limit)``.
#. Send one no-operation (``0x04``) and wait up to ``nop_answer`` for a first byte. If
   none comes, the byte was taken as an operand of a cut command, and we go to the next
   attempt without a drain.
#. Once a byte has come, read on until no byte has arrived for ``drain_quiet``. The
   no-operation was answered alone if everything received from the send to the end of
   that quiet time is exactly the one byte ``0x84``. Then the link is in step and the
   call returns.
#. Otherwise (``0xFF``, an answer to a completed cut command, or ``0x84`` followed by
   more bytes) go back to step 1.

After ``resync_attempts`` (16) attempts without a lone ``0x84`` it raises
``ResyncError``. Sixteen covers the worst case, a block read cut after its opcode,
whose seven missing operand bytes take seven no-operations before the eighth can be
answered, with room for a drain after the answer of the completed command.

The completed cut command runs with ``0x04`` bytes as its missing operands. A cut
register write can therefore write a register with a value made partly of ``0x04``
bytes, and a cut block read streams up to 1,279 words (a count of ``0x04XX``) into the
next drain. When
more than one no-operation was needed, ``pod`` prints a warning that a register may
have been written and that the settings should be loaded again.

Identity
~~~~~~~~

After resynchronizing, every ``pod`` command reads ``ID`` and ``VERSION``. ``ID`` must
read ``0x42504F44`` and ``VERSION`` bits 31 to 16 must read ``0x0002``. The host
accepts any minor version in bits 15 to 0, so that an image with registers added at
new offsets still runs. Anything else raises ``PodIdentityError`` naming both values.

Errors
~~~~~~

Every exception of the package derives from ``errors.PodError``, which carries a
message and an exit code. ``cli`` prints the message to standard error after the
prefix ``pod:`` and a space, and exits with that code.

.. list-table:: Exception classes
   :header-rows: 1

   * - Class
     - Base
     - Exit
     - Carries
   * - ``UsageError``
     - ``PodError``
     - 2
     - the message
   * - ``SettingsError``
     - ``PodError``
     - 3
     - ``file``, and ``violations``, a list of (field path, message)
   * - ``ProtocolError``
     - ``PodError``
     - 4
     - ``command``, a ``protocol.Command`` (``opcode``, ``name``, ``operands``, and
       ``register``, the register name where the map knows the address, else
       ``None``), and ``received``, the bytes of the answer so far
   * - ``BadOpcode``
     - ``ProtocolError``
     - 4
     - ``opcode``, the byte received in place of the answer opcode
   * - ``ResponseTimeout``
     - ``ProtocolError``
     - 4
     - ``expected``, the answer length in bytes, and ``received``; for a block read
       also ``piece``, the piece's number from 0, and ``words``, the whole words
       received in it (both ``None`` for other commands)
   * - ``ResyncError``
     - ``ProtocolError``
     - 4
     - ``attempts``, and ``received``, the bytes of the last attempt
   * - ``PodIdentityError``
     - ``ProtocolError``
     - 4
     - ``id`` and ``version`` as read
   * - ``DecodeError``
     - ``ProtocolError``
     - 4
     - ``space``, ``index`` (the record or entry index) and ``raw`` (its words) of the
       first record of undefined kind
   * - ``ReadbackMismatch``
     - ``PodError``
     - 5
     - ``mismatches``, a list of (register name, address, written, read), empty when
       ``pod arm`` or ``pod release`` finds ``STATUS`` wrong
   * - ``WaitTimeout``
     - ``PodError``
     - 6
     - ``what`` was waited for, ``last``, the last value read (``None`` where no
       single register was polled), and ``seconds`` waited
   * - ``FlashError``
     - ``PodError``
     - 7
     - ``step`` (image, identify, erase, program, compare), ``address`` in the flash, and
       ``seen``, what was seen
   * - ``TransportError``
     - ``PodError``
     - 8
     - ``transport``, the transport name, and ``cause``
   * - ``StateError``
     - ``PodError``
     - 9
     - ``register``, the register name, ``value`` as read, and ``needed``, the state
       the command needs

A ``ValueError`` from a bad argument, or any other exception that is not a
``PodError``, is a fault of the package and exits with 1.

Register map
------------

``registers`` holds the whole register map in one table. Each row of the Interface
page's tables Global registers, Port registers and Release 2 port registers becomes
one ``Register``, with indexed rows expanded (``RANGE_BASE_LOW[0]`` to
``RANGE_BASE_LOW[17]``, ``COND_USER[0]`` to ``COND_USER[7]``, and so on). Fields are
taken from the Contents column. Nothing else in the package writes an address or a
bit position as a literal.

.. list-table:: ``Register`` and ``Field``
   :header-rows: 1

   * - Member
     - Meaning
   * - ``name``
     - the Interface's name with its index, such as ``STEP_COUNT[2]``
   * - ``scope``
     - ``global``, or ``port`` for a register of each port's block
   * - ``offset``
     - the address of a global register, the offset within the block of a port
       register
   * - ``access``
     - ``R``, ``W`` or ``RW``
   * - ``reset``
     - the reset value (4,096 for ``SETTLE``, 0 elsewhere)
   * - ``fields``
     - a tuple of ``Field(name, low, width, read_only=False)``, names in lower case
       with whole words (``stop_latch``, ``port_live``, ``user_holdoff``)
   * - ``writable``
     - the OR of the masks of the fields that are not read only
   * - ``rtl``
     - the name of the register bank's address constant, where it has one
       (``A_DEADLINES`` for ``DEADLINE_COUNT``, ``A_CAPTURE`` for ``CAPTURE_STATUS``)

``registers.address(name, port=None)`` gives the 16-bit word address, ``0x0100 +
0x100 p + offset`` for port ``p``. ``registers.by_address(address)`` gives the register
and its port, or ``None`` for an address the map does not name. ``FLASH_CONTROL`` has
its busy bit as a read-only field, so its ``writable`` is ``0x7``.

Comparison with the RTL
~~~~~~~~~~~~~~~~~~~~~~~

A test in ``tests/host/`` compares the map with the RTL in three ways, and fails if
any source file, tool or expected line is missing.

#. It parses every line of ``rtl/host/regbank.sv`` of the form
   ``localparam logic [15:0] A_NAME = 16'hXXXX;``. Each constant must be the ``rtl``
   name of exactly one global register, at that address, and every register with an
   ``rtl`` name must have its constant. The lines
   ``localparam logic [31:0] ID_VALUE = 32'h...;`` and ``VERSION_VALUE`` must give the
   values the identity check expects.
#. It parses the case arms ``8'hXX: word = ...;`` of the port register multiplexer in
   ``rtl/host/port_readout.sv``. Their offsets must be exactly the offsets of the
   map's port registers with access ``R``.
#. It compiles ``rtl/pkg/pod_pkg.sv``, ``rtl/common/sync_bit.sv`` and
   ``rtl/host/regbank.sv`` with Icarus (``iverilog -g2012``) together with a
   generated probe module that instantiates ``regbank`` unconnected and calls its own
   functions ``is_mirrored``, ``is_port_word`` and ``defined_bits`` for every address
   from ``0x0000`` to ``0x04FF``. The addresses for which ``is_mirrored`` is 1 must be
   exactly the map's ``RW`` registers other than the flash registers, with
   ``defined_bits`` equal to ``writable`` for each. The addresses for which
   ``is_port_word`` is 1 must be exactly the port ``R`` registers of ports 0 to 3.
   ``defined_bits`` of ``FLASH_CONTROL`` and ``FLASH_DATA`` must equal their
   ``writable``.

The test must be seen to fail once on a copy of the map with one address moved and
once on a copy with one field one bit wider.

Settings file
-------------

A settings file is TOML. It gives every setting a user makes, and ``pod load`` writes
all of them, so a setting the file leaves out is written with its default, not left
as it was. Integers are TOML integers (decimal, ``0x`` or ``0b``), and a boolean or a
string in their place is an error, as is any key the tables below do not name.
Prototype cycles, records and core cycles are the units of the specification.

Ports are tables ``port.p0`` to ``port.p3``. Ranges, masks and conditions are tables
keyed by their index, so ``[port.p1.range.17]`` is range 17 of port 1. Steps are an
array of tables, ``[[step]]``, in order. Here is a short file.

.. code-block:: toml

   format = 1
   post_count = 64

   [trigger_out]
   outputs = [0]
   width = 8

   [[step]]
   sources = ["p1.c0"]

   [port.p1.range.0]
   base = 0x0080000000
   limit = 0x0080000fff

   [port.p1.condition.0]
   directions = ["write"]
   ranges = [0]
   user_value = 0x0005
   user_mask = 0x000f

   [port.p1.trace]
   kinds = ["aw", "w", "b"]
   ranges = [0]
   rate = 8

.. list-table:: Top level
   :header-rows: 1

   * - Key
     - Type, unit and limits
     - Default
     - Register and bits
   * - ``format``
     - integer, must be 1
     - required
     -
   * - ``post_count``
     - prototype cycles, 0 to 4,294,967,295
     - 0
     - ``POST_COUNT`` 31 to 0
   * - ``settle``
     - prototype cycles, 0 to 4,294,967,295
     - 4,096
     - ``SETTLE`` 31 to 0
   * - ``trigger_out.outputs``
     - list of trigger outputs 0 to 2
     - ``[]``
     - ``TRIGGER_OUT`` 2 to 0
   * - ``trigger_out.width``
     - core cycles, 1 to 255
     - 1
     - ``TRIGGER_OUT`` 15 to 8

.. list-table:: ``[[step]]``, 0 to 4 of them
   :header-rows: 1

   * - Key
     - Type, unit and limits
     - Default
     - Register and bits, step ``s``
   * - ``sources``
     - non-empty list of ``pP.cC`` (condition ``C`` of port ``P``), ``trig0`` to
       ``trig2`` and ``proto`` (the prototype trigger bit)
     - required
     - ``pP.cC`` sets ``STEP_SOURCES_LOW[s]`` bit ``8P + C``; ``trig0`` to ``trig2``
       and ``proto`` set ``STEP_SOURCES_HIGH[s]`` bits 0 to 3
   * - ``count``
     - occurrences, 1 to 65,535
     - 1
     - ``STEP_COUNT[s]`` 15 to 0
   * - ``window``
     - prototype cycles, 0 to 16,777,215, and 0 on the first step
     - 0
     - ``STEP_WINDOW[s]`` 23 to 0

``STEPS`` is written with the number of steps minus 1, and the step registers of
steps the file does not give are written with 0. A file with no step writes ``STEPS``
as 0 and every step register as 0, so an armed sequencer never fires.

.. list-table:: ``[port.pN]`` and ``[port.pN.range.R]``, ``R`` from 0 to 17
   :header-rows: 1

   * - Key
     - Type, unit and limits
     - Default
     - Register and bits
   * - ``histogram_shift``
     - 0 to 7
     - 0
     - ``HISTOGRAM_SHIFT`` 2 to 0
   * - ``range.R.base``
     - byte address, 0 to 2^40 - 1
     - required in a range table
     - ``RANGE_BASE_LOW[R]`` 31 to 0, ``RANGE_BASE_HIGH[R]`` 7 to 0
   * - ``range.R.limit``
     - byte address, 0 to 2^40 - 1, at or above ``base``
     - required in a range table
     - ``RANGE_LIMIT_LOW[R]`` 31 to 0, ``RANGE_LIMIT_HIGH[R]`` 7 to 0

.. list-table:: ``[port.pN.mask.M]``, ``M`` from 0 to 7
   :header-rows: 1

   * - Key
     - Type, unit and limits
     - Default
     - Register and bits
   * - ``mask``
     - 0 to 2^64 - 1
     - required in a mask table
     - ``MASK_LOW[M]``, ``MASK_HIGH[M]``
   * - ``value``
     - 0 to 2^64 - 1
     - required in a mask table
     - ``VALUE_LOW[M]``, ``VALUE_HIGH[M]``

.. list-table:: ``[port.pN.condition.C]``, ``C`` from 0 to 7
   :header-rows: 1

   * - Key
     - Type, unit and limits
     - Default
     - Register and bits
   * - ``enable``
     - boolean
     - ``true``
     - ``COND_CONTROL[C]`` 0
   * - ``kind``
     - ``"transaction"`` or ``"anomaly"``
     - ``"transaction"``
     - ``COND_CONTROL[C]`` 1 (1 for anomaly)
   * - ``directions``
     - list of ``"write"`` and ``"read"``, not empty when enabled
     - both
     - ``COND_CONTROL[C]`` 2 (writes), 3 (reads)
   * - ``mask``
     - data mask index, 0 to 7
     - no mask test
     - ``COND_CONTROL[C]`` 4 (1 when given), 7 to 5
   * - ``responses``
     - list of ``"okay"``, ``"exokay"``, ``"slverr"``, ``"decerr"``
     - all four
     - ``COND_CONTROL[C]`` 11 to 8, bit ``8 + k`` for response ``k``
   * - ``ranges``
     - list of range indices 0 to 17
     - ``[]``, no address test
     - ``COND_RANGES[C]`` 17 to 0
   * - ``id_value``, ``id_mask``
     - 0 to 255 each
     - 0, 0
     - ``COND_ID[C]`` 7 to 0, 15 to 8
   * - ``latency_min``
     - prototype cycles, 0 to 65,535
     - 0
     - ``COND_LIMITS[C]`` 15 to 0
   * - ``reorder_min``
     - requests, 0 to 511
     - 0
     - ``COND_LIMITS[C]`` 24 to 16
   * - ``user_value``, ``user_mask``
     - 0 to 65,535 each
     - 0, 0
     - ``COND_USER[C]`` 15 to 0, 31 to 16

An anomaly condition tests only its directions, its ID and, for a last flag at the
wrong beat, its user field (Matchers and conditions, section Conditions). The host
therefore allows only ``enable``, ``kind``, ``directions``, ``id_value``, ``id_mask``,
``user_value`` and ``user_mask`` in an anomaly condition, and ``responses`` takes its
default. A condition the file does not give is written as zero in all five of its
registers, which disables it.

.. list-table:: ``[port.pN.trace]``
   :header-rows: 1

   * - Key
     - Type, unit and limits
     - Default
     - Register and bits
   * - ``kinds``
     - list of ``"b"``, ``"r"``, ``"aw"``, ``"w"``, ``"ar"``
     - ``[]``, nothing kept
     - ``TRACE_FILTER`` 4 to 0 (B 0, R 1, AW 2, W 3, AR 4)
   * - ``conditions``
     - list of condition indices 0 to 7
     - ``[]``
     - ``TRACE_FILTER`` 15 to 8
   * - ``id_value``, ``id_mask``
     - 0 to 255 each
     - 0, 0
     - ``TRACE_ID`` 7 to 0, 15 to 8
   * - ``ranges``
     - list of range indices 0 to 17
     - ``[]``
     - ``TRACE_RANGES`` 15 to 0 for ranges 0 to 15, 25 and 24 for ranges 17 and 16
   * - ``masks``
     - list of data mask indices 0 to 7
     - ``[]``
     - ``TRACE_RANGES`` 23 to 16
   * - ``rate``
     - sixteenths of a record a prototype cycle, 0 to 32
     - 0
     - ``TRACE_BUDGET`` 5 to 0
   * - ``resume``
     - records, 1 to 64
     - 32
     - ``TRACE_BUDGET`` 14 to 8

Limits
~~~~~~

Every file is checked in full before the transport is opened, and all violations are
reported, not only the first. Besides the types and ranges in the tables, these hold:

* The four ports' ``rate`` values add up to at most 32 sixteenths, 2 records a
  prototype cycle (History, latency and trace, section Trace).
* In every range table, ``base`` is at or below ``limit``.
* A list holds no value twice.
* A range or data mask that a condition or a trace filter selects is given in the
  same port's tables. This is the host's choice, because an omitted range is written
  as base 0 and limit 0, which matches address 0.
* An enabled condition has at least one direction.
* A step source ``pP.cC`` names a condition that the file gives and enables. This is
  the host's choice, because a disabled condition never fires and the step would
  never complete.
* The first step has ``window`` 0, since the pod ignores it (Sequencer and stop,
  section Steps).
* ``resume`` is at most 64 records. The bucket never holds more than 64, so a higher
  level would stop the port's trace for good after its first drop. A 0 is not accepted
  either, although the pod takes it as 32.

Each violation is one line on standard error, ``pod: settings FILE: FIELD: MESSAGE``,
where ``FIELD`` is the dotted path of the key, with ``step[i]`` for the ``i``-th step
counted from 0 and ``[j]`` for the ``j``-th element of a list. The sum of the rates is
reported with the field ``port.*.trace.rate``. For example::

   pod: settings run.toml: port.p1.range.3: base 0x0000802000 is above limit 0x0000801fff
   pod: settings run.toml: step[0].sources[1]: condition p2.c5 is not enabled
   pod: settings run.toml: port.*.trace.rate: rates add up to 40 sixteenths, above 32

A TOML syntax error is reported the same way, with the line and column that
``tomllib`` gives in place of the field, and also exits with 3.

Load sequence
~~~~~~~~~~~~~

The register image of a file is the value of every ``RW`` register but the flash
registers, in a fixed write order: ``STEPS``, ``TRIGGER_OUT``, ``SETTLE``,
``POST_COUNT``, then for each step 0 to 3 ``STEP_SOURCES_LOW``, ``STEP_SOURCES_HIGH``,
``STEP_COUNT`` and ``STEP_WINDOW``, then for each port 0 to 3 ranges 0 to 17 (base
low, base high, limit low, limit high), masks 0 to 7 (mask low, mask high, value low,
value high), conditions 0 to 7 (``COND_CONTROL``, ``COND_RANGES``, ``COND_ID``,
``COND_LIMITS``), ``TRACE_FILTER``, ``TRACE_ID``, ``TRACE_RANGES``, ``TRACE_BUDGET``
and ``HISTOGRAM_SHIFT``, and last ``COND_USER[0]`` to ``COND_USER[7]`` of ports 0, 1, 2
and 3. That is 20 global and 149 port registers, 616 in all. ``pod load FILE`` then
goes through these steps.

#. Check the file. On any violation, exit with 3 before the transport is opened.
#. Open the transport, resynchronize and check the identity.
#. Read every register of the image. This is the image before the load.
#. Write ``CONTROL`` with bit 3, which disarms the sequencer, because conditions and
   steps must be changed with it disarmed (Interface, section Registers).
#. Write every register of the image except the ``COND_USER`` registers, in the
   write order.
#. Write the 32 ``COND_USER`` registers in one batch, all eight of port 0, then port 1,
   port 2 and port 3, with no other command between them. A port's walk restarts at
   every write to it, so writing one port at a time ends every port's hold-off at most
   544 core cycles after cycle 3 of the last write (Interface, section User tables and
   hold-off).
#. Once the last of those writes is answered, read ``PORT_STATUS`` of ports 0 to 3 in
   turn until one pass reads bit 6 (user-table hold-off) as 0 on all four. The wait
   is bounded by ``holdoff`` and a time-out exits with 6.
#. Read back every register written in steps 5 and 6, in the write order, and compare
   each with its written value ANDed with ``writable``. Every mismatch is listed, and
   any mismatch exits with 5 without a flush.
#. Find the ports whose match settings changed (below). Unless ``--no-flush`` is
   given and if any port changed, read ``STATUS``, ``LOG_COUNT`` (call it ``n0``) and
   ``PORT_STATUS`` of the changed ports, then write ``CONTROL`` once with bit ``8 + p``
   set for every changed port ``p``. The pod logs each as a host flush (log type 8).
#. Wait out the settle window of every flushed port that read locked
   (``PORT_STATUS`` bit 0) in step 9. A port has settled when, among its entries in the
   breakpoint log from entry ``n0`` on, the newest of types 2, 3, 4, 7 and 8 is a hits
   resumed entry (type 4) with a host flush entry (type 8) before it, and its
   ``PORT_STATUS`` then reads bits 3 (resynchronizing) and 4 (settle window running)
   as 0. Held out and admitted entries (types 5 and 6) are passed over. The wait is
   bounded by ``settle`` and a time-out exits with 6, naming the ports still settling. A port that
   reads unlocked during the wait is dropped from it with a notice, since its link
   loss flushes it again. If more than 256 entries are written during the wait, the
   log has overwritten ``n0`` and the wait relies on bits 3 and 4 alone.
#. Print one summary line to standard output and exit with 0. The sequencer is left
   disarmed.

If ``STATUS`` bit 0 (stop latch) or bit 4 (stop acknowledge) read 1 in step 9, the
prototype is not running, no record comes, and the flushed ports cannot reach their
resume point. The loader then flushes but does not wait, and says that the named ports
will settle once the prototype runs. Waiting is not needed for correctness, because the
flush has already dropped every transaction that was open.

Step 10 uses the log rather than the status bits alone, because a slow or paused
prototype sends idle frames between its records. A port can synchronize every ID from
those before its resume record, and it then reads bits 3 and 4 as 0 although its
settle window has not started.

A port's match settings are its ranges, data masks, conditions and user values, the
registers at port offsets ``0x10`` to ``0x8F`` and ``0xA0`` to ``0xAF``. They changed
when any of those registers in the image differs from its value in the image before
the load (step 3), both taken ANDed with ``writable``. Global registers, trace
settings and ``HISTOGRAM_SHIFT`` never cause a flush, because none of them is held in a
transaction's accumulator.

The flush exists because a transaction open across the load keeps the beat results
it took under the old settings. For example, a write whose beats matched range 0
keeps its accumulator bit while range 0 is moved away, and once the sequencer is
armed its B fires the condition although the new settings would not. The flush forgets
every open transaction of the port. Its cost is a resynchronization: records are
dropped until the resume point, completions of the forgotten transactions count in
``UNTRACKED``, and the port raises no hit until the settle window has passed.
``--no-flush`` skips steps 9 and 10 and prints a warning naming the changed ports. It
is safe only when those ports had no transaction open during the load, for example
while their prototype is held in reset.

Decoded output
--------------

``pod status``, ``pod wait`` and ``pod read`` write records, one a line, in JSON lines
(``--format jsonl``) or CSV (``--format csv``), to standard output or to the file given
by ``--out`` (replaced if it exists). ``pod status`` and ``pod wait`` also have
``--format text``, their default, which is for people and may change. ``pod read``
defaults to ``jsonl``. Messages and progress go to standard error.

These rules hold for every record.

* The key ``record`` comes first and names the kind of record.
* Ports are written ``"p0"`` to ``"p3"``.
* Prototype cycles, counts, IDs, lengths, sizes and latencies are integers. Cycles
  are the pod's 40-bit cycle numbers, and a span's ends are taken modulo 2^40.
* Bit patterns are lower-case hex strings with ``0x`` and a fixed number of digits:
  addresses 10, data 16, strobes 2, user fields 4, raw records 32 (trace, log) or 36
  (history).
* Bursts are ``"fixed"``, ``"incr"``, ``"wrap"`` or ``"reserved"``, responses
  ``"okay"``, ``"exokay"``, ``"slverr"`` or ``"decerr"``, directions ``"write"`` or
  ``"read"``.
* Sets of flags are lists of names in bit order, such as ``["crc", "framing"]``.
* A JSON line holds exactly the keys of its kind, in the order of its table, written
  as Python's ``json.dumps`` writes them by default. A key that can be unknown is
  written as ``null``.
* A history entry or log entry of undefined kind or type becomes a record
  ``"unknown"`` with ``port`` (history only), ``index`` and ``raw``. The command
  writes everything else and then exits with 4 (``DecodeError``).
* A CSV output has one header line with every column of the command, in the order
  given below, and one line per record. A key that a record does not have, and a
  ``null``, is an empty cell. Booleans are ``true`` and ``false``, and a list is its
  names joined with ``+``. Hex strings are written as in JSON.

Loss and gap records carry the span of prototype cycles whose records they stand
for, as ``span_first`` and ``span_last``, both inclusive.

* A gap (trace kind 5) covers its first cycle dropped up to its own cycle minus 1,
  because the gap is stored ahead of the events of the cycle in which the bucket
  reaches the resume level (History, latency and trace, section Trace).
* An overflow gap (trace kind 6) covers its first cycle dropped up to its own cycle.
  The specification does not say which cycle stamps it, so the host takes the stamp as
  the last cycle that can have lost records.
* A loss (trace kind 7, history kind 7, log type 2) covers the last good cycle plus 1
  up to the resume cycle minus 1. The resume cycle is that of the first resume point
  entry (log type 3) of the same port that follows the matching link loss entry in
  the breakpoint log. The readout reads the log for this, and ``span_last`` is
  ``null`` when the log no longer holds either entry.

Every ``pod read`` of the history or the trace therefore reads the breakpoint log
too. A tracking overflow also drops records up to its resume point, but the trace
and the history hold no record of it, and the log shows it (type 7).

Breakpoint log
~~~~~~~~~~~~~~

``pod read log`` reads ``LOG_COUNT`` (``n``), block space 0 in one block of 1,024
words, and ``LOG_COUNT`` again. If the two counts differ, it reads again, and after
four reads without a stable count it raises ``ProtocolError``. It writes entries
``max(0, n - 256)`` to ``n - 1``, oldest first. Bits are those of the Interface's Log
entry table.

.. list-table:: ``log`` record
   :header-rows: 1

   * - Key
     - Type
     - Contents
   * - ``record``
     - string
     - ``"log"``
   * - ``index``
     - integer
     - entry number ``k`` since reset
   * - ``position``
     - integer
     - ``k mod 256``
   * - ``type``
     - string
     - bits 3 to 0: ``"breakpoint"`` (1), ``"link_loss"`` (2), ``"resume"`` (3),
       ``"hits_resumed"`` (4), ``"held_out"`` (5), ``"admitted"`` (6),
       ``"tracking_overflow"`` (7), ``"host_flush"`` (8)
   * - ``port``
     - string
     - bits 5 to 4
   * - ``cycle``
     - integer
     - bits 57 to 18
   * - ``condition``
     - integer
     - bits 8 to 6, breakpoint only
   * - ``direction``
     - string
     - bit 9, breakpoint only
   * - ``id``
     - integer
     - bits 17 to 10, breakpoint only
   * - ``addr``
     - hex string
     - bits 97 to 58, breakpoint only
   * - ``latency``
     - integer
     - bits 113 to 98, prototype cycles, breakpoint only
   * - ``sources``
     - list
     - bits 117 to 114 as ``trig0``, ``trig1``, ``trig2``, ``proto``, breakpoint only
   * - ``reason``
     - list
     - bits 117 to 114 as ``crc``, ``cycle_number``, ``framing``, ``clock_stopped``,
       link loss only
   * - ``span_first``, ``span_last``
     - integer
     - link loss only, as above

CSV columns: ``record,index,position,type,port,cycle,condition,direction,id,addr,latency,sources,reason,span_first,span_last,raw``

History
~~~~~~~

``pod read history [--port pN]`` needs ``CAPTURE_STATUS`` bit 1 (frozen). For each port
it then waits up to ``freeze`` for ``HISTORY_STATUS`` bit 17, reads the write position
and bit 16 (wrapped), and reads block space ``1 + p`` in one block of 10,240 words.
Entries are written oldest first: positions 0 to the write position minus 1, or after
a wrap every position starting at the write position. Entry bits 31 to 0 are word
``5 n``, and word ``5 n + 4`` holds bits 143 to 128 in its bits 15 to 0 (Interface,
section Host packet protocol). Fields are those of the History entry table of the
History, latency and trace page. Payload bits start at 53.

.. list-table:: History records, ``record`` is the kind: ``b``, ``r``, ``aw``, ``w``, ``ar`` or ``loss``
   :header-rows: 1

   * - Key
     - Type
     - Contents
   * - ``record``
     - string
     - bits 2 to 0 (B 0, R 1, AW 2, W 3, AR 4, loss 7)
   * - ``port``
     - string
     - the port read
   * - ``index``
     - integer
     - 0 for the oldest entry
   * - ``position``
     - integer
     - ring position, 0 to 2,047
   * - ``cycle``
     - integer
     - bits 43 to 4
   * - ``end_of_cycle``
     - boolean
     - bit 3
   * - ``id``
     - integer
     - bits 51 to 44
   * - ``without_hits``
     - boolean
     - bit 52, tracked without hits or dropped
   * - ``addr``, ``len``, ``size``, ``burst``, ``user``
     - hex, integer, integer, string, hex
     - AW and AR: bits 92 to 53, 100 to 93, 103 to 101, 105 to 104, 121 to 106
   * - ``data``, ``strb``, ``last``
     - hex, hex, boolean
     - W: bits 116 to 53, 124 to 117, 125
   * - ``data``, ``resp``, ``last``
     - hex, string, boolean
     - R: bits 116 to 53, 118 to 117, 119
   * - ``resp``
     - string
     - B: bits 54 to 53
   * - ``last_good``, ``reason``, ``span_first``, ``span_last``
     - integer, list, integer, integer
     - loss: bits 92 to 53, bits 96 to 93 (names as in the log)

CSV columns: ``record,port,index,position,cycle,end_of_cycle,id,without_hits,addr,len,size,burst,user,data,strb,last,resp,last_good,reason,span_first,span_last,raw``

Latency statistics and histograms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pod read latency [--port pN]`` needs no freeze, since the statistics never freeze,
so its reads are a snapshot taken over some microseconds of traffic. For each port it
reads ``WRITE_LATENCY``, ``READ_LATENCY``, the sums low word first, ``WRITE_COUNT``,
``READ_COUNT`` and ``HISTOGRAM_SHIFT``, then block space ``5 + p`` in one block of 1,024
words. For each port it writes the ``latency`` records of writes and of reads, then a
``bin`` record for each write bin with a count above 0, then the same for read bins,
bins in increasing order.

.. list-table:: ``latency`` and ``bin`` records
   :header-rows: 1

   * - Key
     - Type
     - Contents
   * - ``record``
     - string
     - ``"latency"`` or ``"bin"``
   * - ``port``, ``direction``
     - string
     - both kinds
   * - ``count``
     - integer
     - ``WRITE_COUNT`` or ``READ_COUNT`` in a ``latency`` record, the bin's word in a
       ``bin`` record
   * - ``minimum``, ``maximum``
     - integer
     - ``latency`` only, bits 15 to 0 and 31 to 16 of ``WRITE_LATENCY`` or
       ``READ_LATENCY``, prototype cycles (0 before the first completion)
   * - ``sum``
     - integer
     - ``latency`` only, the 48-bit sum, prototype cycles
   * - ``bin``
     - integer
     - ``bin`` only, 0 to 511 (word ``b`` for writes, ``512 + b`` for reads)
   * - ``low``, ``high``
     - integer
     - ``bin`` only, the latencies the bin holds, ``b << shift`` to
       ``((b + 1) << shift) - 1``. Bin 511 holds every latency from ``511 << shift``
       up, so its ``high`` is ``null``

CSV columns: ``record,port,direction,count,minimum,maximum,sum,bin,low,high``

Trace
~~~~~

``pod read trace`` needs ``TRACE_STATUS`` bit 2 (stopped, readout possible). With
``--stop`` it first writes ``CONTROL`` bit 4 and waits up to ``freeze`` for that bit.
It reads ``TRACE_STORED`` (``n``), ``TRACE_STATUS`` and ``CAPTURE_STATUS`` (with the
capture end if frozen), then block space 9 from word 0 for ``4 n`` words, in pieces of
65,536 words (16,384 records). Records come oldest first, as the ring gives them
(Interface, section Host packet protocol), and bits are those of the Trace record
table of the History, latency and trace page. The ring holds no marker of its own, since the merge's
stop and restart markers end at the SDRAM controller (Trace design notes, section
Merge). The host writes a ``start`` record before the first record and a ``stop``
record after the last, to say how the ring was found. These two have only ``record``
and their own keys.

.. list-table:: Trace records, ``record`` is the kind: ``b``, ``r``, ``aw``, ``w``, ``ar``, ``gap``, ``overflow_gap``, ``loss``, or the host's ``start`` and ``stop``
   :header-rows: 1

   * - Key
     - Type
     - Contents
   * - ``record``
     - string
     - bits 2 to 0 (B 0, R 1, AW 2, W 3, AR 4, gap 5, overflow gap 6, loss 7)
   * - ``index``
     - integer
     - 0 for the oldest record
   * - ``port``
     - string
     - bits 4 to 3
   * - ``cycle``
     - integer
     - bits 44 to 5
   * - ``id``
     - integer
     - bits 52 to 45 (0 in gaps and losses)
   * - ``addr``, ``len``, ``size``, ``burst``
     - hex, integer, integer, string
     - AW and AR: bits 92 to 53, 100 to 93, 103 to 101, 105 to 104
   * - ``data``, ``strb``, ``last``
     - hex, hex, boolean
     - W: bits 116 to 53, 124 to 117, 125
   * - ``data``, ``resp``, ``last``
     - hex, string, boolean
     - R: bits 116 to 53, 118 to 117, 119
   * - ``resp``, ``latency``
     - string, integer
     - B: bits 54 to 53, and bits 70 to 55 in prototype cycles
   * - ``dropped``, ``span_first``, ``span_last``
     - integer
     - gap and overflow gap: records dropped, bits 84 to 53; ``span_first`` is the
       first cycle dropped, bits 124 to 85
   * - ``last_good``, ``reason``, ``span_first``, ``span_last``
     - integer, list, integer, integer
     - loss: bits 92 to 53, bits 96 to 93
   * - ``stored``, ``wrapped``
     - integer, boolean
     - ``start`` only: ``TRACE_STORED`` and ``TRACE_STATUS`` bit 3
   * - ``at_capture_end``, ``capture_end``
     - boolean, integer
     - ``stop`` only: ``TRACE_STATUS`` bit 4, and the capture end cycle if
       ``CAPTURE_STATUS`` reads frozen, else ``null``

CSV columns: ``record,index,port,cycle,id,addr,len,size,burst,data,strb,last,resp,latency,dropped,last_good,reason,span_first,span_last,stored,wrapped,at_capture_end,capture_end``

Status
~~~~~~

``pod status`` writes one ``status`` record and one ``port_status`` record per port.
``RELEASED_LOW`` is read before ``RELEASED_HIGH`` and ``CAPTURE_END_LOW`` before
``CAPTURE_END_HIGH``, each pair back to back in one batch, so that each pair gives one
40-bit value.

.. list-table:: ``status`` record
   :header-rows: 1

   * - Key
     - Type
     - Source
   * - ``id``, ``version``
     - hex string (8 digits)
     - ``ID``, ``VERSION``
   * - ``stop_latched``, ``armed``
     - boolean
     - ``STATUS`` bits 0, 1
   * - ``active_step``
     - integer
     - ``STATUS`` bits 3 to 2
   * - ``stop_ack``
     - boolean
     - ``STATUS`` bit 4
   * - ``pll0_lock``, ``pll1_lock``, ``usb_order_fault``
     - boolean
     - ``STATUS`` bits 20, 21, 22
   * - ``steps``
     - integer
     - ``STEPS`` plus 1
   * - ``post_count``, ``settle``
     - integer
     - ``POST_COUNT``, ``SETTLE``
   * - ``log_count``, ``break_count``
     - integer
     - ``LOG_COUNT``, ``BREAK_COUNT``
   * - ``released_cycle``
     - integer
     - ``RELEASED_LOW``, ``RELEASED_HIGH``
   * - ``late_count``, ``deadline_count``, ``sequencer_drops``
     - integer
     - ``LATE_COUNT``, ``DEADLINE_COUNT``, ``SEQUENCER_DROPS``
   * - ``capture_waiting``, ``capture_frozen``
     - boolean
     - ``CAPTURE_STATUS`` bits 0, 1
   * - ``capture_end``
     - integer or ``null``
     - ``CAPTURE_END_LOW``, ``CAPTURE_END_HIGH`` while frozen
   * - ``trace_ready``, ``trace_running``, ``trace_stopped``, ``trace_wrapped``, ``trace_at_capture_end``
     - boolean
     - ``TRACE_STATUS`` bits 0 to 4
   * - ``trace_stored``
     - integer
     - ``TRACE_STORED``

.. list-table:: ``port_status`` record
   :header-rows: 1

   * - Key
     - Type
     - Source
   * - ``port``
     - string
     -
   * - ``locked``, ``admitted``, ``held_out``, ``resynchronizing``, ``settling``, ``ids_synchronized``, ``user_holdoff``
     - boolean
     - ``PORT_STATUS`` bits 0 to 6
   * - ``live``
     - boolean
     - ``STATUS`` bit ``12 + p``
   * - ``records``, ``losses``, ``overflows``, ``untracked``, ``anomalies``, ``hits``
     - integer
     - the port counters of the same names
   * - ``outstanding_writes``, ``outstanding_reads``
     - integer
     - ``OUTSTANDING`` bits 8 to 0, 24 to 16
   * - ``history_position``, ``history_wrapped``, ``history_frozen``
     - integer, boolean, boolean
     - ``HISTORY_STATUS`` bits 10 to 0, 16, 17
   * - ``history_overflows``, ``histogram_misses``, ``trace_dropped``, ``trace_overflows``
     - integer
     - the port counters of the same names

CSV columns are ``record``, then the ``status`` keys, then the ``port_status`` keys,
each in table order.

Commands
--------

The global options are ``--sim HOST:PORT``, ``--url URL`` and ``--timeout S`` (the
response time-out). ``--sim`` and ``--url`` may stand before or after the command
word, since no command has options of those names, so ``pod status --sim
127.0.0.1:7301`` and ``pod --sim 127.0.0.1:7301 status`` are the same. ``--timeout``
is global only before the command word, and after it belongs to the command, so
``pod --timeout 2 wait --timeout 60`` waits up to 60 s for the capture with a
response time-out of 2 s, and ``pod status --timeout 2`` is a usage error. Every command opens the transport,
resynchronizes and checks the identity before it does its own work, except that
``pod load`` checks its file and ``pod flash`` reads and checks its image first.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Work
     - Output
   * - ``pod status [--format text|jsonl|csv] [--out FILE]``
     - reads the registers of the status records
     - the status records
   * - ``pod load FILE [--no-flush] [--settle-timeout S]``
     - the load sequence
     - one summary line: registers written and compared, ports flushed, ports settled
       or still settling
   * - ``pod arm``
     - reads ``BREAK_COUNT``, writes ``CONTROL`` bit 2, then reads ``STATUS`` and
       needs bit 1 set or ``BREAK_COUNT`` risen, since a breakpoint disarms (else
       exit 5)
     - nothing; a warning when ``CAPTURE_STATUS`` reads frozen, because the next
       breakpoint keeps the frozen capture until a release
   * - ``pod wait [--timeout S] [--format text|jsonl]``
     - polls ``CAPTURE_STATUS`` until bit 1 (frozen), reads the capture end and the
       newest breakpoint entry of the log
     - one ``capture`` record (below)
   * - ``pod release``
     - writes ``CONTROL`` bit 0, reads ``STATUS`` and ``BREAK_COUNT``
     - nothing, or a notice of a new breakpoint
   * - ``pod read log|history|latency|trace [--format jsonl|csv] [--out FILE]``
     - the readout of that kind; ``history`` and ``latency`` take ``--port pN``,
       ``trace`` takes ``--stop``
     - the records
   * - ``pod flash IMAGE``
     - the flash update (below)
     - progress on standard error, one summary line

``pod wait`` first needs ``STATUS`` bit 1 (armed) or ``CAPTURE_STATUS`` bit 0 or 1,
since otherwise nothing can freeze the capture, and exits with 9 at once. It then
polls until bit 1 of ``CAPTURE_STATUS`` reads 1, bounded by ``capture``, and a time-out
exits with 6. The capture ends at ``min(c + P, s)``, with ``c`` the breakpoint cycle,
``P`` the ``POST_COUNT`` and ``s`` the last cycle the prototype ran (Interface, section
History). ``P`` counts only cycles that the prototype runs. A prototype stopped a cycle
or two after ``c`` never reaches ``c + P``, and the capture then ends once the stop
acknowledge has been high with no record on any live link for 1,024 core cycles. A
prototype that never raises its stop acknowledge and stops short of ``c + P`` never
freezes the capture, and ``pod wait`` times out.

.. list-table:: ``capture`` record of ``pod wait``
   :header-rows: 1

   * - Key
     - Type
     - Contents
   * - ``record``
     - string
     - ``"capture"``
   * - ``breakpoint_cycle``
     - integer or ``null``
     - cycle of the newest type 1 entry of the log at or before ``capture_end``,
       ``null`` if the log holds none
   * - ``post_count``
     - integer
     - ``POST_COUNT``
   * - ``capture_end``
     - integer
     - ``CAPTURE_END_LOW``, ``CAPTURE_END_HIGH``
   * - ``ended_by``
     - string
     - ``"post_count"`` when ``capture_end`` equals ``breakpoint_cycle + post_count``,
       else ``"prototype_stop"``

``pod release`` releases the stop latch and starts a new capture. The frozen history
is then overwritten, and the trace ring is emptied, because the release sends the
merge's restart marker (Trace design notes, section Merge), so a capture must be read
before it is released. If ``STATUS`` bit 0 still reads 1 after the write, a breakpoint
set the latch in the same core cycle, and the set wins (Interface, section Where
requests meet). ``pod release`` then reports the new breakpoint if ``BREAK_COUNT`` has
risen, and exits with 5 if it has not.

Flash update
~~~~~~~~~~~~

``pod flash IMAGE`` writes the bitstream file from flash address 0, as the file holds
it, through ``FLASH_CONTROL`` and ``FLASH_DATA`` (Host bridge, section Flash master).
A flash command is one chip-select period: write ``FLASH_CONTROL`` with bit 0 set and
the transfer length, write ``FLASH_DATA`` with 1 to 4 bytes (the first in bits 7 to 0),
read ``FLASH_DATA`` for the bytes received, repeat, and end with ``FLASH_CONTROL``
written 0. Addresses go most significant byte first. For example, SECTOR ERASE of
``0x023000`` is one 4-byte transfer of the word ``0x00300220``. The command set is that
of the flash model in the Verification page (section Flash model), since the
specification names no part.

Before the flash is touched, the file is checked to be a bitstream for this device:
an optional comment block that starts with the bytes ``FF 00`` at offset 0 and ends at the next
``00 FF`` (an empty block, ``FF 00 FF``, closes on the ``00`` of its ``FF 00``), then after it the preamble ``FF FF BD B3`` wholly within the first 4,096 bytes, and within the 64 bytes after it a
VERIFY_ID command, the bytes ``E2 00 00 00`` followed by the LFE5U-85F's IDCODE
``41 11 30 43``, all eight bytes inside those 64 (``ecppack`` writes them after the dummy bytes and the CRC reset). A file that fails any of these raises ``FlashError`` naming the check,
exits with 7 and sends nothing to the pod. Its ``step`` is ``image``, its ``address`` is the
file offset at which the failed check starts, and ``seen`` begins with the check's name
(``comment block``, ``preamble``, ``VERIFY_ID`` or ``IDCODE``). ``pod flash`` checks ``ID`` but accepts any
``VERSION``, so a pod that holds an older image can be moved to this one; every other
command keeps the ``VERSION`` check of section Identity.

#. Identify: one 4-byte transfer of ``0x9F``. ``FLASH_DATA`` then holds the
   manufacturer in bits 15 to 8, the memory type in bits 23 to 16 and the capacity code
   in bits 31 to 24 (the model reads ``0x1640EFFF``). The manufacturer must be neither
   ``0x00`` nor ``0xFF``, and ``2^code`` bytes must hold the image.
#. Erase: for each 4 KB sector from 0 to the end of the image, WRITE ENABLE (``0x06``)
   and a READ STATUS (``0x05``) that must show bit 1 (write enable latch), then SECTOR
   ERASE (``0x20`` and the address), then READ STATUS with chip select held, one byte a
   poll, until bit 0 (busy) reads 0, bounded by ``flash_erase``.
#. Program: for each 256-byte page that holds a byte other than ``0xFF``, WRITE ENABLE
   and its status check, PAGE PROGRAM (``0x02``, the address and the page's bytes of
   the image), then the same poll, bounded by ``flash_program``. A page of ``0xFF``
   bytes is left as the erase left it.
#. Compare: READ (``0x03`` and address 0), then 4-byte transfers over the whole image,
   each compared with the file.

Any failure raises ``FlashError`` naming the step and the address, and exits with 7.
An empty or unreadable image file is a usage error. The register writes and reads of
the program and compare steps are sent in batches. The new image loads at the next
configuration of the device, which ``pod`` cannot start.

Exit codes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - success
   * - 1
     - a fault of the package: an exception that is not a ``PodError``
   * - 2
     - usage: bad options or arguments, an unreadable file
   * - 3
     - settings: a limit violation or a TOML syntax error in the settings file
   * - 4
     - protocol: a bad answer opcode, a response time-out, a failed resynchronization,
       a wrong ``ID`` or ``VERSION``, a record of undefined kind, a log that kept
       changing
   * - 5
     - read-back mismatch: a register that did not read back as written, ``STATUS``
       not armed after ``pod arm``, the stop latch still set after ``pod release``
       with no new breakpoint
   * - 6
     - wait time-out: ``pod wait``, the hold-off or the settle wait of ``pod load``,
       a history freeze or a trace stop
   * - 7
     - flash: the image check, identity, erase, program or compare failed
   * - 8
     - transport unavailable: no simulation bridge, no FT232H, no ``pyftdi``, or a
       connection lost
   * - 9
     - state: the pod is not in the state the command needs (capture not frozen for
       ``pod read history``, trace not stopped for ``pod read trace``, nothing armed
       or capturing for ``pod wait``)
   * - 130
     - interrupted; the next command resynchronizes

What cannot run here
--------------------

The hardware transport needs an FT232H wired to a pod, and the project's build
machines have neither, so it is never run there. Its tests check only that opening
it without ``pyftdi`` installed, or with no device, exits with 8. Every hardware
time-out, the 1 ms latency timer, the 512-byte batch window against the FT232H's
assumed buffer, the USB throughput of a full trace read and every flash busy time on a
real part are therefore untried.

Everything else can run on the build machines, and the package's tests are to be
written for it from this page. The protocol layer is tested against a byte-level fake
device written from the Interface page, with a corrupted answer, a short block and a
time-out, each seen to fail. The register map is compared with the RTL as above. The
settings checks get one case file per limit in ``tests/cases/host/``, each seen to
fail. The command line is tested end to end on the simulation transport against the
top-level testbench: the acceptance settings are loaded from a TOML file, the traffic
runs to its breakpoint, and every output is compared with the reference model, with a
twin holding one wrong expectation that must fail. The same tests cover a slow
prototype with ``POST_COUNT`` beyond the stop, a transaction held open across a load
with and without the flush, and the ``COND_USER`` write order. These are
``make host-e2e`` (``tests/host_e2e``, run record Host end-to-end tests), which needs
the bridge's ``+pod_reconnect`` because every ``pod`` command opens its own data
connection.
