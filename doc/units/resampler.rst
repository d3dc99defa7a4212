Packet buffer and resampler
===========================

The packet buffer ``drx_pbuf`` holds the captured stream in six single-port
512 x 64 banks. The resampler ``drx_resamp`` reads it twelve samples at a
time and computes the 614 outputs of one block on two lanes, one output per
lane and cycle, with an 8-tap, 64-phase interpolator. It then folds the last
102 outputs onto the first 102 and leaves the 512 results in FD0 for the
transform engine.

Both units run on the core clock and reset with ``rst_n``. The reference
model is ``model/drx/resamp.py``, and ``resample_block`` gives the FD0
content bit-exactly.

Packet buffer
-------------

Organization
~~~~~~~~~~~~

The buffer holds 6,144 samples as 512 rows of 12. Sample s is stored as
follows.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - row (bank address)
     - s / 12
   * - bank (``u_bank0`` to ``u_bank5``)
     - (s mod 12) / 2
   * - half of the 64-bit word
     - bits [31:0] for even s, bits [63:32] for odd s
   * - sample word
     - real part in bits [31:16], imaginary part in bits [15:0]

A write drives one half of one bank through the bit mask. A read enables all
six banks at the same row and returns sample 12r + i in bits [32i+31:32i] of
``rd_data``.

Write path
~~~~~~~~~~

The sample port is registered once into ``smp_valid_q`` and ``smp_q``.
``smp_index_q`` is the write pointer, a register that counts from 0 to 6,143
and wraps to 0. A registered sample is written when ``capture`` is high in
its cycle, and the pointer advances only then. When ``capture`` is low the
sample still goes to the sync with the index that it would have been
written at. ``dropped`` is asserted in the following cycle if
``count_drops`` was high as well. The pointer is reset to 0 by ``rst_n``
only, so a new capture continues where the last one stopped.

The write request is registered beside the bank that the pointer selects.
The bank writes on the next edge, so a sample registered in cycle n is in
the bank after the edge that ends cycle n + 1.

Read path
~~~~~~~~~

``rd_req`` and ``rd_row`` are registered beside the banks, the banks read
on the next edge, and their outputs are registered beside the banks again.
``rd_data`` is therefore valid in the third cycle after the request. Each
bank's read register has a clock gate, enabled from a flop beside it that
holds the bank's read (a functional read, or a BIST read while BIST_EN is
high) one cycle later. A load multiplexer is avoided because the macros' own
access time leaves little of the cycle. The macros change their outputs only
on a read, so ``rd_data`` holds the last row until the next read, and zero
after the core reset until the first. The wire of about 1.9 mm from this
register to the resampler's queue has the whole of the third cycle.

The sequencer never reads while capture is on. If a write and a read meet in
one cycle, the write is done and the read is dropped, so ``rd_data`` keeps
the previous row. An assertion flags the case.

BIST pins
~~~~~~~~~

The BIST pins of the six banks are brought out for ``drx_bist``. The
per-bank enables are separate and the rest is shared.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``bist_en[5:0]``, ``bist_men[5:0]``
     - in
     - A_BIST_EN and A_BIST_MEN of bank j on bit j
   * - ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``
     - in
     - A_BIST_WEN, A_BIST_REN and A_BIST_ADDR of every bank
   * - ``bist_din[63:0]``, ``bist_bm[63:0]``
     - in
     - A_BIST_DIN and A_BIST_BM of every bank

Resampler
---------

Output times
~~~~~~~~~~~~

Time is counted in input samples as a buffer index with 40 fraction bits.
Output m of block b is taken at

  t_m = t_b + m s + r m (m - 1) / 2

where t_b = P1 + (129 + 768 b) u is the block start, s = 1.25 u is the
nominal step and r is the rate. The step between outputs m and m + 1 is
s + m r, so the rate changes the step linearly and r = 0 gives equally
spaced outputs. All three quantities are exact in the time format.

.. list-table:: Fixed-point formats
   :header-rows: 1

   * - quantity
     - source
     - format
   * - P1
     - ``pre_pos[16:0]``
     - unsigned, 4 fraction bits
   * - u
     - ``scale[25:0]``
     - unsigned, 24 fraction bits
   * - time t
     - internal
     - unsigned, 13 integer and 40 fraction bits, modulo 6,144
   * - step s = 1.25 u
     - internal, (5 ``scale``) x 2^14
     - 40 fraction bits, integer part 1
   * - rate r
     - ``rate[23:0]``
     - signed, 2^-40 input samples per output per output

