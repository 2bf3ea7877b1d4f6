Planted faults
==============

CI plants faults in copies of the design and its constraints and fails unless
its own checks catch every one. ``scripts/mutants.py`` draws the faulty lines
at random from a seed, applies each one's fault in a fresh copy of the
repository and runs the check that should catch it. The faults are listed in
``tests/mutants/table.toml``, which is committed before any run of its rows.

Rules
-----

The table must hold at least three rows that are not retired, and at least one
of them must lie in the constraints or the flow settings. A row leaves the
active set only if its mutant does not build or its logic has been deleted,
and the row then stays in the file with a verdict that gives the reason. Later
draws only append rows. A fault shown to be equivalent to the design also
stays listed with its argument, and another row is drawn in its place.

A row is judged as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Result
     - Counted
     - Meaning
   * - ``caught``
     - passed
     - at least one of the row's checks failed on the mutant
   * - ``SURVIVED``
     - failed
     - every check of the row passed on the mutant
   * - ``not built``
     - failed
     - the mutant does not elaborate, and no verdict records it yet
   * - ``ERROR``
     - failed
     - the fault cannot be applied, a check did not finish, or a check fails on the unmutated copy
   * - ``equivalent``, ``not built``, ``deleted``
     - neither
     - a verdict in the table retires the row, and the run prints it with its reason

The run ends with exactly one line ``N passed, N failed`` and exits non-zero
unless nothing failed and at least one mutant was caught. A table with fewer
than three active rows, or none in the constraints or flow, adds one failure
for each broken rule.

