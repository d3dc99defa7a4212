FRANGIPANI-DRX releases
=======================

A release of FRANGIPANI-DRX is a routed and filled layout of the block,
built from a named commit (by ``make finish``, and for release 1.2 by ``make
metal-eco``), with the hand-off views made from it. Each release so far was signed off on its layout by the recorded
run of the sign-off command, which writes the figures of
``runs/signoff.csv``, and was run again under the release bars (``signoff
run signoff/frangipani_drx.toml --release``), which also hold the run's
figures within 2% of that record. Both runs ended in SIGNOFF PASS. Their
reports are in the run record *Sign-off*.

Release 1.0
-----------

Release 1.0 is the layout eco-6 of the frozen RTL, built by ``make finish``
from commit 2894b05 in a clean checkout. It is signed off by the recorded
run of commit 89634d1, where ``make signoff`` rebuilds the layout (run
record *Sign-off* at that commit, section Release 1.0, eco-6). The release
bars were run on the same layout.

.. list-table:: Sign-off runs of eco-6
   :header-rows: 1

   * - run
     - time
     - result
   * - ``signoff run signoff/frangipani_drx.toml --record -j 8``
     - 72 minutes on 8 cores
     - SIGNOFF PASS, 30 checks passed, figures written to
       ``runs/signoff.csv``
   * - ``signoff run signoff/frangipani_drx.toml --release --out
       build/signoff/release -j 4``
     - 80 minutes
     - SIGNOFF PASS, 31 checks passed, the record among them

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit cba226b. Synthesis gives 124,906 cells with
1,797,219 um2 of standard cells (3,185,495 um2 with the ten SRAM macros). The
outline is fixed by ``FLOORPLAN_CELL_AREA`` = 1,754,238 um2, the cell area of
the 124,348-cell netlist before the BIST request registers were added, at 62%
and 2:1. This gives a core of 3,184.32 x 1,595.16 um and a die of 3,204.48 x
1,617.84 um. The frozen netlist starts at 62.7% of that core. From the freeze
on, a change of the RTL needs a reason from a report, a review or a failing
test, written in its commit.

Hand-off views
~~~~~~~~~~~~~~

The hand-off views are built from the routed layout by ``make views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``views/frangipani_drx.lef`` (committed)
   * - timing, slow and fast corner
     - ``views/frangipani_drx_slow.lib``, ``views/frangipani_drx_fast.lib``
       (committed)
   * - layout with fill
     - ``build/views/frangipani_drx.gds``
   * - netlists, without and with fill and supplies
     - ``build/views/frangipani_drx.v``, ``build/views/frangipani_drx_fill_pg.v``
   * - parasitics of each corner
     - ``build/views/frangipani_drx_slow.spef``, ``_fast.spef``
   * - constraints
     - ``constraints/frangipani_drx_handoff.sdc``,
       ``constraints/frangipani_drx_handoff_shift.sdc``

``make check-integration`` reads only these views and the hand-off
constraints, as the SoC does, and holds every port to its budget at both
corners. The sign-off run holds the committed LEF and Liberty equal to the
rebuilt ones.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is open under the release bars. The run under them on eco-6 ended in
SIGNOFF PASS with 31 checks passed, the record among them. The items below
are what that run and the project's own checks leave unchecked or noted.

* Sign-off did not run the kit's extra DRC rules (``decks.extra_rules`` is
  false at this size) or the density check, checks the SRAMs as black boxes
  in LVS, and takes the drop as static with ideal supplies at the assumed
  TopMetal2 crossings (100 um pitch, *FRANGIPANI-DRX integration*). Glitch
  power is left out, and 2,253 of the 50,131 compare points of the
  RTL-to-netlist comparison rest on 20,000 random cycles instead of a proof.
* The mutant that holds the resampler's clock enable at 1 survives at the
  ports. It is caught only by ``make bench-gates``, which sign-off does not
  run. Two more survivors are argued harmless in *FRANGIPANI-DRX
  verification*.
