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
