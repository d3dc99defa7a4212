FRANGIPANI-DRX specification
============================

FRANGIPANI-DRX is the receive baseband of an underwater acoustic modem. It
captures one zero-padded OFDM packet at a time, measures the packet's time
compression from its preamble and postamble sweeps, resamples and transforms
each of the seven data blocks, estimates the channel and its slope, cancels
inter-carrier interference and streams soft QPSK symbols to the channel
decoder. The block is one flat level, ``frangipani_drx``, in IHP SG13G2,
closed at 128 MHz (7.8125 ns) at the slow corner (1.08 V, 125 C).

The arithmetic of each unit is given in its own chapter under ``doc/units``.
Ports and registers are in the interface specification (*FRANGIPANI-DRX interface specification*).
Every narrowing in the datapath rounds half to even and saturates, and the
Python reference model in ``model/drx`` is bit-exact to the RTL.

Packet and numerology
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - input rate
     - 10 kHz in service, one sample every fourth core cycle at most in replay
   * - transform
     - N = 512 over 8 kHz, 15.625 Hz spacing, 640 input samples a symbol
   * - block
     - 640 symbol samples and 128 zero samples (768)
   * - sweep
     - 256 samples, linear FM from -4 kHz to +4 kHz, the same at both ends
   * - packet
     - sweep, 128 zero samples, seven blocks, sweep
   * - nominal peak distance
     - 5,760 input samples (last sample of one sweep to the last of the other)
   * - subcarriers
     - pilots at k mod 4 = 0 (128), nulls at k mod 16 = 2 (32), data elsewhere (352)
   * - compression range
     - abs(a) up to 2^-7
   * - postamble window
     - 5,714 to 5,806 samples after the preamble peak (5,760 / (1 +- 2^-7) with one
       sample either side for the rounding of both peaks)

Pilot i (subcarrier k = 4i) carries p_i = (1 - 2 b[2i]) + j (1 - 2 b[2i+1]),
where b is the output of PRBS7 (x^7 + x^6 + 1, register seeded with all ones,
output bit 6 of the register before each shift). Data subcarriers carry QPSK.

Time is measured in input samples. The sync places the preamble peak P1 and
the postamble peak P2 to 1/16 sample and gives D = P2 - P1 in sixteenths of a
sample. The packet's scale is u = D / 92,160, the input samples per nominal
sample. After resampling, the carrier's own Doppler shift leaves a rotation
of f_d = fc (92,160 - D) / 92,160 Hz, where fc is the carrier frequency
register, which the rotator removes before the residual search. Both sweeps
peak away from their ends under Doppler: a sweep shifted by f_d peaks f_d /
31.25 samples early (the sweep runs 8 kHz in 256 samples), and a compressed
sweep peaks 127.5 (1 - u) samples late, because the correlation lines up the
sweep's centre. D is free of both. Block b (0 to 6) therefore starts at

    t_b = P1 + f_d / 31.25 - 127.5 + (256.5 + 768 b) u

which is P1 + (129 + 768 b) u without Doppler, and its outputs are spaced
1.25 u apart before the Doppler-rate term. The rotator's phase runs on from
block to block by its step times 614.4 outputs, the block spacing, so a
carrier rotation that the step removes leaves the channel of a static path
the same in every block and gives it no slope.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - chapter
   * - sync
     - ``drx_sync``
     - correlation against the sweep, peak rule, fit to 1/16 sample,
       postamble window, preamble candidates, compression factor
     - units/sync.rst
   * - packet buffer
     - ``drx_pbuf``
     - six 512x64 banks, sample input register, write pointer, 12-sample reads
     - units/resampler.rst
   * - resampler
     - ``drx_resamp``
     - two lanes, 8 taps, 64 phases, fractional-time loop, 10-sample window,
       prefetch queue, tail fold
     - units/resampler.rst
   * - transform engine
     - ``drx_fft``
     - rotator, null-energy search over eight candidates, 512-point transform
     - units/fft.rst
   * - pilot estimator and chain head
     - ``drx_pilot``
     - channel, slope, block exponent, one-tap decisions, the subcarrier stream
     - units/chain.rst
   * - canceller stage
     - ``drx_ici``
     - one cancellation iteration on the stream, ``ICI_STAGES`` instances
     - units/chain.rst
   * - output
     - ``drx_out``
     - scaling, rounding to 10 bits, saturation count, skid buffer
     - units/chain.rst
   * - sequencer
     - ``drx_seq``
     - packet and block schedule, bank interlocks, clock-gate enables, counters
     - units/control.rst
   * - memories
     - ``drx_fdmem``, ``drx_chmem``
     - bank wrappers, request merge and registered read data
     - units/control.rst
   * - registers
     - ``drx_regs``
     - AXI4-Lite slave, register file, interrupt, fabric clock
     - interface.rst
   * - pass-through
     - ``drx_pt``
     - 128-bit bus, valid and credit, two register stages each way
     - interface.rst
   * - BIST access
     - ``drx_bist``
     - registered BIST port, grant, bank select, read-data multiplexer
     - interface.rst