* A 100-sample echo at 2^-8 gives 7.8% symbol errors in the model, from the
  linear pilot interpolation (design review DR-18).
* The locked limits allow 230,000 cells where the requirements plan about
  115,000. The planned size is corrected to the measured 124,906 synthesized
  cells (run record *Trial synthesis and the canceller stage count*).
* 3,645 hold buffers stand in front of the SRAM pins after the tree, under a
  bank hold margin of 0.1 ns that was not judged again once the flow's
  extraction matched sign-off's. The ``scan_en_i`` tree is not balanced
  (run record *Scan enable tree and scan hold buffers*).
* The shift constraints now time ``scan_en_i``, and eco-6 misses the
  enable's hold there by 0.050 ns at the slow corner. The layout eco-7 meets
  it, but the hand-off views are still eco-6's (run record *Scan enable
  timing*).
* Run ``test_mode`` of the bench is not simulated on the gate-level netlist,
  and scan shift at 25 MHz is checked by ``make check-scan`` on the netlist,
  not by sign-off.

Release 1.1
-----------

Release 1.1 lowers the power of release 1.0 at the same clocks, outline,
port budgets and function. It is the layout r12-a, built by ``make finish``
from commit e947520. That layout is r11-j of commit d246c86 with denser metal
fill, which brings Metal1 to TopMetal1 over every rule of the kit's density
deck. Its cells, wires and views are r11-j's.

.. list-table:: Sign-off runs of r12-a
   :header-rows: 1

   * - run
     - commit or layout
     - result
   * - recorded run, ``signoff run signoff/frangipani_drx.toml -j 8
       --record``
     - 885c78a
     - SIGNOFF PASS, 30 checks passed in 62 minutes, the 14 figures of
       ``runs/signoff.csv`` written and equal to those recorded on r11-j
   * - run under the release bars, ``signoff run
       signoff/frangipani_drx.toml -j 8 --release``, with ``signoff/pending``
       in place
     - 9e3c254
     - SIGNOFF PASS, 31 checks passed in 67 minutes, the goals of release 1.1
       and the record among them
   * - density variant, ``signoff run signoff/frangipani_drx_density.toml
       --only drc -j 2``
     - r12-a
     - Metal1 to TopMetal1 meet every rule, and with AFil.g and TM2.c in
       ``signoff/pending`` the drc is open on those two chip-level rules
       alone, with no failure
   * - the kit's extra rules, ``signoff run
       signoff/frangipani_drx_extra.toml --only drc -j 3``
     - r12-a
     - no marker
   * - ``.ci/run`` on a clean clone, with an empty ``HOME``
     - 0f2f83f
     - all five steps passed in 119 minutes, ``make signoff`` ending in
       SIGNOFF PASS with 31 checks

Before the denser fill, the figures of release 1.1 were recorded on r11-j,
and its run under the release bars ended in SIGNOFF PASS with 31 checks
(run record *Sign-off*, section Release 1.1, r11-j).

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL changes after the freeze, each with the power report as its reason
in its commit:

* The BIST unit runs on a gated clock while no request is in flight, with
  one gate for its central registers and one beside each bank's request
  register set. The port registers that start a request stay on the free
  clock (design review R1.1-2).
* The read data registers of the bank strips are gated, one gate a bank
  port, from a flop of the strip's own read request. The request registers
  load every cycle (R1.1-3).
* Fifteen register groups of the sequencer, the transform engine, the sync
  and the register file that share a load enable are gated by the width rule
  of *FRANGIPANI-DRX specification*, section Clock gating of register
  groups. The pass-through is not gated (R1.1-1).

