Sign-off
========

Release 1.2, r13-a
------------------

The layout r13-a is ``make metal-eco`` of the release 1.2 commit: release
1.1's r12-a, rebuilt from commit e947520, with the fix of the sync in metal
only (run record *Metal-only ECO for the held preamble*). The configuration
gains ``[frozen]`` against the rebuilt r12-a, and ``files.synth`` is release
1.1's synthesis with the fix's gates (``make eco-netlist``).

A first recorded run (``signoff run signoff/frangipani_drx.toml --record -j
8``, 71 minutes) failed one check, its other 30 passing:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 273 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst spare_1220/X 12 (at most 8)
   SIGNOFF FAIL frangipani_drx (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

One spare buffer drove all twelve multiplexers within 1 mm. The patch now
splits them over two buffers, and fill also keeps away from the clock nets
that launch the slowest paths (run record *Metal fill and timing*). The
whole recorded run of the final r13-a, ``signoff run
signoff/frangipani_drx.toml --record -j 12``, took 59 minutes and ended in SIGNOFF PASS with 31 checks passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 269 s
   PASS  mutants      2 of 2 items passed, 710 s
   PASS  frozen       8 of 8 items passed, 810 s
   PASS  drc          3 of 3 items passed, 1563 s
   PASS  rtl          7 of 7 items passed, 3535 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frangipani_drx: 31 passed; not applicable: levels, faults, record

Figures: setup +0.10180 ns (func, slow corner), hold +0.021652 ns (fast corner), power 37.865 mW, cell area 2,197,661 um2, wire length 8,733,457 um, turnaround 48871 cycles, cells added 0, removed 0, moved 0, resized 0, nets rerouted 62. Lines 99.4%, branches 99.0%, mutants 96.7% of the general draw and 90.0% of the control draw.

The run under the release bars, ``signoff run signoff/frangipani_drx.toml
--release -j 8``, was made on the release 1.2 commit 49a30a4 in a checkout
and build folder of its own, where ``make metal-eco`` kept the layout
("inputs unchanged") and its ``6_final.def`` equals the recorded one byte for
byte. It took 71 minutes and ended in SIGNOFF PASS with 32 checks, the
record among them:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 570 s
   PASS  drc          3 of 3 items passed, 1557 s
   PASS  mutants      2 of 2 items passed, 2052 s
   PASS  gatesim      24 of 24 items passed, 2157 s
   PASS  rtl          7 of 7 items passed, 4225 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frangipani_drx: 32 passed; not applicable: levels, faults

Its figures equal the record's: setup +0.1018 ns, hold +0.021652 ns, power
37.865 mW, cell area 2,197,661 um2, turnaround 48,871 cycles. At a release,
sign-off runs the main DRC deck alone on a design of this size, so the kit's
extra rules ran in their own configuration (run record *Density and the
kit's extra rules*).

Release 1.1, r12-a
------------------

The layout r12-a is ``make finish`` of commit e947520: the repair stage on
the routed layout of r11-j run again with the denser metal fill of run
record *Density and the kit's extra rules*, section Denser fill (r12-a).
Cells, wires and views are r11-j's.

The whole recorded run, ``signoff run signoff/frangipani_drx.toml -j 8
--record`` on commit 885c78a, took 62 minutes and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1536 s
   PASS  mutants      2 of 2 items passed, 1864 s
   PASS  rtl          7 of 7 items passed, 3704 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frangipani_drx: 30 passed; not applicable: frozen, levels, faults, record

The 14 recorded figures equal those recorded on r11-j: setup +0.11597 ns
(func, slow corner) and +0.712 ns (shift), hold +0.021652 ns (fast corner),
power 37.858 mW, cell area 2,197,661 um2, 143,561 placed cells, wire length
8,724,813 um, turnaround 48,871 cycles. The fill changed no timing figure,
because sign-off's extraction does not read fill. Clock latency 2.005 ns,
clock skew 0.346 ns, port skew 0.225 ns, clock slew 96 ps, static drop
0.077% (0.92 mV). Lines 99.4%, branches 98.9%. Mutants 29 of 30 and 18 of
20 with the own BIST bench as an extra bench (the GRANT survivor of r11-j's
run is caught by its arming race), 28 of 30 and 18 of 20 by the locked bench
alone, which binds at a release.

The whole run under the release bars, ``signoff run
signoff/frangipani_drx.toml -j 8 --release`` on commit 9e3c254 (which adds
``signoff/pending``), followed on the same layout. It took 67 minutes, the
kit's extra DRC rules running beside it, and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1542 s
   PASS  mutants      2 of 2 items passed, 1816 s
   PASS  rtl          7 of 7 items passed, 3990 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frangipani_drx: 31 passed; not applicable: frozen, levels, faults

Its figures equal the record's. At a release only the locked bench counts
for mutants: 28 of 30 and 18 of 20, the GRANT mutant among the survivors.
The release bars leave out the kit's extra rules at this size and the
density deck; both ran in their own configurations (below).

Other runs on r12-a and its commits:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/frangipani_drx_density.toml --only drc -j 2``
     - Metal1 to TopMetal1 meet every rule; only AFil.g and TM2.c fail, both
       chip level (1,873 s); with them in ``signoff/pending`` the drc is
       open on those two alone (2,577 s)
   * - ``signoff run signoff/frangipani_drx_extra.toml --only drc -j 3``
     - the main deck and the kit's extra rules, fill rules MxFil.a1 to
       MxFil.d and TM1Fil.a to TM1Fil.d among them: no marker (3,816 s)
   * - ``signoff run signoff/frangipani_drx.toml --only mutants -j 2`` on
       commit 885c78a
     - 29 of 30 and 18 of 20 with the extra bench (902 s)
   * - ``.ci/run`` on a clean clone of commit 0f2f83f, ``HOME`` empty
     - 5 passed in 119 minutes: units 14 s, bench-faults 1,188 s, signoff
       5,729 s (SIGNOFF PASS, 31 checks, and the seven own checks), equiv
       50 s, early 144 s; the machine ran other jobs beside it
   * - ``make bench-faults`` on commit 885c78a
     - each of the 25 faults fails its run, ``bist_active_grant_dropped``
       included (14 min 45 s; 315 MB of build folder, now that each model is
       removed after its run)

Release 1.1, r11-j
------------------

The layout r11-j is ``make finish`` of commit d246c86 (``runs/runs.csv``).
Its main figures were recorded into ``runs/signoff.csv`` by ``signoff run
signoff/frangipani_drx.toml -j 4 --record --only
bench,size,placement,routing,power,slack,exceptions,constrained``, which
renews the figures of those checks. A whole run with ``--record`` beside it
was stopped by the machine's memory limit when a second run started, and
was not repeated. The whole run under the release bars, ``signoff run
signoff/frangipani_drx.toml -j 4 --release``, followed on the same layout.

The release run took 76 minutes on 4 cores, most of it the RTL-to-netlist
comparison (``rtl``, 4,571 s), and ended:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frangipani_drx: 31 passed; not applicable: frozen, levels, faults

The goals include power at most 40 mW, cell area at most release 1.0's and
a turnaround of exactly 48,871 cycles, and the record check holds the run's
figures within 2% of ``runs/signoff.csv``. Clock latency 2.005 ns, clock
skew 0.346 ns, port skew 0.225 ns, clock slew 96 ps. Static drop 0.077%
(0.92 mV). Lines 99.4%, branches 98.9%. Mutants 28 of 30 (93.3%, release
1.0: 29 of 30) and 18 of 20 (90%). The new survivor of the general draw is
``rtl/drx_bist.sv:205: 'state == GRANT' stuck at 0, in the logic of
u_bist.bist_active``: no bench run starts the core in the one cycle of
GRANT. It stays a listed miss until a test for it exists. The release bars
leave out the kit's extra rules at this size; they ran on r11-i in their
own configuration with no marker (run record *Density and the kit's extra rules*).

What the run notes as left out, as it prints it:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   note: activity comes from a run without cell delays, so glitch power is left out
   note: compared only with scan_en_i = 0, test_mode_i = 0
   note: not a full proof: 2254 of 50170 compare points rest on 20000 random cycles (gen_ici[0].u_ici.cw_im[10], ...)
   note: survivor 6 (all): rtl/drx_bist.sv:205: 'state == GRANT' stuck at 0, in the logic of u_bist.bist_active
   note: survivor 16 (all): rtl/cg_icg.sv:8: u_seq.resamp_clock_en stuck at 1 at pin GATE of u_cg_resamp.u_gate
   note: survivor 100 (control): rtl/drx_fft.sv:107: u_fft.count[0] stuck at 1 in 'state <= COARSE;', ...
   note: survivor 103 (control): rtl/drx_pilot.sv:416: u_pilot.product_valid is never reset

.. list-table:: Figures of the recorded checks on r11-j
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, slow corner
     - +0.116 ns
     - +0.712 ns
   * - hold slack, slow corner
     - +0.158 ns
     - +0.158 ns
   * - setup slack, fast corner
     - +2.572 ns
     - +5.013 ns
   * - hold slack, fast corner
     - +0.022 ns
     - +0.022 ns

Power 37.86 mW in the workload run at the typical corner (release 1.0:
52.64 mW): 19.39 mW in flops, 8.12 mW in the clock tree, 7.53 mW in other
logic and 2.83 mW in the macros. Utilisation 70.6% with 143,561 placed
cells of 2,197,661 um2 (release 1.0: 2,198,314 um2), die 5,184,336 um2.
Wire 8,724,813 um, none on TopMetal2. 124,273 cells in the synthesized
netlist.

Release 1.0, eco-6
------------------

The recorded run is ``signoff run signoff/frangipani_drx.toml --record -j 8``
on the layout eco-6 of ``runs/runs.csv`` (``make finish`` of commit 2894b05
in a clean checkout, frozen RTL of commit cba226b). It took 72 minutes on 8
cores, most of it the RTL-to-netlist comparison (``rtl``, 4,311 s), and wrote the
figures of ``runs/signoff.csv``. Its last line:

.. code-block:: text

   SIGNOFF PASS frangipani_drx: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, slow corner
     - +0.183 ns
     - +0.396 ns
   * - hold slack, slow corner
     - +0.159 ns
     - +0.159 ns
   * - setup slack, fast corner
     - +2.498 ns
     - +4.875 ns
   * - hold slack, fast corner
     - +0.030 ns
     - +0.030 ns

Clock latency 2.107 ns, clock skew 0.301 ns, port skew 0.166 ns, clock slew
67 ps at the typical corner. Power 52.6 mW in the workload run, static drop
0.104% (1.25 mV). Utilisation 70.6% with 142,793 placed cells of
2,198,314 um2, die 5,184,336 um2 (3,204.48 x 1,617.84 um). Lines 99.3%,
branches 98.9%, mutants 29 of 30 and 18 of 20. No router violation, DRC or
LVS error.

What the run notes as left out, each as the run prints it:

.. code-block:: text

   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   note: density was not checked
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   note: activity comes from a run without cell delays, so glitch power is left out
   note: static, with ideal supplies: VDD at the 1008 points of power.sources; VSS at the 1024 points of power.sources
   note: compared only with scan_en_i = 0, test_mode_i = 0
   note: not a full proof: 2253 of 50131 compare points rest on 20000 random cycles (gen_ici[0].u_ici.cw_im[7], ...)
   note: survivor 13 (all): rtl/cg_icg.sv:8: u_seq.resamp_clock_en stuck at 1 at pin GATE of u_cg_resamp.u_gate
   note: survivor 102 (control): rtl/drx_fft.sv:108: u_fft.count[0] stuck at 1 in 'state <= COARSE;'
   note: survivor 105 (control): rtl/drx_pilot.sv:416: u_pilot.product_valid is never reset

The surviving mutants are discussed in *FRANGIPANI-DRX verification*. The first is
caught by ``make bench-gates`` but by no run at the ports, and the other two
are argued harmless there.

The same layout was run again under the release bars (``signoff run
signoff/frangipani_drx.toml --release --out build/signoff/release -j 4``,
80 minutes), with the figures above in ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frangipani_drx: 31 passed; not applicable: frozen, levels, faults
