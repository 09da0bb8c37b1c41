Link format
===========

Each probed AXI port reaches the pod over one link of eight LVDS data pairs and a
forwarded clock. The transmitter in the prototype sends one record frame per
prototype cycle and fills every gap with idle frames, so the link is never silent
while its clock runs.

Physical layer
--------------

The forwarded clock runs at 250 MHz and the data pairs at 500 Mb/s, double data
rate, center aligned (data changes midway between clock edges). Four bit times make
one 32-bit word, so the link carries 125 million words a second. Lane ``L``
(pair ``L`` of the link, 0 to 7) carries word bits ``4L+3`` to ``4L``, most
significant bit first in time. All eight lanes are aligned together, because the
board and cable hold lane-to-lane skew to a fraction of a bit.

Words have no fixed phase relation to the forwarded clock. The receiver finds the
word boundary by slipping its 1:4 deserializers one bit at a time (``ALIGNWD``)
until frames pass their check.

Frames
------

A frame is a sequence of 32-bit words, sent back to back with no gap between
frames.

.. list-table:: Record frame (12 words)
   :header-rows: 1

   * - Word
     - Bits 31 to 24
     - Bits 23 to 0
   * - 0 (header)
     - ``0xD8`` (record sync)
     - cycle number, bits 23 to 0
   * - 1 to 10
     - payload word ``k-1``, bits 31 to 0 of payload bits ``32(k-1)+31`` to ``32(k-1)``
     -
   * - 11 (trailer)
     - bits 31 to 16: cycle number, bits 39 to 24
     - bits 15 to 0: CRC-16

.. list-table:: Idle frame (2 words)
   :header-rows: 1

   * - Word
     - Bits 31 to 24
     - Bits 23 to 0
   * - 0
     - ``0x27`` (idle sync)
     - information field, meaning set by the kind
   * - 1
     - bits 31 to 28: kind, bits 27 to 16: zero
     - bits 15 to 0: CRC-16

The CRC-16 uses the polynomial ``0x1021`` with initial value ``0xFFFF``, no
reflection and no final inversion (CRC-16/CCITT-FALSE, check value ``0x29B1`` for
the ASCII string ``123456789``). It covers every bit of the frame that precedes the
CRC field, taken word by word from word 0, most significant bit first: 368 bits for
a record frame and 48 bits for an idle frame.

The cycle number is the prototype's global cycle count, 40 bits, common to all four
ports. Consecutive record frames carry consecutive cycle numbers, and a record frame
is sent for every prototype cycle, including cycles with no handshake.

Idle frame kinds
----------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Information field
   * - 0 (balance)
     - write-data balance, 24-bit two's complement
   * - 1 (count)
     - bit 17: direction (0 write, 1 read), bits 16 to 9: ID, bits 8 to 0:
       outstanding count, other bits zero
   * - 2 to 15
     - reserved, never sent; a receiver treats them as a frame error

The write-data balance is the number of W beats still owed to AW requests already
sent, that is the sum of ``AWLEN+1`` over every AW handshake sent so far minus the
number of W handshakes sent so far. It is negative while W data leads its AW.

The outstanding count of an ID and direction is the number of requests of that ID
(AW or AR handshakes) already sent whose completion (the B handshake, or the R
handshake with RLAST) has not been sent yet. Both values describe the stream at the
point where the idle frame stands, after every record frame sent before it.

Record payload
--------------

Payload bit 0 is bit 0 of word 1. A valid flag is set when that channel completed a
handshake (VALID and READY high) in the record's cycle. Fields of a channel whose
flag is clear are don't-care for the receiver, and the transmitter sends zeros.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - AW handshake
   * - 1
     - W handshake
   * - 2
     - B handshake
   * - 3
     - AR handshake
   * - 4
     - R handshake
   * - 12 to 5
     - AWID
   * - 52 to 13
     - AWADDR
   * - 60 to 53
     - AWLEN
   * - 63 to 61
     - AWSIZE
   * - 65 to 64
     - AWBURST
   * - 81 to 66
     - AWUSER
   * - 145 to 82
     - WDATA
   * - 153 to 146
     - WSTRB
   * - 154
     - WLAST
   * - 162 to 155
     - BID
   * - 164 to 163
     - BRESP
   * - 172 to 165
     - ARID
   * - 212 to 173
     - ARADDR
   * - 220 to 213
     - ARLEN
   * - 223 to 221
     - ARSIZE
   * - 225 to 224
     - ARBURST
   * - 241 to 226
     - ARUSER
   * - 249 to 242
     - RID
   * - 313 to 250
     - RDATA
   * - 315 to 314
     - RRESP
   * - 316
     - RLAST
   * - 317
     - prototype trigger
   * - 319 to 318
     - reserved, zero

Transmitter obligations
-----------------------

The receiver depends on these rules, and a transmitter that breaks one makes the
port's results undefined until its next loss and retrain.

* A record frame is sent for every prototype cycle, in cycle order, and no record
  waits more than the two words of one idle frame.
* Whenever no record is pending, an idle frame is sent. This includes the time while
  the prototype's clock is stopped.
* Idle frames alternate between kind 0 and kind 1. Successive kind 1 frames step
  through the 512 ID and direction pairs in order (writes, ID 0 to 255, then reads,
  ID 0 to 255) and wrap around.
* After a reset of the transmitter, or of the prototype FPGA that holds it, only idle
  frames are sent until the transmitter has reloaded the global cycle count from the
  prototype's clock and reset controller. Record frames never carry a count that has
  restarted from zero while the prototype as a whole kept running.
* After a reset the transmitter's write-data balance and outstanding counts start
  from zero, because the reset also abandons the AXI transactions of the port it
  probes.
* The forwarded clock stops only when the transmitter loses power, is reset, or the
  cable is pulled. It restarts with idle frames.

Training, lock and loss
-----------------------

After reset, and whenever its link clock starts again, the receiver runs the edge
clock start-up sequence and then searches for word alignment. Each ``ALIGNWD`` slip
moves the word boundary by one bit time, so at most four positions are tried. In
each position the receiver looks for a word with a valid sync byte and checks the
frame it starts. Lock is declared after four consecutive frames of either kind with
a valid sync byte, a good CRC and, for idle frames, a defined kind. A position that
gives a bad frame before lock is slipped after 16 words without a good frame.

Once locked, the receiver takes the expected cycle number from the first good
record frame. The link is lost, and the port flushed, on any of these:

* a CRC error;
* a record frame whose cycle number is not the previous one plus one;
* a word, at the position where a frame must start, whose sync byte is neither
  ``0xD8`` nor ``0x27``, or an idle frame of a reserved kind (a framing loss);
* no edge of the link clock for 16 core cycles (213 ns).

A record is written to the record FIFO only after its trailer has passed the CRC
check, so a record that is cut by a loss is never seen by the port. Records received
whole before the loss are processed normally before the port is flushed.
