Release 2.0 band edge and clock trim
====================================

Two defects of release 2.0 as laid out in r27-f are mended in one new
layout, r32-a. Subcarriers 253 to 255 of clean echo packets were decided
wrong in every block, and ``clk_fabric``'s mean insertion delay missed
release 1.2's at both corners. The RTL change goes into the specification,
the model and the RTL together, with bench cases that fail before it, and
the clock fix into the flow's trim.

Band edge
---------

Subcarriers 253 to 255 lie just below +4 kHz and pilot 64 sits at -4 kHz.
The transform's bins are adjacent there but the frequencies are not, so a
path whose delay is not a whole number of transform samples steps the
channel's phase between them by its own fraction of a cycle. Release 2.0
as laid out in r27-f extrapolated the linear channel of k = 253 to 255
from pilots 62 and 63, three quarters of a pilot spacing past pilot 63,
which misses a channel that turns fast (an echo 60 input samples late turns
it 0.375 cycle a pilot), and its wide channel's taps for groups 60 to 66
took pilots on both sides of the step.

A one-sided least-squares extrapolator over the wide channel's delay
spread does not serve: with 4 to 16 taps its worst error at k = 255 is 1.0
to 1.5 times the path's amplitude. A common phase step taken out of the
far pilots, even with the best step chosen against the true channel, leaves
8 errors in 2 of 40 packets, because each path steps by its own fraction.
The estimate now takes the pilots in frequency order and continues them
past both ends by a two-tap linear prediction, which follows two paths
exactly however fast they turn (specification, section Band edge; design
review R2.0-12). The linear channel of k = 253 to 255 interpolates between
pilot 63 and the first virtual pilot, and the wide channel's taps past
either end take the virtual pilots.

The RTL keeps the continuation's state in the estimate's existing fields,
with no new register. The measure pass reads the pilots a third time for
the lag-two sum (396 cycles, 268 before), and a solve phase of 137 cycles
forms the coefficients on the head's multipliers with a serial divider and
then the seven virtual pilots. The wide pass runs its groups in frequency
order, so that the virtual pilots enter the window at its start and end.

The first and last rows are ``python3 model/edge_study.py --paths two
--packets 400 --seed 2`` and ``--paths three --packets 120 --seed 7``, run
in the model folder of this tree (after) and, with the script copied in, in
that of commit 4e20941 (before). The middle row came from a scratch script
that is not kept.

.. list-table:: Head decisions at k = 253 to 255 and elsewhere, on the model
   :header-rows: 1

   * - packets
     - before, k = 253 to 255
     - after, k = 253 to 255
     - before, other subcarriers
     - after, other subcarriers
   * - 404 drawn over a = 0, +-2^-8, +-2^-7, carriers 6 to 25 kHz, echoes of
       60 to 120 samples at half amplitude and any phase
     - 3,173 errors in 308 packets
     - none
     - 249
     - 2
   * - 168 echo packets with noise and a fading echo (the held-out set's
       channel, seeds 3001 to 3008, echoes of 0 to 120 samples)
     - 385 errors in 56 packets
     - none
     - none
     - none
   * - 120 clean packets with two echoes of 0.2 to 0.5 at 5 to 120 samples
     - 651 errors in 72 packets
     - 33 errors in 7 packets, 5 of them with no other error
     - 373
     - 316

The tables of the model checks on the mended model: ``make model-echoes``
(commit f694db0) gives the acceptance packets 1, 0, 0 and 0 errors at
echoes of 100, 60, 80 and 120 samples (0, 7, 0 and 3 before), and ``make
model-heldout`` (commit ebe5440) means of at most 0.5 at every point (10.6
before). The bench cases edges, edges_7867 and edges_20446 hold nine clean
packets judged with no error allowed. On the RTL and model of r27-f
(commit 4e20941), with the cases written by that model, eight of them fail
in ``make bench-verilator BENCH_RUNS=+test=doppler``::

   packet 0: 7 symbol errors of 2464 against the sent data, at most 0 (model 7)
   packet 1: 21 symbol errors of 2464 against the sent data, at most 0 (model 21)
   packet 2: 7 symbol errors of 2464 against the sent data, at most 0 (model 7)
   packet 3: 0 symbol errors of 2464 against the sent data, at most 0 (model 0)
   packet 4: 21 symbol errors of 2464 against the sent data, at most 0 (model 21)
   packet 5: 3 symbol errors of 2464 against the sent data, at most 0 (model 3)
   packet 6: 19 symbol errors of 2464 against the sent data, at most 0 (model 19)
   case edges_7867: 6702 samples, 1 packets, 2464 symbols, 1 packets judged against the sent data
   packet 0: 14 symbol errors of 2464 against the sent data, at most 0 (model 14)
   case edges_20446: 6794 samples, 1 packets, 2464 symbols, 1 packets judged against the sent data
   packet 0: 14 symbol errors of 2464 against the sent data, at most 0 (model 14)
   BENCH FAIL

