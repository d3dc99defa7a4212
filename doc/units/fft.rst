Transform engine
================

The transform engine ``drx_fft`` turns the 512 time-domain samples that the
resampler leaves in FD0 into the 512 subcarriers Y[k] that the pilot
estimator reads from FD1. It first folds the block's tail (resampler
outputs 512 to 613, streamed from the packet buffer) onto its first 102
samples, turned by the phase that the carrier's Doppler shift gives sample
512. It then removes that shift from the block and searches eight residual
carrier-offset candidates by the energy that each leaves on the null
subcarriers. A second fold pass replaces the tail's turn by the winner's.
Finally the engine rotates the block by the winning candidate on the fly
and runs a radix-2 decimation-in-time transform of nine stages, one
butterfly a cycle, between FD0 and FD1. The unit is placed in band F
between the pin edges of the two banks.

All arithmetic is on integers and is reproduced exactly by the reference
model ``model/drx/fft.py``. Every narrowing rounds half to even and
saturates to 16 bits.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - gated core clock and the core reset, active low
   * - ``coarse_start``
     - in
     - pulse: form the packet's coarse step and turn
   * - ``coarse_done``
     - out
     - pulse: ``coarse`` and the turn are ready for the packet
   * - ``coarse[31:0]``
     - out
     - the coarse step, held until the next ``coarse_start``, also to the
       resampler for the block start
   * - ``fold_start``, ``fold_second``
     - in
     - pulse: fold the tail into FD0, the first pass with ``fold_second``
       low and the second with it high
   * - ``fold_done``
     - out
     - pulse: the last write of the pass into FD0 is driven
   * - ``tail_request``
     - out
     - pulse to the resampler's ``tail_start``: stream the tail now
   * - ``tail_valid``, ``tail_word[31:0]``
     - in
     - the tail stream, output 512 + m with the m-th valid word
   * - ``search_start``
     - in
     - pulse: rotate and search the block in FD0
   * - ``distance[16:0]``, ``carrier[15:0]``
     - in
     - D in sixteenths of a sample and fc in hertz, sampled with
       ``coarse_start``
   * - ``search_done``
     - out
     - pulse: ``cand`` holds the winner of this search
   * - ``cand[2:0]``
     - out
     - winning candidate, held until the next ``search_done``
   * - ``fft_start``
     - in
     - pulse: transform FD0 with the winning rotation into FD1
   * - ``fft_done``
     - out
     - pulse in the cycle after the last write request into FD1
   * - ``fd0_a_men``, ``fd0_a_wen``, ``fd0_a_addr[8:0]``, ``fd0_a_wdata[31:0]``
     - out
     - request bundle of FD0 port A, all zero while the port is unused
   * - ``fd0_a_rdata[31:0]``
     - in
     - read data of FD0 port A, three cycles after the request
   * - ``fd0_b_*``, ``fd1_a_*``, ``fd1_b_*``
     - out, in
     - the same for FD0 port B and both ports of FD1

The specification names the distance port ``dist``, which is a SystemVerilog
keyword, so the port is called ``distance``. Samples and results are complex
words with the real part in bits [31:16] and the imaginary part in bits
[15:0].

Rotation
--------

Sample x[m] of block b is rotated by x'[m] = x[m] exp(-j 2 pi (theta_b +
phi m)), where the step phi in cycles a sample is the coarse step plus a
candidate and theta_b is the rotation's phase at the block's output 0.
Phases are unsigned 32-bit fractions of a cycle and wrap.

The coarse step removes the rotation fc (92,160 - D) / 92,160 Hz that the
carrier's own Doppler shift leaves after resampling. In units of 2^-32 cycle
a sample it is computed once per packet, on ``coarse_start`` before the
first block is resampled, as

.. code-block:: text

   P      = fc * (92160 - D)                       signed, 34 bits
   coarse = rhe(P * 24433592, 22) mod 2^32

where 24,433,592 is round(2^37 / 5,625), since 2^32 / (92,160 x 8,000) is
2^15 / 5,625. The product P x 24,433,592 is exact in 60 bits. Both
multiplications are done by shift and add, one multiplier bit a cycle, and
the rounding carry is added over two cycles, 16 bits in each. The same
adder then forms the turn, turn = rhe(coarse * 2516582, 22) mod 2^22 with
coarse taken as signed, which is 0.6 coarse (2,516,582 is round(0.6 x
2^22)). ``coarse_done`` follows 72 cycles after ``coarse_start``, and every
pass of the packet uses the same coarse step.

