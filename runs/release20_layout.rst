Release 2.0 layout
==================

Release 2.0 adds the switched pilot estimator and the two-pass tail fold
(*FRANGIPANI-DRX specification*, chapter Release 2.0: echoes late in the
guard). Its layout is a new implementation of a new synthesis on release
1.2's floorplan: the die, core, rows, pins and their order, macro places,
power grid and TopMetal1 straps come from the committed flow unchanged, and
sign-off holds the ports, pin shapes, pin order and outline to release
1.2's layout r13-a. Spare cells are placed by the flow as in release 1.1,
one in a hundred logic cells in each 200 um tile.

Synthesis
---------

.. list-table:: Synthesis of the whole RTL (``make synth``, report of the synthesis run)
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area with the macros
     - worst slack, ideal clocks
   * - release 1.1 and 1.2 (commit e947520)
     - 124,283
     - 15,650
     - 3,180,550 um2
     - -1.400 ns
   * - release 2.0
     - 129,900
     - 15,710
     - 3,235,156 um2
     - -1.260 ns

The increase is 54,606 um2 of standard cells, against the specification's
estimate of about 55,000 um2 (45,051 um2 of estimator and about 10,000 um2
of fold). The worst path at synthesis is the canceller's weight update, as
in release 1.1, and repair closes it.

The estimator's cells in the routed layout (instances under ``u_pilot``,
repair buffers inside the unit included) are 15,246 with 214,711 um2,
against 10,846 with 172,783 um2 in r13-a, an increase of 41,928 um2 where
``make synth-pilot`` gave 45,051 um2 for the unit alone. Its worst path is
the state decode into the operand registers at placement (+0.119 ns) and a
product register after the routed repair (``u_pilot.product_ii[33]``,
+0.208 ns), so the estimator never set the block's worst slack.

Placement
---------

The first placement (r21-a) is at 70.2% of the core by the floorplan check
(cells and macros over the core), below its 72%. Release 1.1 placed at
69.1%. At the slow corner with ideal clocks, OCV and uncertainty, the worst
``clk_core`` path is the estimator's state decode into its operand
registers:

.. code-block:: text

   clk_core 0.119 u_pilot.state[0]$_DFFE_PP0P_ -> u_pilot.operand_top_im[1]$_DFFE_PP0P_
   clk_core 0.142 u_pilot.state[0]$_DFFE_PP0P_ -> u_pilot.taken_data[86]$_DFFE_PP0P_

The placer's congestion estimate reads "The design will route", with the
tightest 28.8 um square at 108%.

Global route
------------

r21-a's global route ends 2 gcells over the adjusted capacity, with no edge
short of tracks (``router overflow: 2 gcells``). Both are gcells that
straddle a bank edge at a south-west corner, (2484.0, 280.8) at
``u_fdmem.u_bank1`` and (1677.6, 583.2) at ``u_chmem.u_bank1``, and both
overflow by one track of the Metal2 and Metal4 reserve. Their nets are the
estimator's. Release 2.0 spreads 6,047 estimator cells into the pocket
south of FD1's second bank, which in release 1.1 held buffers, taps and the
output stage, and the pocket reaches the rest of the core only past that
bank's south-west corner.

.. list-table:: Attempts at the corner gcells
   :header-rows: 1

   * - run
     - change
     - result
   * - r21-b
     - blockages at 50% density, 40 um beside both corners
     - placement unchanged to the last digit: the placer does not read
       density-limited blockages
   * - r21-c
     - the estimator in an inclusive region outside the pocket
     - detailed placement fails (DPL-0036) where the region overlaps the
       banks' register strips
   * - r21-d
     - r21-c with the strips cut out of the region
     - the placer keeps every other cell out of the region, as a fence:
       ``clk_core`` -5.672 ns at placement, a gcell at 896%

.. image:: release20_place.png

Placement of r21-h (``make runs/release20_place.png``). The estimator's
cells fill the pocket at the south-east corner of the die and the rows
against the channel banks.

.. image:: release20_congestion.png

Wire use of r21-h's global route (``make runs/release20_congestion.png``).
The hot spot at the south-west corner of FD1's second bank, where the
pocket opens to the core, holds the gcell over the reserve.

The two gcells exceed only the reserve, so ``GRT_ACCEPTED_OVERFLOW`` is 2
for this layout and detailed routing starts from r21-a's global route. It
ends with no violation after the antenna repair (r21-e).

Clock trees
-----------