Common rules
------------

Every unit runs on ``clk_core`` except ``drx_regs`` and ``drx_pt``, which run
on ``clk_fabric``. Units take the synchronized active-low reset of their
domain (``rst_n``, asynchronous assertion inside the unit is allowed since the
synchronizer releases it on a clock edge). A unit that the sequencer idles
gets its clock from its own ``cg_icg`` in the top, and the sequencer raises
that gate's enable at least one cycle before the unit's start pulse.

Complex values are packed with the real part in the upper half of a word and
the imaginary part in the lower half. Signed values are two's complement.

Clock gating of register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps a register with a load enable to a flop and a 2:1 multiplexer
(``sg13g2_mux2_1``, 18.14 um2), because the kit has no enable flop. A group
of N bits that shares one load condition can instead take its clock from a
``cg_icg`` (``sg13g2_slgcp_1``, 30.84 um2) enabled by that condition, and the
multiplexers go. The gate takes one sink of the parent tree (1/8 of a
``sg13g2_buf_4``, 14.52 um2, at eight sinks a buffer), and its own subtree
needs ceil(N / 8) leaf buffers where the parent needed N / 8, so it costs at
most 30.84 + 14.52 + 1.81 = 47.17 um2. The multiplexers cost 18.14 N, so a
group is gated from three bits on (54.43 um2).

Power gives a lower bound. A flop draws about 5 uW on an ungated clock and
0.3 to 0.8 uW behind a closed gate, and the gate's own clock pin draws about
what one ungated flop does, so a gate pays back from two rarely loaded bits.
Groups are gated first where their clock runs most often without a load, on
the free clocks and in the transform engine.

A gated group loads on every edge of its gated clock, so the enable must be
exactly the old load condition, and the register keeps its reset. The enable
must come from flops of the unit or of its direct neighbour through a few
gates, because the gate's clock arrives about 1.3 ns ahead of its flops'
after the clock tree is built. Every gate's test enable is the top's
``test_enable`` (``test_mode_i | scan_en_i``), so the gate is open in test
mode and scan shift. A counter adds its enable to its count rather than
selecting the sum, so it holds while test mode opens its gate. A group that
the test-mode packet relies on to take each sample once (the sync's peak
registers) keeps its load enable and its unit's clock.

The canceller stages are the one group whose gate is narrower than its load
condition. Every ``drx_ici`` instance takes its clock from ``u_cg_cancel``
in the top, whose enable is high when ``chain_clock_en``, ``advance`` and
the OR of the stages' ``busy`` outputs are high. ``busy`` is high while the stage's input item
or any item of its delay line is valid. The stages' registers keep their
``advance`` enables, because test mode opens the gate. A closed gate holds
only empty positions. The window entry of an empty position is zero whether
it is held or shifted, every other register of a stage feeds only its own
position's output, and the items at the band's ends find their neighbours
in the stream's wrap items, so every valid item sees the values it would see
on the chain clock. The enable comes from flops (``chain_clock_en``,
``advance``, the head's ``out_valid`` and the stages' valid bits) through an
OR of 1 + 11 ``ICI_STAGES`` inputs and a three-input AND. The gate opens
only where ``u_cg_chain`` opens, and it stays closed while the pilot
estimator works.