The largest rate, 2^23 x 2^-40, changes the step by about 0.0047 samples
over the block and moves the last output by about 1.4 samples.

Interpolator
~~~~~~~~~~~~

With t = n + f, where n is an integer and 0 <= f < 1, an output is

  y(t) = sum over i = 0 to 7 of h[p][i] x[n - 3 + i]

where p is the top six bits of f and x[k] is buffer sample k mod 6,144. The
real and imaginary parts are filtered alike. Each product is 16 x 16 bits,
the eight products are summed exactly, and the sum is rounded half to even
by 2^15 and saturated to 16 bits.

The table h is a Kaiser-windowed sinc

  g(x) = 0.9 sinc(0.9 x) I0(3 sqrt(1 - (x / 4)^2)) / I0(3), for abs(x) < 4

with its cutoff at 4.5 kHz for the 10 kHz input, halfway between the upper
edge of the 8 kHz band and the input Nyquist frequency. Phase p takes
g(p / 64 + 3 - i) for tap i. Each phase is scaled to a sum of 1, multiplied
by 2^15 and rounded half to even to a signed 16-bit integer, and the
rounding residue of the phase is added to its largest tap, so every phase
sums to exactly 32,768. The table has 512 entries from -5,292 to 29,204 and
stands in ``drx_resamp_lane`` as the case function ``coefficients``, with
tap i in bits [16i+15:16i]. ``coefficient_table_sv`` in the model prints it.

.. list-table:: Response of the quantized table
   :header-rows: 1

   * - frequency (10 kHz input)
     - gain
   * - 0 Hz
     - 0 dB
   * - 0 to 3 kHz
     - within 1 %
   * - 3.5 kHz
     - -0.6 dB
   * - 4 kHz
     - -2.4 dB
   * - 6 kHz and above (images)
     - -35.3 dB or less

The droop at the band edge is part of the channel that the pilot estimator
measures.

Loop
~~~~

Loop step k produces outputs m = 2k (lane 0) and m = 2k + 1 (lane 1). The
loop holds the fraction F of lane 0's time, the lane step S = s + 2k r and
the advance A = 2 S + r, each as a 40-bit fraction with its integer part
implied. It updates them as

  F' = frac(F + A), S' = S + 2 r, A' = A + 4 r

and the integer part of lane 0's time grows by 2 + c0, where c0 is the carry
out of F + A. The shift c0 selects whether 2 or 3 new samples enter
the window at the end of the same cycle.

The window holds the ten samples x[n - 3] to x[n + 6], where n is lane 0's
integer time. Lane 0 takes window samples 0 to 7 with phase F[39:34]. Lane
1 is at n + 1 + c1, where c1 is the carry out of F + S, so it takes
window samples 1 + c1 to 8 + c1 with the top six bits of that sum as its
phase. One select for both lanes would put lane 1 one sample off in about
half the cycles, which is why the lanes share the one ten-sample window
instead.

The integer parts of S and A stay at 1 and 2 for every u within
1 +- 2^-7 and every rate (A stays within 2.47 to 2.53), so the shift is
always 2 or 3 and lane 1's offset 1 or 2. The model asserts this.

Both sums use a 40-bit Kogge-Stone adder (``drx_resamp_adder``). The path
from F and A through the carry to the window flops is a single cycle and
has no timing exception. The carry is split into four copies of the
select, each driving 8 bits of every window sample (80 flops), and a fifth
copy that moves the queue pointer.

Prefetch queue
~~~~~~~~~~~~~~

The queue has three row slots of 12 samples. The loop reads the three
samples after the window from it, and a pointer moves by the shift. A slot
is freed when the pointer leaves it, and a read of the next row is
requested while fewer than three rows are requested and not yet freed.
Rows follow each other modulo 512. The loop holds in any cycle in which the
queue has fewer than three samples left, whatever the shift, and while it
holds every loop register keeps its value.

Start
~~~~~

``start`` loads ``block``. The start time, the steps and the first row take four cycles.
The first row read is (n - 3) / 12 modulo 512, where n is the integer part
of t_b, and the pointer starts at (n - 3) mod 12 in it. The window is then
filled by five shifts of two, with the select held at zero, before the
first output.

Pipeline and FD0 writes
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Output pipeline
   :header-rows: 1

   * - cycle
     - step
   * - c
     - loop advance, coefficient look-up of both phases
   * - c + 1
     - lane 1 tap select, 64 half products (each tap by the signed high and
       the unsigned low byte of its coefficient)
   * - c + 2
     - four sums of eight products, each taken as its two halves
   * - c + 3
     - rounding and saturation
   * - c + 4
     - tail addition, FD0 write request registered
   * - c + 5
     - write request driven