On r21-e the tree builder kept to buffers (CTS-0934, "Sign-off wants the
ways from a clock to its registers alike"), and CTS-0946 reported that this
adds 26% to the tree's latency. ``clk_core`` reached its registers at 2.083
to 2.346 ns at placement, against 1.587 to 1.849 ns in release 1.1, whose
tree is mostly inverters, and the routed means (2.278 / 0.988 ns) lay
0.3 ns and 0.1 ns past release 1.2's, beyond what the root trim can take
out. ``CTS_ARGS`` now gives the builder release 1.2's cell set, the
inverters and buffers of sizes 2 to 16 (r21-f): ``clk_core`` then reaches
its registers at 1.786 to 2.032 ns at placement, the global route ends with
1 gcell over the reserve, at the FD1 corner, and setup and hold are
+0.331 ns and +0.041 ns there.

The SoC's trees are balanced to release 1.2's means (1.975 / 0.883 ns
``clk_core``, 1.904 / 0.890 ns ``clk_fabric``, slow / fast). The root trim
of the routed repair was written for release 1.1, whose slow-corner target
could not be reached, and weighted the fast corner first.

.. list-table:: Mean insertion delay after the routed repair, slow / fast (the repair's own measurement)
   :header-rows: 1

   * - run
     - trim
     - ``clk_core``
     - ``clk_fabric``
   * - r21-f
     - fast corner first, two levels below the root chain
     - 1.977 / 0.895 ns
     - 1.941 / 0.880 ns
   * - r21-g
     - both corners alike
     - 1.977 / 0.895 ns
     - 1.911 / 0.877 ns
   * - r21-h
     - both corners alike, eight levels
     - 1.972 / 0.893 ns
     - 1.915 / 0.880 ns

r21-g showed that the trim never sized a cell of ``clk_core``'s tree: its
root is an inverter, so the trim found no root chain of buffers and tried
nothing below it. The trim now starts from the port's own net in that case,
and sizes inverters among inverter sizes. The top of each tree is a chain of
five single inverters, so eight levels (``CLOCK_TRIM_LEVELS``) are needed to
reach the first branches, whose sizes move the mean by a few picoseconds.
r21-h is the release 2.0 layout. ``clk_core`` is within 10 ps of release
1.2's means at both corners (-3 ps slow, +10 ps fast). ``clk_fabric`` is
+11 ps slow and -10 ps fast: its tree has a larger ratio of slow to fast
delay than release 1.2's, and every move of the trim, a buffer at the port
or a size in the tree, shifts both corners in about that ratio, so no
sequence of moves brings both within 10 ps. It is listed open in
*FRANGIPANI-DRX integration*, section Clocks, after three attempts (r21-f,
r21-g, r21-h).

Routed repair and fill
----------------------

The repair on the routed layout reads the extraction that sign-off reads.
On r21-h it resized 20 cells and added 9 buffers for slew and capacitance,
resized 3 cells for 4 setup endpoints, and trimmed the roots twice. Metal
fill then keeps 2 um from the wires of the 310 nets of setup paths that
fill, taken as grounded metal, brings within 0.15 ns, and 1 um off the
metal above and below them, as in release 1.2. This now runs in the flow's
repair stage (``make eco``) and removes 349, 3,535, 3,382, 12,572 and 9,968
fill shapes from Metal1 to Metal5.

.. list-table:: Slack of r21-h in the flow's final report (extraction as sign-off's)
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func
     - +0.113 ns
     - +0.180 ns
     - +2.632 ns
     - +0.023 ns
   * - shift
     - +0.136 ns
     - +0.180 ns
     - +4.721 ns
     - +0.023 ns

The worst setup paths are the BIST's port registers into the transform
banks' pins (``u_bist.pb_din_pin[40]`` +0.113 ns), as in release 1.2,
followed by the canceller's weight (``gen_ici[0].u_ici.cw_im[25]``
+0.183 ns) and the estimator's product (``u_pilot.product_ii[33]``
+0.208 ns). The worst hold, at the fast corner, is the packet buffer
banks' write and select enables (``u_pbuf.u_bank3.u_macro/A_WEN``
+0.023 ns), as in release 1.2.

Power
-----

Sign-off's power at the workload, typical corner, is 40.684 mW against the
40 mW allowed, 2.82 mW above release 1.2's 37.865 mW. Its per-instance
table, grouped by unit and by class beside release 1.2's run under the
release bars, puts the increase in the clock tree and in the flops of the
clock-gated units:

