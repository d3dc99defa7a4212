Power of the eco-6 layout at the workload activity
==================================================

``make power-report STAGE=place|cts|final`` prices the layout of a stage at
the activity of the bench's workload run (``+test=workload``), at the typical
corner (typ_1p20V_25C cell and SRAM views), and prints a table by unit
(top-level instance prefix) and by class, written to
``reports/.../power_<stage>.txt``. The flow's own finish report prices every
net at a default toggle rate (242 mW at the slow corner) and cannot rank one
design change against another. On eco-6 the final report now reads 7.60 mW
of logic against sign-off's 7.6 mW, and the tree and macros agree within 1 %.
The flops still read 40 % low, so the total reads 40.67 mW against 52.6 mW.

Method
------

Two simulations of the same bench and run feed the report, and each is
written as a table of density and duty per name.

.. list-table:: Activity sources
   :header-rows: 1

   * - make target
     - simulation
     - used for
   * - ``power-activity``
     - the RTL, with a SAIF trace module bound into the bench
       (``tests/bench/power_trace.sv``)
     - input ports, and the checks that every register, macro, clock gate
       and unit of the design has simulated activity
   * - ``power-nets``
     - the stage's own netlist, written from its database, with the kit's
       cell and SRAM models (``tests/bench/power_trace_nets.sv``)
     - every cell output of the stage, flops, tree, clock gates and logic
       alike

The netlist run takes the locked bench unchanged and must end in ``BENCH
PASS`` (all three eco-6 netlists give the RTL's turnaround of 48,871
cycles), so it also shows that the stage's netlist still does the workload.
The cell and SRAM models are copied into the build folder with a first line
that keeps their own nets out of the trace. Traced inside the cells, the
final netlist ran 3,000 core cycles in 30 s, which puts the whole run near
40 minutes. Traced at the netlist's own nets only, it took 7 s, and the whole
run under 15 minutes. The simulation is single-threaded and its build uses
four jobs.

``flow/power_report.tcl`` reads the stage's database in the router, the
stage's SDC with the slow library name changed to the typical one, and the
parasitics of the stage: ``estimate_parasitics -placement`` after placement
and after the tree (propagated clocks after the tree), and at the end the
extraction of ``flow/corner_spef.tcl`` read unscaled, since sign-off scales
the capacitance by 1.12 and 0.88 at the slow and fast corners only. It
annotates the RTL activity as before and then sets every cell output from the
netlist activity by net name, so that nothing is left to the timer's
propagation. The propagated densities that the timer gave before reached 20
toggles a cycle on single nets inside adders and xor trees, and had to be
capped at one toggle a core cycle. No net of the netlist run exceeds the
clock's own 0.256 toggles per ns, and the cap now finds no net.

The report fails when:

* an activity table has no duration line or a line it cannot read,
* more than 1 % of the flops, or any macro or clock gate, has no RTL activity,
* a unit of the RTL simulation is absent from the layout,
* the netlist run lasts other than the RTL run (0.1 % tolerance),
* any cell output of the stage has no netlist activity,
* the total is zero.