The flow adds spare cells (*FRANGIPANI-DRX floorplan*, section Spare cells)
and metal fill on Metal1 to TopMetal1 down to the kit's minimum shapes and
spacing. It trims the root of both clock trees toward release 1.0's
insertion delays (R1.1-4), applies a bank hold margin of 0 judged on the
correlated extraction (run record *Bank hold margin*), and builds and times a
``scan_en_i`` tree to the shift budget (run record *Scan enable timing*).
The flow's own power report reads the workload run's activity (``make
power-report``, run record *Power of the eco-6 layout at the workload
activity*).

The main sign-off configuration keeps the kit's density deck off, because
that deck also asks for 25% of TopMetal2, which the block leaves to the SoC.
Density and the kit's extra DRC rules run in configurations of their own,
``signoff/frangipani_drx_density.toml`` and
``signoff/frangipani_drx_extra.toml`` (run record *Density and the kit's
extra rules*).

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The slow-corner mean insertion delays stay 97 ps (``clk_core``) and 164 ps
  (``clk_fabric``) early of release 1.0's, listed as open in *FRANGIPANI-DRX
  integration*, section Clocks. The new gates leave the tree a ratio of slow
  to fast delay that root buffers cannot close at both corners. Three
  attempts are in run record *Clock insertion delay with the release 1.1
  gates*. Root buffers and sizes trimmed for the larger error stopped both
  clocks 36 and 45 ps off at both corners. A gate for each BIST request set
  was tried with the tree builder's buffer spacing swept. The last attempt
  trims the fast corner first, which every port budget meets.
* The two slow-corner means and the chip-level density rules AFil.g
  (Activ) and TM2.c (TopMetal2) of the density variant stand in
  ``signoff/pending`` with their reasons. The density variant's drc is
  therefore open on those two rules alone, with no failure. TopMetal2 and
  Activ density are given to the SoC in *FRANGIPANI-DRX integration*,
  section Density and fill.
* The denser fill stands 0.43 um from signal wires. Neither sign-off's
  extraction nor the flow's reads fill. Taken as grounded metal (``make
  fill-timing``), the fill brings func setup at the slow corner from +0.117
  to -0.276 ns on four endpoints, three of the BIST write data and one of
  u_pilot, and leaves every other margin positive (run record *Metal fill
  and timing*). Real fill floats, so this is an upper bound. Release 1.2
  answers it.
* The flow's power report is not within a few percent of sign-off's figure.
  On r12-a it reads 30.81 mW against 37.86 mW, with tree, logic and macros
  within 2% and the flops 7.0 mW low. Free-running flops whose D and Q never
  change draw only their clock pin's energy. Sign-off's per-instance figure
  for them is 2.03 times the flow's, because it prices one rising and one
  falling edge a cycle as the Liberty view gives them. This stands as a
  ``tool:`` row in ``signoff/pending``, and the flow report (``make
  power-report``, ``make power-flops``) stands in (run record *Power of the
  eco-6 layout at the workload activity*, section The release layout r12-a).
  The 40 mW goal is judged on sign-off's higher figure.
* The mutant that holds ``'state == GRANT'`` at 0 in ``u_bist.bist_active``
  survives the locked bench, which never arms the receiver in the one grant
  cycle. The score that binds at a release is therefore 28 of 30 against
  release 1.0's 29 of 30. The BIST gate bench of the project races arming
  against a grant and catches it. Sign-off counts that bench as an extra
  bench (29 of 30), but not at a release, and the locked bench cannot
  change.
* The clean-clone run of ``.ci/run`` on commit 0f2f83f ran beside other
  runs on the same machine (``make signoff`` took 95 minutes of it and
  passed every own check). The commits after it change documents, ``signoff/pending``
  and the power report's scripts, which continuous integration does not
  run.
* The open items of release 1.0 still stand, except the bank hold margin,
  the unchecked density and extra rules, and the untimed ``scan_en_i``.

Release 1.2
-----------