Memory requests
~~~~~~~~~~~~~~~

A memory request is a bundle of ``men``, ``wen``, ``addr`` and ``wdata``
driven from a register of the requesting unit. The memory module registers
the request beside the bank, the bank acts on the next edge, and the read
data is registered beside the bank again. Read data therefore appears at the
requester three cycles after the cycle in which it drove the request, and a
write requested in cycle n is seen by a read requested in cycle n + 1. A
requester that does not own a bank port drives its bundle to zero. The memory
modules OR the bundles of all requesters, and an assertion checks that at
most one requester drives ``men`` on a bank port in any cycle.

.. list-table:: Bank ports and their requesters
   :header-rows: 1

   * - bank
     - word
     - requesters
   * - FD0 (``u_fdmem.u_bank0``), ports A and B
     - 512 x 32, time-domain sample m or transform work
     - ``drx_resamp`` (write, tail fold), ``drx_fft``
   * - FD1 (``u_fdmem.u_bank1``), ports A and B
     - 512 x 32, Y[k] at address k after the transform
     - ``drx_fft``, ``drx_pilot``
   * - CH0, CH1 (``u_chmem.u_bank0``, ``u_bank1``)
     - 256 x 64, subcarrier k at address k / 2 in CH(k mod 2); H in [63:32], G in [31:0]
     - ``drx_pilot``
   * - PB0 to PB5 (``u_pbuf.u_bank0`` to ``u_bank5``)
     - 512 x 64, samples 12r + 2j (bits [31:0]) and 12r + 2j + 1 (bits [63:32]) in bank j, row r
     - ``drx_pbuf`` (write), ``drx_resamp`` (read)

The BIST port reaches every bank through ``drx_bist`` and the banks' own BIST
pins, only while the sequencer is idle and capture is disarmed.

Packet buffer ports
~~~~~~~~~~~~~~~~~~~

``drx_pbuf`` registers the sample port (``smp_valid_i``, ``smp_re_i``,
``smp_im_i``) once, writes the registered sample at the write pointer while
``capture`` is high, and passes it on to the sync with its buffer index.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``smp_valid``, ``smp_re[15:0]``, ``smp_im[15:0]``
     - in
     - the top's sample port, unregistered
   * - ``capture``
     - in
     - from the sequencer; a registered sample is written only while high
   * - ``smp_valid_q``, ``smp_q[31:0]``, ``smp_index_q[12:0]``
     - out
     - the registered sample, and the buffer index (0 to 6,143) it was or would
       have been written at; the pointer advances only on written samples
   * - ``dropped``
     - out
     - pulse: a registered sample arrived while ``capture`` was low and
       ``count_drops`` was high
   * - ``count_drops``
     - in
     - from the sequencer, high while a packet is processed
   * - ``rd_req``, ``rd_row[8:0]``
     - in
     - read one row of 12 samples
   * - ``rd_data[383:0]``
     - out
     - sample 12r + i in bits [32i+31:32i], valid three cycles after the request
   * - ``bist_*``
     - in
     - BIST pins of the six banks; BIST reads return on ``rd_data``

Sync ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``smp_valid``, ``smp[31:0]``, ``smp_index[12:0]``
     - in
     - from ``drx_pbuf``
   * - ``search``
     - in
     - high while capture is on and peaks may be accepted
   * - ``threshold[7:0]``
     - in
     - shadowed threshold register
   * - ``found``
     - out
     - pulse: a postamble was paired with a preamble; the fields below hold
       until the next pulse
   * - ``pre_pos[16:0]``
     - out
     - P1 as a buffer index with four fraction bits (0 to 6,144 x 16 - 1)
   * - ``distance[16:0]``
     - out
     - D, in sixteenths of a sample
   * - ``scale[25:0]``
     - out
     - u, unsigned with 24 fraction bits, round half to even of D x 2^24 / 92,160
   * - ``miss``
     - out
     - pulse: a preamble candidate's postamble window ended with no peak