Where faults are drawn
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Scope
     - Lines
     - Checks run on the mutant
   * - ``rtl``
     - ``rtl/core/*.sv`` without ``parser_pkg.sv``, and ``rtl/fpga/fpga_top.sv`` except its PLL parameters
     - ``lint``, then ``tb smoke,short_mix``, or for a host-side unit and the release 1.1 parse code the cases that reach it (below), with ``engine`` after ``lint`` for the header FIFOs and the deep pool
   * - ``constraints``
     - ``constraints/fpga_top.lpf``, ``scripts/pin_table.csv`` and the ``EHXPLLL`` divider and phase parameters of ``fpga_top.sv``
     - ``pin_plan`` for the LPF and the pin table, ``tb smoke,short_mix`` for the PLLs
   * - ``flow``
     - settings of ``flow/Makefile`` whose value is neither a path nor a make expression (``DEVICE``, ``PLACER``, ``OTHER_SEEDS``)
     - ``pack``

.. list-table:: Cases of the host-side units and the release 1.1 parse code
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Cases
   * - ``deep_engine``
     - ``smoke``, ``short_mix``, ``geneve_kinds``
   * - ``lane_walk``
     - ``smoke``, ``short_mix``, ``l2_control_kinds``
   * - ``host_bridge``, ``reg_crossing``
     - ``smoke``, ``registers``
   * - ``host_readback``, ``sdram_ctrl``
     - ``smoke``, ``trace_readback_live``
   * - ``register_block``
     - ``registers``, ``mdio``
   * - ``mdio_master``
     - ``mdio``
   * - ``statistics``
     - ``smoke``, ``short_mix``
   * - ``trace_capture``
     - ``smoke``, ``trace_trigger_match``, ``trace_wrap``
   * - ``trace_fifo``
     - ``smoke``, ``trace_fast_drops``

A row in a unit with a bench of its own runs that bench after the cases:
``tests/units/trace_capture`` for ``trace_capture`` and ``trace_fifo``,
``tests/units/header_fifo_gate`` for ``header_fifo`` and ``hfifo_port``,
``tests/units/mac_fifo_full`` for ``mac_buffer`` and ``mac_rx``, whose
cut by a full crossing FIFO ``smoke`` and ``short_mix`` do not reach,
and ``tests/units/host_bridge`` for ``host_bridge``, whose rows also run
the refusal and order-error cases.

``draw --file`` limits a draw to the named files of the scope, which is how
each unit added after the first table gets its own rows. ``draw --lines``
limits it further to a line range of one file, which is how new code inside
an existing unit gets its own rows (the GENEVE step and the L2 control rule
of release 1.1). In release 1.2 the two-tag step of ``deep_engine.sv`` was
drawn as one range (m020 to m022). The abort path was drawn one line range at
a time (m023 to m027), so that every row lands on a line that carries the
response's ``aborted`` bit or its use in the engine and none on the
neighbouring lines of the same blocks. A size change of the second tag's fit
check would be listed as equivalent with the argument under Engine-level
check in the Test plan. None has been drawn.

In release 1.3 the bridge's replay and order logic was drawn as one line
range (m030, m031, and m037 in place of m030), its order count as another
(m032), and the trace unit's valid count first as a wide range, which gave
two rows on neighbouring logic (m033, m034), and then on its own four lines
(m035, m036). m030 changes the reset value of ``single_q``, which is loaded
at every edge and read only two edges later together with ``write_age[1]``,
which is still low then, so no write can be judged by it and the row is
equivalent. m036 is caught only by the trace unit bench, because none of the
trace cases that the row runs resets the fast domain.

In release 1.4 the port stop sequence (m038 to m040), the rejoin's run flops
(m041, m042), its lane qualification (m043) and idle term (m044), the
statistics' event qualification (m045, m046) and the lane's idle term (m047)
were drawn as line ranges. Three are equivalent. m038 and m040 change the
reset of the port's gate flops, which take the same values at the first core
edge of a reset because the registered port bit is reset to 1 and the clock
runs during the reset. m044 drops the rejoin's held lane results from its busy
term, but a held result belongs to a frame whose credit has not returned, so
its lane's ``sequence_busy`` keeps the rejoin running anyway. m041 and m042
are caught by the rejoin gate bench and not by the cases that the rows run,
and m042 only through the bench's one-cycle openings, which the host cannot
make.

Comments, strings, block comments, declarations without an initial value,
port and type declarations, and lines with assertions or system tasks are
never drawn. A line that is already in the table is not drawn again.

The checks are the project's own CI commands, run inside the copy with the
copy's own ``build`` folder.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Command
   * - ``lint``
     - ``make lint``
   * - ``engine``
     - ``tests/engine/run.py --seed 1 --count 60000 --chunks 4 --jobs 1``, the engine-level check of CI on one core
   * - ``tb A,B``
     - ``tb/run_cases.py -j 3 --timeout 600 A B``, the short cases only
   * - ``pin_plan``
     - ``scripts/pin_plan.py --check``
   * - ``settings``
     - ``make -C flow check-settings``
   * - ``pack``
     - ``make -C flow pack`` on the netlist of the unmutated design
   * - ``synth``
     - ``make -C flow synth``

The flow settings that can be drawn do not enter synthesis, so ``pack`` reuses
the netlist of the unmutated design rather than paying for a synthesis per
mutant. The netlist comes from ``--netlist`` or, without it, from one
synthesis of the unmutated copy.

A run starts only with at least 8 GB free under ``build/mutants``
(``--free-gb`` changes it), because up to seven copies (half the cores) are judged side by side, each
with the builds of its checks; with less it fails every selected row before
any copy is made. A caught row's copy is removed as soon as the row is judged,
the unmutated copy at the end (both kept with ``--keep``), and a write that
fails inside a row, a full disk among them, makes that row ``ERROR`` instead
of stopping the run.

Before the first mutant, every build probe and check named by the selected
rows is run on an unmutated copy. A check that fails there cannot tell a
caught fault from a broken design, so each row that uses it is reported as
``ERROR``. The testbench cases of all these checks run there once, together
(eight at a time), and a check passes only when each of its cases passed; a
case that does not exist fails its checks. The unit benches run side by side.
A row's own checks run until one fails, its unit bench before its testbench
cases, because the bench takes a fraction of their time. In CI the stage
starts as soon as synthesis has written the netlist, beside the end of the
testbench.

Operators
---------

The operator list is fixed. The draw picks a line, then one operator that
applies to it, then one site on the line and one variant.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Operator
     - Fault
   * - ``invert_condition``
     - ``if (c)`` becomes ``if (!(c))``
   * - ``swap_equality``
     - ``==`` and ``!=`` are exchanged
   * - ``swap_relational``
     - ``<`` and ``<=``, or ``>`` and ``>=``, are exchanged (a ``<=`` outside parentheses is an assignment and is left alone)
   * - ``swap_add_sub``
     - binary ``+`` and ``-`` are exchanged, never inside a range or part select
   * - ``constant_step``
     - a literal is raised or lowered by one, keeping its width and base
   * - ``drop_term``
     - the right operand of ``&&``, ``||``, ``&`` or ``|`` is removed with its operator
   * - ``stick_signal``
     - a signal read on the right-hand side, in a condition or in a port connection becomes ``'0`` or ``'1``, together with its selects
   * - ``frequency_scale``
     - a ``FREQUENCY`` value is multiplied by 0.8
   * - ``io_type_swap``
     - ``LVCMOS25`` and ``LVCMOS33`` are exchanged in an ``IO_TYPE``
   * - ``locate_ball``
     - a pin moves to the first unused ball of the neighbouring bank on the same side (bank 4 moves to bank 3), and in the pin table its bank column follows
   * - ``pll_parameter``
     - a PLL divider or phase parameter is raised or lowered by one
   * - ``setting_number``
     - a number in a make setting is raised or lowered by one
   * - ``setting_drop_option``
     - one ``--option value`` pair is removed from a make setting
   * - ``setting_word``
     - ``static`` and ``heap`` are exchanged in a make setting

The LPF is generated from the pin table. A fault in the pin table is therefore
followed by a run of ``scripts/pin_plan.py``, as an engineer editing the table
would do, so that only the plan's rules can catch it. A fault in the LPF is a
hand edit of a generated file and is caught when the LPF differs from a fresh
run.

Table format
------------

Each fault is one ``[[mutant]]`` table. Verdicts are appended as
``[[verdict]]`` tables and never change a row.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Content
   * - ``id``
     - ``m`` and a three-digit number, in drawing order
   * - ``scope``
     - ``rtl``, ``constraints`` or ``flow``
   * - ``file``
     - path from the repository root
   * - ``module``
     - enclosing SystemVerilog module, the LPF group comment, the pin table side, or ``Makefile``
   * - ``line``
     - line number at the draw, used only to break ties
   * - ``original``
     - the whole line at the draw, without leading and trailing blanks
   * - ``before``, ``after``
     - up to two non-blank neighbouring lines on each side, stripped
   * - ``operator``
     - one name from the operator list
   * - ``site``
     - the text that the operator changes (``==``, ``4'd9``, ``ready``)
   * - ``occurrence``
     - index of that site among the operator's sites on the line
   * - ``variant``
     - ``+1`` or ``-1``, ``'0`` or ``'1``, the scale factor, or the new ball and bank (``H1/6``), empty where the operator has one form
   * - ``replacement``
     - the exact faulty line, stripped
   * - ``checks``
     - checks run in order, the first failure catches the mutant
   * - ``seed``
     - seed of the draw

.. list-table:: Verdict fields
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Content
   * - ``id``
     - the row that the verdict retires
   * - ``status``
     - ``equivalent``, ``not built`` or ``deleted``
   * - ``reason``
     - the argument for an equivalent fault, the tool error of a mutant that does not build, or the change that removed the logic

Following a moved line
----------------------

The run looks for ``original`` as a whole stripped line. If it appears more
than once, the copy whose neighbours match ``before`` and ``after`` best is
taken, then the one nearest ``line``. The operator is applied again and must
give exactly ``replacement``, or the row is an ``ERROR``. A line that has moved
is reported with its old and new numbers.

If the line is not found, it has been renamed or rewritten. The run then
searches the same module for lines on which the same operator applies and
takes the one most similar to ``original`` (at least 0.6 by Python's
``difflib`` ratio, nearest to ``line`` on a tie). On that line it picks the
site with the same text as ``site``, nearest in order to ``occurrence``, or
else the site at ``occurrence``, and applies the recorded variant. The result
line says ``followed to line N`` with the new text and its similarity. If no
line qualifies, the logic may have been deleted, and the row is an ``ERROR``
until a ``deleted`` verdict records the change that removed it.

Equivalent and unbuildable faults
---------------------------------

A fault that survives is a gap in the checks unless it is shown to be
equivalent, which means that no input at the pins can tell the mutant from the
design. Setting a clock gate's test enable to 1 is an example, because the
gate only saves power. The argument goes into the verdict, the row stays
listed, and one more row is drawn in the same scope with a new seed. A fault
that the testbench cannot reach is not equivalent, and the gap stays open
until a case reaches it.

A mutant that does not elaborate (an output port tied to a constant, for
instance) proves nothing. The tool error goes into a ``not built`` verdict and
another row is drawn in the same scope.

Running
-------

Draw rows before any run and commit the table before the first run of them::

   python3 scripts/mutants.py draw --count 2 --seed 1 --scope rtl
   python3 scripts/mutants.py draw --count 1 --seed 1 --scope constraints

Run every active row, or some of them, and keep the copies of caught mutants
with ``--keep``::

   python3 scripts/mutants.py run --netlist build/flow/fpga_top.json
   python3 scripts/mutants.py run --ids m001 m003

Retire a row and draw its replacement::

   python3 scripts/mutants.py mark --id m002 --status "not built" --reason "..."
   python3 scripts/mutants.py draw --count 1 --seed 2 --scope rtl

Copies are made in ``build/mutants/<id>`` from ``git ls-files`` together with
files that are new but not ignored, which in a clean checkout are exactly the
tracked files. The logs of the checks are kept in ``build/mutants/logs``. Runs
are sequential, and each uses at most three cores through the testbench's own
build and case limits. ``tests/mutants/test_mutants.py`` tests the operators,
the anchors and the judgement on a small repository, including a surviving
mutant that must fail the run.

A row's check list may grow when CI gains a check that covers its file, and
never shrinks. Row m004 (a repeated seed in the flow's seed list) survived its
first run, in which only packing was run on it. The flow-settings check was
then added to CI, and the row names it ahead of packing.
