Matchers, release 2 design
==========================

Release 2 adds two address ranges and a test on the request's 16-bit user field to
every port's matchers. Ranges 16 and 17 are two more base and limit compares beside
the sixteen of release 1. The user test does not compare the user field with each
condition's value. Instead each port looks the field up, a nibble at a time, in four
small tables that say which conditions accept each nibble value, and a condition
passes when all four tables agree. One fill engine for the whole pod rewrites a
port's tables whenever the host writes one of its user registers, and every table
after a core reset. The rules that a testbench checks are in Matchers and conditions
(section User test) and in the interface (section User tables and hold-off); this
page explains how the pod meets them and what they cost.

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
value of nibble ``n``, and bit ``c`` of entry ``v`` is set when condition ``c`` rejects
``v`` in that nibble:

``table[n][v] bit c = ((v ^ value_c[n]) & mask_c[n]) != 0``

where ``value_c[n]`` and ``mask_c[n]`` are nibble ``n`` of ``COND_USER[c]``. A
condition accepts the whole field exactly when it accepts each of its nibbles, so the
user test of condition ``c`` fails when the OR of bit ``c`` of the four entries that the
field's nibbles address is set. That OR, with the hold-off, is one small gate per
condition. The tables hold reject bits rather than accept bits so that a zeroed table
output (block RAM in reset) rejects nothing.

As an example, take condition 0 set to value ``0x0A35`` with mask ``0xFF0F`` (nibble 1
is ignored), condition 1 to value ``0x0005`` with mask ``0x000F``, and the other six
conditions left at mask zero.

.. list-table:: Tables of the example
   :header-rows: 1

   * - Table
     - Entries
   * - 0 (user bits 3 to 0)
     - entry 5 is ``0x00``, every other entry ``0x03``
   * - 1 (bits 7 to 4)
     - every entry ``0x00``
   * - 2 (bits 11 to 8)
     - entry ``0xA`` is ``0x00``, every other entry ``0x01``
   * - 3 (bits 15 to 12)
     - entry 0 is ``0x00``, every other entry ``0x01``

A write with ``AWUSER`` ``0x0A75`` reads entries 5, 7, ``0xA`` and 0, whose OR is
``0x00``, so both conditions accept it (nibble 1 differs, but condition 0 ignores it).
``0x0A74`` is one nibble off and reads ``0x03`` from table 0, so both fail, while the
six conditions with mask zero pass. ``0x0003`` gives ``0x03`` too, and ``0x1A35``
gives ``0x01``, failing only condition 0 on its top nibble.

Each table has a ``DP16KD`` of its own, with both ports 18 bits wide (1,024 by 18),
of which entries 0 to 15 and bits 7 to 0 are used. We keep to the width that the rest
of the image uses, because the project's ``DP16KD`` simulation model has not been
checked at the narrow widths (known issues). Port A is the lookup, read in every core cycle with
the event's nibble as its address, and port B is written only by the fill. A fill
therefore never takes a read port from a lookup, which was the fault of two shared
block RAMs. Four block RAMs a port make 16, and with the fill's copy the image holds 157 of the 208.
Distributed RAM would take 48 LUT sites a port for the same tables.

The lookup address is the user field that the event carries from its slot, so a W
beat, an R beat and a completion all use their request's ``AWUSER`` or ``ARUSER``. It
is registered into port A at the end of the match stage, the stage that compares the
address with the ranges, and the table outputs arrive in the next stage beside the
registered range results. The user test therefore adds no stage.

Fill and hold-off
-----------------

One fill engine serves the four ports. It sits beside the register bank
(``user_fill`` in the host bridge) and keeps its own copy of the 32 ``COND_USER``
words in one ``DP16KD`` in its 512 by 36 mode, condition ``c`` of port ``p`` at entry
``{p, c}``. The copy is written from the settings bus in the cycle in which the bus
carries a ``COND_USER`` write, with the value that the bank writes into its mirror.
Host reads of ``COND_USER`` still come from the mirror, and the ports keep no user
registers.

A walk rebuilds the tables of one port. For each entry ``v`` from 0 to 15 it reads
the port's eight copy words in turn, and from each word it works the condition's
four reject bits, ``((v ^ value_n) & mask_n) != 0`` for nibbles 0 to 3. The bits of
conditions 0 to 6 shift into four registers, and with condition 7 the four words of
entry ``v`` are complete and go to the port. The word logic is therefore four nibble
terms in the whole pod, about 16 LUT4, where the per-port fill needed 32 terms in
every port. A walk makes 128 copy reads and 16 table writes and takes 136 cycles, the
last eight of which let the last word reach the tables. Each word is still built from
all eight conditions, so no table entry is read back.

Each port registers the entry number, the four words, its own write enable and its
own hold flag where they arrive, in its own region, and then writes port B of its
four tables. Because the hold flag takes the same register stage as the words, a
table write always falls inside the port's hold-off.

Every ``COND_USER`` write marks its port pending. When no walk runs, the engine
starts the lowest-numbered pending port and clears its mark. A write to the port
whose walk is running restarts that walk at entry 0 and condition 0, and the copy
already holds the new value when the restarted walk reads it. A write to any other
port only marks it, so walks of several ports queue behind each other. A port's hold
flag is set from the cycle after its write is on the bus until its own walk has
ended.