Candidate i (0 to 7) adds c_i = (i - 3.5) / 4,096 cycle a sample, which is
(2i - 7) x 2^19 in phase units. The candidates are eighth-bin steps from
-0.4375 to +0.4375 bin. The rotation step of candidate i is

.. code-block:: text

   step_i = (coarse + (2i - 7) * 2^19) mod 2^32

The phase of sample m is computed directly rather than accumulated, because
the transform reads the samples in bit-reversed order. The table index is
the top 11 bits of the phase, and the added 2^20 rounds it to the nearest
1/2,048 cycle:

.. code-block:: text

   n(m) = ((S + m * step) mod 2^32) >> 21

The search takes S = 2^20. The transform of block b takes S_b = 2^20 +
theta_b, the rotation's phase at the block's output 0 with the rounding
added. Blocks start 614.4 outputs apart, so the phase runs on by the step
times 614.4 from one block to the next, and the channel that the pilots
see keeps the carrier's phase rather than restarting at zero in every
block:

.. code-block:: text

   S_0 = 2^20
   S_b = (S_(b-1) + 1024 * turn + T[cand_b]) mod 2^32

with T[i] = round((2i - 7) x 2^19 x 614.4) mod 2^32, the candidate's part
(0x7999999A, 0xA0000000, 0xC6666666, 0xECCCCCCD, 0x13333333, 0x3999999A,
0x60000000 and 0x86666666 for candidates 0 to 7). The 1,024 turn term
differs from 614.4 coarse by at most 2^-21 cycle a block.

The sine table holds C[r] = round(2^15 cos(2 pi r / 2,048)) and
S[r] = round(2^15 sin(2 pi r / 2,048)) for r = 0 to 256, the first octant
and its end point, as 16-bit unsigned values (C[0] is 32,768). Index n is
folded with its octant o = n[10:8] and offset r = n[7:0]:

.. list-table::
   :header-rows: 1

   * - octant
     - table entry
     - cos
     - sin
   * - 0
     - r
     - C
     - S
   * - 1
     - 256 - r
     - S
     - C
   * - 2
     - r
     - -S
     - C
   * - 3
     - 256 - r
     - -C
     - S
   * - 4
     - r
     - -C
     - -S
   * - 5
     - 256 - r
     - -S
     - -C
   * - 6
     - r
     - S
     - -C
   * - 7
     - 256 - r
     - C
     - -S

The coefficients are 17-bit signed. The rotated sample is

.. code-block:: text

   re' = sat16(rhe(re * cos + im * sin, 15))
   im' = sat16(rhe(im * cos - re * sin, 15))

The largest phase error of the rounded index is 1/4,096 cycle, which leaves
rotation noise about 61 dB under the signal. The hardware forms each product
from three multiplications, cos (re + im), im (cos - sin) and re (cos + sin),
which give the same integers as the four-product form. Each lane registers
its rounded product at 17 bits a half and saturates it to 16 bits after the
register, because the fold passes need the unsaturated value.

Tail fold
---------

A tail output t[m] = output 512 + m lies one transform length after
output m, so it is turned by the phase of sample 512 before it is added to
x[m]. With the step's index n(step) = n(512) of the rotation, which is
((step + 2^11) >> 12) mod 2,048 in table units, the turned tail is

.. code-block:: text

   u(n) = rhe(re * cos + im * sin, 15), rhe(im * cos - re * sin, 15)

with cos and sin of index n, 17 bits a half and not saturated (a turned
half stays within 2^15 sqrt(2)). The index is the same for every m of a
pass. The winner is known only after the search, so the fold runs twice:

.. list-table::
   :header-rows: 1

   * - pass
     - index
     - FD0[m], m = 0 to 101
   * - first, before the search
     - n_c of the coarse step
     - sat16(x[m] + u(n_c))
   * - second, after the search
     - n_w = (n_c + (2 cand - 7) 128) mod 2,048
     - sat16(FD0[m] - u(n_c) + u(n_w))

Sums are exact at 18 bits before the saturation. The result equals a fold
with the winner's turn wherever the first pass did not saturate. The model
is ``fold_turned``, ``correct_fold`` and ``search_folded`` in
``model/drx/fft.py``.

