Matchers, release 2 design
==========================

Release 2 adds two address ranges and a test on the request's 16-bit user field to
every port's matchers. Ranges 16 and 17 are two more base and limit compares beside
the sixteen of release 1. The user test does not compare the user field with each
condition's value. Instead each port looks the field up, a nibble at a time, in four
small tables that say which conditions accept each nibble value, and a condition
passes when all four tables agree. The tables are rewritten by a fill whenever the
host writes a user register and after a core reset. The rules that a testbench checks
are in Matchers and conditions (section User test) and in the interface (section User
tables and hold-off); this page explains how the port meets them and what they cost.

Ranges 16 and 17
----------------

The two ranges test every event's address in the same stage and with the same
``base <= a <= limit`` rule as ranges 0 to 15, and their results join the range
vector that the conditions and the trace filter select from. Nothing else in the
matchers changes, so the beat-to-hit latency stays as it was. Their registers sit at
new offsets (``0xA0`` to ``0xA7``) because release 1's range block, ``0x10`` to
``0x4F``, runs straight into the data masks.

Each compare is a 40-bit magnitude compare on the carry chain, 20 ``CCU2C``. We write
the limit test with the limit on the left (``limit >= addr``). Written as release 1
writes it (``addr <= limit``), yosys builds the compare with about 30 extra LUT4s a
range (run record Release 2 matcher budget, probe syntheses).

User tables
-----------

The user field is split into four nibbles. Table ``n`` has 16 entries, one for each
value of nibble ``n``, and bit ``c`` of entry ``v`` is set when condition ``c`` accepts
``v`` in that nibble:

``table[n][v] bit c = ((v ^ value_c[n]) & mask_c[n]) == 0``

where ``value_c[n]`` and ``mask_c[n]`` are nibble ``n`` of ``COND_USER[c]``. A
condition accepts the whole field exactly when it accepts each of its nibbles, so the
user test of condition ``c`` is the AND of bit ``c`` of the four entries that the
field's nibbles address. That AND, with the hold-off, is one small gate per
condition.

As an example, take condition 0 set to value ``0x0A35`` with mask ``0xFF0F`` (nibble 1
is ignored), condition 1 to value ``0x0005`` with mask ``0x000F``, and the other six
conditions left at mask zero.

.. list-table:: Tables of the example
   :header-rows: 1

   * - Table
     - Entries
   * - 0 (user bits 3 to 0)
     - entry 5 is ``0xFF``, every other entry ``0xFC``
   * - 1 (bits 7 to 4)
     - every entry ``0xFF``
   * - 2 (bits 11 to 8)
     - entry ``0xA`` is ``0xFF``, every other entry ``0xFE``
   * - 3 (bits 15 to 12)
     - entry 0 is ``0xFF``, every other entry ``0xFE``

A write with ``AWUSER`` ``0x0A75`` reads entries 5, 7, ``0xA`` and 0, whose AND is
``0xFF``, so both conditions accept it (nibble 1 differs, but condition 0 ignores it).
``0x0A74`` is one nibble off and reads ``0xFC`` from table 0, so both fail, while the
six conditions with mask zero pass. ``0x0003`` gives ``0xFC`` too, and ``0x1A35``
gives ``0xFE``, failing only condition 0 on its top nibble.

Each table has a ``DP16KD`` of its own, with both ports 18 bits wide (1,024 by 18),
of which entries 0 to 15 and bits 7 to 0 are used. We keep to the width that the rest
of the image uses, because the project's ``DP16KD`` simulation model has not been
checked at the narrow widths (known issues). Port A is the lookup, read in every core cycle with
the event's nibble as its address, and port B is written only by the fill. A fill
therefore never takes a read port from a lookup, which was the fault of two shared
block RAMs. Four block RAMs a port make 16, and the image then holds 156 of the 208.
Distributed RAM would take 48 LUT sites a port for the same tables.

The lookup address is the user field that the event carries from its slot, so a W
beat, an R beat and a completion all use their request's ``AWUSER`` or ``ARUSER``. It
is registered into port A at the end of the match stage, the stage that compares the
address with the ranges, and the table outputs arrive in the next stage beside the
registered range results. The user test therefore adds no stage.

Fill and hold-off
-----------------