After a core reset the engine clears the 32 copy entries with the bank's zero
``set_data`` and writes the all-pass
word into entries 0 to 15 of all sixteen tables at once, because block RAM keeps its
contents through a reset while the bank's mirror returns to zero. No ``COND_USER``
write can arrive meanwhile, since the bank holds the host off for its 1,024-cycle
mirror walk after the same reset. The engine depends on that order and has no guard
of its own. During the clear the copy's address follows the clear, so a write on the
bus would land in the entry being cleared rather than its own, and its value would go
into every entry cleared after it, while the mirror kept the written value. Only the
simulation assertion below would see it. The reset walk writes in its first 32 cycles and
the hold flags fall after its 39th, which places the first match stage that can fire
where the interface puts it.

At the port the lookup is read on port A as before. An event with no transaction
resets the table output (``RSTA``) and so rejects nothing, and a held-off event
clears the registered user result through the flip-flops' synchronous reset.

The cycles below are counted as in the interface, from the cycle in which the
register bank sees the write. The bus carries the write in cycle 1 and the copy takes
it at the end of that cycle. A walk started by it reads the copy in cycles 2 to 129,
its words reach the port in cycles 4 to 131, and the tables are written at the ends
of cycles 12 to 132. The engine's hold flag is up in cycles 2 to 137 and the port's
registered flag in cycles 3 to 138.

.. list-table:: Hold-off at the port's match stage, in core cycles
   :header-rows: 1

   * - Case
     - Held off in cycles
     - First match stage that can fire
   * - write with the engine idle
     - 3 to 138 (136 cycles)
     - 139
   * - write in cycle ``W`` of a running walk of the same port
     - through ``W + 138``
     - ``W + 139``
   * - write while another port's walk runs or waits
     - from cycle 3 until its own walk ends, 136 cycles after the hold-off of the
       walk before it ends
     - the cycle after its hold-off
   * - core reset (cycle 0 is the first with ``rst_core`` released)
     - every cycle of the reset and cycles 1 to 40 (the port's reset copy still
       holds cycle 0)
     - 41

Events whose match stage is in cycles 0 to 2 after a write are tested against the
old tables. Four ports written together end at most 4 x 136 = 544 cycles after cycle
3 of the last write. The engine's own bench, ``tb/unit/fill/run.sh``, checks each row
of the table cycle by cycle at the port's registered flag, the table contents through
the memory model after each walk, and some lookups. It must fail when its expected
hold-off is moved by one cycle.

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

.. list-table:: LUT sites added, ``make lut-bar`` on a20674e against release 1.1 (3ba4516)
   :header-rows: 1

   * - Unit
     - Four ports
     - Per port
   * - ``beat_match``, ranges 16 and 17 and the wider range sets
     - 736
     - 184 (160 of them the four carry chains)
   * - ``user_fill``, the one engine (87 LUT4, 4 ``CCU2C``)
     - 95
     -
   * - ``user_match``, lookup and hold-off
     - 36
     - 9
   * - ``txn_match``, the user test at completion
     - 36
     - 9
   * - ``port_settings``, ranges 16 and 17
     - 36
     - 9
   * - ``trace_filter``, the wider range set
     - 20
     - 5
   * - ``ctx_pipeline``, the user field to the tables and the beat gate
     - 52
     - 13
   * - ``port_readout``, ``PORT_STATUS`` bit 6
     - 11
     -
   * - ``port_core``, wiring only
     - 4
     -
   * - total over the units that grow
     - 1,026
     -

Release 2 is built on release 1.1, so the count runs from release 1.1's RTL. Run from
release 1.0 it also took in 65 sites of release 1.1's fixes in units that the
features do not touch. The release 1 matchers measure 9,888 LUT sites for four ports
in this synthesis, so the bar is 988, and the 1,026 miss it by 38. The per-port fill
measured 178 LUT sites a port, 712 in all, and the shared engine with the four ports'
lookups takes 131. The ranges and their selects alone use 736 of the 988, which leaves
252 for the user test, the settings, the trace filter and the status bit, and they
take 290. ``port_readout`` and ``port_core`` gain 15 sites for one status bit and
some wiring, which is how the synthesis happens to map them. The bar is not eased,
and the miss is listed in the known issues.

The engine's 87 LUT4 are the bus decode, the copy's write address, the pending marks,
the walk counter, the four nibble terms (about 16) and the write enables. The copy
takes the bank's ``set_data`` as it is. The bank loads ``set_data`` only on a host
write, so it holds its reset value of zero through the reset walk and clears the copy
with no data multiplexer, which saved 35 sites against the first engine. An assertion
in simulation stops a run that puts a write on the bus during the reset walk. The hold
flags are decoded straight from the walk state and registered only in the ports,
which saved 10 more.

Two more savings were probed and not kept. Taking the user lookup into
``beat_match`` a stage earlier, with the hold-off as the synchronous reset of its
result, moves the beat gate out of ``ctx_pipeline``. In the whole-design count (then run
from release 1.0, commit 9a7eef6) it gave ``beat_match`` 40 sites more and
``ctx_pipeline`` 30 fewer, 10 more in all, so it was reverted. Storing an empty-range-set flag with each condition would
shrink the range-set test, but that test is release 1's own logic, so the saving would
count as room for the features.

The image holds 157 of the 208 block RAMs: release 1's 140, the 16 tables and the
copy. The packed figures of the whole image are in the release 2.0 record.