Release 1.2 fixes design review finding R1.2-1, a preamble candidate held
over a disarm, in metal only. It is the layout r13-a, which ``make
metal-eco`` makes from release 1.1's layout r12-a: ``make release11``
rebuilds r12-a from commit e947520 (byte-identical to the recorded one), and
``flow/metal_eco.tcl`` wires 13 spare multiplexers and 3 spare buffers of
r12-a into the sync and routes only their nets. No cell is added, removed,
moved or resized, and the pins, outline, base layers, clock tree, TopVia1
and TopMetal1 are r12-a's. Metal1 to Metal5 and Via1 to Via4 change (run
record *Metal-only ECO for the held preamble*). Fill keeps 2 um from the
data and launch clock nets of the setup paths that fill, taken as grounded
metal, would bring within 0.15 ns (run record *Metal fill and timing*). The release commit is 49a30a4, which holds
the recorded figures. Its ``make metal-eco`` makes the same layout as commit
70e65df, where r13-a was first made, because the ECO stage's inputs have not
changed since. ``make metal-eco``, ``make release11`` and ``make
eco-netlist`` belong to that commit's tree. From release 2.0 on, ``make
release12-TARGET`` makes a target of that tree under ``build/release12``
(``make release12-signoff`` rebuilds r13-a and signs it off).

The RTL fix is in ``drx_sync`` (commits 8f745fc and d7ec255). On every edge
of the sync clock with ``search`` low, the sync drops its candidates, its
waits, its ``miss`` pulse, the search flags of the samples in flight, a peak
that still waits for its deciding sample and a pair in the scale division.
The bench gains the disarm and rearm cases in its ``arming`` and ``bist``
runs, and the arming race against a BIST grant in its ``bist`` run, so the
GRANT mutant is caught by the bench that binds at a release. R1.2-2 and
R1.2-3 are stated in the interface specification.