Resampler ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``start``, ``block[2:0]``
     - in
     - resample block b into FD0
   * - ``pre_pos[16:0]``, ``scale[25:0]``, ``rate[23:0]``
     - in
     - held by the sequencer for the whole packet; ``rate`` is signed
   * - ``done``
     - out
     - pulse: the last write of the block (tail fold included) has been requested
   * - ``rd_req``, ``rd_row[8:0]``, ``rd_data[383:0]``
     - out, out, in
     - packet buffer read port
   * - ``fd0_a_*``, ``fd0_b_*``
     - out, in
     - FD0 request bundles and read data

Transform engine ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``search_start``, ``distance[16:0]``, ``carrier[15:0]``
     - in
     - rotate and search the block in FD0; ``carrier`` is in hertz
   * - ``search_done``, ``cand[2:0]``
     - out
     - pulse and the winning candidate (held)
   * - ``fft_start``
     - in
     - transform FD0 with the winning rotation, ending in FD1; the sequencer
       gives it only when FD1 is free
   * - ``fft_done``
     - out
     - pulse: the last write into FD1 has been requested
   * - ``fd0_a_*``, ``fd0_b_*``, ``fd1_a_*``, ``fd1_b_*``
     - out, in
     - request bundles and read data

Chain stream
~~~~~~~~~~~~

The pilot estimator's chain head sends each block as one contiguous stream
of items, one in every advancing cycle, and every stage and the output stage
shift on every advancing cycle. The global ``advance`` comes from ``drx_out``;
when it is low every register of the chain holds. The stream of a block is
3S items of the block's end (k = 512 - 3S to 511, ``ext`` set), the 512
subcarriers in order, then 3S items of its start (k = 0 to 3S - 1, ``ext``
set), where S is ``ICI_STAGES``. A window position outside the stream (the
cycles before the first item and after the last) reads as zero.

.. list-table:: Stream item
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - an item is present
   * - ``k``
     - 9
     - subcarrier
   * - ``kind``
     - 2
     - 0 data, 1 pilot, 2 null
   * - ``ext``
     - 1
     - wrapped item; its output is dropped
   * - ``last``
     - 1
     - k = 511 of the block (not an ``ext`` item)
   * - ``final``
     - 1
     - the block is the packet's last
   * - ``exp``
     - 4
     - the block exponent
   * - ``y``
     - 32
     - Y[k] from FD1
   * - ``h``
     - 32
     - channel H[k]
   * - ``g``
     - 32
     - slope G[k]
   * - ``d``
     - 4
     - decision, real in [3:2] and imaginary in [1:0], each -1, 0 or +1 as
       2-bit two's complement; pilots carry p_i, nulls zero

A canceller stage passes ``y``, ``h``, ``g`` and the flags on unchanged and
replaces ``d``. It also gives ``s``, the equalized soft value (two signed
33-bit halves, s = Y' conj(H) with Y' the cancelled observation), which only
the output stage reads from the last stage. The output stage sends data
subcarriers that are not ``ext`` as
``soft = sat10(rhe(s / 2^(exp + 4)))`` with ``soft_exp_o = exp``. The block
exponent is exp = min(15, max(0, L - 12)), where L is the bit length of the
mean pilot power floor(sum |H_p|^2 / 128).

Control ports of the chain
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - port
     - meaning
   * - ``drx_pilot``
     - ``start``, ``first``, ``final_block``
     - estimate block b from FD1 (``first`` for b = 0, when the slope is zero),
       then stream it
   * - ``drx_pilot``
     - ``fd1_free``
     - pulse: the chain head has read FD1 for the last time in this block
   * - ``drx_pilot``
     - ``done``
     - pulse: the last item has been sent
   * - ``drx_out``
     - ``block_end``
     - pulse: the soft symbol with ``soft_last_o`` has been taken
   * - ``drx_out``
     - ``saturated``
     - pulse: a sent soft symbol had a saturated half

Schedule
--------

The sequencer runs one block at a time through the transform engine, and the
pilot estimator and the chain work on the previous block meanwhile.

.. list-table::
   :header-rows: 1

   * - step (per block)
     - banks
     - cycles
   * - resample 614 outputs, two a cycle, and fold the tail
     - packet buffer to FD0
     - about 360
   * - eight null-energy passes
     - FD0, both ports reading
     - about 2,300
   * - transform with the winning candidate, 9 stages
     - FD0 and FD1 in turn
     - about 2,400
   * - pilot estimation, then the chain, one subcarrier a cycle
     - FD1, CH0 and CH1
     - about 1,300, under the next block's first two steps

