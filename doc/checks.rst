FRANGIPANI-DRX layout and netlist checks
========================================

Four short checks cover what the sign-off command does not judge: that every
scan chain shifts, that the outputs are known after reset, that nothing is
drawn on TopMetal2 and wide top-metal lines keep their distance, and the
clock tree figures measured pin by pin. Each check reads the flow's results
in ``build/flow/results/ihp-sg13g2/frangipani_drx/base/``, takes the last
stage present, prints one closing line that starts with the check's name and
``PASS`` or ``FAIL``, and exits with 1 on a failure. A check that cannot run
(a missing file or tool, a crash, a time-out, a line of output it does not
understand) fails in the same way and says ``cannot run``. Scratch files go to
``build/checks/``.

Targets
-------

``scripts/checks.mk`` is included from the top Makefile. ``own-checks`` runs
all twelve targets below, and ``make -k own-checks`` runs them past a failure.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input
   * - ``check-scan``
     - ``scripts/scan_shift.py``
     - netlist written from the last database
   * - ``check-reset``
     - ``scripts/reset_check.py``
     - netlist written from the last database
   * - ``check-topmetal2``
     - ``scripts/topmetal2.py``
     - ``6_final.gds``
   * - ``check-clocks``
     - ``scripts/clock_tree.py`` and ``scripts/clock_tree.tcl``
     - last database from ``4_cts.odb`` on
   * - ``check-fill-rules``
     - ``flow/fill_rules.py``
     - ``flow/fill.json``
   * - ``check-fill-timing``
     - ``scripts/fill_timing.py``
     - report of ``make fill-timing`` on ``6_final.odb``
   * - ``check-scan-negative``
     - ``scripts/scan_shift.py``
     - ``tests/checks/scan_small.v`` and two damaged copies
   * - ``check-reset-negative``
     - ``scripts/reset_check.py``
     - the netlist with one reset tied off by ``tests/checks/unreset.py``
   * - ``check-topmetal2-negative``
     - ``scripts/topmetal2.py``
     - a GDS drawn by ``tests/checks/topmetal2_gds.py``
   * - ``check-clocks-negative``
     - ``scripts/clock_tree.py``
     - ``constraints/func.sdc`` with a 10 ps clock-path slew limit
   * - ``check-fill-rules-negative``
     - ``flow/fill_rules.py``
     - a copy of ``flow/fill.json`` with one spacing edited
   * - ``check-fill-timing-negative``
     - ``scripts/fill_timing.py``
     - three edited copies of the report and a missing file

The inputs can be overridden on the make command line.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``CHECKS_RESULTS``
     - the flow's results folder above
   * - ``CHECKS_DB``
     - first present of ``6_final.odb``, ``5_route.odb``, ``4_cts.odb``, ``3_place.odb``
   * - ``CHECKS_CLOCK_DB``
     - first present of ``6_final.odb``, ``5_route.odb``, ``4_cts.odb``
   * - ``CHECKS_GDS``
     - ``6_final.gds``

The netlist for the two simulations is written from ``CHECKS_DB`` with
``write_verilog`` by the router, so it holds the stitched chains, the clock
tree and the repair buffers of that stage. Both simulations run in four
states with the kit's cell and SRAM models (``+define+FUNCTIONAL``) and with
their specify blocks off, so every cell switches in zero time. The kit's
models are read from ``$PDK_ROOT`` and are never copied.

Scan shift
----------

``scan_shift.py`` traces each of the eight chains from ``scan_out_o[k]`` back
to ``scan_in_i[k]``. A scan flop (a cell with ``SCD`` and ``SCE``) counts one
stage and the trace goes on at its ``SCD`` pin, a lockup latch
(``sg13g2_dl*``) is passed through at ``D`` without a stage, and buffers,
delay cells and inverters are passed through at ``A``. An inverter or a
``Q_N`` output flips the expected polarity. The trace fails at a tie cell
(a chain that is not stitched), at any other cell, at a loop, at an open pin
and at an input port other than the chain's own. It prints each chain's
length and lockup latches, and the scan flops that are on no chain.

The bench holds ``test_mode_i`` and ``scan_en_i`` at 1 and both resets high,
drives both clock pins from one 40 ns clock, ties every other input low and
shifts a fixed random stream into all eight chains at once for the longest
chain plus 96 clocks. The output is sampled 10 ns after each rising edge. A
chain of length L passes when its output is first known after exactly L
shifts and then repeats the first 96 bits of its stream, inverted where the
trace said so. Because every flop
starts unknown, a chain that is one stage short or long is seen at its first
known bit.

