Release 2.0 RTL mends
=====================

Three defects of the release 2.0 RTL showed at the block's ports on clean
single-path packets and in the BIST port, at both ends of the
``ICI_STAGES`` range. Each is mended in the specification, the model and
the RTL together, and each has a bench case that fails before its mend.
The layout is then made again from the mended RTL on release 1.2's
floorplan, as r27-a.

Carrier turn taken for time variation
-------------------------------------

The rotator started every block at phase zero, so the channel that the
pilots of block b see carried the carrier's phase at the block's start,
which turns by 2 pi f x 76.8 ms from block to block (f the rotation left
after resampling). The estimator forms the slope as G = H - Hprev and took
this turn for time variation, up to 2 abs(H), and the canceller then
spoiled right decisions. The specification's own acceptance packet
(10,500 Hz at 2^-8) turns about 0.15 cycle a block.

The transform's rotation now runs on from block to block by the step times
614.4 outputs, the block spacing: the coarse step's part as 1,024 times
rhe(0.6 coarse), formed once a packet after the coarse step, and the
candidate's part from an eight-entry table (specification, chapter
Transform engine, section Rotation). The coarse step itself is now formed
once a packet, before block 0, and no longer in each block's first fold
pass.

Sweeps displaced by Doppler
---------------------------

Blocks were timed from P1, the preamble's peak. A sweep shifted by f Hz
peaks f / 31.25 samples early (the sweep runs 8 kHz in 256 samples), 5.9
samples for 184 Hz of carrier Doppler at 24 kHz and 2^-7. The model showed
a second displacement that the report had not named: a compressed sweep
peaks 127.5 (1 - u) samples late, because the correlation lines up the
sweep's centre, about one sample at 2^-7. D is free of both. With a < 0
the blocks were cut late and block 6's tail window reached the postamble
sweep, and a timing offset of a fraction of an output sample steps the
channel's phase between k = 255 (+4 kHz) and k = 256 (-4 kHz), across which
the linear channel took k = 253 to 255.

Blocks now start at P1 + f_d / 31.25 - 127.5 + (256.5 + 768 b) u, with
f_d / 31.25 taken as the coarse step over 2^24, and k = 253 to 255 are
extrapolated from pilots 62 and 63 (specification, section Packet and
numerology, and the resampler and chain chapters). The wide channel's taps
still cross the step (design review R2.0-11).

BIST request after one or two low cycles
----------------------------------------

The BIST unit saw a new request only from IDLE, so a request raised during
a session's wind-down was decided in m + 5 at the earliest instead of in
t + 2, and its first accesses were lost while ``STATUS.BIST`` stayed set.
CLEAR now decides a request whose ``bist_en_i`` was already high in LOWER
and goes to ASK when it rose in CLEAR (control chapter, section BIST unit).

Tests
-----

The bench's doppler run now feeds the ``offsets`` case after the doppler
case: six clean single-path packets at carrier 23,523 Hz, each judged with
no symbol error allowed (verification notes, section Errors against the
sent data). The bist run has a case with one and with two low cycles
between sessions.