Lane 0 writes output m through FD0 port A and lane 1 through port B, at
address m for m < 512. Outputs 512 to 613 are folded onto addresses 0 to
101. For such an output the loop requests a read of address m - 512 on the
lane's port in cycle c + 1, the read data arrives in cycle c + 4, and the
sum of the output and the read word, each half saturated to 16 bits, is
written back. A port carries at most one request a cycle, so a tail
advance is held while a write is due from the rounding stage. This runs
the tail at about half rate. Each port is driven to zero in every cycle
with no request.

``done`` is asserted in the cycle in which the write of output 613 (the
last tail write) is driven. ``done`` follows 378 or 379 cycles after the
cycle in which ``start`` is high. Of these, 256 go to outputs 0 to 511 and
about 100 to the tail at half rate.

Legal inputs
~~~~~~~~~~~~

The sequencer holds ``pre_pos``, ``scale`` and ``rate`` for the whole
packet and gives ``start`` only after the previous ``done``. The scale must
lie within 1 +- 2^-7 (the specification, section Packet and numerology).
``start`` while the unit is busy restarts the block and is not supported.

Verification
------------

The unit tests drive ``drx_pbuf`` through its sample port with capture on,
so every bank write and read is exercised, and run ``drx_resamp`` against a
testbench copy of FD0 with the memory modules' latency. Vectors are made by
``tests/unit/resamp/gen_vectors.py`` from the model at run time. Every case
compares all 512 FD0 words after ``done`` with ``resample_block``, checks
that ``done`` pulses once and that no request follows it. The lane test
also compares each lane's raw output as it leaves the rounding stage with
``lane_outputs``.

.. list-table::
   :header-rows: 1

   * - target
     - content
   * - ``resamp-lanes``
     - one random buffer, 64 blocks at u = 1 + 2^-7 and u = 1 - 2^-7 (within
       512 LSB of the ends) and rate 0, start phases chosen across [0, 1),
       all 614 outputs of both lanes and the FD0 content bit-exact
   * - ``unit-resamp``
     - ``resamp-lanes``, then a random and a band-limited buffer with 12
       blocks: nominal u and both ends of the range, the largest positive
       and negative rate, blocks 0, 3 and 6, packet starts that wrap the
       buffer (P1 near 6,143 and a block 6 start past the end), and three
       random settings, with FD0 bit-exact, plus the write pointer and
       ``dropped`` for samples that arrive with capture off

The RTL holds these assertions, which are on in both tests.

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - check
   * - ``shift_applied``
     - ``drx_resamp_loop``
     - after every loop step the window equals the previous window shifted
       by 2 + c0, with c0 from a plain 41-bit sum of the same cycle
   * - ``pointer_moved``
     - ``drx_resamp_loop``
     - the queue pointer moved by the same shift
   * - ``lane1_offset``
     - ``drx_resamp_loop``
     - lane 1's offset and phase equal a plain sum of F and S
   * - ``queue_level``
     - ``drx_resamp_loop``
     - the queue level stays within -11 to 36
   * - ``one_request``
     - ``drx_resamp``
     - a port never gets a tail read and a write in the same cycle
   * - ``no_collision``
     - ``drx_pbuf``
     - no read request while a sample is written

Results
-------

Timing is from synthesis at the slow corner with an ideal 7.8125 ns clock.
Cell counts include the five kept select copies.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - worst slack
     - worst path
   * - ``drx_resamp``
     - 55,486
     - +1.63 ns
     - lane 0 coefficient register through a 16 x 16 product
   * - ``drx_resamp_loop``
     - 11,510
     - +4.44 ns
     - queue pointer through the head multiplexer to the window
   * - loop carry path
     -
     - +4.86 ns
     - F[22] through the carry (1.55 ns) and select copy 1 to a window flop
       (2.73 ns)
   * - ``drx_pbuf``
     - 1,447 and six macros
     - +1.15 ns
     - bank A_CLK to A_DOUT (6.44 ns) into ``rd_data``

The two lanes take about 20,000 cells each, nearly all in their 32
multipliers and the product registers, so the resampler is well above the
estimate of 20,000 cells. The read register of the packet buffer misses the
+1.5 ns target by the macros' access time alone. It has no logic before it,
so only a faster macro would recover the margin.