On the mended RTL every bench run passes, and ``make unit-chain`` compares
the coefficients and the virtual pilots of every block with the model.

Clock insertion delay
---------------------

The trim after routing brings each clock's mean register insertion delay
to release 1.2's at both corners. On r27-f it left ``clk_fabric`` 15 ps late
at the slow corner and 19 ps early at the fast one. Its error counted both
corners alike, as if every move shifted them in the tree's own ratio of
slow to fast delay, so it stopped where the two misses balanced. Timed on
r27-f's extraction, a buffer at the port shifts the corners 2.16 to 2.37
times as much at the slow one, while single sizes of the first levels
shift them in ratios from 0.35 to above 7, and an inverter of a slow trunk
can even move them apart. Wire detours at the root were tried and
rejected: 1,400 um of wire gave a ratio of 1.95 for 0.84 ns of delay.

The trim now measures the port buffer's ratio and step with a probe
buffer, splits the error along that ratio, and counts in full what port
buffers cannot take out, lateness along the ratio in full, and earliness
only as far as whole buffers leave it over. When that error sees no gain,
the same moves are judged by the corner errors themselves. Sizes move one
step at a time, inverters stay at the fourth size or above and tree
buffers above the smallest, and the routed trim repeats for up to three
rounds. The sized cells are the root chain, any chain of single cells
below it and five branching levels, at most 32 cells: five plain levels
reached only the single inverters of the band-edge layout's trees, whose
sizes move the whole tree, and left ``clk_fabric`` 10 ps early at the slow
corner with no smaller move. On r27-f's copy this brought ``clk_fabric`` to 1.901 and 0.887 ns
and ``clk_core`` to 1.977 and 0.878 ns.

The band-edge RTL's tree came out one stage deeper: the tree builder
strung five single inverters from ``clk_core``'s port to its first branch
(three on r27-f), and the routed mean was 2.269 and 0.961 ns before the
trim, which can take no stage out. The tree stage therefore takes such
inverters out in pairs on placement estimates while that brings the mean
in at both corners and leaves the slow one above its target (two of the
five, 2.236 to 2.133 ns at placement), and the routed mean before the trim
is then 1.984 and 0.886 ns.

An output port also stopped the ECO's limit rounds: ``bist_rdata_o[30]``,
2 mm from its ``buf_2`` driver, stayed at a slew of 2.21 ns against 1.8
through four rounds of a buffer at the driver. The buffer of each net over
a limit now stands halfway between the driver and the middle of its loads.

Layout
------

The band-edge RTL synthesizes to 134,373 cells, 21,526 um2 more than
r27-f's synthesis, and places at 71.4% of release 1.2's frozen core. Global
routing ends 1 gcell over the Metal2 and Metal4 reserve with no edge over
the tracks and reads +0.195 ns of setup slack, and detailed routing is
clean. The runs r32-a to r32-h of the run table are ``make finish`` of
the same netlist. Each changed the clock tree or the ECO, as the sections
above give, and each was judged at the ECO's trim and repair before the
next; r32-b to r32-f were stopped there.