The transform of block b + 1 starts only after ``fd1_free`` of block b. The
pilot estimation of block b + 1 starts only after ``done`` of block b.
Capture stops when the sync reports ``found`` and restarts when the last soft
symbol of the packet has been taken, so the single-port packet buffer never
reads and writes at once.

Release 2.0: echoes late in the guard
-------------------------------------

Release 2.0 follows echoes up to the 128-sample zero guard, which release
1.2 does not (design review finding DR-18). The model of release 1.2 has
two causes for it, and release 2.0 removes both. The model of release 2.0
is ``Config(release="2.0")`` in ``model/drx/receiver.py``, beside release
1.2's, and the bench cases follow release 1.2 until the RTL of release 2.0
lands.

* The pilot estimator interpolates linearly between pilots four
  subcarriers apart. An echo d transform samples late (0.8 d input samples)
  turns the channel by 4d / 512 cycle from one pilot to the next, more than
  half a cycle from d = 64 on.
* The resampler folds outputs 512 to 613 onto outputs 0 to 101 before the
  rotator, which then turns output 512 + m with the phase of sample m. The
  folded part of every echo keeps 512 phi cycles of the rotation (phi the
  rotator's step), 0.61 cycle for the doppler case's echo packet (a =
  2^-8, carrier 10,500 Hz). With the fold mended, release 1.2's estimator
  still gives 138 errors on that packet, and with the estimator mended but
  not the fold, 113.

Pilot estimate
~~~~~~~~~~~~~~

The estimator first measures, over the 128 pilot values Hp_i of release
1.2 and the 32 nulls:

    A = sum |Hp_i|^2,  R = sum Hp_(i+1) conj(Hp_i) (i + 1 taken mod 128),
    Z = sum over the nulls of |Y[k]|^2

all exact (A 39 bits, each part of R 40 bits signed, Z 37 bits). The block
takes the wide channel if 10 Re(R) < 9 A, 10 Im(R) > -A and 8 Z < A, and
release 1.2's linear channel otherwise. The first condition says that the
channel turns noticeably from pilot to pilot, the second that its energy
lies late in the guard (the pilots see delays above 64 transform samples as
negative ones, so the sign of Im(R) tells a late echo from an early one),
and the third that the block is not buried in noise. The slope and the
block exponent are release 1.2's.

The wide channel centres the delay spread at d_c = 48 transform samples.
Pilot i is turned by exp(+j 2 pi 3i / 8): quarter turns exactly, and for odd
i the eighth turn as ((a - b), (a + b)) x 23,170 rounded by 2^15 to 17 bits
a part. Subcarrier k = 4i + r with r = 1, 2 or 3 is

    W[k] = narrow20(sum over t = 0 to 7 of w_r[t] T_(i - 3 + t), 12)

with T the turned pilots (index mod 128) and w_r the 16-bit weights below
(14 fraction bits), rounded by 2^12 to 20 bits a part with 2 fraction bits.
H[k] is then W[k] exp(-j 2 pi 3k / 32), with (cos, sin) of 2 pi m / 32
rounded to nearest in 16-bit words of 15 fraction bits, rounded by 2^17 and
saturated to 16 bits.
Pilots keep H[4i] = Hp_i. Every narrowing rounds half to even. The weights
are the least-squares interpolators for a flat delay spread of +-0.40 cycle
a pilot about d_c, that is delays of -3 to 99 transform samples, with a
loading of 10^-3:

.. list-table:: Weights w_r[t], t = 0 to 7
   :header-rows: 1

   * - r
     - weights
   * - 1
     - -394, 1001, -2484, 14499, 4899, -1851, 884, -387
   * - 2
     - -548, 1314, -2968, 10244, 10244, -2968, 1314, -548
   * - 3
     - phase 1 reversed

Phase 3 mirrors phase 1 and phase 2 is symmetric, so the two pilots of a
mirrored pair are added and subtracted first and a group of four subcarriers
takes 24 real products, plus 12 for the turns back and 8 for the odd
pilots' turns.

Band edge
~~~~~~~~~

Subcarriers 253 to 255 lie just below +4 kHz and pilot 64 sits at -4 kHz.
The transform's bins are adjacent there but the frequencies are not, so a
path whose delay is not a whole number of transform samples steps the
channel's phase between them, by its own fraction of a cycle. Neither
channel takes a pilot across that step. The pilots are taken in frequency
order, pilot 64 (-4 kHz) first and pilot 63 (+3,937.5 Hz) last, and the
sequence is continued past both ends by a four-tap linear prediction,
which follows up to four static paths however fast they turn:

    Hp(n) = a1 Hp(n - 1) + a2 Hp(n - 2) + a3 Hp(n - 3) + a4 Hp(n - 4)

The coefficients solve the Toeplitz system of the pilots' circular lag
sums. A and R of the estimate are the sums of lags 0 and 1, and the sums of
lags 2 to 4 are formed alike,

    R_l = sum Hp_(i+l) conj(Hp_i)  (i + l taken mod 128, exact, 40 bits a part)

All are shifted right by s = max(0, bitlength(A) - 14), giving a and rho_l
(each part rounded down), and the power is loaded by 1/64, b = a + (a >>
6). The Levinson-Durbin recursion then runs in integers from E_0 = b 2^14.
For m = 1 to 4,

    N_m = rho_m 2^14 - sum over i = 1 to m - 1 of a_i rho_(m-i)
    k_m = N_m 2^14 / E_(m-1)
    a_i = a_i - rhe(k_m conj(a_(m-i)) / 2^14)  for i = 1 to m - 1, and a_m = k_m
    E_m = b 2^14 - sum over i = 1 to m of Re(a_i conj(rho_i))

where each part of k_m is rounded half away from zero and saturated to 16
bits, and each part of an updated a_i is saturated to 18 bits. The
coefficients have 14 fraction bits. Where E_(m-1) is not positive the
recursion stops and the coefficients from a_m on stay zero, so a block
whose pilots are all zero is continued with zeros. The forward virtual
pilots v64 to v67 continue from pilots 60 to 63, each sat16(rhe((a1 h1 + a2
h2 + a3 h3 + a4 h4) / 2^14)) of the four values before it, h1 the nearest.
The backward ones u63, u62 and u61 continue from pilots 67 down to 64 with
the conjugate coefficients.

The linear channel of k = 253 to 255 interpolates between Hp_63 and v64 as
every other group interpolates between its two pilots. In the wide
channel, a tap of a group at or below pilot 63 that lies past it takes the
virtual pilot v in its place, and a tap of a group from pilot 64 on that
lies below pilot 64 takes u, each turned by its own pilot index.

The continuation was judged on clean static packets drawn over a = 0,
+-2^-8 and +-2^-7 and carriers of 6,000 to 25,000 Hz, with the residual
carrier on candidate 4 (``model/edge_study.py``). The table gives the
head's decisions at k = 253 to 255 against those at the 24 other data
subcarriers from k = 237 to 275.

.. list-table:: Head decision errors next to the band's edge, release 2.0 model
   :header-rows: 1

   * - packets
     - errors at k = 253, 254, 255
     - errors at each other data subcarrier, k = 237 to 275
   * - 404, one echo of 60 to 120 samples at half amplitude
     - 0, 0, 0
     - 0 to 1
   * - 300, two echoes of 5 to 120 samples at 0.2 to 0.5 of the direct
       path, any phase
     - 2, 4, 2
     - 0 to 11
   * - 300, three such echoes
     - 30, 30, 25
     - 5 to 57

A channel of more paths than four is continued as the best four-path fit
to its pilots, and the table's last row shows k = 253 to 255 within the
range of their neighbours there too. The loading of 1/64 keeps the
recursion stable on noisy blocks. The bench's cases edges, edges_7867 and
edges_20446 hold nine clean packets on two paths, and edges_three and
edges_15157 four on three paths, all judged with no error allowed.

Tail fold
~~~~~~~~~

The resampler writes outputs 0 to 511 into FD0 and the tail t[m] (output 512
+ m, m = 0 to 101) into the packet buffer, over the preamble sweep, which no
block reads: sample 12 R + m (mod 6,144) with R = floor(((P - 244) mod
6,144) / 12) and P = pre_pos / 16 rounded down, the first row boundary at or
after P - 255. Starting on a row puts each pair of lane outputs in one bank
word and lets the read-back start at the top of a row. The transform engine then folds it twice with its rotator's table.
With n(step) = ((step + 2^11) >> 12) mod 2,048 the rotator's index of sample
512, and u(n) = rhe(t[m] exp(-j 2 pi n / 2,048), 15) at 17 bits a part,
unsaturated:

1. Before the search, FD0[m] = sat16(x[m] + u(n_c)) with n_c the index of
   the coarse step, the same for the whole packet.
2. The search runs as in release 1.2.
3. After it, FD0[m] = sat16(FD0[m] - u(n_c) + u(n_w)) with n_w = (n_c +
   (2 cand - 7) 128) mod 2,048, the winner's index.

The result equals a fold with the winner's turn wherever step 1 does not
saturate, which happened on 3 halves of the -6 dBFS packet, with the same
result. Searching on outputs 0 to 511 alone, without the tail, was
rejected: it chose another candidate in 78 of 553 blocks of the cases and
the delay sweep, because the block without its tail leaves echo energy on
the nulls that differs between candidates. The two-pass fold chose the
winner of a fold with each candidate's own turn in every block.

Memory accesses and cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator's measure pass reads the 128 pilots three times on FD1 port
A and the 32 nulls on port B (port B is free of the transform engine until
``fd1_free``), and forms A, Q, R and Z with the chain head's four
multipliers and the squarer, which the stream uses only later. A solve
phase then forms the prediction coefficients on the same multipliers with a
serial divider, one quotient bit a cycle, and the seven virtual pilots of
the band's edges. A linear block then
takes release 1.2's pass of 523 cycles. A wide block keeps the eight turned
pilots of a group in a window, turns one new pilot a group and takes 16
cycles a group on the four multipliers and one accumulator pair, with the
channel bank requests of release 1.2 (one read and one write a
subcarrier). The estimate can grow by 1,557 cycles before the transform of
the next block waits for FD1 (measured on the top bench with
``soft_ready_i`` high). The two fold passes add about 100 cycles each to
the transform engine's share of a block.

.. list-table:: Turnaround of release 2.0, estimated
   :header-rows: 1

   * - part
     - cycles
   * - release 1.2, sustained-packet run
     - 48,871
   * - two fold passes in each of seven blocks
     - about 1,400
   * - wide estimate of the last block
     - about 1,120
   * - release 2.0
     - about 51,400, against 60,000

The RTL's passes take 396 cycles (measure), 137 (solve), 523 (linear) and
2,180 (wide), and the fold passes 116 cycles each. The packet's coarse step
takes 72 cycles once, before block 0. A linear block's estimate takes 1,056
cycles and a wide block's 2,713, 2,190 more than release 1.2's 523, so the
transform of the block after a wide one waits about 630 cycles for FD1.
On commit 1b4dd9a, ``make bench-verilator`` gives 50,997 cycles for the
sustained-packet run, whose last block takes the linear channel, and
55,144 cycles for the wide run, whose packets take the wide channel in all
seven blocks. Sign-off's turnaround figure is the worse of the two.

Estimated cells
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - um2, synthesized
   * - measures A, R and Z, switch, accumulators, multiplier input
       selection, weight and turn tables, control (``drx_pilot``)
     - about 3,500
     - about 40,000
   * - tail path to the packet buffer, tail stream and fold passes
       (``drx_resamp``, ``drx_pbuf``, ``drx_fft``), sequencer steps
     - about 1,000
     - about 12,000
   * - release 2.0's increase
     - about 4,500
     - about 52,000

The multipliers are shared with the chain head. A multiplier of its own
costs 10,800 um2 (16 x 16 bits, synthesized alone), so an estimator with
its own would not fit.

The first RTL missed this estimate. ``make synth-pilot`` gave the chain
head with the new estimator 246,164 um2 against release 1.2's 156,738, an
increase of 89,426 um2, 2.2 times the 40,000 estimated. Most of it was six
40-bit accumulators with their operand selection, product registers of the
estimate's own, two pilot value paths and about ten rounding stages, all
sized for speed. The estimator now uses one accumulator pair, takes its
operands and products in the head's registers, reads the pilots on port A
alone and rounds in three stages. ``make
synth-pilot`` gives 201,789 um2, an increase of 45,051 um2. The four shared
multipliers, widened to 20 x 16 bits and built for speed, take about 42,400
um2 of the head. The fold's units grew by about 10,000 um2, as estimated.

The band-edge continuation keeps its state in the estimate's existing
fields and adds no register. ``make synth-pilot`` gives the chain head
225,930 um2 against 208,074 um2 before it, most of the 17,856 um2 in the
divider, the solve's operand selection and the wide pass's virtual-pilot
selection, and the whole synthesis grows by 21,526 um2 and 2,075 cells to
134,373 cells.

Release 1.2's layout places 2,197,661 um2 of cells in the frozen core, a
utilization of 70.6%, with a synthesized area of 1,793,126 um2 (placed 1.226
times that). The floorplan check allows 72%, which leaves about 58,000 um2
synthesized, and the RTL after release 1.2's layout already adds 5,354 um2.
About 52,600 um2 therefore remain for release 2.0, which adds about 55,000,
so a placement must show that the flow routes at that utilization.

Alternatives
~~~~~~~~~~~~

A delay-domain estimator (a 128-point inverse transform of the pilots, a
window on the delay taps and a transform back to 512 subcarriers) gave the
same errors within a few, at about twice the products and with a 512-word
working store. Complex weights with the turns folded in need 6,144 products
a block against 4,736. Eight taps served as well as 10 to 16, and six taps
missed the acceptance. Centres of 52 and 56 put the band's edge on the main
path. A wide channel on every block lost 5 to 20 errors on early echoes at
+-2^-8 and 61 on the packet 6 dB below its noise, which the switch avoids:
no packet of the cases but the echo packet takes the wide channel.

A two-tap continuation of the band's edge from A, R and R_2, which
follows two paths exactly, left 7, 18 and 30 errors at k = 253 to 255 on
the two-echo set of the section Band edge, in 15 packets of which 12 had
no other error, and 45, 94 and 139 on the three-echo set
(``model/edge_study.py`` with the model of commit be4593a). Four taps
bring both within the range of the neighbouring subcarriers.

Acceptance
~~~~~~~~~~

With ``ICI_STAGES`` = 1, the doppler case's echo packet at a = 2^-8
(echo 100 input samples, gain 0.5 falling to 0.45) and the same packet with
its echo at 60, 80 and 120 samples each have at most 24 symbol errors of
2,464 (1%). No other packet of the cases gains more than 24 errors against
release 1.2's model. ``make model-echoes`` holds the model to both and sees
release 1.2 fail them. The model meets them with no error, and
the held-out packets below with means of at most 0.5. The limit sits at
what the one-stage canceller leaves, not at the estimator. The table of
errors against echo delay is in the verification document.

Held-out echo packets
~~~~~~~~~~~~~~~~~~~~~

The switch's thresholds were chosen on the echo packet of seed 53, which
also judges them. They are therefore judged again on packets that took no
part in choosing them. The held-out set is the echo packet's channel (two
paths, the echo's gain 0.5 falling to 0.45, rate 2e-8 per sample, carrier
10,500 Hz, noise -82 dBFS, lead 100 and trail 260 samples) drawn from the
32 seeds 2001 to 2032, with the echo at 60, 80, 100 and 120 input samples
and a = 0, +2^-8 and -2^-8, which makes 384 packets. No case, unit test or
study of the project uses these seeds. Each packet is run alone with
``ICI_STAGES`` = 1, as for the acceptance above. A point (echo, a) meets the
acceptance on this set if the mean over its 32 seeds is at most 24 symbol
errors of 2,464, and the worst seed is given beside the mean.

The thresholds stay as they are (10 Re(R) < 9 A, 10 Im(R) > -A, 8 Z < A).
If they are ever changed, this set is spent, because it would then have
served to choose them. A new set of seeds must be drawn and written into
this section before the changed thresholds are run on it.
