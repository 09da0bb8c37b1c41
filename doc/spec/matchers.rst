Matchers and conditions
=======================

Each port has 18 address ranges, 8 data masks and 8 breakpoint conditions. The
ranges and masks are tested on every beat, a condition collects its beat results in
the transaction's accumulator, and the transaction tests are applied once, at the
completion. Ranges 16 and 17 and the user test came with release 2, and their design
is in Matchers, release 2 design. One set of comparators serves both directions,
because the pipeline carries one event per cycle.

Beat address
------------

The address of beat ``n`` (``n`` from 0) of a request with address ``A``, size
``S`` (``2^S`` bytes a beat) and length ``L+1`` beats follows the AXI rules:

* FIXED: every beat is at ``A``.
* INCR: beat 0 is at ``A``; beat ``n`` is at ``floor(A / 2^S) * 2^S + n * 2^S``.
* WRAP: with ``W = (L+1) * 2^S`` bytes, the wrap boundary is ``floor(A / W) * W``,
  and beat ``n`` is at ``boundary + (A - boundary + n * 2^S) mod W``. AXI allows WRAP
  only with 2, 4, 8 or 16 beats and an aligned ``A``, and only those four lengths are
  wrapped. A WRAP of any other length, one beat and 32, 64, 128 or 256 beats
  included, is rebuilt as INCR, so no divider is needed, and an unaligned ``A`` is
  rebuilt by the formula above. Neither raises an anomaly.
* Burst type 3 (reserved) is rebuilt as INCR.

Addresses are 40 bits and wrap modulo ``2^40``. W beats take their address from the
AW they belong to. Beats past ``L`` (a missing last flag) keep counting with the
same formula. A W beat of a placeholder, or of a write whose B came first, has
address 0 (Context pipeline, section Output).

Beat tests
----------

Range ``r`` (0 to 17) holds ``base`` and ``limit`` (40 bits each) and matches a beat
whose address ``a`` satisfies ``base <= a <= limit``. A range with ``base > limit``
matches nothing.

Data mask ``m`` holds ``mask`` and ``value`` (64 bits each) and matches a beat when
every byte lane ``b`` whose strobe is set satisfies
``(data[8b+7:8b] ^ value[8b+7:8b]) & mask[8b+7:8b] == 0``. W beats use their
WSTRB, R beats count every strobe as set. A W beat with no strobe set matches every
mask.

Conditions
----------

.. list-table:: Condition fields
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - enable
     - 1
     - the condition can fire
   * - kind
     - 1
     - 0 transaction, 1 anomaly
   * - directions
     - 2
     - bit 0 writes, bit 1 reads
   * - ranges
     - 18
     - beat address must lie in one of the selected ranges; 0 selects no address test
   * - mask enable, mask index
     - 1, 3
     - data mask the beat must also match
   * - ID value, ID mask
     - 8, 8
     - ``(id & id_mask) == (id_value & id_mask)``
   * - responses
     - 4
     - bit ``k`` accepts response ``k`` (OKAY 0, EXOKAY 1, SLVERR 2, DECERR 3)
   * - latency minimum
     - 16
     - latency in prototype cycles must be at least this (0 accepts all)
   * - reorder minimum
     - 9
     - reorder distance must be at least this (0 accepts all)
   * - user value, user mask
     - 16, 16
     - ``((user ^ user_value) & user_mask) == 0`` (User test, below)

A beat satisfies a transaction condition when its address passes the range test,
its data passes the mask test and its transaction passes the user test, all on that
same beat. The accumulator keeps one bit
per condition for each transaction, set by any of its beats, and the highest
response code seen on its beats. A transaction condition fires at the completion
(the B of a write, the RLAST beat of a read) when its accumulator bit is set, the
direction is selected, and the ID, response, latency, reorder and user tests pass. The
response tested for a read is the highest code over its beats, for a write the B
response.

An anomaly condition fires on a B or an R beat with no outstanding transaction (every
beat of a stray read burst) or a last flag at the wrong beat, in a selected direction,
when the ID test passes. A last flag at the wrong beat belongs to a tracked
transaction, so its anomaly takes the user test with that transaction's user field.
Only an event with no tracked transaction skips the user test. An event
that raises an anomaly is tested against anomaly conditions only, so a read whose
RLAST comes early completes without firing its transaction conditions. For a W
beat (WLAST at the wrong beat) the ID is that of the write the beat was given to. A
transaction raises at most one anomaly for its last flag.

Hits are suppressed on a transaction requested before the port's hit-enable cycle
(see the resynchronization rules), on a transaction tracked without hits after a
flush, and on completions that are dropped. A
condition that fires produces a hit for the cycle of its completion record.

User test
---------

Each condition holds a 16-bit user value and mask. An event passes condition ``c``'s
user test when ``((user ^ user_value) & user_mask) == 0``, where ``user`` is the
``AWUSER`` of a write or the ``ARUSER`` of a read. The request's user field is kept in
its slot, so every W beat, R beat and completion of a transaction is tested with the
user field of its own request. A zero mask passes every event, so a condition written
as in release 1 behaves as before.

.. list-table:: Events and the user test
   :header-rows: 1

   * - Event
     - User field tested
   * - AW, AR
     - none, a request sets no accumulator bit and fires nothing
   * - W beat given to a tracked write, replayed beats included
     - the write's ``AWUSER``
   * - R beat of a tracked read, the RLAST beat included
     - the read's ``ARUSER``
   * - B of a tracked write
     - the write's ``AWUSER``
   * - last flag at the wrong beat (W or R)
     - the transaction's user field
   * - B or R beat with no outstanding transaction
     - none, the test is skipped

The test is applied on every beat and again at the completion, with the user tables
as they are when that event passes the match stage. From a ``COND_USER`` write until
the walk of the fill engine that rewrites the port's tables has ended, and after a core
reset until the reset fill has ended, every condition of the port is held off: an event
whose match stage falls in a held-off cycle sets no accumulator bit and fires no
condition of any kind, an anomaly with no transaction included. The cycles are given
in the interface, section User tables and hold-off. A beat held off leaves its transaction's accumulator bit as it was, so
a transaction whose only matching beat was held off does not fire, and a completion
held off does not fire even if its beats matched.