The routed extraction reads far worse than global routing on the paths of
``u_pilot``'s accumulators and operand registers: -1.43 ns at
``u_pilot.taken_data[33]`` before the ECO, against +0.195 ns at global
route, on nets such as ``lag_negative``, whose fanout of two carries
0.195 pF. The ECO's first setup repair takes them to +0.12 ns with 1,587
buffers, and once those are routed they read -0.63 ns, which the second
repair leaves at -0.40 ns and the limit rounds at -0.129 ns. The last
repair, added after the limit rounds, takes back its own steps
(RSZ-9933) and ends at -0.095 ns with 11 endpoints failing. About 0.3 ns
of the worst path is clock skew inside the chain's gated tree, between the
``lag_negative`` branch (``clkbuf_2_1_0`` an ``inv_4``) and the
accumulators' (an ``inv_8``). Sizing that inverter up alone gains 20 ps
and moves the worst path to ``u_pilot.h_q[15]``. The estimator's 17,268
cells are spread around a centroid at 2,043 and 446 um, where the global
route's congestion map is densest (``runs/release20_band_edge_congestion.png``),
and the worst path's registers stand about 700 um apart (``lag_negative``
at 2,151 and 541 um, ``slot[0][89]`` at 1,692 and 306 um). The setup miss
is open in ``signoff/pending``.

.. image:: release20_band_edge_congestion.png

Congestion of r32-h after global routing (``make
runs/release20_band_edge_congestion.png``).

.. list-table:: r27-f and r32-h
   :header-rows: 1

   * - figure
     - r27-f
     - r32-h
   * - synthesized cells
     - 132,298
     - 134,373
   * - placement utilization
     - 70.6%
     - 71.4%
   * - global route
     - 11 gcells over the reserve
     - 1 gcell over the reserve
   * - ``clk_core`` mean, slow / fast
     - 1.973 / 0.879 ns
     - 1.978 / 0.886 ns
   * - ``clk_fabric`` mean, slow / fast
     - 1.919 / 0.871 ns
     - 1.904 / 0.894 ns
   * - setup, slow corner (flow)
     - +0.048 ns
     - -0.095 ns, 11 endpoints
   * - hold, fast corner (flow)
     - +0.033 ns
     - +0.021 ns
   * - turnaround, workload and wide runs
     - 50,732 and 53,289 cycles
     - 50,997 and 55,144 cycles

Sign-off
--------

The recorded run (``signoff run signoff/frangipani_drx.toml --record -j
8``, tree of commit 4147e67 with r32-h's views, 76 minutes) ends::

   OPEN  slack        38 of 39 items passed, 453 s
           fail setup/func/slow_1p08V_125C: -0.095683 ns (at least 0), u_pilot.count[7]$_DFFE_PP0P_/Q to u_pilot.h_q[15]$_DFFE_PP0P_/D; 11 of 34231 endpoints miss, by 0.6887 ns in all
   ERROR mutants      0 of 1 items passed, 223 s
           error run: with no mutant on, run test=reset_cycles,verilator+rand+reset+2,verilator+seed+5 of frangipani_drx_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 31000 core
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 41.052 (at most 40)
   SIGNOFF FAIL frangipani_drx (not signed off): 28 passed; failed: mutants; open: slack, goals; not applicable: levels, faults, record

Every other check passes: DRC, LVS, antennas, routing, electrical, clocks,
the frozen outline and pins, equivalence, gate-level simulation (24 of 24)
and the RTL check. Hold is +0.021 ns at the fast corner, cell area
2,330,746 um2, drop 0.055% of the supply, and the turnaround 50,997 cycles
in the workload run and 55,144 in the wide run. The mutants row was added
to ``signoff/pending`` after the run (design review R2.0-13), and ``signoff
run signoff/frangipani_drx.toml --only mutants`` with it ends with the
check OPEN. ``make equiv`` on four threads reads EQUIVALENT, ``make early``
passes what it runs, and ``make own-checks``, ``check-integration``,
``check-floorplan`` and ``check-flow`` pass with their negative cases; the
slack with the fill taken as grounded metal is -0.126 ns in func mode at
the slow corner, printed as pending. The kit's extra rules and the density
deck were not run on r32-h.

The flow's power report (``make power-report``) reads 33.43 mW against
sign-off's 41.05 mW. All but the flops agree within 0.3% (20.30 against
20.36 mW), and the flops read 13.13 against 20.69 mW, as on r21-h, so the
'tool:' row of ``signoff/pending`` stays.