n_c is coarse[22:12] plus coarse[11], and n_w adds {not cand[2], cand[1:0],
1, 0000000} to it. Both lanes turn the same tail word. Lane A takes index
n_c and lane B index n_w in the second pass and n_c in the first, in which
lane A's sample is zero. The difference d = u_B - u_A is registered, and
the sum with x[m], read on FD0 port A, is written through port B:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - a
     - tail word at the port, taken into both lanes' sample registers
   * - a + 1
     - three products a lane, FD0 read of x[m] registered
   * - a + 2
     - real and imaginary sums, read request driven
   * - a + 3
     - rounding to 17 bits
   * - a + 4
     - d = u_B - u_A
   * - a + 5
     - x[m] arrives, sat16(x[m] + d) into the port B write request
   * - a + 6
     - write request driven

Gaps in the stream pass through the pipeline as they come. A pass ends
with its 102nd write request, and the engine then holds as after a search.
The pass tracks its reads with four tags of its own. The transform's read
tags run to cycle r + 8, so a pass ended four cycles earlier would leave
tags there when the clock stops, and a transform started soon after would
take them for its own writes.
Both passes ask for the stream at once. The resampler's first word follows
about 7 cycles after ``tail_request``.

Null-energy search
------------------

The nulls sit at k mod 16 = 2. If the rotated block is also shifted down by
two bins, the nulls land on the 32 bins k mod 16 = 0, and their energy is 32
times the energy of the block folded modulo 32 in time (Parseval on the
32-point transform). The shift is folded into the rotation, so the search of
candidate i rotates with step_i + 2^24 and sums

.. code-block:: text

   z[p] = sum over l = 0..15 of x'[p + 32 l]       p = 0..31
   E_i  = sum over p of (re z[p])^2 + (im z[p])^2

The sums are exact. z[p] has 20-bit signed halves, a square is at most 2^38,
and E_i fits 45 bits unsigned, so nothing is narrowed. The search runs on
FD0 as the first fold pass leaves it, and starts its first pass in the
cycle after ``search_start``. The winner is the
candidate with the least E_i, and the lowest index wins a tie. ``cand``
changes only with ``search_done``.

A pass reads the whole block once with both ports of FD0. Port A reads
m = p + 32 l for p = 0 to 15 and port B reads m + 16, l running fastest,
so each port completes one z[p] every 16 cycles. Each lane has its own
accumulator, and a completed pair is copied to a holding register from which
one serial squarer takes the four halves in four cycles. The energy is kept
as two halves of 23 and 22 bits, and the carry out of the lower half is added
to the upper half one cycle later. A pass issues 256 reads and then drains
for 16 cycles until the energy is complete, so that the next candidate
starts from a cleared accumulator. A pass takes 272 cycles.

Transform
---------

The transform is radix-2 decimation in time, in place in address but
ping-ponging between the banks. Stage s (1 to 9) reads one bank with both
ports and writes the other bank with both ports:

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - writes
   * - 1
     - FD0 at bit-reversed addresses, rotated by step of ``cand``
     - FD1
   * - 2, 4, 6, 8
     - FD1
     - FD0
   * - 3, 5, 7, 9
     - FD0
     - FD1

Butterfly j (0 to 255) of stage s has span h = 2^(s - 1), k = j mod h,
top i0 = 2h floor(j / h) + k and bottom i1 = i0 + h. It reads the top on
port A and the bottom on port B, and writes them back at the same addresses
in the other bank. Stage 1 reads x[rev9(i0)] and x[rev9(i1)], which are
m = rev8(j) and m + 256, so the rotation phase of port B is that of port A
plus 256 step. After stage 9, FD1 holds Y[k] at address k.