.. list-table:: Power by class, workload, typical corner (sign-off's per-instance tables)
   :header-rows: 1

   * - class
     - release 1.2 (r13-a)
     - release 2.0 (r21-h)
     - change
   * - flops
     - 19.383 mW
     - 20.546 mW
     - +1.162 mW
   * - clock tree
     - 8.040 mW
     - 9.361 mW
     - +1.321 mW
   * - logic
     - 7.529 mW
     - 7.835 mW
     - +0.306 mW
   * - macros
     - 2.829 mW
     - 2.857 mW
     - +0.028 mW
   * - clock gates
     - 0.083 mW
     - 0.086 mW
     - +0.002 mW

The flops of the ungated units draw what they drew in release 1.2 (2.59 uW
a flop in ``u_fft``, 2.12 uW in ``u_pbuf``). Those behind clock gates draw
more: 0.37 against 0.25 uW a flop in ``u_resamp`` (+0.53 mW), 0.86 against
0.71 uW in ``gen_ici[0]`` (+0.26 mW), 0.73 against 0.59 uW in ``u_pilot``
(+0.19 mW). Their clocks run longer in release 2.0, which folds the tail in
two passes and adds the estimator's measure pass to every block (the
workload's turnaround grows from 48,871 to 50,966 cycles). Which enables
stay open longer was not traced. The gated branches of the tree draw more for the same reason, and
the tree's switching power rises by 0.72 mW with 5% more clock cells
(2,885 against 2,731) and 10% more wire over the die. The power goal is
open in ``signoff/pending``; no attempt to lower it was made on this
layout. The cause lies mostly in the RTL's clock enables, so a fix at the
layout alone (clock wires at a wider spacing, power recovery on the logic)
reaches at most part of the 0.68 mW.

Sign-off
--------

The recorded run read r21-h from the tree of commit db8ce6c (``signoff run
signoff/frangipani_drx.toml --record -j 8``, 76 minutes):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 508 s
   PASS  rtl          7 of 7 items passed, 4574 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 40.684 (at most 40)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL frangipani_drx (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record

.. list-table:: Release 1.2 and release 2.0 in their recorded runs
   :header-rows: 1

   * - figure
     - r13-a
     - r21-h
   * - setup slack, func, slow
     - +0.102 ns
     - +0.109 ns
   * - hold slack, fast
     - +0.022 ns
     - +0.022 ns
   * - power, workload, typical
     - 37.865 mW
     - 40.684 mW
   * - cell area
     - 2,197,661 um2
     - 2,261,950 um2
   * - placed cells
     - 143,561
     - 149,974
   * - wire length
     - 8,733,457 um
     - 9,630,651 um
   * - turnaround, worst sustained run
     - 48,871 cycles
     - 53,259 cycles (wide run; 50,966 in the workload run)
   * - lines, branches, mutants
     - 99.4%, 99.0%, 29 of 30, 18 of 20
     - 99.4%, 99.1%, 29 of 30, 18 of 20

The power goal is listed open in ``signoff/pending``, so ``make signoff``
ends in SIGNOFF OPEN on this layout, and there is no run under the release
bars. ``make fill-timing`` with the fill taken as grounded metal leaves
+0.047 ns of setup (func, slow) and +0.037 ns of hold (fast), and every
project check of ``make signoff`` passed beside the run. ``make equiv``
proved the routed netlist equal to the RTL on four threads in about a
minute.

The density variant (``signoff run signoff/frangipani_drx_density.toml
--only drc -j 2``, 35 minutes) finds Metal1 to TopMetal1 within every rule,
Metal3 lowest at 35.69% and Metal2 at 35.72% against 35%, and leaves AFil.g
(Activ 32.96%) and TM2.c open at chip level, as on r13-a. The kit's extra
rules find no marker (``signoff run signoff/frangipani_drx_extra.toml
--only drc -j 6``, 56 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3359 s
           note: density was not checked
   SIGNOFF PARTIAL frangipani_drx-extra (not signed off): 1 passed

A clean clone of commit b25389b rebuilt r21-h with ``make finish``: its
``6_final.def``, LEF and both Liberty models equal this layout's byte for
byte. In the same clone, brought to commit a3017f5 and run with
``CI=true``, ``make signoff`` ended in SIGNOFF OPEN on the power goal, with
the record check passing 16 of 16 against ``runs/signoff.csv``, in 82
minutes.

Not run or left open
--------------------

No run under the release bars was made, since the power goal is open. The
power goal and ``clk_fabric``'s slow-corner insertion delay are open, and
no attempt to lower the power was made on the layout (design review
R2.0-10 gives the cause and two narrower clock gates to try). The flow's
stage stamps record the inputs of every built stage when a run ends, so a
script edited while a run is under way is taken as applied; once, during
the trim runs, the repair stage had to be forced by removing its stamp.