.. list-table:: Sign-off runs of r13-a
   :header-rows: 1

   * - run
     - commit or layout
     - result
   * - first recorded run, ``signoff run signoff/frangipani_drx.toml
       --record -j 8``
     - ``make metal-eco`` of f65ce8a, with one search buffer for twelve loads
     - SIGNOFF FAIL on the fanout of ``spare_1220/X`` (12, at most 8), 30
       checks passed
   * - recorded run, ``signoff run signoff/frangipani_drx.toml --record -j
       12``
     - 551ec52 (r13-a, ``make metal-eco`` of 70e65df)
     - SIGNOFF PASS, 31 checks passed in 59 minutes, the figures of ``runs/signoff.csv`` written
   * - run under the release bars, ``signoff run
       signoff/frangipani_drx.toml --release -j 8``
     - 49a30a4, in a checkout and build folder of its own (r13-a, the
       recorded ``6_final.def`` byte for byte)
     - SIGNOFF PASS, 32 checks passed in 71 minutes, the record among them
   * - density variant, ``signoff run signoff/frangipani_drx_density.toml
       --only drc -j 2``
     - r13-a
     - Metal1 to TopMetal1 meet every rule (Metal2 37.00% at the lowest), and
       the drc is open on AFil.g and TM2.c alone, as on r12-a
   * - the kit's extra rules, ``signoff run
       signoff/frangipani_drx_extra.toml --only drc -j 3``
     - the first r13-a (commit 9d4ae1e)
     - six fill spacing markers (M2Fil.c, M4Fil.c, M5Fil.c) and no other,
       fixed since
   * - the kit's extra rules, as above
     - 49a30a4 (the final r13-a)
     - no marker, in 53 minutes on six cores (run record *Density and the
       kit's extra rules*)
   * - ``.ci/run`` on a clean clone, with an empty ``HOME``
     - the landing of 49a30a4
     - passed: ``make ci``, in which ``make signoff`` rebuilt release 1.1
       from commit e947520, made the ECO and the views, and ran the whole
       sign-off in CI mode against ``runs/signoff.csv``

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``clk_fabric`` mean insertion delays moved by +13 ps (slow) and +8 ps
  (fast) from release 1.1's, against the 5 ps allowed. The patch's wires
  cross the trunk ``clknet_1_0_0_clk_fabric``, whose capacitance rose by
  10.8 fF. Three tries to keep them off the trunks are in run record
  *Metal-only ECO for the held preamble*. ``clk_core`` moved by 2 and 0 ps.
* The slow-corner means stay 95 ps (``clk_core``) and 151 ps
  (``clk_fabric``) early of release 1.0's, as in release 1.1.
* The patch changes Metal4, Via4 and Metal5 too: the router laid the longer
  nets there even under guides kept to Metal1 to Metal3.
* Sign-off holds the layout to release 1.1's synthesis with the fix's gates
  (``make eco-netlist``), because its equivalence check leaves nine
  registers of the resampler's product undecided against a new synthesis of
  the current RTL. The rtl check and ``make equiv`` compare the layout with
  the current RTL.
* Design review finding R1.2-4 is closed without an RTL change. A disarm
  during a pair's fit or scale leaves the rest of the pair's 130-sample
  guard to the next capture. ``make unit-sync`` shows a preamble peak 118
  samples after the arm held off (124 samples of guard left) and one at 128
  samples paired. A peak inside the guard ends a sweep that began before the
  arm, while samples were ignored, so no preamble that arrives while armed
  is lost. The interface specification states the outcome.
* Release 1.1's items on density at chip level, the flow's power report and
  release 1.0's items still stand. The fill timing and the GRANT mutant are
  closed.

Release 2.0
-----------

Release 2.0 follows echoes up to the packet's 128-sample guard (design
review DR-18), as the specification's chapter "Release 2.0: echoes late in
the guard" plans it: a switched pilot estimator, which takes a wide,
delay-centred channel where the pilots show a late echo, and a two-pass
tail fold (resampler, packet buffer, transform engine, sequencer). Its RTL
was then mended in three places (run record *Release 2.0 RTL mends*,
design review R2.0-11): the transform's rotation phase runs on from block
to block, blocks are timed from the preamble sweep's centre moved by its
Doppler lead, and a BIST request one or two cycles after a session is
decided on its own timeline. The estimate of the subcarriers next to the
band's edge was mended after that (run records *Release 2.0 band edge and
clock trim* and *Release 2.0 four-tap band edge, setup and power*, design
review R2.0-12): both channels take the pilots in frequency order and
continue them past either end by a four-tap linear prediction, so that no
estimate crosses the phase step between +4 and -4 kHz. The canceller
stages run on a clock gate of their own, open while an item passes through
them (design review R2.0-10).

Release 2.0 is the layout r35-j, ``make finish`` of that RTL on release
1.2's floorplan, with the views made from it. The die, core, rows, pins
and their order, macro places, power grid and TopMetal1 straps are release
1.2's, and sign-off holds the ports, pin shapes, pin order and outline to
r13-a through an excerpt of its DEF
(``signoff/frangipani_drx_r13a_start.def``, written by
``scripts/frozen_start.py``). The chain's units are anchored in placement
(floorplan, section Unit anchors). The clock trees are built anew and
trimmed to release 1.2's mean insertion delays, to which the SoC's trees
are balanced: ``clk_fabric`` meets them, and ``clk_core`` is 67 ps late at
the slow corner and 53 ps at the fast one, listed as open. The earlier
layouts of release 2.0, r21-h, r27-f and r32-h, are replaced. Release 2.0
is not signed off: its power is over the limit (40.48 mW against 40 mW),
``clk_core``'s insertion misses its target, and ``scan_in_i[2]`` has lost its port buffer, so it has no run
under the release bars and no release commit.