Not checked: the capture of functional data in shift mode, timing (the
simulation has no delays, and shift timing is the sign-off command's), the
scan enable tree apart from its effect on shifting, and the reset
synchronizer flops, which are kept off the chains.

``check-scan-negative`` runs ``tests/checks/scan_small.v``, a netlist of
eight short chains with a clock gate, lockup latches in both directions
between the domains, clock leaves at three depths, an inverted ``Q_N``
output, an inverter pair and a delay cell on the scan path. It must pass as
drawn, fail at the trace when chain 6 is cut at a NAND gate, and fail in the
simulation when one flop of chain 0 has its scan enable tied low (its first
known output comes one shift early).

Reset from an unknown state
---------------------------

``reset_check.py`` reads the minimum low time of each reset from the table in
the interface specification, section Resets. Each reset is held low for the
longer of its own minimum and the minimum for both, which is 5 fabric cycles
(78.125 ns) for both pins today.

The bench starts from unknown values with the resets unknown, runs
``clk_core`` at 7.8125 ns and ``clk_fabric`` at 15.625 ns with rising edges
aligned, and holds every other input low (functional mode). Both resets go
low at 1 ns and rise at 79.125 ns. The reset has ended at the fourth rising
edge of ``clk_fabric`` after the rise, the latest release that the
specification allows for either domain. The bench then samples these outputs
at 64 falling edges of ``clk_core``, and the check fails on any bit that is
not 0 or 1:

``soft_valid_o``, ``soft_last_o``, ``pt_valid_o``, ``pt_credit_o``,
``irq_o``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
``axi_rvalid`` and ``axi_rdata``.

The outputs are also sampled at 0.5 ns, and the check fails if none of them
is unknown there, because a simulator that starts from zeros would pass any
netlist.

Not checked: outputs that are not in the list, the values (only that they
are known), a reset of one domain alone, and flops without a reset whose
data input is known during reset. Such a flop loads a known value on the
first clock edge and cannot be told apart at the outputs.

``check-reset-negative`` ties ``RESET_B`` of the flop behind ``axi_bvalid``
to 1 in a copy of the netlist. That flop holds its value while
``axi_bready`` is low, so it stays unknown, and the check must report
``axi_bvalid`` (``axi_awready`` and ``axi_wready`` follow it).

TopMetal2
---------

``topmetal2.py`` reads the GDS with KLayout and takes the layer numbers of
TopMetal1 (126) and TopMetal2 (134) from the kit's layer map
``sg13g2.map``. It fails on any shape, text included, on any datatype of
TopMetal2, because that layer belongs to the SoC.

It also measures the kit's rule TM2.bR: where at least one of two lines is
wider than 5 um and they run side by side for more than 50 um, they must be
at least 5 um apart. The wide parts of a layer are what survives shrinking
every shape by 2.5 um and growing it back. The script finds every pair of
facing edges within 30 um whose common run is over 50 um and keeps the pairs
where one edge lies on a wide part. The closest such pair is printed, and
each pair under 5 um fails with its spacing, run and position. The same
measurement is applied to TopMetal1, which carries the block's supply
straps, and a violation there fails too. The printout gives the widest line
on each layer, so it shows when the rule does not bind (the 2.2 um straps).

Not checked: the other TopMetal rules, density and everything else of the
kit's DRC deck, which the sign-off command runs.

``check-topmetal2-negative`` draws a small GDS with two 6 um TopMetal2 lines
3 um apart over 60 um, the same pair over only 40 um, a 1 um line 6 um from a
wide one, two 2.2 um TopMetal1 straps and two 6 um TopMetal1 lines 4 um
apart over 55 um. The check must fail on the six TopMetal2 shapes and on
one TM2.bR violation, the 60 um pair at 3.000 um.

Clock tree figures
------------------

``clock_tree.py`` runs ``clock_tree.tcl`` through ``$(PNR_RUN)`` once for each
mode and corner: func and shift, slow (1.08 V, 125 C) and fast (1.32 V, cells
at −40 C and SRAMs at −55 C). Each run reads that corner's cell and SRAM
Liberty files, the database, ``constraints/func.sdc`` or
``constraints/shift.sdc`` with ``set_propagated_clock`` on every clock, and
the platform's ``setRC.tcl``, and estimates parasitics from placement. The
check refuses a database before ``4_cts`` and a clock whose port drives more
than 16 pins, which means no tree was built.

From each clock port the script walks the tree through buffers, inverters,
clock gates (to ``GCLK``) and any other logic up to the clock pins of
registers, latches and macros. The insertion delay is the late arrival of
the rising edge at those pins, with the constraints' 5% late derate, given as
minimum, mean and maximum over the pins. The skew is the maximum less the
minimum. Both are reported for clk_core and clk_fabric at both corners in
func mode.

The check reads ``set_max_transition -clock_path`` lines from each mode's
constraints, and with such a limit it reads the slew at every pin of that
clock's tree (cell inputs and outputs and the clock pins) at both corners
and fails where one is over. Neither file has such a limit today, so the
slew table is a report. A limit line that it cannot parse fails the check.

The utilization is the area of the cells and the macros over the core area,
with and without the fill and decap cells (LEF class ``CORE SPACER``).

Not checked: the skew between pairs of related registers (the sign-off
command's clocks check and ``report_clock_skew`` take it with CRPR), timing
with extracted parasitics after routing, and Liberty's own slew limits.

``check-clocks-negative`` appends ``set_max_transition -clock_path 0.010
[all_clocks]`` to a copy of ``constraints/func.sdc``. No tree pin has a slew
under 10 ps, so the check must fail for clk_core in func mode at the slow
corner.

Timing with metal fill
----------------------

Neither sign-off's extraction nor the flow's reads the metal fill, so
``check-fill-timing`` judges the report of ``make fill-timing`` (the
method and the figures of r12-a are in run record *Metal fill and timing*).
The target extracts the layout named by ``FILL_TIMING_DB`` (default
``6_final.odb`` of the flow's results) twice, once as it is and once with
every fill shape drawn as a wire of VSS, and times both in func and shift
mode at the slow and fast corners. ``scripts/fill_timing.py`` fails when a
slack with fill is below zero, when a mode or a corner and check has no
worst slack, when a change is not the difference of its two slacks, and when
a line cannot be read. A missing report fails as ``cannot run``. A negative
slack whose sign-off item ``signoff/pending`` lists (such as
``frangipani_drx:slack:setup/func/slow_1p08V_125C``) is printed as pending
with its figures and does not fail the check.

The report is made again only when the content of the layout, the two
scripts or the constraints change. It takes about 3.5 minutes, because the
two extractions run side by side on one thread each, and so the check is
part of ``own-checks``.

``check-fill-timing-negative`` feeds the check three edited copies of the
report (a fast hold slack of −0.010 ns with fill in func mode, no shift
section, an unreadable slack) and a missing file, and each must fail with
its own message.
