Planted faults
==============

CI plants known faults in copies of the design and fails unless the project's own
checks catch every one. The faults live in a committed table,
``tests/faults/faults.tsv``, and ``scripts/plant_faults.py`` both writes the table
(``draw``) and runs it (``run``). ``make faults`` runs the script's unit tests and
then every row of the table.

A row names one line of a design file, the fault to plant there and the command
that must notice it. For example, row F001 changes ``DIFFRESISTOR=OFF`` to
``DIFFRESISTOR=100`` on one LVDS lane in ``constraints/pod.lpf``, and
``make pins`` must then fail. The run copies the tracked files of the working tree
to ``build/mutants/F001/``, applies the fault there, and runs the check in that
copy. The real tree is never touched.

Drawing rows
------------

``plant_faults.py draw --scope SCOPE --seed N --count K`` reads the files of the
scope as they are committed at ``HEAD``, so a draw depends only on the commit and
the seed. It picks a line at random among those where at least one operator
applies, then one of those operators, then one place on the line for it. A fault
is kept only if the faulty file still builds and the line can be found again by
its text and context. The rows are appended to the table and nothing already in
it is rewritten. A line that already carries a row is not drawn again.

.. list-table::
   :header-rows: 1

   * - Scope
     - Files
     - Check given to its rows
   * - ``rtl``
     - ``rtl/**/*.sv``
     - ``make sim``, the top-level testbench
   * - ``model``
     - ``model/podmodel/*.py`` apart from ``traffic.py`` and ``__init__.py``
     - ``python3 model/check_expected.py`` and the model unit tests
   * - ``constraints``
     - ``constraints/pod.lpf``
     - ``make pins``
   * - ``flow``
     - ``flow/pnr.sh``, ``flow/synth.sh``, ``constraints/timing.lpf``
     - ``make pnr``

``traffic.py`` only writes the stimulus of the committed scenarios, which CI does
not regenerate, so a fault in it could never be seen and it is left out of the
model scope. ``--check`` gives a row a different command and ``--defer REASON``
appends it as deferred.

Operators
---------

Every fault comes from this fixed list. The code operators work on tokens, so
comments, strings and docstrings are never changed, and a SystemVerilog ``<=``
that is a nonblocking assignment is not taken for a comparison.

.. list-table::
   :header-rows: 1

   * - Operator
     - Files
     - Fault
   * - ``invert-condition``
     - SystemVerilog, Python
     - the condition of an ``if``, ``elif`` or ``while`` is negated
   * - ``comparison``
     - SystemVerilog, Python
     - ``<`` and ``<=``, ``>`` and ``>=``, ``==`` and ``!=`` are exchanged
   * - ``constant``
     - SystemVerilog, Python
     - an integer literal moves by one, keeping its base and width
   * - ``swap-operands``
     - SystemVerilog, Python
     - the two operands of ``-``, ``/``, ``%``, a shift or a comparison change
       places, where both are whole operands of that operator
   * - ``drop-term``
     - SystemVerilog, Python
     - one term of ``||``, ``&&``, ``|``, ``&``, ``or`` or ``and`` is removed
   * - ``lpf-frequency``
     - LPF
     - a ``FREQUENCY`` figure moves by 10% up or down
   * - ``lpf-io-type``
     - LPF
     - ``IO_TYPE`` becomes a neighbouring standard (``LVDS`` to ``LVCMOS25``,
       ``LVCMOS33`` to ``LVCMOS25``)
   * - ``lpf-locate``
     - LPF
     - the ball number of a ``LOCATE`` moves by one
   * - ``lpf-attribute``
     - LPF
     - ``DRIVE``, ``SLEWRATE``, ``PULLMODE``, ``DIFFRESISTOR``, ``HYSTERESIS``
       or ``OPENDRAIN`` takes another legal value
   * - ``flow-option``
     - flow scripts
     - the device, speed grade, package or placer of a tool command changes, or
       one of ``--lpf``, ``--detailed-timing-report``, ``--compress``,
       ``-nowidelut``, ``-abc9`` and ``--timing-allow-fail`` is dropped

A faulty Python file must still compile, and a faulty script must pass
``bash -n``. A faulty SystemVerilog file must give no Verilator lint error that the
clean file does not already give. Comparing with the clean file lets the check work
while some modules of the top level are still missing.

How a row follows its line
--------------------------

A row holds no line number. It keeps the file, the exact text of the line, the two
nearest non-blank lines on each side, the operator with its variant, and the text
and column of the place it changes. The run looks for the line in this order:

#. the same text in the row's file, the best context winning where the text
   occurs more than once;
#. the same text in another file of the row's scope, for a line that moved to a
   new file or a renamed file;
#. the most similar line in any file of the scope, weighing the line's text, its
   context and the place of the fault, for a line that was rewritten or whose
   names changed.

On a rewritten line the same operator is applied again at the most similar place,
so the same fault follows the line. A line that is found nowhere, or two equally
good candidates, make the row ``lost``. When the exact line is found but the
operator no longer gives the committed fault text, the row fails as
``fault differs``. Both count as failures until the table is put right.

Running
-------

``plant_faults.py run`` first checks that the table is the committed one, then
copies the tree and runs every check once on the clean copy. A check that has no
make recipe, names a missing program, fails on the clean copy or times out fails
every row that uses it, because a fault is only caught by a check that passed
without it. Each row then gets its own copy, its fault and its check, with a
default limit of 2,400 s per check (a clean ``make sim`` builds the top-level
testbench first). The run ends with ``N passed, M failed``,
where passed counts caught rows, and it exits non-zero when M is not zero. The
results are also written to ``build/mutants/results.tsv``.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Meaning
     - Counts as
   * - caught
     - the check failed on the faulty copy
     - passed
   * - missed
     - the check passed on the faulty copy
     - failed
   * - check not built
     - the row's check does not exist yet and the row is not deferred
     - failed
   * - fails on clean tree, timed out, build check failed
     - the check or the build check could not give a verdict
     - failed
   * - lost, fault differs
     - the line or the fault can no longer be found
     - failed
   * - not built
     - the faulty file does not build, so the row must be retired
     - neither
   * - deferred
     - the row's check is not built yet, and the table gives the reason
     - neither
   * - equivalent, retired
     - taken out of the run in the table, with a reason
     - neither

A deferred row whose check has since been built is run like any other row, and the
output says that its deferral has lapsed.

Keeping the table
-----------------

Rows are never deleted or renumbered, and ``run`` rejects a table whose ids have a
gap. Only the check, status and reason columns are edited. A row leaves the run
with status ``retired`` when its faulty file no longer builds or its logic has been
deleted. A fault shown to be equivalent keeps its row with status ``equivalent``
and the argument as its reason, and a new row is drawn from the same scope with
another seed. A run of a table that differs from the committed one needs
``--allow-uncommitted`` and says that it is not a CI result.

Current table
-------------

The table was drawn with seed 1 in each scope. The outcomes below come from a run
of the drawn table before its first commit, so that run carried the
uncommitted-table note.

.. list-table::
   :header-rows: 1

   * - Row
     - Line
     - Fault
     - Check
     - Outcome
   * - F001
     - ``constraints/pod.lpf``, IOBUF of ``link1_data[1]``
     - ``DIFFRESISTOR=OFF`` to ``DIFFRESISTOR=100``
     - ``make pins``
     - caught (3 problems)
   * - F002
     - ``model/podmodel/history.py``, ``KIND_GAP = 5``
     - ``KIND_GAP = 4``
     - model checks
     - caught (12 of 13 scenarios match)
   * - F003
     - ``model/podmodel/frames.py``, ``for lane in range(8):``
     - ``range(7)``
     - model checks
     - caught (2 unit tests fail)
   * - F004
     - ``model/podmodel/scenario.py``, ``if not os.path.exists(path):``
     - condition negated
     - model checks
     - caught (0 of 13 scenarios match)
   * - F005
     - ``rtl/common/async_fifo.sv``, ``rd_valid <= ... != wr_gray_at_rd;``
     - ``!=`` to ``==``
     - ``make sim``
     - deferred, the top-level testbench is not built yet

That run gave ``4 passed, 0 failed`` in about 22 s. The same table with F002's
check pointed at ``make pins``, which cannot see the model, gave ``3 passed,
1 failed`` and exit status 1. With F005 set to ``run``, the row failed as
``check not built`` and the run gave ``4 passed, 1 failed``. No row has been drawn from the flow scope. Nothing in CI reads
``flow/pnr.sh`` or ``flow/synth.sh`` yet, and ``make pnr`` alone would pass with
most of their option faults, so such rows need a check of their own first.