Every unit test and bench run passes bit-exactly on the RTL, with the
clock-gate checks and the seeded faults of ``make bench-faults``. The
doppler run counts the symbol errors of the echo packet at 100, 60, 80 and
120 samples against the sent data, none within the bound of 24 (191, 74,
171 and 430 in release 1.2), and then feeds the ``offsets`` case and the
five ``edges`` cases, nineteen clean packets that must have no symbol
error. The held-out echo packets meet the bound at every point with means
of at most 0.5 (``make model-heldout``, part of ``make ci``). The workload
run's turnaround is 51,354 cycles and the wide run's 57,678.

.. list-table:: Sign-off runs of r35-j
   :header-rows: 1

   * - run
     - commit or layout
     - result
   * - recorded run, ``signoff run signoff/frangipani_drx.toml --record -j
       8``
     - r35-j, the tree of commit bba31a2 with its views
     - SIGNOFF FAIL, 28 checks passed: electrical failed on ``scan_in_i[2]``, which has lost its port buffer (listed in ``signoff/pending`` after the run), and mutants on its stale pending row (taken out after the run; the check itself caught 27 of 30 and 18 of 20); the power goal (40.483 mW) is open; setup +0.171 ns func and +0.181 ns shift at the slow corner, hold +0.027 ns, cell area 2,324,114 um2, drop 0.050% of the supply, turnaround 51,354 and 57,678 cycles; the figures of ``runs/signoff.csv`` written
   * - ``signoff run ... --only electrical`` with the pending row
     - r35-j
     - OPEN on the port buffer of ``scan_in_i[2]``, 18 of 19 items passed
   * - ``make equiv`` on four threads
     - r35-j
     - EQUIVALENT
   * - the project's own checks (``make own-checks``,
       ``check-integration``, ``check-floorplan``, ``check-flow`` with
       their negative cases)
     - r35-j
     - every check passes; slack with the fill taken as grounded metal +0.162 ns at the slow corner in func mode; ``check-integration`` passes with ``clk_core``'s means and the fast hold of ``bist_wdata_i[46]`` listed open
   * - ``make early``, the kit's extra rules and the density variant
     - not run on r35-j
     - r21-h, on the same floorplan and fill rules, had no marker and met
       Metal1 to TopMetal1

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Power at the workload is 40.48 mW against 40 mW (37.86 mW in release
  1.2; run record *Release 2.0 four-tap band edge, setup and power*,
  section Power, design review R2.0-10), and the goal is listed open in
  ``signoff/pending``.
* ``clk_core``'s mean insertion delays are 2.042 and 0.936 ns, 67 and 53
  ps late against release 1.2's, and the fast corner's lateness leaves the
  hold of ``bist_wdata_i[46]`` 0.5 ps short of the SoC's budget in both
  modes. Both are listed open in *FRANGIPANI-DRX integration*, section
  Clocks (run record *Release 2.0 four-tap band edge, setup and power*,
  section Clock insertion delay).
* ``scan_in_i[2]`` has no port buffer: the repair after the clock tree took
  out the buffer that scan stitching had left at the chain's input, and
  sign-off's electrical check fails on it (listed in ``signoff/pending``).
* The band-edge continuation follows up to four paths exactly; channels of
  more strong paths are continued as their best four-path fit (R2.0-12).
* Five of sign-off's mutants survive the bench (design review R2.0-13):
  ``drx_pilot``'s ``fd1_capture`` held at 1 (R2.0-8) and ``product_valid``
  without its reset, the canceller's ``advance`` condition held at 1, a
  carry term of the resampler's lane-0 adder and the resampler's clock
  enable held at 1. No test was added for them.
* The saturation of the prediction coefficients and the recursion's early
  stop are reached only by the unit test's forced solve phases, since the
  loaded system keeps every real block positive definite.
* The global route ends 4 gcells over the reserve, within the 11 accepted,
  with no edge over their tracks; detailed routing is clean.
* The abstract follows release 1.2's outline and pins; the pins' antenna
  figures follow the new wiring.
* Release 1.1's items on density at chip level and on the flow's power
  report still stand.