.. list-table:: The new cases before and after the mends (bench runs in Verilator)
   :header-rows: 1

   * - case
     - before (commit 698a356, its own model's cases)
     - after
   * - offsets 0 and 1, a = 0 with +-3.5 candidates of carrier offset
     - 6 and 13 symbol errors
     - none
   * - offsets 2, a carrier that turns half a cycle a block
     - 20
     - none
   * - offsets 3 to 5, 184 Hz of carrier Doppler at +-2^-7
     - 13, 69 and 14
     - none
   * - bist, request one and two cycles after a session
     - 13 errors (words lost, the later session reads the old word)
     - pass

On the model, with the rotation mended alone, offsets 3 to 5 keep 13, 67
and 12 errors. The edge extrapolation without the new block timing leaves
58 in block 6 of offsets 4, and the block timing without the extrapolation
leaves 9, 10 and 9 at the edge, so each part of the second mend has a
packet that fails without it.

The mends also move the echo packets, whose thresholds are unchanged.

.. list-table:: Symbol errors of the echo packets on the model (of 2,464)
   :header-rows: 1

   * - packets
     - before the mends
     - after them
   * - seed 53, echo 100, 60, 80 and 120 samples, a = 2^-8 (``make model-echoes``)
     - 24, 24, 21 and 22
     - 0, 7, 0 and 3
   * - held-out means at a = 2^-8, same echoes (``make model-heldout``)
     - 26.5, 28.0, 19.2 and 23.0
     - 0.1, 7.2, 0.0 and 2.8
   * - held-out means at a = 0, same echoes
     - 0.0 at every echo
     - 0.0, 7.4, 0.0 and 0.5

The echo at 60 samples loses at k = 255 what the others gain: its linear
channel turns 0.47 cycle a pilot, and the extrapolation over three quarters
of a pilot spacing misses there in most blocks.

Synthesis
---------

.. list-table:: Synthesis of the whole RTL (``make synth``, report of the synthesis run)
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area with the macros
     - worst slack, ideal clocks
   * - r21-h's (commit 9dc9789)
     - 129,900
     - 15,710
     - 3,235,156 um2
     - -1.260 ns
   * - mended RTL
     - 132,298
     - 15,803
     - 3,267,102 um2
     - -1.178 ns

The mends add 31,946 um2, mostly in ``drx_pilot`` (+8,300 um2, pilot 62
kept and the shared interpolator), ``drx_fft`` (+7,450, the rotation start
and its adder) and ``drx_resamp_setup`` (+4,250, the three-term start
time); the rest is the spread of unchanged units between two runs of
synthesis. A first version with separate interpolator and extrapolator and
a registered start term gave 133,168 cells and 41,005 um2.

Layout
------

The layout is ``make finish`` of the mended RTL with release 2.0's flow,
on release 1.2's floorplan (run table, rows r27-a to r27-f). Placement is
at 70.6% of the core by the floorplan check (r21-h 70.2%). Four things
stopped or spoiled the first runs, and each got a change of the flow.

* The clock tree left room for 18 of the 44 spare flops on its 118
  register leaves, and the joining stopped the tree stage (FLW-0942). The
  other 26 now go to four leaf buffers of their own, copies of the nearest
  register leaf's buffer on that leaf's parent net (floorplan, section
  Spare cells).
* Global routing ends with 11 vertical gcells over the routing reserve, at
  the west end of the channel bank pair (x 1,570 to 1,627 um, y 590 to
  662 um) and at corners of FD1's banks, with no edge over its tracks. The
  accepted count went from 2 to 11, and detailed routing ended with no
  violation. Setup was +0.232 ns and hold +0.036 ns at global route.
* The trim of the clock roots sized eight levels of each tree in every
  move, 54 buffers of ``clk_core`` at four sizes each, about 2.5 s a
  trial (1.2 s a corner, measured on the routed layout), and its first
  round had not ended after an hour (r27-a, stopped). Five levels reach the
  first two branch levels of this tree (3 and 10 buffers), and the trim
  then took 4 moves a clock in its first round and 1 in its second.
* The second trim moves the clock edges after the routed repair, and
  routing after it left nets over the slew and capacitance limits. The
  flow now repairs setup after the second trim and then buffers each net
  over a limit after its driver, in rounds until none is left. Fill adds
  to the load of such nets, so slews are held to 72% of the limit, and the
  fill keeps 3 um (was 2) from the wires of setup paths within 0.15 ns and
  1.5 um (was 1) off the layers beside them.

.. image:: release20_mends_congestion.png

Wire use at global route of r27-f (``make
runs/release20_mends_congestion.png``). The gcells over the reserve lie at
the west end of the channel bank pair in the middle of the die.

The trim leaves ``clk_core`` at 1.973 and 0.879 ns, within 4 ps of release
1.2's means, and ``clk_fabric`` at 1.919 and 0.871 ns, 15 ps late at the
slow corner and 19 ps early at the fast one. The trim balances the two
misses, because its moves shift both corners in the tree's own ratio of
slow to fast delay, which is larger than release 1.2's (r21-h: 11 ps late
and 10 ps early). Both are listed open in the integration notes.

