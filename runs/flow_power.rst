Power of the eco-6 layout at the workload activity
==================================================

The flow's own finish report prices every net at a default toggle rate and
reads 242 mW at the slow corner, which cannot rank one design change against
another. ``make power-report STAGE=place|cts|final`` prices the layout of a
stage at the activity of the bench's workload run (``+test=workload``), at
the typical corner (typ_1p20V_25C cell and SRAM views), and prints a table
by unit (top-level instance prefix) and by class, written to
``reports/.../power_<stage>.txt``. On eco-6 the final report reads 53.29 mW
against sign-off's 52.6 mW (+1.3 %), but that agreement hides two errors of
opposite sign in the classes, given below.

Method
------

The activity comes from an RTL simulation, not from a netlist simulation.
``make power-activity`` builds the sign-off bench with a trace module bound
into it (``tests/bench/power_trace.sv``), so that the locked bench itself is
unchanged, runs the workload (1752 us, 224,000 core cycles, 17 s in all) and
writes a SAIF file with the toggle count of every net of the design, memory
arrays included. ``scripts/power_activity.py`` turns it into a table of
densities and duties under the dotted names of the flattened netlist. A
netlist simulation of 125,000 cells over the same run was judged too slow
for a report that must take minutes, and its build for this kit needs cell
models made from the Liberty views, which were not written.

``flow/power_report.tcl`` reads the stage's database in the router, the
stage's SDC with the slow library name changed to the typical one, and the
parasitics of the stage: ``estimate_parasitics -placement`` after placement
and after the tree (propagated clocks after the tree), and at the end the
extraction of ``flow/corner_spef.tcl`` (``extract_corner_spefs``) read
unscaled, since sign-off scales the capacitance by 1.12 and 0.88 at the slow
and fast corners only. It then annotates, by name:

.. list-table:: Annotated pins
   :header-rows: 1

   * - pins
     - activity from
   * - input ports, clocks among them
     - the port in the simulation
   * - register outputs (flop instance name less its ``$_...`` suffix)
     - the register bit
   * - the driver of each register's D net
     - the register bit, which a cycle simulation toggles once per change of D
   * - macro outputs, and the drivers of macro inputs
     - the macro pin in the simulation (``u_pbuf.u_bank0.u_macro.A_DOUT[3]``)
   * - clock gate outputs
     - ``GCLK`` of the gate in the simulation
   * - every buffer and inverter of the tree
     - the port or clock gate at the head of its branch
   * - nets that keep an RTL name
     - that signal

The rest of the logic, the insides of the cones between registers, is
propagated by the timer, which takes the inputs of a gate as independent.
Through adders and xor trees that gave up to 20 toggles a cycle on one net,
so each propagated density is capped at one toggle per clk_core cycle
(3,890 nets are capped). The report fails when the activity has no duration
line, when more than 1 % of the flops or any macro or clock gate has no
simulated activity, when a unit of the simulation is absent from the layout,
or when the total is zero. ``make power-report-negative`` runs the first
three cases at placement, and each is seen to fail.

Results
-------

The make calls were pointed at eco-6 with ``POWER_RESULTS`` set to the
results of build_run2 and ``FLOW_DIR`` to a separate build folder. Figures
are mW.

.. list-table:: eco-6 by class
   :header-rows: 1

   * - class
     - place
     - cts
     - final
     - sign-off
   * - flop (15,638 cells)
     - 18.45
     - 18.27
     - 18.18
     - 30.1
   * - tree (2,489 cells after the tree)
     - 0
     - 12.35
     - 12.05
     - 12.1
   * - gate (5 clock gates)
     - 1.03
     - 0.02
     - 0.02
     - in other logic
   * - logic
     - 20.63
     - 20.62
     - 20.22
     - 7.6
   * - macro (10)
     - 2.83
     - 2.83
     - 2.83
     - 2.8
   * - total
     - 42.94
     - 54.08
     - 53.29
     - 52.6

Before the tree each gated clock drives its registers directly, so the
placement figure lacks the 12 mW of the tree and carries the gated nets'
wire in the gate class.

.. list-table:: eco-6 by unit, final, against sign-off
   :header-rows: 1

   * - unit
     - report
     - sign-off
   * - u_bist
     - 3.76
     - 7.6
   * - register strips of u_pbuf, u_fdmem, u_chmem (flops)
     - 3.98
     - 6.4
   * - u_seq
     - 0.76
     - 1.4
   * - u_pt
     - 1.06
     - 1.35
   * - u_fft
     - 11.39
     - 5.5
   * - u_sync
     - 6.66
     - 3.9

The lines of the final report for the largest units:

.. code-block:: text

   unit              flop    tree    gate   logic   macro    total   cells
   u_fft            3.608   0.000   0.000   7.781   0.000   11.389   17769
   u_resamp         0.853   0.000   0.000   3.843   0.000    4.696   55421
   u_sync           2.565   0.000   0.002   4.091   0.000    6.659   11551
   all             18.175  12.049   0.015  20.223   2.829   53.291  254099

The tree and the macros agree with sign-off within 1 %. The flops are 40 %
low, uniformly: every unit that holds little but registers (u_bist, the
register strips, u_seq, u_pt) reads 0.5 to 0.8 of sign-off's figure. The
logic is 2.7 times sign-off's, most of it in the xor-rich cones of u_fft and
u_sync, where the capped propagation still overprices the insides of the
cones. The total agreement is therefore not a sign that the method is right,
and a change that moves logic against registers will be misjudged. Before
the report is used to rank clock gates, the cone activity should come from a
netlist simulation, and the flop deficit should be traced to its arcs
(clock pin against data pin energy).

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time, one thread
   * - ``make power-activity`` (build, workload run, table)
     - 17 s
   * - ``make power-report STAGE=place``
     - 5 s
   * - ``make power-report STAGE=cts``
     - 6 s
   * - ``make power-report STAGE=final``, extraction included
     - 68 s

Not covered
-----------

Glitches are not counted, because the activity is that of a cycle
simulation. Registers declared with a range that does not start at zero are
dumped from bit 0, so ``u_sync.sample_delay[8:1]`` is annotated one bit off
and its bit 8 not at all; the scan lockup latch has no RTL name. Both are
within the 1 % of flops allowed to go without activity. Cells without a unit
prefix (tree, repair and hold buffers, fill) are counted in the unit
``top``. The activity is the whole run, reset and idle time included, as the
bench runs it. The per-unit split of sign-off was compared only where it was
given.
