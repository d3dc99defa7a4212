Packet buffer and resampler
===========================

The packet buffer ``drx_pbuf`` holds the captured stream in six single-port
512 x 64 banks. The resampler ``drx_resamp`` reads it twelve samples at a
time and computes the 614 outputs of one block on two lanes, one output per
lane and cycle, with an 8-tap, 64-phase interpolator. Outputs 0 to 511 go to
FD0 for the transform engine. The last 102 outputs, the tail, are written
back into the packet buffer over the block's own preamble sweep, and the
resampler streams them to the transform engine once for each of its two fold
passes.

Both units run on the core clock and reset with ``rst_n``. The reference
model is ``model/drx/resamp.py``. ``resample_outputs`` gives all 614 outputs
bit-exactly, so FD0 holds its outputs 0 to 511 and the tail is its outputs
512 to 613.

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

Tail writes
~~~~~~~~~~~

While capture is low the resampler writes the tail of each block into the
buffer, one sample a cycle. Tail output m (0 to 101) is stored at buffer
index 12 R + m, modulo 6,144, where

  R = floor(((P - 244) mod 6,144) / 12)

and P is the integer part of ``pre_pos``. Row R is the first row boundary at
or after P - 255, so the tail starts 0 to 11 samples into the preamble sweep
and ends by P - 143. No block reads the sweep, and the last block's window
ends about 590 samples before P. The start on a row boundary puts outputs 2k
and 2k + 1 of one loop step into one 64-bit word, lane 0 in bits [31:0]
and lane 1 in bits [63:32]. The two halves are written in consecutive
cycles because the request registers beside each bank carry one 32-bit
sample. A full-word write would need 64-bit data registers at all six banks.

A tail sample enters ``smp_q`` in place of a port sample, so the bank
requests keep their single data source. The resampler gives the sample with
``wr_req`` and its row and column in the following cycle, when the buffer
makes the bank request. Tail writes never move the write pointer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``wr_req``, ``wr_data[31:0]``
     - in
     - a tail sample, taken into ``smp_q``; allowed only while ``capture``
       is low
   * - ``wr_row[8:0]``, ``wr_column[3:0]``
     - in
     - row and sample position (0 to 11) of the sample given in the
       previous cycle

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

The sequencer never reads while capture is on, and the resampler requests no
read in the cycle in which one of its tail samples reaches the bank
requests. If a write and a read meet in one cycle anyway, the write is done
and the read is dropped, so ``rd_data`` keeps the previous row. An assertion
flags the case.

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

where t_b is the block start, s = 1.25 u is the nominal step and r is the
rate. The step between outputs m and m + 1 is s + m r, so the rate changes
the step linearly and r = 0 gives equally spaced outputs. All three
quantities are exact in the time format. The block start is timed from the
preamble sweep's centre and moved by the sweep's lead under the carrier's
Doppler shift (specification, Packet and numerology):

  t_b = (P1 - 127.5) + (513 + 1,536 b) u / 2 + coarse / 2^24

with ``coarse`` the transform engine's coarse step as a signed word, whose
value over 2^24 is f_d / 31.25 Hz in samples. Every term is exact in the
time format (P1 - 127.5 is pre_pos - 2,040 sixteenths). A pairing that the
sync accepts keeps abs(coarse) below 2^28.1 (65,535 Hz and 46 samples of
5,760), so the lead stays within 17 samples and t_b within one wrap of the
buffer.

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
   * - coarse step
     - ``coarse[31:0]``
     - signed, 2^-32 cycle an output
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

Steps of the tail (loop steps 256 to 306) are taken at most every second
cycle, so that each lane holds its result for the two cycles of its pair of
buffer writes.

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
holds every loop register keeps its value. No read is issued in a cycle in
which a tail sample is given to the buffer. Tail samples are given in
almost every cycle of the tail, so its reads wait until the queue runs low
and the loop stalls, and the tail's 51 steps take about 140 cycles.

Start
~~~~~

``start`` loads ``block``. The start time, the steps and the first row take
four cycles. ``coarse`` must hold the packet's coarse step from ``start`` on,
so the sequencer has it formed before the first block.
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
     - FD0 write request registered, or lane 0's tail sample given to the
       packet buffer
   * - c + 5
     - FD0 write request driven, or lane 1's tail sample given

Lane 0 writes output m through FD0 port A and lane 1 through port B, at
address m, for m < 512. Each port is driven to zero in every cycle with no
request, and the resampler never reads FD0.

A tail output leaves the rounding stage in cycle c + 4. Lane 0's sample is
given to the packet buffer in that cycle and lane 1's in cycle c + 5, and
the buffer makes the bank requests one cycle later.

``done`` is asserted in the cycle after output 613, the last tail sample,
has been given to the buffer, so the sample is in its bank before a stream
can read it. ``done`` follows 405 or 406 cycles after the cycle in which
``start`` is high. Of these, 256 go to outputs 0 to 511 and about 140 to
the tail.

Tail stream
~~~~~~~~~~~