``make power-nets`` itself fails when the netlist cannot be written or built,
when the run does not end in ``BENCH PASS`` or takes over 30 minutes, and
when its SAIF cannot be read. ``make power-report-negative`` runs five bad
inputs at placement (no duration, no u_bist registers, an extra unit, netlist
activity of a 1 us run, netlist activity without u_fft's nets) and sees each
fail with its own message.

Results
-------

The make calls were pointed at eco-6 with ``POWER_RESULTS`` set to the
results of build_run2 and ``FLOW_DIR`` to a separate build folder. Figures
are mW. The RTL-propagated column is the final report of the previous
method.

.. list-table:: eco-6 by class
   :header-rows: 1

   * - class
     - place
     - cts
     - final
     - final, RTL-propagated
     - sign-off
   * - flop (15,638 cells)
     - 18.45
     - 18.27
     - 18.18
     - 18.18
     - 30.1
   * - tree (2,489 cells after the tree)
     - 0
     - 12.35
     - 12.05
     - 12.05
     - 12.1
   * - gate (5 clock gates)
     - 1.03
     - 0.02
     - 0.02
     - 0.02
     - in other logic
   * - logic
     - 7.71
     - 7.75
     - 7.60
     - 20.22
     - 7.6
   * - macro (10)
     - 2.83
     - 2.83
     - 2.83
     - 2.83
     - 2.8
   * - total
     - 30.02
     - 41.22
     - 40.67
     - 53.29
     - 52.6

Before the tree each gated clock drives its registers directly, so the
placement figure lacks the 12 mW of the tree and carries the gated nets'
wire in the gate class.

.. list-table:: eco-6 by unit
   :header-rows: 1

   * - unit
     - place
     - cts
     - final
     - final, RTL-propagated
     - sign-off
   * - u_bist (flops)
     - 3.84
     - 3.76
     - 3.76
     - 3.76
     - 7.6
   * - register strips of u_pbuf, u_fdmem, u_chmem (flops)
     - 4.07
     - 3.99
     - 3.98
     - 3.98
     - 6.4
   * - u_seq (flops)
     - 0.78
     - 0.76
     - 0.76
     - 0.76
     - 1.4
   * - u_pt (flops)
     - 1.03
     - 1.08
     - 1.06
     - 1.06
     - 1.35
   * - u_fft (all)
     - 6.27
     - 6.22
     - 6.15
     - 11.39
     - 5.5
   * - u_sync (all)
     - 3.92
     - 3.75
     - 3.68
     - 6.66
     - 3.9

The lines of the final report:

.. code-block:: text

   netlist activity on 143417 cell outputs, 0 without
   capped 0 propagated nets at 0.128 toggles per ns
   unit              flop    tree    gate   logic   macro    total   cells
   u_fft            3.608   0.000   0.000   2.545   0.000    6.153   17769
   u_sync           2.565   0.000   0.002   1.108   0.000    3.675   11551
   all             18.176  12.049   0.015   7.598   2.829   40.666  254099

Logic now agrees with sign-off at every stage, and u_sync within 6 %. u_fft
reads 12 % high. Its flops (3.61 mW) carry the same deficit as every other
unit's, so its logic is higher than sign-off's split would allow, and the
cause was not traced. Cells that the router added without a unit prefix
(repair and hold buffers, 2.67 mW of logic at the end) are counted in the unit
``top``, so the logic of a unit is a lower bound.

Flop energy
-----------

The flop deficit was traced on single registers. For an idle u_bist register
(``u_bist.addr_q[0]``, sg13g2_sdfrbpq_1, on clk_core without a gate) the
report gives:

.. list-table::
   :header-rows: 1

   * - pin
     - activity in the report
     - origin
   * - CLK
     - 0.256 toggles per ns, duty 0.5
     - the clock (two transitions a 7.8125 ns cycle)
   * - D, Q
     - 0, duty 0
     - the simulation
   * - RESET_B, SCE
     - about 0, duty 1 and 0
     - propagated from the ports

Registers behind a clock gate take the gated rate from their tree branch
(``gen_ici[0]`` registers, for example, read 0.0256 toggles per ns, duty
0.05). The Liberty view gives CLK an internal energy for both edges, 10.8 fJ
rising and 10.7 fJ falling at the tree's slews, chosen by ``when`` conditions
on D, Q, SCE and SCD with an unconditional table for the other states. That
is 21.4 fJ a cycle, or 2.74 uW at 128 MHz. The report gives this register
2.72 uW of internal power. Varying the duties of D, Q and SCE on it moved the
clock-pin figure by at most 5 %, so the state-dependent tables are weighted
correctly. A Q transition added about 10 fJ, and the view gives a D
transition about 20 fJ.

The report therefore prices each clock edge as the view gives it, and no
activity or duty error was found. Sign-off's flop figures match the report's
plus the clock-pin energy of every flop taken a second time: u_bist reads
3.76 + 3.77 = 7.53 mW against 7.6, and all flops 18.18 + 10.7 to 13.7 mW
(depending on how the ``when`` conditions are weighted) against 30.1 mW. The
difference is kept as a known miss, with no scale factor in the report,
because the report has no measured cause to apply one to.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - ``make power-activity`` (build, RTL run, table)
     - 17 s
   * - ``make power-nets STAGE=place`` (netlist, build, run, table)
     - 11.2 min
   * - ``make power-nets STAGE=cts``
     - 14.0 min
   * - ``make power-nets STAGE=final``
     - 14.2 min
   * - ``make power-report STAGE=place``
     - 6 s
   * - ``make power-report STAGE=cts``
     - 10 s
   * - ``make power-report STAGE=final``, extraction included
     - 86 s
   * - ``make power-report-negative``
     - 18 s

The three netlist runs went side by side on a machine with a load of about
16, and the netlist build took 14 s of each. A report from a new layout thus
takes about 15 minutes at the end and 11 after placement.

Not covered
-----------

The flop class reads 40 % below sign-off's, as given above, and the total
23 % below. Until that is settled, the report can rank changes within the
logic, tree and macro classes, but a change that trades flops against logic
will be misjudged.

Glitches are not counted, because the netlist runs without delays. The scan
lockup latch and the two bits of ``u_sync.sample_delay[8:1]`` that the RTL
trace misnames still lack RTL activity, within the 1 % allowed, and take
their netlist activity like every other cell. The activity is the whole run,
reset and idle time included, as the bench runs it. The per-unit split of
sign-off was compared only where it was given. There is no negative case for
a netlist run that fails the bench, because it would take a broken netlist
and a 15-minute run.

Release 1.1
-----------

The report ranked the release 1.1 gates after the tree, before routing. On
the tree database of r11-c (all 28 new gates in place, one BIST gate for
each request set), netlist activity, estimated parasitics:

.. list-table:: ``make power-report STAGE=cts`` on r11-c against eco-6
   :header-rows: 1

   * - class
     - eco-6
     - r11-c
   * - flop
     - 18.27 mW
     - 12.38 mW
   * - tree
     - 12.35 mW
     - 8.09 mW
   * - logic
     - 7.75 mW
     - 7.63 mW
   * - macro
     - 2.83 mW
     - 2.83 mW
   * - total
     - 41.22 mW
     - 31.02 mW

The report's 10.2 mW saving became 14.4 mW at sign-off, which reads 38.2 mW
on r11-g and r11-i against 52.6 mW on eco-6, as the flop gap above predicts:
each gated flop saves its clock-pin energy twice in sign-off's figure.

The release layout r12-a
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-report STAGE=final`` on r12-a (15 min 43 s, netlist run
included) against the recorded sign-off run of r12-a, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - flow report
     - sign-off
   * - flop (15,693 cells, the scan lockup latch among them)
     - 12.39
     - 19.39 (sequential)
   * - tree
     - 8.03
     - 8.12 (clock)
   * - gate (42 clock gates)
     - 0.08
     - in the above
   * - logic
     - 7.48
     - 7.53 (combinational)
   * - macro
     - 2.83
     - 2.83
   * - total
     - 30.81
     - 37.86

Tree, logic and macros agree within 1 to 2%; the flops read 7.0 mW low, as
on eco-6. ``make power-flops STAGE=final`` writes each flop's internal power
with the activity of its pins after the same report, and
``scripts/power_flops.py`` joins that table with sign-off's per-instance
table (``power/instances.tsv`` of the run's output folder). It fails when a
flop cannot be joined, as it did on the first try, before the escaped
brackets of bus bits were matched.

.. code-block:: text

   flops                         count   flow mW  other mW  ratio
   clock stopped                  1246     0.004     0.004   1.00
   free clock, D and Q still       204     0.551     1.116   2.03
   other clocked                 14243    10.385    16.813   1.62

A flop on the free clock whose D and Q never change draws only its clock
pin's energy. The view gives that pin about 10.5 fJ for a rising and 10.5 fJ
for a falling edge in this state, 2.7 uW at 128 MHz, which is what the flow
reports (``u_bist.en_q``: 2.87 uW); sign-off reports 5.64 uW for it, and
2.03 times the flow's figure over all 204 such flops. Flops whose Q also
toggles add Q's energy, which both count alike, so their ratio is lower. The
whole flop gap is therefore sign-off counting each clock edge's energy
twice, and the flow's report stands as the estimate at the library's own
convention (one rising and one falling energy a cycle). This stays open as a
``tool:`` row in ``signoff/pending``: the requirement of a flow report
within a few percent of sign-off's figure cannot be met by a report that
prices the view correctly. The power goal of 40 mW is judged on sign-off's
higher figure, so the goal holds with about 7 mW to spare at the library's
convention.
