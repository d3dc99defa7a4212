Sync unit
=========

The sync unit, ``drx_sync``, finds the preamble and postamble sweeps of a
packet in the live sample stream and measures the distance between them. It
correlates a 4-bit copy of every registered sample against the signs of the
sweep, takes the first local maximum of the correlation above a threshold as
a peak, places the peak to 1/16 sample with a three-point fit, and pairs a
postamble peak with an earlier preamble peak that lies the nominal peak
distance before it. For each pair it reports the preamble position P1, the
distance D = P2 - P1 and the scale u.

The unit works on the samples that ``drx_pbuf`` passes on while its clock
runs. The sequencer opens the clock in arm and capture and stops it three
edges after ``search`` falls, so the samples that arrive while a packet is
processed reach neither the correlator history nor the echo guard. Peaks are
accepted only while ``search`` is high. The Python class ``Sync`` in
``model/drx/sync.py`` is the bit-exact model of the unit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and its synchronized reset
   * - ``test_enable``
     - in
     - test enable of the history's clock gate, driven like the test enable
       of every other ``cg_icg`` in the top
   * - ``smp_valid``, ``smp[31:0]``, ``smp_index[12:0]``
     - in
     - registered sample from ``drx_pbuf`` and its buffer index, with valid
       pulses at least four cycles apart
   * - ``search``
     - in
     - sampled with ``smp_valid``, and a peak is accepted only on a decision
       sample that carries it high, while low on any clocked edge drops every
       candidate and a pair in flight
   * - ``threshold[7:0]``
     - in
     - shadowed threshold register, reset value 128
   * - ``found``
     - out
     - pulse: a postamble was paired with a preamble candidate
   * - ``pre_pos[16:0]``, ``distance[16:0]``, ``scale[25:0]``
     - out
     - P1, D and u of the last pair, held until the next ``found``
   * - ``miss``
     - out
     - pulse: a preamble candidate's postamble window ended with no peak

Normalization
-------------

Each sample x = (re, im) is shifted down before it is rounded to 4 bits, so
that weak packets keep their sign and amplitude in the copy. The shift comes
from a running level L, an unsigned 23-bit register that is zero after reset
and is updated on every sample after the sample has been normalized::

    s = max(0, bitlen(L) - 9)
    q = sat4(rhe(x / 2^s))           for re and im separately
    L = L - floor(L / 64) + |re| + |im|

Here ``rhe`` rounds half to even and ``sat4`` saturates to -8 to 7. L settles
near 64 times the mean of |re| + |im|, so a constant-envelope sweep of
amplitude a is copied with |q| between about 4 and 8. The shift is at most 14.

A sweep that starts after silence meets a small shift and saturates for about
the first 100 samples, which leaves the signs intact, and the sign pattern
carries the correlation.

Correlator
----------

The history holds the last 256 copies q[n - t], t = 0 (newest) to 255, as
2,048 flops on a clock gated by the sample strobe. With the sweep sign
reference s[k] = sr[k] + j si[k] from ``sweep_signs()`` the correlation of
sample n is

.. math::

   c[n] = \sum_{t=0}^{255} q[n-t] \, \overline{s[255-t]}

so the window ends on the sample that carries the sweep's last sample. The
hardware forms the rotated correlation c' = c (1 + j) / 2. Its reference
conj(s)(1 + j)/2 is +1, -1, +j or -j at every tap, so each tap adds one
history part to each sum with a fixed sign: where sr = si the tap adds
sr q_re to Re c' and sr q_im to Im c', otherwise it adds -sr q_im to Re c'
and sr q_re to Im c'.

The sum is formed one bit plane at a time over four cycles, the sign plane
first and with negative weight, so every tap keeps a constant sign and needs
no inversion. Each cycle selects one bit of each of the 512 history parts,
counts the positive and negative taps in eight groups of 32, registers the
group counts and adds them into the accumulator the next cycle.

With a = \|Re c'\| and b = \|Im c'\| the peak metric is the octagon norm

.. math::

   M = \max(2(a + b), \; 3 \max(a, b))
     = \max\left(2 \max(|\mathrm{Re}\, c|, |\mathrm{Im}\, c|), \;
       \tfrac{3}{2} (|\mathrm{Re}\, c| + |\mathrm{Im}\, c|)\right)

which lies between 1.90 |c| and 2.12 |c| at any carrier phase. A plain
max(\|Re c\|, \|Im c\|) would drop to 0.71 \|c\| at some phases, and a sweep
with a strong echo then falls close to the threshold.

The window amplitude

.. math::

   A[n] = \sum_{t=0}^{255} |\mathrm{Re}\, q[n-t]| + |\mathrm{Im}\, q[n-t]|

is kept as a running sum that adds the newest copy and removes the one that
leaves the history.

.. list-table:: Word sizes
   :header-rows: 1

   * - value
     - range
     - bits
   * - Re c', Im c'
     - -2,048 to 2,048
     - 13, signed
   * - M
     - 0 to 8,192
     - 14
   * - A
     - 0 to 4,096
     - 13
   * - threshold product T max(A, 512)
     - 0 to 1,044,480
     - 20