A pulse on ``tail_start`` makes the loop read the tail back in order,
starting at row R with the queue pointer at the row's first sample. The
start row is taken as the tail write row less 8, where the block's 102
writes left it. The loop runs as in the fill, with the select held low, so
each step shifts the window by two. Window samples 8 and 9 are then tail
words 2k and 2k + 1, and they leave on ``tail_word`` in the two cycles
after the step. Steps are taken at most every second cycle, and the stream
ends after 51 steps. The first word follows about 7 cycles after
``tail_start``, and the last 109 cycles after it. The transform engine
gives ``tail_start`` at the start of each fold pass.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``tail_start``
     - in
     - pulse: stream the tail of the last resampled block; only after
       ``done``
   * - ``tail_valid``, ``tail_word[31:0]``
     - out
     - tail output m in the m-th cycle with ``tail_valid`` high, 102 in all
   * - ``wr_req``, ``wr_row``, ``wr_column``, ``wr_data``
     - out
     - tail writes into the packet buffer

Legal inputs
~~~~~~~~~~~~

The sequencer holds ``pre_pos``, ``scale`` and ``rate`` for the whole
packet and gives ``start`` only after the previous ``done``. The transform
engine gives ``tail_start`` only between ``done`` and the next ``start``,
and not while a stream runs. The scale must lie within 1 +- 2^-7 (the
specification, section Packet and numerology). ``start`` while the unit is
busy restarts the block and is not supported.

Verification
------------

The unit tests drive ``drx_pbuf`` through its sample port with capture on,
so every bank write and read is exercised, and run ``drx_resamp`` against a
testbench copy of FD0 with the memory modules' latency. Vectors are made by
``tests/unit/resamp/gen_vectors.py`` from the model at run time. The
generator keeps each block's tail in its copy of the buffer, because later
blocks of the same buffer may read it. Every case compares all 512 FD0
words after ``done`` with outputs 0 to 511 of ``resample_outputs``, and
every sample of the six banks with the testbench's own copy of the buffer,
into which it has written outputs 512 to 613 at 12 R + m. It checks that
``done`` pulses once and that no request follows it. It then starts two
tail streams, as for the two fold passes, and compares the 102 words of
each with the model. The lane test also compares each lane's raw output as
it leaves the rounding stage with ``lane_outputs``.

.. list-table::
   :header-rows: 1

   * - target
     - content
   * - ``resamp-lanes``
     - one random buffer, 64 blocks at u = 1 + 2^-7 and u = 1 - 2^-7 (within
       512 LSB of the ends) and rate 0, start phases chosen across [0, 1),
       all 614 outputs of both lanes, FD0, the buffer and both streams
       bit-exact
   * - ``unit-resamp``
     - ``resamp-lanes``, then a random and a band-limited buffer with 13
       blocks: nominal u and both ends of the range, the largest positive
       and negative rate, blocks 0, 3 and 6, packet starts that wrap the
       buffer (P1 near 6,143 and a block 6 start past the end), a tail that
       wraps from row 511 to row 0 (P = 200), and three random settings,
       with FD0, the buffer and both streams bit-exact, plus the write
       pointer and ``dropped`` for samples that arrive with capture off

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
   * - ``write_before_read``
     - ``drx_resamp``
     - no read request in the cycle after a tail sample is given
   * - ``no_collision``
     - ``drx_pbuf``
     - no read request while a port or tail sample is written, so no bank
       is read and written in one cycle
   * - ``tail_while_capture``
     - ``drx_pbuf``
     - no tail sample while ``capture`` is high

Results
-------

Timing is from synthesis of each unit alone at the slow corner with an
ideal 7.8125 ns clock (the unit timing script in ``tools/``). Cell counts
include the five kept select copies. Ports have no input delay there, so
the tail path into the buffer was timed once more with 2.5 ns on
``wr_req``, ``wr_row``, ``wr_column`` and ``wr_data``, which leaves +1.86 ns
from ``wr_column`` to a bank address register.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - area
     - worst slack
     - worst path
   * - ``drx_resamp``
     - 58,551
     - 746,029 um2
     - +2.23 ns
     - lane 0 coefficient register through a 16 x 16 product
   * - ``drx_resamp_loop``
     - 11,245
     - 172,689 um2
     - +4.76 ns
     - advance A through the carry and a select copy to a window flop
   * - ``drx_resamp_setup``
     - 2,374
     - 29,627 um2
     - +3.78 ns
     - stage flag through the row multiply to ``first_offset``
   * - ``drx_pbuf``
     - 1,563 and six macros
     - 942,819 um2
     - +1.17 ns
     - bank A_CLK to A_DOUT (6.44 ns) into ``rd_data``

Release 1.2's units gave 746,298 um2 (``drx_resamp``) and 942,205 um2
(``drx_pbuf``) in the same run. The tail path and stream added 19 registers
to the resampler and removed FD0's read-modify-write, and the resampler's
total moved by -270 um2. Two runs of the resampler one register apart gave
totals 6,300 um2 apart, so its change is taken from runs with the lanes,
the loop and the setup kept as modules. There the loop grew by 1,370 um2,
the setup by 960 um2 and the rest fell by 2,090 um2, +240 um2 in all, while
the unchanged lanes moved by 2,180 um2. The packet buffer grew by 614 um2.

The two lanes take about 20,000 cells each, nearly all in their 32
multipliers and the product registers, so the resampler is well above the
estimate of 20,000 cells. The read register of the packet buffer misses the
+1.5 ns target by the macros' access time alone. It has no logic before it,
so only a faster macro would recover the margin.
