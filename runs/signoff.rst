Sign-off of the eco-6 layout
============================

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

The surviving mutants are discussed in ``doc/verification.rst``. The first is
caught by ``make bench-gates`` but by no run at the ports, and the other two
are argued harmless there.

The same layout was run again under the release bars (``signoff run
signoff/frangipani_drx.toml --release --out build/signoff/release -j 4``,
80 minutes), with the figures above in ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frangipani_drx: 31 passed; not applicable: frozen, levels, faults