Threshold and peak rule
-----------------------

Sample n is above the threshold when

.. math::

   128 \, M[n] > T \max(A[n], 512)

where T is the threshold register, so the test is M / 2A > T / 256. For a
clean sweep M / 2A is close to 1. In the unit test's packets it is 0.69 to
0.97 at the true peaks, echoes included, while noise and data give an rms
of 0.085 and a largest value of 0.32. The reset value T = 128 sets the
threshold at 0.5. The floor of 512 keeps a nearly empty window from passing.
After a loud packet the level needs several hundred samples to fall to the
noise, and meanwhile most copies are zero and the few that are not give a
large ratio.

Sample n is a peak when it is above the threshold, M[n] >= M[n - 1] and
M[n] > M[n + 1]. The peak is decided on sample n + 1, the decision sample.
Two peaks are therefore at least two samples apart.

Fit
---

Every peak is placed to 1/16 sample from a = M[n - 1], b = M[n] and
c = M[n + 1], which the peak rule makes satisfy 2b - a - c > 0 and
\|c - a\| <= 2b - a - c::

    f = rhe(8 (c - a) / (2b - a - c))        -8 <= f <= 8
    P = (16 index[n] + f) mod 98,304

index[n] is the buffer index of the peak sample. The division is done on the
magnitude with four restoring steps, since the quotient is at most 8. The
quotient is rounded up when twice the remainder is above the divisor, or
equal to it with the quotient odd, and then given the sign of c - a.

Pairing
-------

The unit keeps up to four preamble candidates, each with its position P and
its age in samples. Ages count every sample from the candidate's peak
sample, so a candidate's age at a peak is the distance between the two peak
samples. On each decision sample with ``search`` high the unit handles a
peak (if one was decided and the guard is not running) in this order:

#. If a candidate's age is 5,714 to 5,806, the peak is the postamble of that
   candidate. ``found`` is given with P1 = the candidate's P and P2 = the
   peak's P, every candidate is dropped and the guard starts. Candidates lie
   more than 256 samples apart, so at most one is in its window.
#. If a candidate's age is 1 to 256, the peak is an echo of that candidate's
   sweep and is ignored.
#. If fewer than four candidates are held, the peak becomes a new candidate.
   With four held the peak is ignored. The oldest candidates then reach the
   ends of their windows first and free their places.

A candidate whose age reaches the window's end (5,806) without a postamble
is dropped and ``miss`` is given on that sample, after a peak at that age
has had its chance. When ``found`` is given, no ``miss`` is given for candidates
dropped with it.

The window is one sample wider on each side than the compression range
alone gives (5,760 / (1 +- 2^-7) = 5,715.35 to 5,805.35), because each
peak is an integer sample and the two can round apart by one.

A decision sample with ``search`` low accepts no peak, because the samples
around such a peak are not in the packet buffer. On every clocked edge with
``search`` low the unit drops every candidate without ``miss``, clears the
``search`` flags of the samples in flight, forgets a peak that still waits
for the sample that decides it, and drops a pair in the fit or the scale
division, so no ``found`` follows it. This acts on the live input
because the sequencer stops the unit's clock three edges after it lowers
``search``, before a sample taken with ``search`` low reaches its decision,
and a candidate or pair must not outlive a disarm.

Postamble echo guard
--------------------

After a pair, peaks up to 130 samples after the postamble peak are ignored.
The length is the 128-sample delay spread that the packet's zero guard
allows, plus one sample for a compression of 2^-7 over that span and one for
the fit.

The guard counts only the samples that reach the unit, the same samples that
advance the history, and a disarm does not clear it. What is left of it when
the clock stops, in processing or on a disarm, therefore runs on when capture
restarts, over a history that still holds the postamble and the start of its
echoes. Only a sweep that began before the restart can peak inside that
rest, so no preamble that arrives while armed is lost
(``make unit-sync`` shows a peak 118 samples after the arm held off and one
128 samples after it paired, with 124 samples of guard left).

Outputs
-------

.. math::

   D = (P_2 - P_1) \bmod 98{,}304, \qquad
   u = \mathrm{rhe}\!\left(\frac{D \cdot 2^{24}}{92{,}160}\right)
     = \mathrm{rhe}\!\left(\frac{D \cdot 2^{13}}{45}\right)

``pre_pos`` is P1 and ``distance`` is D, both in sixteenths of a sample. The
scale is formed by a restoring divider that takes one quotient bit a cycle
for 30 cycles. The divisor 45 is odd, so no quotient lies exactly half way
and the result is rounded up when the remainder is 23 or more. With a
compression within 2^-7 and the postamble window, D lies between 91,432 and
92,888 and u below 2^25.

Timing
------