The fill has a 4-bit entry counter and a busy flag. In the cycle in which a
``COND_USER`` register of the port takes a new value, the counter goes to 0 and the
flag is set. In every busy cycle the fill writes entry ``counter`` of all four tables
on port B, with words worked from the eight user registers as they are in that cycle,
and the counter steps on. After entry 15 the flag clears. Each word is built from all
eight conditions, so no entry is read back and merged, and a fill needs nothing from
the tables' old contents.

A write during a fill simply sends the counter back to 0, so the last fill always
runs to its end on the registers' final values. Block RAM keeps its contents through a
reset while the registers return to zero, so the release of the port's reset copy
starts a fill as well. Without it, a condition at mask zero would fail whatever user
field the old tables rejected.

The hold-off is the busy flag, taken with the event at the match stage. While it is
set the port's conditions take no accumulator bit and fire nothing. This covers two
hazards at once: a lookup in a partly written table, and a lookup of the entry that
port B writes at the same clock edge, whose port A data the ``DP16KD`` does not
define. The last entry is written at the end of busy cycle 15, and an event whose
match stage is that cycle registers its lookup address at the same edge, so it is
held off too. An event one cycle later reads the finished table.

After a write the register bank needs three cycles to bring the value to the port, so
the busy cycles are cycles 3 to 18 after the bank sees the write. The pipeline takes
one event a core cycle, so a user write while traffic runs holds off at most 16
events, about two records at 10 MHz. The host changes conditions with the
sequencer disarmed, as it does for every other setting, and the scenarios wait for
``PORT_STATUS`` bit 6 to clear before sending more traffic.

Budget
------

The bar is the logic that both features add, over the four ports and every unit that
grows, under a tenth of the four ports' release 1 matchers. The port core's
out-of-context record gives the matchers 2,970 LUT sites a port (``beat_match`` 2,638,
``txn_match`` 332), 11,880 for four ports, so the bar is 1,188 LUT sites. Sites are
counted with one for a LUT4, two for a ``CCU2C`` and six for a ``TRELLIS_DPR16X4``, so
distributed RAM cannot pass as free. If the release 1 matchers measure less in the
synthesis that measures release 2, the bar is a tenth of that figure. Both figures come
from one hierarchical synthesis of each release with the same tools. A cheaper form of
release 1's own range compares would make the difference smaller without making the
features cheaper, so release 1 is synthesized with the same compare form before the
difference is taken.

.. list-table:: LUT sites per port
   :header-rows: 1

   * - Part
     - Plan
     - Probe syntheses
   * - ranges 16 and 17, four 40-bit compares
     - 160
     - 162 (219 written as release 1)
   * - two more select bits in 8 conditions and the trace filter
     - 12
     - not probed, taken as 12
   * - lookup, four table bits and the hold-off for 8 conditions
     - about 70 together
     - 16
   * - fill word logic, 32 bits from the counter and 8 user registers
     -
     - 160
   * - fill counter, restart and write enable
     -
     - 11
   * - settings registers and their write decode
     - 16 to 60
     - not probed, taken as 16 to 60
   * - total per port
     - about 260 to 300
     - about 377 to 421
   * - four ports
     - 1,040 to 1,200
     - about 1,510 to 1,680

The probe figures come from small modules synthesized alone (run record Release 2
matcher budget, probe syntheses). The fill's word logic is what the plan did not
price. Each of its 32 bits is a function of 12 inputs (four bits each of the counter,
the value and the mask), and with LUT4s and no wide muxes, as the flow maps, each
takes five. The tables then cost as much as one plain comparator per condition (176
against 168 LUT sites), and the estimate lies about 320 to 490 LUT sites over the
bar. The bar is not eased, and the miss is listed in the known issues.

One structure that the probes say fits is a single fill engine for all four ports,
beside the register bank. It would read the written port's eight ``COND_USER`` words
from the mirror memory, work the words once and send entry numbers and words to that
port over a register pipeline, so that each port keeps only its tables, its lookup
and its range registers. That is about 210 LUT sites a port and about 210 for the
engine, near 1,050 in all. It lengthens the hold-off by the mirror reads and makes
writes to two ports queue behind each other, so it changes the interface's hold-off
table and the plan, and it needs the same review as any other change of the plan
before it is built.