The twiddle of butterfly j is W512^e = exp(-j 2 pi e / 512) with
e = k 2^(9 - s). It comes from the rotation's table at index n = 4e, so
twiddles have the same 16-bit quantization. Stage 1 has no twiddle. Its
rotated inputs a' and b' are already 16-bit. With p = b x W at full
precision (p = 2^15 b' in stage 1), the outputs are

.. code-block:: text

   y0 = sat16(rhe(2^15 a + p, 15 + g_s))
   y1 = sat16(rhe(2^15 a - p, 15 + g_s))

applied to real and imaginary parts alike. The scaling g_s is 1 in stages
1, 2, 4, 6 and 8 and 0 in stages 3, 5, 7 and 9, so Y[k] is the transform of
the rotated block divided by 32.

Scaling
~~~~~~~

An unscaled stage raises the rms of an OFDM block by the square root of 2
and a halving stage lowers it by the same factor. With the halvings above
the rms of every stage output stays at or below 0.71 sigma, where sigma is
the rms of one half of the input, and the output is at 0.71 sigma. At
-6 dBFS (rms magnitude 2^15 x 10^(-6/20), sigma = 11,612) no stage output
exceeds 8,211 rms, so a stage clips only values beyond four times its rms.
Halving every stage instead would leave the output at sigma / 22.6, which
is the loss of 4.5 bits that this choice avoids.

Every halving adds rounding noise of 1/8 LSB squared. Propagated to the
output, the five halvings and the rotation give about 1.2 LSB squared per
half. At -50 dBFS (sigma = 73.5) the output is 52 LSB rms, about 33 dB above
this noise. Halving in every stage would give about 16 dB.

The rotation can raise a half by up to the square root of 2, and it is
narrowed to 16 bits, so at -6 dBFS the rotator saturates about as often as
the input is itself clipped. The table gives the model's error power
relative to the output, against a floating-point transform of the rotated
samples (the stages alone) and of the input samples (rotation and stages),
averaged over four OFDM blocks a level:

.. list-table::
   :header-rows: 1

   * - level
     - output rms a half
     - rotated halves saturated
     - error of the stages
     - error of rotation and stages
   * - -6 dBFS
     - 8,174
     - 0.37%
     - -77.6 dB
     - -37.6 dB
   * - -30 dBFS
     - 518
     - 0
     - -53.9 dB
     - -53.1 dB
   * - -50 dBFS
     - 52
     - 0
     - -33.8 dB
     - -33.6 dB

Pipeline
--------

Reads and writes are requested from registers. Every read of a pass or a
stage follows the same pipeline, counted in cycles after the cycle r in
which the read request is driven:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - r
     - read request, phase 2^20 + m step of port A
   * - r + 1
     - phase of port B, twiddle index
   * - r + 2
     - table lookup
   * - r + 3
     - octant fold, read data arrives
   * - r + 4
     - three products a lane
   * - r + 5
     - real and imaginary sums
   * - r + 6
     - rounding of the rotated samples
   * - r + 7
     - fold accumulators (search), butterfly sums (transform)
   * - r + 8
     - rounding of the butterfly outputs
   * - r + 9
     - write request (transform)

A stage issues its 256 reads in 256 consecutive cycles. The next stage reads
what this one wrote, so its first read is requested in the cycle after the
last write request. A stage then takes 265 cycles.

Control
-------

``coarse_start``, ``fold_start``, ``search_start`` and ``fft_start`` are
accepted while the unit is idle or holding after a fold pass or a search,
and ignored otherwise (an assertion flags the last three). The unit holds
between them, reading nothing. The sequencer gives ``coarse_start`` once a
packet, before its first block, and ``fft_start`` only when FD1 is free. A
transform without a search in between uses the last coarse step and
``cand``, and its rotation starts a block later than the last transform's.

Register groups that load in a small part of the unit's busy time run on
gates of their own under the unit's clock. Each gate is enabled exactly in
the cycles in which its group loads. The control flags (``busy``,
``finish``, ``settle``) and the rest of the unit stay on the unit's clock.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - bits
     - enable high
   * - ``u_coarse.u_cg_work``
     - ``count``, ``multiplicand``, ``multiplier``, ``accumulator``
     - 151
     - start and launch cycles and ``busy``, 68 cycles a packet
   * - ``u_coarse.u_cg_round``
     - ``carry``, ``low``, ``high``
     - 33
     - ``finish``, twice a packet
   * - ``u_coarse.u_cg_result``
     - ``coarse``
     - 32
     - ``settle`` of the coarse step
   * - ``u_coarse.u_cg_turn``
     - ``turn``
     - 22
     - ``settle`` of the turn
   * - ``u_cg_rotation``
     - ``rotation_start``, ``rotation_fresh``
     - 33
     - ``coarse_start`` or ``fft_start`` accepted
   * - ``u_cg_step``
     - ``step``
     - 32
     - ``search_start`` or ``fft_start`` accepted, each candidate pass but
       the last drained
   * - ``u_cg_leader``
     - ``leader``, ``leader_energy``
     - 48
     - a drained pass with a lower energy than the leader (or the first)
   * - ``u_null.u_cg_fold``
     - ``fold_a_re``, ``fold_a_im``, ``fold_b_re``, ``fold_b_im``
     - 80
     - a rotated pair in a candidate pass, never in a transform
   * - ``u_cg_fold``
     - ``fold_re``, ``fold_im``
     - 36
     - a fold pass

.. list-table:: Cycles from the start pulse
   :header-rows: 1

   * - step
     - cycles
   * - coarse step
     - 44
   * - first fold pass, ``fold_start`` to ``fold_done``
     - 160
   * - second fold pass
     - 116
   * - one candidate pass
     - 272
   * - search, ``search_start`` to ``search_done``
     - 2,177
   * - one transform stage
     - 265
   * - transform, ``fft_start`` to ``fft_done``
     - 2,387

Verification
------------

The unit test ``unit-fft`` loads FD0 with a block in a bench memory that
keeps the three-cycle read latency, and streams the block's tail from a
bench source with the resampler's timing whenever the engine asks for it.
It runs a block as the sequencer does, coarse step, first pass, search,
second pass and transform, then transforms the same FD0 twice more as
blocks 1 and 2 of the packet, and compares FD0 after each pass, the coarse
step and turn, the eight energies, ``cand`` and the whole of FD1 after each
transform with the model bit for bit. The
expected values come from ``fold_turned``, ``candidate_energies``,
``correct_fold`` and ``transform``, and the generator checks them against
``search_folded``. Every third block has random gaps in its tail stream.
The engine's clock comes through a clock gate, as in the top. In every
second block each step starts in the third cycle after the previous done,
the earliest the sequencer allows, so the clock runs on. In the others the
clock stops three cycles after each done and opens a cycle before the next
start. Its blocks are:

.. list-table::
   :header-rows: 1

   * - block
     - content
   * - OFDM
     - random QPSK on data and pilots, zero nulls, at -6, -30 and -50 dBFS,
       with a residual offset within 0.44 bin and the Doppler shift of a
       carrier (fc between 20 and 30 kHz, abs(a) up to 2^-7), and a tail
       that repeats the block's start at half level as an echo would
   * - random
     - uniform 16-bit samples and tail, which saturate the first pass, the
       rotation and the stages
   * - extremes
     - fc 65,535 with D = 0 and D = 131,071, for the width of the coarse step
   * - constant
     - an all-zero block and tail (every energy equal, candidate 0 wins), a
       zero block with a full-scale tail of -32,768 in both halves, which
       saturates all 102 words of the first pass, and a full-scale block
       with the same tail

Five of the twelve blocks saturate in the first pass (11 to 102 halves).
In the model, a floating-point check generates OFDM blocks over the whole
residual range and requires the search to pick the candidate nearest the
true residual, allowing either neighbor within 0.01 bin of a midpoint.

Results
-------

Timing is from synthesis of the unit alone at the slow corner with an ideal
7.8125 ns clock (the unit timing script in ``tools/``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``unit-fft``, twelve blocks against the model
     - pass, bit-exact
   * - the same test on release 1.2's engine
     - fails in every block (no tail taken, FD0, energies and FD1 differ)
   * - search against the true residual, 48 blocks
     - 48 pass
   * - the same test before the fold kept its own read tags
     - fails in the six back-to-back blocks (a stray FD1 write)
   * - synthesis at the slow corner, 7.8125 ns
     - worst slack +2.27 ns (lane A octant fold into the coefficient
       sums)
   * - FD0 port A read data through the fold sum to the port B request,
       with 2.5 ns of input delay
     - +1.54 ns
   * - cells
     - 22,274, of them 1,750 registers, 282,506 um2

Release 1.2's engine gave 21,496 cells, 1,705 registers and 273,501 um2 in
the same run, so the fold passes cost 9,005 um2. With the lanes, the
accumulators, the coarse step and the butterfly kept as modules the
engine's own logic grew by 8,730 um2. The kept modules grew by 2,120 um2,
of which 1,790 um2 are in the lanes, whose only change is the 17-bit
rounding register, and the rest is the difference between runs. The fold
adds the 36-bit difference register, its four read tags, the tail and
index selection, the 18-bit sums with their saturation and the fold
requests. It has no multiplier of its own.

The cell count is well above the estimate of 14,000. A 16 x 18 multiplier
alone maps to about 1,340 cells, and the unit has six of them in the two
lanes, one 9 x 32 multiplier for the phase and a 20-bit squarer.