Let cycle 0 be the cycle in which ``smp_valid`` carries the decision sample.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - sample registered at the unit's input
   * - 1
     - normalization, history shift, level decay and sample magnitude
   * - 2
     - level sum
   * - 2 to 5
     - four bit planes of the correlation, window amplitude update
   * - 3
     - new shift from the level
   * - 6
     - last accumulation, c' complete
   * - 7
     - sizes of c' and floor of the window amplitude
   * - 8
     - metric and threshold product
   * - 9
     - threshold compare, peak rule, fit started
   * - 10
     - pairing, guard and candidate update
   * - 11
     - ``miss`` high
   * - 15
     - fit position ready, distance formed
   * - 16 to 48
     - scale division (30 steps), then the rounding carry over two cycles
   * - 49
     - ``found`` high with ``pre_pos``, ``distance`` and ``scale``

``found`` is therefore high exactly 49 cycles and ``miss`` exactly 11 cycles
after the decision sample's strobe, provided ``search`` stays high until
then. The steps of successive samples never overlap at the minimum spacing
of four cycles, and the fit ends before the next peak can be decided. The
scale division runs inside the guard, so no second pair can start before it
ends.

The sizes and the metric load once a sample, on cycles 7 and 8, and each
group takes its clock from a gate of its own enabled by the valid flag that
loaded it before. The valid flags stay on the unit's clock. The peak
registers keep their load enable on the unit's clock, because in test mode
they must still take each sample once for the test-mode packet to show a
history gate that stays closed.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - bits
     - enable high
   * - ``u_cg_size``
     - ``size_sum``, ``size_max``, ``floored``
     - 38
     - ``corr_valid``
   * - ``u_cg_metric``
     - ``metric``, ``limit``
     - 34
     - ``sized``

Verification
------------

The unit test ``unit-sync`` builds a stream of packets (sweep, 128 zero
samples, seven blocks of complex Gaussian noise standing in for OFDM
symbols, sweep), compresses each by windowed-sinc interpolation, adds echoes
and noise at -72 dBFS and quantizes to 16 bits. It runs the stream through
the model, feeds it to the RTL with one sample every fourth cycle and
compares every event, its fields and its cycle. The unit's clock passes
through a clock gate that the testbench opens and closes as the sequencer
does. On a disarm ``search`` falls and the gate closes three edges later,
and on re-arm the gate opens one edge before ``search`` rises. The model is
driven on the same clocked edges, so a sample decided after ``search`` fell
is pushed with ``search`` low and a pair is dropped if ``search`` falls
before its ``found``. The test also checks the model's events against the
packets that were sent: the number of pairs and misses, D within 16 of
92,160 times the applied scale, and the postamble peak within two samples of
the true one.

.. list-table::
   :header-rows: 1

   * - case
     - stream
     - expected result
   * - levels
     - packets at -6, -30 and -50 dBFS, each with a 30-sample echo at half
       amplitude, scales 1 + 0.9/128, 1 - 0.6/128 and 1 + 0.3/128
     - three pairs
   * - lost postamble
     - a packet whose postamble is missing, then a good packet
     - one ``miss``, then one pair
   * - armed mid-packet
     - three packets 2,000 samples apart, ``search`` raised after the first
       preamble
     - the first postamble is a candidate that ends in ``miss``, then two
       pairs
   * - postamble echo
     - two packets with a 40-sample echo at 0.7 amplitude, 2,000 samples
       apart, ``search`` low for only four samples after the first pair
     - two pairs, the echo ignored
   * - disarm with a candidate
     - a lone sweep held as a candidate, disarm 1,000 samples later, 401
       cycles idle, re-arm, then 6,000 quiet samples
     - no ``miss``
   * - disarm, then a packet in the window
     - the same, then a good packet whose preamble lies in the old
       candidate's window
     - one pair with the good packet's own preamble
   * - disarm on the last edge
     - a lone sweep, disarm timed so that the clock stops on the decision
       that would give ``miss``
     - no ``miss``
   * - disarm during the pairing
     - three packets, disarm 13, 25 and 45 cycles after the postamble's
       decision sample (fit, early scale division, its last edges), then a
       good packet
     - one pair, for the last packet

After each pair ``search`` is held low for 300 samples from the first sample
after ``found``, as during processing, except in the echo case. The buffer
index advances only while ``search`` is high, as the packet buffer's write
pointer does, and starts at 5,000, so positions wrap several times.

.. list-table:: Results
   :header-rows: 1

   * - check
     - result
   * - ``unit-sync``, 131,399 samples
     - PASS, 10 pairs and 2 misses bit-exact and on their cycle
   * - the same cases with noise seeds 1, 2 and 3, and with T = 100 and 170
     - PASS, same pairs and misses
   * - synthesis at 7.8125 ns, slow corner, ideal clock
     - worst slack +3.20 ns (correlation to metric)
   * - cells after synthesis
     - 13,392, of which 2,769 are registers
   * - ``verilator --lint-only -Wall``
     - clean

The correlator takes about 9,300 of the cells (2,048 history flops, 512
bit-select multiplexers and two signed counts of 256 inputs), and the metric,
fit, pairing and scale divider the rest. This is above the estimate of 9,000
cells in the architecture.