.. list-table:: Finished layouts (flow reports, slow corner setup and fast corner hold in func mode)
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - sign-off slew
   * - r27-b
     - the trim at five levels
     - +0.004 ns (``u_bist.rdata_q[51]``)
     - +0.030 ns
     - not run
   * - r27-c
     - setup repair after the second trim
     - +0.010 ns, the repair found no move worth its area
     - +0.030 ns
     - 3 pins of one ``u_pilot`` net over the limit (3.166 against 2.507 ns)
   * - r27-d
     - a buffer after the driver of each net over a limit on the routed
       extraction (a full repair_design there also buffered nets ahead of
       reset pins and broke their recovery by 0.505 ns)
     - +0.013 ns
     - +0.029 ns
     - 5 pins over the slew limit (3.277 ns on the BIST read data) and 2
       over the capacitance limit (389.6 fF against 300), all on nets that
       the last routing round had moved
   * - r27-e
     - rounds of the same until no net is over, slews held to 90% of the
       limit (three rounds, with 1, 2 and 1 nets)
     - +0.021 ns
     - +0.030 ns
     - none over; the project's fill timing check then failed, two paths
       at -0.015 ns with the fill taken as grounded metal
       (``u_pilot.slot[0][27]`` and ``u_bist.rdata_q[51]``)
   * - r27-f
     - slews held to 72% of the limit, and the fill kept 3 um from the
       critical paths' wires and 1.5 um off the layers beside them
     - +0.048 ns, +0.031 ns with the fill taken as grounded metal
     - +0.033 ns, +0.026 ns with the fill
     - none over

In r27-f the first limit round buffers 33 nets and the second finds none.
The fill keeps off 426 critical nets. The scan chains hold 413 + 1,562
flops in chain 0, 1,975 in chains 1 to 6 and 1,974 in chain 7, and
``scan_en_i`` reaches the scan enables of all 15,803 flops through 2,961
cells.

Sign-off
--------

The recorded run of r27-f (``signoff run signoff/frangipani_drx.toml
--record -j 8``, 90 minutes) ends in SIGNOFF OPEN: 30 checks pass and the
goals fail on power alone, which ``signoff/pending`` lists open. Its
figures are in ``runs/signoff.csv``::

   figures: bench_turnaround_cycles=50732 synth_cells=1.3229e+05 cell_area_um2=2.2932e+06
   power_mw=40.591 setup_slack_ns=0.047852 hold_slack_ns=0.033025
   SIGNOFF OPEN frangipani_drx (not signed off): 30 passed; open: goals

.. list-table:: r21-h and r27-f by their recorded runs
   :header-rows: 1

   * - figure
     - r21-h
     - r27-f
   * - setup slack
     - +0.109 ns
     - +0.048 ns
   * - hold slack
     - +0.022 ns
     - +0.033 ns
   * - cell area
     - 2,261,950 um2
     - 2,293,180 um2
   * - power at the workload
     - 40.684 mW
     - 40.591 mW
   * - turnaround, workload run
     - 50,966 cycles
     - 50,732 cycles
   * - mutants, general and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

``make equiv`` on four threads proves the routed netlist equivalent to the
RTL, and the project's own checks pass, with +0.031 ns of setup slack when
the fill is taken as grounded metal.

Not run or left open
--------------------

* The kit's extra rules and the density variant were not run on r27-f;
  r21-h met both on the same floorplan and fill rules.
* The wide channel's taps across the band's edge (R2.0-11), the new
  adder mutant survivor and the ``clk_fabric`` insertion misses stay open
  (release notes, section Open items of release 2.0).
* The BIST refusal decided in CLEAR, candidate 2's turn and the edge
  extrapolation's saturation are not covered by the bench.
