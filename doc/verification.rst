FRANGIPANI-DRX verification
===========================

The top-level testbench ``frangipani_drx_tb`` drives ``frangipani_drx``
(instance ``dut``) at every port and compares what comes out with the
whole-chain reference model. It is written from the specification and the
interface specification, not from the RTL. Every run compares each soft
symbol (real, imaginary, exponent and last flag) bit-exactly with the model,
reads ``DIST``, ``SCALE``, ``CANDIDATES`` and ``EXPONENTS`` after each
packet, and checks the counters and ``IRQ_STATUS`` at the end of its stream.
A packet that the case marks as judged must also stay within a bound of
symbol errors against the data that was sent. A run prints ``BENCH PASS`` as
its last line, or ``BENCH FAIL`` after its errors.

Reference model and cases
-------------------------

The packet generator builds each packet as the specification's section
"Packet and numerology" describes it. A block's spectrum carries the pilots,
zero nulls and random QPSK data, every nonzero subcarrier at (+-1 +-j).
Subcarrier k sits at k x 15.625 Hz below k = 256 and at (k - 512) x 15.625
Hz from there on. The 640-sample symbol is the inverse transform of that
spectrum zero-padded in the middle to 640 bins, which is the 512-point
inverse transform resampled by 5/4 without leaving the band, so every fifth
sample equals every fourth sample of the 8 kHz symbol. The symbol is scaled
so that its RMS equals the sweep's amplitude.

The channel is applied in continuous time with a 48-tap Kaiser-windowed sinc
interpolator. The received sample n (counted from the preamble's first
sample) is taken at transmit time tau = (1 + a) n + r n^2 / 2, every path is
a delayed copy whose gain moves linearly over the packet, and the result is
multiplied by exp(j 2 pi (fc (tau - n) + f_o n) / 10 kHz), where f_o is a
carrier offset of the front end (zero unless a case gives one). Noise, the
level in dBFS, a data level of its own, sweep echoes, a missing sweep and
leading and trailing noise are options of each packet, and the samples are
rounded and saturated to 16 bits. Every
packet is drawn from its own seed.

The receiver model keeps the packet buffer and the capture state around the
unit models. A sample is written at the write pointer only while capture is
on, every sample goes to the sync, capture stops on ``found`` and starts
again after a given number of further samples, which stand for the samples
that arrive while the packet is processed. For each packet it gives the soft
symbols, the register values and the counters, and it counts the symbols
whose signs differ from the transmitted data.

``make cases`` writes four files a case into ``tests/cases``, and the bench
reads them with ``$readmemh``. The cases follow the model of the release
that the RTL implements, which ``RTL_RELEASE`` in ``tests/bench/bench.mk``
names (1.2 until release 2.0's RTL is integrated). Run directly,
``python3 model/gen_cases.py`` takes ``--release 1.2`` or ``--release 2.0``
and writes release 2.0's cases by default. ``make bench BENCH_CASES=DIR``
and ``make bench-verilator BENCH_CASES=DIR`` run the bench on the cases in
another folder.

.. list-table:: Case files
   :header-rows: 1

   * - file
     - content
   * - ``NAME.smp.hex``
     - one sample a line, real part in bits [31:16], imaginary part in [15:0]
   * - ``NAME.exp.hex``
     - 16 header words (sample count, packet count, threshold, carrier,
       rate, arming sample, counters, symbol count), then 16 words a packet
       (postamble peak sample, decision sample, P1, ``DIST``, ``SCALE``,
       ``CANDIDATES``, ``EXPONENTS``, saturations, first symbol, symbol
       errors, peak buffer indices, write pointer, in the rearming case
       the segment's first sample, held samples and threshold, and in word 15
       the bound of symbol errors against the sent data in bits [15:0] with
       bit 16 set for a packet that is judged, 0 for one that is not)
   * - ``NAME.sym.hex``
     - one soft symbol a line as {last, exp[3:0], re[9:0], im[9:0]}
   * - ``NAME.sgn.hex``
     - the signs of the sent QPSK symbol for each line of ``NAME.sym.hex``,
       one hexadecimal digit a line with bit 1 set for a negative real part
       and bit 0 for a negative imaginary part (0 for a packet found away
       from a sent postamble)

Every case runs with ``THRESHOLD`` at 128 and a noise floor about 50 dB
below the packets, except where the table says otherwise.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - packets
     - conditions
   * - ``workload``
     - 3
     - two and three paths with time variation, a = +2^-9, -2^-8 and 0,
       carrier 11,000 Hz, -30 dBFS
   * - ``levels``
     - 10
     - -6, -30 and -50 dBFS, small compression, then -66 dBFS with a second
       path that fades in, where some head products Y conj(H) sum to within
       a few units of zero. Then, in the same stream, a 30-sample echo on
       both sweeps, a packet without postamble, a good packet, a postamble
       echo 40 samples late, a good packet, and a packet 6 dB below its
       noise (-24 dBFS) whose postamble peak passes the threshold by less
       than 16 units of the window amplitude
   * - ``arming``
     - 3
     - packets 2,000 samples apart, capture armed in the middle of the first
       (in its fourth block)
   * - ``doppler``
     - 8
     - carrier 10,500 Hz with a = +2^-7 and -2^-7, a 100-sample echo with
       a = 2^-8 (the echo packet), a channel of four equal paths that peaks
       at k = 511, a = -0.002974 (D = 92,430), and the echo packet again
       with its echo at 60, 80 and 120 samples; all with a compression rate
       of 2 x 10^-8 per sample and ``RATE`` set to match it within a block.
       The four echo packets are judged against the sent data, at most 24
       errors each
   * - ``rearming``
     - 3
     - three segments, each the first samples of one packet, a disarm and a
       rearm with no sample between, then the whole packet: held to 8
       samples past the preamble peak, held for the nominal distance of
       5,760 samples, and the first 380 samples (noise) at ``THRESHOLD`` 1.
       The model runs each segment from its reset state and drops its
       candidates at the disarm
   * - ``wide``
     - 4
     - the doppler case's echo packet with the data of seeds 71 to 74 and
       its echo at 100, 80, 120 and 100 samples, back to back with 100
       noise samples before each but the first. Every block of every
       packet takes the wide channel in release 2.0's model, and the
       generator refuses to write the case if one does not
   * - ``offsets``
     - 6
     - single paths without noise at carrier 23,523 Hz, sweeps at -12 dBFS:
       a = 0 with a carrier offset of +3.5 and -3.5 candidates (+-6.84 Hz),
       and a = 45.6 / 23,523, whose carrier turns half a cycle a block,
       with data at +-80 a part (-22.7 dBFS); then a = +2^-7 and -2^-7
       (184 Hz of carrier Doppler, whose sweeps peak 5.9 samples early)
       with data at +-100 a part (-20.8 dBFS), and a = -2^-7 with data at
       +-38 a part (-29.2 dBFS). Every packet is judged with no symbol
       error allowed. The ``doppler`` run feeds this case after the
       ``doppler`` case, from a reset of both domains

Four packets sit on a corner of the arithmetic. Their values were found by
running the unit models with the corner changed and keeping a value for which
the output then differs.

.. list-table:: Packets on a corner
   :header-rows: 1

   * - case (seed)
     - placement
     - corner
   * - levels (24)
     - -66 dBFS, 20 dB above its noise
     - head decisions where yr hr + yi hi lies within a few units of zero,
       which is taken as +1
   * - levels (40)
     - noise at -24 dBFS, 6 dB above the packet
     - the threshold test 128 M > T max(A, 512), which the postamble peak
       passes by less than 16 in A
   * - doppler (54)
     - lead of 115 samples
     - block 6 starts at buffer index n = 2, so its first window sample
       n - 3 wraps to 6,143
   * - doppler (55)
     - a = -0.002974, so D = 92,430
     - with ``RATE`` = -34,360 the lane-0 fraction sum carries out of bits
       0 to 6 with no carry generated in bits 7 to 14, and a wrong carry
       into bit 15 moves the phase of one output in every block

Stimulus and timing
-------------------

``clk_core`` has the period given by ``+period_ns`` and ``clk_fabric``
twice that, both rising edges set by one process so that they stay aligned.
The bench changes every input at the falling edge of the input's clock and
reads every output there, so no input changes at an edge that samples it.

Samples go in at the replay rate, one every fourth core cycle, up to and
including each postamble peak sample. What follows depends on the run. In
the workload and wide runs the following samples come at the service spacing
of 12,800 cycles until the packet's last soft symbol has been taken. In the
other runs the decision sample follows at the replay rate and the feeder
then waits for the last soft symbol. The replay rate resumes 16 cycles after
that symbol. Samples fed between the decision sample and the last symbol are
the expected ``DROPS``. The gap between packets is noise, so how many
samples arrive during processing changes only the write pointer and
``DROPS``, not the soft symbols.

The pass-through endpoints run in every run. The source sends a word with a
sequence number only while it holds one of its six credits, and the sink
drains its six-word buffer at random and returns a credit per word. Both
reset their counters with ``rst_fabric_n`` and hold off for three fabric
cycles after it rises, as the interface specification's section
"Pass-through around a fabric reset" requires. A checker compares the
outputs with the inputs two fabric cycles earlier outside resets, and the
sink reports a gap, a repeat or a word without a credit. For one phase of the
passthrough run the bench holds ``pt_valid_i`` and ``pt_credit_i`` high
through a fabric reset, as a misbehaving source and sink would, and keeps
what comes out from the two endpoints.

A watchdog ends a run after 3,000,000 core cycles, and a packet whose last
symbol has not come 400,000 cycles after its decision sample fails the run.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - case
     - what the run covers
     - finding
   * - ``+test=workload``
     - workload
     - back-to-back packets at the service spacing after each peak,
       ``soft_ready_i`` high; prints ``FIGURE turnaround_cycles N`` for the
       worst packet and fails above 60,000 cycles
     - DR-2
   * - ``+test=stalls +seed=3``
     - workload
     - ``soft_ready_i`` low 45% of the cycles at random, and stalls of 5,000
       to 25,000 cycles; a symbol that changes or drops before it is taken
       fails the run
     -
   * - ``+test=registers``
     - workload
     - reset values, widths, byte strobes, read-only and unmapped addresses,
       AW before W and W before AW, a read one cycle before, in and after
       the cycle of a write to the same register, ``bvalid`` and ``rvalid``
       two cycles after the transfer, W1C, ``irq_o`` one cycle after the
       register, W1C while refused BIST requests keep setting the bit, one
       packet with its interrupt, ``ARM`` cleared while searching
     -
   * - ``+test=resets``
     - workload
     - a fabric reset of minimum length while a packet is processed, with a
       read raised in the first cycle after it (the packet completes
       bit-exactly and is counted); a core reset while the next packet is
       processed (no further symbol, read-only registers zero, ``ARM``
       kept), then the stream again from its start; in test mode a core
       pulse between two clock edges while symbols are sent (``PACKETS`` and
       ``DIST`` zero, the packet again bit-exact); the sample at the fourth
       core edge after a core reset is captured and one at the third is not,
       read back through the BIST port; in test mode a fabric pulse between
       two edges (``THRESHOLD`` and ``IRQ_ENABLE`` back to reset values)
     - DR-7, DR-8
   * - ``+test=reset_cycles +verilator+rand+reset+2 +verilator+seed+5``
     - workload
     - both resets at minimum length from a random start state (Verilator's
       random initial values; the simulator starts from unknown values),
       then the core reset, the fabric reset and both together, each at
       eight core-cycle offsets from a write of ``ARM`` and a refused BIST
       request crossing the clocks; outputs known, no invented
       ``IRQ_STATUS`` bit, then one packet bit-exact
     - DR-7
   * - ``+test=passthrough +seed=7``
     - workload
     - the link at full rate, then a minimum-length fabric reset at twelve
       offsets into bursts at different loads; outputs two cycles after
       inputs, nothing lost or repeated after the hold-off, the source back
       to six credits when the link has drained; valid and credit held high
       through a fabric reset, with both outputs low after rising edges 1 to
       3 after the pin rises (what was sampled in reset) and high after
       edges 5 to 8
     - DR-8
   * - ``+test=bist +seed=11``
     - workload
     - BIST while idle and disarmed (write and read of four addresses in
       every bank and both ports of FD0 and FD1, zero for selects 10 to 15),
       new requests one and two cycles after a session (below), then
       requests every 600 to 1,000 core cycles during capture and in
       every block of every packet, each with a write to every bank; the
       packets stay bit-exact and ``BIST_REFUSED`` is set; then a candidate
       held over a disarm, a BIST session and a rearm, and ``ARM`` written
       against a BIST request at 25 offsets (section "Disarm and rearm")
     - DR-9, R1.2-1
   * - ``+test=levels``
     - levels
     - nine packets found with the model's ``DIST`` and symbols, including
       head decisions on products that sum to about zero, one miss and
       nothing sent for the packet without a postamble, and the packet
       below its noise found on the threshold's edge
     - DR-3, DR-6, DR-14
   * - ``+test=arming``
     - arming
     - ``ARM`` written at sample 3,088 (the fourth block of the first packet);
       the first packet is lost as a miss and the other two are found; then
       the disarm and rearm cases of section "Disarm and rearm"
     - DR-6, R1.2-1, R1.2-2
   * - ``+test=doppler``
     - doppler
     - compression at both ends of the range with the carrier's own Doppler
       shift, the tail fold, saturated symbols at k = 511 with their count,
       a block window that wraps at the buffer's end, the loop's fraction
       carries, and the four echo packets judged against the sent data
       (section "Errors against the sent data")
     - DR-5, DR-18
   * - ``+test=test_mode``
     - workload
     - a packet fed with ``test_mode_i`` high and ``scan_en_i`` low is not
       found, then one packet bit-exact in functional mode, then the words
       of the last reads of CH0 and CH1 on ``bist_rdata_o`` after a core
       pulse in test mode between the pilot estimator's last estimate reads
       and its first stream reads (section "Clock gates and test mode")
     -
   * - ``+test=wide``
     - wide
     - as the workload run, on packets whose 28 blocks all take the wide
       channel; prints each packet's turnaround and ``FIGURE
       turnaround_cycles N``, and fails above 60,000 cycles
     - R2.0-7

In the bist run a session ends with one read of a word, and ``bist_en_i``
rises again after one low cycle (PB2, address 300) and after two (CH1,
address 200). The cycles are named as in the interface specification,
section BIST access. The new request writes a new word to the same address in
t + 4 and reads it in t + 5 to t + 8. ``bist_rdata_o`` is checked in every
cycle from t + 5 to t + 13. It must be zero up to t + 7, and it must show
the bank's last read in t + 8 and t + 9, because it leaves zero three cycles
after BIST_EN rises in t + 5. From t + 10 it must show the new word. A
later session must read the new word, and ``IRQ_STATUS`` must show no
refusal. On the RTL before the BIST unit decided such requests in CLEAR
(commit 6056979) the run fails with 13 errors, the first of them::

   ERROR 12991000 core 1663: request 1 low cycle after a session, bank 2: bist_rdata_o 0x0000000000000000 in t + 8, 0x6d2b91e40c7a35f8 expected

Sign-off takes twelve runs at most. The levels and echo packets share
carrier 0, rate 0 and the stream run, so they form one case, and the wide
run takes the twelfth place in design.json and in ``BENCH_RUNS``. Sign-off
reads ``FIGURE turnaround_cycles`` from every run that prints it. Its
``bench_max_turnaround_cycles``, the design's goal figure, is then the
larger of the workload and wide figures, while ``bench_turnaround_cycles``
remains the workload run's. The joined case holds 64,551 samples, 9 packets
and 22,176 symbols, within the bench's 65,536, 12 and 32,768. The bench
refuses a case beyond these before the run starts, since the simulator only
warns when a case file overruns its array.

No port or register shows which channel a block took, and sign-off's bench
must not reach inside the design, so the wide run checks the channel only
through the bit-exact comparison. Wide and linear estimates give different
symbols on these packets: with the case written by the same model forced to
the linear estimate, the run fails with 9,856 errors, the first in symbol 0
of block 0.

``make bench-stages`` runs the workload at ``ICI_STAGES`` = 1 and 4. It
writes the workload case for that stage count into ``build/bench`` and
builds a copy of the top whose parameter default is changed there, so that
the bench itself sets no parameter. It answers DR-2 for the ends of the
stage range, and DR-4 through the RTL's assertion of one owner per bank
port per cycle.

Errors against the sent data
----------------------------

Release 2.0 must decode the doppler case's echo packet (seed 53, a = 2^-8,
gain 0.5 falling to 0.45) with at most 24 symbol errors of 2,464 (1%) with
its echo at 100, 60, 80 and 120 input samples (specification, section
"Release 2.0: echoes late in the guard"). The doppler case therefore carries
the echo packet three more times after its first five packets, each time
with the same seed and data and the echo moved, and gives these four
packets a bound of 24 in word 15 of their records. The offsets case judges
all six of its packets with a bound of 0, so bit 16 of word 15 marks a
judged packet. Every other packet is not judged.

For a judged packet the bench compares the signs of each soft symbol with
the signs file and counts the symbols in which either part differs. A zero
part counts as positive, as in the model's ``symbol_errors``. When the
packet's last symbol has been taken, the bench prints the count beside the
model's own (word 9) and fails the run if the count is above the bound. The
bit-exact comparison is unchanged, so a judged packet must pass both. The
signs file is read only for a case that judges a packet, so case files
written before it existed still load.

Release 1.2 does not meet the bound. On cases written by release 1.2's
model, which the release 1.2 RTL matches bit-exactly, the doppler run fails
on the bound alone and the other eleven runs pass::

   mkdir -p build/cases12
   python3 model/gen_cases.py --release 1.2 --out build/cases12
   make bench BENCH_CASES=build/cases12

Lines from ``build/bench/sim/doppler.log`` on commit abd9e94::

   packet 2: 191 symbol errors of 2464 against the sent data, at most 24 (model 191)
   ERROR 1441404000 core 184511: packet 2: 191 symbol errors against the sent data, more than 24
   packet 5: 74 symbol errors of 2464 against the sent data, at most 24 (model 74)
   ERROR 2889483000 core 369877: packet 5: 74 symbol errors against the sent data, more than 24
   packet 6: 171 symbol errors of 2464 against the sent data, at most 24 (model 171)
   ERROR 3373265000 core 431805: packet 6: 171 symbol errors against the sent data, more than 24
   packet 7: 430 symbol errors of 2464 against the sent data, at most 24 (model 430)
   ERROR 3857640000 core 493809: packet 7: 430 symbol errors against the sent data, more than 24
   4 errors in test doppler
   BENCH FAIL

``make bench-verilator BENCH_CASES=build/cases12`` gives the same counts and
verdicts (doppler 2.5 to 3.2 s in two runs). With the bound raised to 500 in
a copy of these cases the doppler run passes, with the same four counts.

.. list-table:: Symbol errors of the echo packets (of 2,464, bound 24)
   :header-rows: 1

   * - packet
     - echo (input samples)
     - release 1.2 RTL
     - release 1.2 model
     - release 2.0 model
   * - 2
     - 100
     - 191
     - 191
     - 24
   * - 5
     - 60
     - 74
     - 74
     - 24
   * - 6
     - 80
     - 171
     - 171
     - 21
   * - 7
     - 120
     - 430
     - 430
     - 22

With ``--release 1.2`` the generator writes the files of the other five
cases byte for byte as they are in ``tests/cases``. The doppler case keeps
the samples and symbols of its first five packets and grows by the three
echo packets to 51,707 samples and 19,712 symbols. Apart from the header's
counts, only word 15 of packet 2 changes, which now holds its bound. Written
with ``--release 2.0``, the case gives the four echo packets the same 1, 0,
0 and 0 errors in the stream as ``make model-echoes`` gives them alone.

The offsets case tests the mends of R2.0-11. On the RTL and model before
them (commit 698a356) with the cases written by that model and this
generator, the six packets match bit for bit and the doppler run fails on
the bound alone. Lines from ``doppler.log`` of ``make bench-verilator
BENCH_RUNS=+test=doppler`` in that tree::

   packet 0: 6 symbol errors of 2464 against the sent data, at most 0 (model 6)
   packet 1: 13 symbol errors of 2464 against the sent data, at most 0 (model 13)
   packet 2: 20 symbol errors of 2464 against the sent data, at most 0 (model 20)
   packet 3: 13 symbol errors of 2464 against the sent data, at most 0 (model 13)
   packet 4: 69 symbol errors of 2464 against the sent data, at most 0 (model 69)
   packet 5: 14 symbol errors of 2464 against the sent data, at most 0 (model 14)
   BENCH FAIL

The model splits them by cause. With the rotation phase mended alone,
packets 0 to 2 have no error and packets 3 to 5 keep 13, 67 and 12, all
at k = 254 and 255 but for block 6 of packet 4. With the edge extrapolation
added, packet 4 keeps 58 errors in block 6, whose tail window reaches the
postamble, and with the block timing added instead of it, packets 3 to 5
keep 9, 10 and 9 at the edge. With all three mends every packet is free of
errors in the model and on the RTL.

The edges, edges_7867 and edges_20446 cases test the band-edge
continuation of R2.0-12: nine clean packets on a direct path and an echo at
half its amplitude, 60 to 120 input samples late at any phase, at a = 0 to
+-2^-7 and carriers of 7,867, 10,500 and 20,446 Hz, with the residual
carrier on candidate 4, each judged with no error allowed. The doppler run
takes them after the offsets case. On the RTL and model before the
continuation (commit 4e20941) with the cases written by that model and this
generator, the packets match bit for bit and eight of the nine fail the
bound, every error at k = 253 to 255 but for packet 6, whose wide groups
61 and 62 also miss k = 249 to 251 from their taps across the step. Lines from ``doppler.log`` of ``make
bench-verilator BENCH_RUNS=+test=doppler`` in that tree::

   case edges: 45426 samples, 7 packets, 17248 symbols, 7 packets judged against the sent data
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

The edges_three and edges_15157 cases test the four-tap continuation of
R2.0-12: four clean packets on a direct path and two echoes, at 10,500 and
15,157 Hz, with the residual carrier on candidates 2 and 3 and pilots at
81 to 105 a part, each judged with no error allowed. On the RTL and model
of the two-tap continuation (commit be4593a) with the cases written by
that model and this generator, three of the four fail, every error at k =
253 to 255. Lines from ``doppler.log`` of ``make bench-verilator
BENCH_RUNS=+test=doppler`` in that tree::

   case edges_three: 19646 samples, 3 packets, 7392 symbols, 3 packets judged against the sent data
   packet 0: 7 symbol errors of 2464 against the sent data, at most 0 (model 7)
   packet 1: 0 symbol errors of 2464 against the sent data, at most 0 (model 0)
   packet 2: 16 symbol errors of 2464 against the sent data, at most 0 (model 16)
   case edges_15157: 6761 samples, 1 packets, 2464 symbols, 1 packets judged against the sent data
   packet 0: 6 symbol errors of 2464 against the sent data, at most 0 (model 6)
   BENCH FAIL

The committed ``tests/cases`` are written by release 2.0's model
(``RTL_RELEASE`` is 2.0), and the RTL meets the bound on all four echo
packets in the doppler run.

Results
-------

.. list-table:: Runs in Verilator (``make bench-verilator``) and the simulator (``make bench``)
   :header-rows: 1

   * - run
     - Verilator
     - simulator
   * - workload
     - pass, 1.0 s
     - pass
   * - stalls
     - pass, 1.0 s
     - pass
   * - registers
     - pass, 0.2 s
     - pass
   * - resets
     - pass, 1.1 s
     - pass
   * - reset_cycles
     - pass, 0.2 s
     - pass
   * - passthrough
     - pass, 0.03 s
     - pass
   * - bist
     - pass, 0.6 s; fails on release 1.1 with the rearm case, passes with
       the sync fix (section "Disarm and rearm")
     - the same, 4.3 s with the sync fix
   * - levels
     - pass, 3.0 s
     - pass
   * - arming
     - pass, 0.6 s; fails on release 1.1 with the rearm cases, passes in
       9.8 s with the sync fix (section "Disarm and rearm")
     - the same, 12.0 s with the sync fix
   * - doppler
     - pass, 1.0 s
     - pass
   * - test_mode
     - pass, 0.7 s
     - pass, 1.6 s
   * - wide
     - pass, 1.7 s, ``FIGURE turnaround_cycles 53259``
     - pass, ``FIGURE turnaround_cycles 53258``

The other ten figures come from an earlier, quieter run. On the RTL of
commit cba226b, with the machine shared with other jobs, the twelve runs of
that time (levels and echoes still apart, no wide run) took 10.8 s together
in ``make bench-verilator`` and 19 s in ``make bench`` (build folder
build/verif/bench).

The levels and wide figures come from ``make bench-verilator`` and ``make
bench`` on commit 2398a25, with other jobs on the machine. The twelve runs
took 24 s together in Verilator (build not counted), within sign-off's 40 s,
and 36 s in the simulator with its compilations. In the simulator the last
symbol of the wide run's first packet comes one cycle earlier. Lines from
``build/bench/verilator/wide.log``::

   packet 0: turnaround 53259 cycles
   packet 1: turnaround 53258 cycles
   packet 2: turnaround 53258 cycles
   packet 3: turnaround 53258 cycles
   FIGURE turnaround_cycles 53259
   BENCH PASS

In the same run the workload run gives ``FIGURE turnaround_cycles 50966``.
Both runs decide one sample after the postamble peak, so the wide blocks
add 2,293 cycles to the processing of a packet.

Sign-off's view of the same commit (``signoff run
signoff/frangipani_drx.toml --only design,bench --out build/so_bench -j
1``, 60 s) passes 14 design items, among them "12 runs (at most 12)", and
16 bench items, and its report gives ``bench_turnaround_cycles`` 50,966,
``bench_min_turnaround_cycles`` 50,966 and ``bench_max_turnaround_cycles``
53,259.

The bist run once failed in the simulator only, with a ``STATUS`` read
during a packet that returned ``EXPONENTS``::

   ERROR 974180000 core 124703: BIST granted while STATUS is 0x07777776

The register watcher and the BIST requests each ran an AXI read at the same
time on the one master, and the simulator interleaved the two address
phases where Verilator did not. The master now lets one transaction hold its
signals at a time.

.. list-table:: Turnaround, postamble peak strobe to the last soft symbol
   :header-rows: 1

   * - ``ICI_STAGES``
     - worst packet (cycles)
   * - 1 (default)
     - 48,871
   * - 3
     - 48,899
   * - 4
     - 48,913

The sign-off mutation check, run as ``signoff run
signoff/frangipani_drx.toml --only mutants --out build/verif/mutants2 -j 4``
on the RTL of commit cba226b with the twelve runs of this document, catches
29 of the 30 mutants of its general draw and 18 of the 20 of its
control-logic draw (one of them by a hang), where it needs 26 and 14. One
more mutant of the control draw was proved equivalent and replaced. The run
took 479 s. A first run (build/verif/mutants), before the test_mode run
checked CH1, gave the same figures, and before the test_mode run existed
the check caught 28 and 17. After the second run only comments and one
message of the bench changed.

.. list-table:: Survivors of the earlier run
   :header-rows: 1

   * - mutant
     - draw
     - before
     - now
   * - ``u_seq.resamp_clock_en`` held at 1 at the gate's ``GATE`` pin
     - general
     - survived
     - survives; the workload run of ``make bench-gates`` fails on it
   * - ``u_chmem.ren_q[0]`` held at 1 at CH0's ``A_REN``
     - general
     - survived
     - caught by test_mode
   * - ``u_fft.count[0]`` set on entry to the coarse step
     - control
     - survived
     - survives, proved harmless below
   * - ``u_pilot.product_valid`` never reset
     - control
     - survived
     - survives, proved harmless below
   * - ``test_mode_i`` held at 0 in ``test_enable = test_mode_i | scan_en_i``
     - control
     - survived
     - caught by test_mode

The last of these was listed before as the sync history gate's test enable
held at 0. It sits at the top, in front of all five gates, so it leaves
every gate open in scan shift, where ``scan_en_i`` is high, and closes the
gates of idle units in test mode with ``scan_en_i`` low, which is the
capture cycle of a scan test.

Seven of the general draw and one of the control draw are caught only by the
corner tests:

.. list-table:: Mutants caught by the corner tests
   :header-rows: 1

   * - mutant
     - caught by
   * - ``u_pt.valid_west`` never reset
     - passthrough, valid held high through a fabric reset
   * - core reset synchronizer's test-mode select held off
     - resets, core pulse between two edges in test mode
   * - bit 4 of the sync window amplitude inverted
     - levels, the packet below its noise
   * - setup's wrap test ``index_q >= 3`` changed to ``>= 2``
     - doppler, block 6 of packet 54 at buffer index 2
   * - bit 2 of the head decision's negated product inverted
     - levels, the -66 dBFS packet
   * - one propagate term of the lane-0 prefix adder inverted
     - doppler, packet 55
   * - CH0's read enable held at 1
     - test_mode, CH0's word after a core pulse between the estimate's last
       read and the stream's first
   * - ``test_mode_i`` held at 0 in the gates' test enable (control draw)
     - test_mode, the packet fed in test mode

.. list-table:: Survivors
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_seq.resamp_clock_en`` held at 1 at the gate's ``GATE`` pin
       (general draw)
     - no port can show it. With its clock running while idle the
       resampler keeps every register: the loop steps only while filling or
       running, the pipelines shift in zeros that are already there, and
       ``done`` and the request bundle are zero from the third cycle after
       the block. The sign-off bench may not look at the gated clock, and
       the mutation run has no assertions. The bound checks see the clock
       run and the workload run of ``make bench-gates`` fails: "resampler
       clock running while the sequencer idles it"
   * - ``u_fft.count[0]`` set on entry to the coarse step (control draw)
     - proof below
   * - ``u_pilot.product_valid`` never reset (control draw)
     - proof below

``u_fft.count[0]`` set on entry to the coarse step. IDLE and HOLD are the
only states that take ``search_start``, and the count is zero in both: reset
clears it, STAGE and PASS hand over to FLUSH and DRAIN in the cycle in which
the count wraps from 255 to 0, and FLUSH at stage 9 and DRAIN at candidate 7
leave it there. The mutant therefore makes the count 1 in COARSE, and
COARSE sets it to 0 on ``coarse_done``, so the count differs in COARSE
alone. There ``issuing``, ``searching`` and ``transforming`` are low, so
every bank request bundle is zero, the null unit's clear is low and the
state moves on ``coarse_done`` alone. The other loads of the count (the tag
shift registers, ``butterfly`` and ``sample_index``, and through these the
phase, index, lane and butterfly registers) are delay lines, each used only
where the ``tag_valid`` bit of the same age is set (the null unit's
``valid`` and the transform's ``write_valid``, and the null unit's sums
change only on ``valid``). ``tag_valid`` shifts in zeros during COARSE, and
its first set bit comes from the first PASS cycle, where the count is 0 in
both designs. No request, energy, candidate or output differs.

``u_pilot.product_valid`` never reset. The designs can differ only after a
reset that meets ``product_valid`` at 1. Every other register of the head
pipeline still resets (``taken_valid`` and ``out_valid`` to 0, ``product_k``,
``product_data`` and the flags to 0), and ``advance`` resets to 1. At the
first edge of the chain clock after the reset (the next chain start,
or at once in test mode, where the gate is open) the stale bit moves to
``out_valid`` with k = 0, zero y, h and g and no last, end or final flag, and
``product_valid`` follows ``taken_valid`` again. That item is a pilot (k mod
4 = 0), so the output stage drops it. Its slope g is zero, so it adds to the
canceller's window the same zero term as an empty position, and
``stream_end`` needs ``out_end``. The item leaves the chain during the 523
cycles of the next estimate, in which nothing else enters and ``advance``
stays high because the output holds nothing, so it never shares a window
with a real item. No port differs.

From a random start the registers hold arbitrary values until the reset
pins have passed both synchronizers, two edges of each clock. The bench
therefore turns the design's assertions off at time zero and on again after
three fabric cycles, while both reset pins are still low. Without that, the
reset_cycles run failed at the first core edge on assertions that judged
the random state (for example ``drx_fdmem``: "FD0 port A requested by two
units").

.. list-table:: Symbol errors of the model against the sent data (of 2,464 a packet), as the cases give them
   :header-rows: 1

   * - case
     - release 1.2's model
     - release 2.0's model (the cases now)
   * - workload
     - 24, 26, 0
     - 18, 24, 0
   * - levels
     - 5, 1, 0, 186, 0, 13, 0, 14, 1,694
     - 5, 1, 0, 199, 0, 13, 0, 14, 1,688
   * - arming
     - 12, 1
     - 12, 1
   * - doppler
     - 17, 27, 191, 135, 26, 74, 171, 430, 213
     - 10, 21, 24, 87, 25, 24, 21, 22, 30

In release 1.2's model the 100-sample echo gives 191 errors (7.8%), although
the echo lies inside the 128-sample guard. The channel then turns by one
cycle every 6.4 subcarriers, more than half a cycle between neighbouring
pilots, which the linear interpolation between pilots does not follow, and
the tail fold leaves the echo's folded part turned (design review DR-18 and
R2.0-1). Release 2.0's model takes it to 24 errors. The channel that peaks
at k = 511 has deep nulls, which explains its errors. The -66 dBFS packet
has 20 dB of signal to noise, and the packet 6 dB below its noise is found
but not decoded (69% errors). Both are there for bit-exact comparison at
their corners, not for the error rate. The cases are written by release
2.0's model (``make cases``), since the RTL holds its fold and estimator.
The doppler case's ninth packet is the echo packet again at -6 dBFS, with
its preamble peak at buffer index 200, so that the tail's rows wrap from
row 508 to row 0 and the wide channel's narrowings reach their limits. A
mutant of the tail's row arithmetic (``tail_difference[13]`` held at 0)
survived the bench until it was added.

On release 2.0's RTL with the smaller estimator (commit 278867c),
sign-off's bench, coverage and mutant checks (``signoff run
signoff/frangipani_drx.toml --only bench,coverage,mutants -j 4``) give
99.4% of lines and 99.1% of branches and kill 29 of 30 general and 18 of 20
control mutants, by the design's own bench. Coverage leaves out, with the
reason in the sign-off configuration, the turn back's table entries for
index multiples of 4, since only pilots have them and pilots keep their
own value. The surviving mutants hold the resampler's clock enable at 1 (as
in release 1.2), leave ``drx_pilot``'s ``product_valid`` without a reset,
and hold ``drx_pilot``'s ``fd1_capture`` at 1, which reloads the read data
register in cycles where nothing reads it. That last survivor (design
review R2.0-8) passes ``make unit-chain`` in all nine runs, and differs
from the RTL only in the data of empty positions, so no test was added.
Its equivalence at the valid items is argued there and was not proved. The
first estimator (commit 8614c7e) gave 99.5%, 99.2%, 29 of 30 and 19 of 20, with a second
exclusion for its turned pilots' 17-bit limits, which the smaller
estimator no longer has.

The recorded sign-off run of release 2.0's layout r21-h, with the levels
and echoes cases joined and the wide run among the twelve, gives the same
scores: 99.4% of lines, 99.1% of branches, 29 of 30 and 18 of 20 mutants,
with the same three survivors, and its gatesim check passes on the
synthesized and the routed netlist (run record *Release 2.0 layout*).

On the mended RTL (commit 87644f4), ``signoff run
signoff/frangipani_drx.toml --only bench,coverage,mutants -j 4`` gives
99.1% of lines and 98.8% of branches and kills 28 of 30 general and 18 of
20 control mutants. The lines and branches left uncovered that are new
are the BIST unit's refusal decided in CLEAR (no run makes a request
refused right after a session), candidate 2 in the rotation start's table
(no block of the cases takes candidate 2), and the saturation of the
linear channel, which only the edge extrapolation can reach. Three
survivors are those above (the resampler's clock enable held at 1,
``product_valid`` without a reset, ``fd1_capture`` held at 1). The fourth
is new and has no test yet: the lookahead adder of the resampler's lane 0
with ``group_propagate[134]`` inverted in one generate term. No output of
the cases meets the carry pattern that it changes. It was not among the
survivors on release 2.0's first RTL, but whether the same mutant was
drawn then is not known, and a search for a packet that meets it with the
mutated adder was not made. It is a listed miss of the bench.

On the four-tap RTL, the recorded sign-off run of r35-j (tree of commit
bba31a2) gives 99.1% of lines and 98.5% of branches by the design's own
bench, and its mutants check catches 27 of 30 mutants and 18 of 20 in
control logic. The survivors are ``drx_pilot``'s ``fd1_capture`` held at
1 (R2.0-8) and ``product_valid`` without its reset, the canceller's
``advance`` condition held at 1 (the canceller's gate opens only on
``advance``, so it differs only in test mode), an inverted carry term of
the resampler's lane-0 adder and the resampler's clock enable held at 1,
and no test was added for them. The saturation of the prediction
coefficients and the recursion's early stop are reached only by the unit
test's forced solve phases, since the loaded system keeps every real
block positive definite.

Release 2.0's model (``Config(release="2.0")``, specification section
"Release 2.0: echoes late in the guard") is held by ``make model-echoes``,
which runs the doppler case's echo packet with its echo moved from 0 to 128
input samples at three compressions, and every packet of the cases alone,
in both releases' models. It fails if the packet at a = 2^-8 with its echo
at 100, 60, 80 or 120 samples has more than 24 errors in release 2.0, or if
a case packet gains more than 24 errors against release 1.2, and it runs
release 1.2 once to see it fail. The table below is its output on commit
3e83253. Run alone in release 2.0, every packet of the workload, arming,
doppler, wide, offsets and edges cases (edges, edges_7867, edges_20446, edges_three and edges_15157) has at most one error, except the
doppler case's four equal paths one sample apart (65 errors, 135 in release
1.2), whose channel has a null at subcarrier 511. The levels case's packet
at -66 dBFS gives 191 (186 in release 1.2) and the packet 6 dB below its
noise 1,678 (1,694).

.. list-table:: Symbol errors of the model against echo delay (of 2,464, packet seed 53, ``make model-echoes``)
   :header-rows: 1

   * - echo (input samples)
     - a = 0, 1.2
     - a = 0, 2.0
     - a = +2^-8, 1.2
     - a = +2^-8, 2.0
     - a = -2^-8, 1.2
     - a = -2^-8, 2.0
   * - 0
     - 0
     - 0
     - 12
     - 0
     - 14
     - 0
   * - 8
     - 1
     - 0
     - 7
     - 0
     - 11
     - 0
   * - 16
     - 2
     - 0
     - 13
     - 0
     - 15
     - 0
   * - 24
     - 3
     - 0
     - 23
     - 0
     - 24
     - 0
   * - 32
     - 3
     - 0
     - 32
     - 0
     - 28
     - 0
   * - 40
     - 0
     - 0
     - 53
     - 0
     - 37
     - 0
   * - 48
     - 1
     - 0
     - 44
     - 0
     - 54
     - 0
   * - 56
     - 2
     - 0
     - 46
     - 0
     - 47
     - 0
   * - 60
     - 0
     - 0
     - 74
     - 0
     - 70
     - 0
   * - 64
     - 1
     - 0
     - 74
     - 0
     - 73
     - 0
   * - 72
     - 9
     - 0
     - 94
     - 1
     - 90
     - 0
   * - 80
     - 19
     - 0
     - 171
     - 0
     - 153
     - 0
   * - 88
     - 18
     - 0
     - 157
     - 0
     - 134
     - 1
   * - 96
     - 31
     - 0
     - 148
     - 0
     - 137
     - 1
   * - 100
     - 40
     - 0
     - 191
     - 0
     - 153
     - 0
   * - 104
     - 70
     - 1
     - 180
     - 0
     - 175
     - 0
   * - 112
     - 131
     - 1
     - 253
     - 0
     - 190
     - 1
   * - 120
     - 114
     - 2
     - 430
     - 0
     - 334
     - 0
   * - 128
     - 381
     - 0
     - 310
     - 0
     - 270
     - 0

Held-out echo packets
---------------------

The switch's thresholds were chosen on the echo packets of seed 53, which
also judge the acceptance. ``make model-heldout`` therefore runs release
2.0's model on the held-out set of the specification (section "Held-out
echo packets"), which was written down before any run on it. Every packet runs alone with ``ICI_STAGES`` = 1
on four workers, one line a packet as it finishes. For each echo and
compression the target gives the mean and the worst errors over the 32
seeds and the number of seeds above 24, and it fails if a mean of release
2.0 exceeds 24. Release 1.2's model (``Config(release="1.2")``, its own fold
and linear estimator) runs on the same packets beside it. The target then
runs release 1.2 as the judged release on the first four seeds and expects
that to fail, which it does at 10 of the 12 points.

The table below is its output on commit ebe5440, made by ``make
model-heldout`` in about 2 minutes (768 packets and the 48 of the negative
run). The switch's thresholds are unchanged since the set was written down.
The block timing and rotation phase of design review R2.0-11 and the
band-edge continuation of R2.0-12 came later and were not chosen on these
packets.

.. list-table:: Symbol errors of the held-out echo packets (of 2,464, 32 seeds a point, ``make model-heldout``)
   :header-rows: 1

   * - echo (input samples)
     - a
     - release 2.0 mean
     - release 2.0 worst
     - release 2.0 seeds above 24
     - release 2.0 mean within 1%
     - release 1.2 mean
     - release 1.2 worst
   * - 60
     - 0
     - 0.0
     - 0
     - 0
     - yes
     - 0.8
     - 3
   * - 60
     - +2^-8
     - 0.0
     - 0
     - 0
     - yes
     - 66.6
     - 81
   * - 60
     - -2^-8
     - 0.0
     - 0
     - 0
     - yes
     - 61.8
     - 77
   * - 80
     - 0
     - 0.0
     - 0
     - 0
     - yes
     - 14.3
     - 27
   * - 80
     - +2^-8
     - 0.0
     - 0
     - 0
     - yes
     - 175.7
     - 198
   * - 80
     - -2^-8
     - 0.0
     - 0
     - 0
     - yes
     - 149.5
     - 173
   * - 100
     - 0
     - 0.0
     - 1
     - 0
     - yes
     - 35.4
     - 59
   * - 100
     - +2^-8
     - 0.1
     - 2
     - 0
     - yes
     - 189.5
     - 221
   * - 100
     - -2^-8
     - 0.1
     - 1
     - 0
     - yes
     - 156.7
     - 187
   * - 120
     - 0
     - 0.5
     - 2
     - 0
     - yes
     - 96.4
     - 113
   * - 120
     - +2^-8
     - 0.3
     - 2
     - 0
     - yes
     - 494.8
     - 533
   * - 120
     - -2^-8
     - 0.5
     - 2
     - 0
     - yes
     - 481.3
     - 613

Every mean of release 2.0 is within the bound, the largest 0.5 errors at
120 samples (worst 2). Release 1.2 misses at every point but the 60 and 80
sample echoes at a = 0. ``make model-heldout`` is part of ``make ci``.

Clock gates and test mode
-------------------------

The sequencer idles the sync, the resampler, the transform engine and the
chain by closing their clock gates, the sync's correlator clocks its
sample history only on the sample strobe, and the canceller stages are
clocked only while they hold or receive a valid item. Every one of the six
gates opens in test mode and in scan shift, where its test enable is
``test_mode_i`` or ``scan_en_i``. Sign-off accepts only a bench that stays
at the ports (its design check fails a hierarchical reference or a
``bind``), and its mutation run simulates a flattened copy of the RTL
without assertions. The gates are therefore checked in two ways: at the
ports by the ``test_mode`` run, and inside the design by checks that are
bound into the top outside sign-off.

With ``test_mode_i`` high the history clock runs at every core edge, so the
history holds each sample four times and the preamble no longer correlates.
The ``test_mode`` run feeds the first workload packet at the replay rate
with ``test_mode_i`` high and ``scan_en_i`` low, and 2,000 cycles after the
decision sample expects ``STATUS`` armed and not busy and ``PACKETS`` zero.
A gate that follows its enable in test mode lets the packet be found. A core
reset then clears the sync, and the same packet is fed in functional mode
and compared bit-exactly. The plusarg ``+shift`` adds the packet with
``scan_en_i`` high, with and without ``test_mode_i``. That variant is not in
the sign-off list, because the final netlist shifts its scan chains while
``scan_en_i`` is high. Shifting through the stitched chains at 40 ns is
covered by the scan check (layout and netlist checks, section "Scan
shift").

The run ends with the read enables of the channel banks. ``bist_rdata_o``
shows the read register of the selected bank, which keeps the word of the
bank's last read until its next read (interface specification, section
"BIST access"). In the first block of a packet the pilot estimator reads
word 255 of CH0 and of CH1 last, at the end of its estimate, and then only
writes the two banks until its stream starts. The run writes a pattern to
word 255 of each bank through BIST and reads it back, feeds the packet
again, gives a core pulse in test mode 28 cycles before the cycle in which
the packet's first soft symbol came in the functional pass, and then opens
BIST and selects each bank with no access. ``bist_rdata_o`` must show each
bank's pattern. A read enable held high makes every write pass through to
the bank's output, which then shows the last estimate written instead.
Sweeps of the pulse with ``+channel_gap=N`` (8 to 90 cycles before the first
symbol with CH0 alone, then 18 to 36 with both banks) put the gap at 24 to 31
cycles for CH0 and 25 to 30 for CH1. A change of the latency of the pilot
estimator or the chain moves the gap and fails the run until the distance is
measured again.

``make bench-gates`` builds the bench with ``tests/bench/clock_gate_checks.sv``
bound into the top and runs the twelve runs and ``test_mode`` with
``+shift``. The checks compare the gated clocks of the four units, of the
sync history and of the canceller stages with the units' own handshakes,
the stream and the test pins, and end the run with an error in these cases:

* a gated clock gives no rising edge in a core cycle for which
  ``test_mode_i`` or ``scan_en_i`` was high at both falling edges around it
* a unit's gated clock rises, outside resets, test mode and the three
  cycles after them, in a cycle in which the unit is not busy, was not busy
  in the five cycles before and does not become busy in the next
* the canceller clock rises in a cycle in which the chain clock does not
* the chain clock rises with ``advance`` high while the head's output item
  or an item inside the stages is valid, and the canceller clock does not
* the canceller clock rises, outside resets, test mode and the three cycles
  after them, between ``pilot_start`` and the head's first valid item while
  no item is inside the stages

.. list-table:: Busy units for the clock-gate checks
   :header-rows: 1

   * - unit
     - busy
   * - sync
     - while ``search`` is high
   * - resampler
     - from ``resamp_start`` to ``resamp_done``
   * - transform engine
     - from ``search_start`` to ``search_done`` and from ``fft_start`` to
       ``fft_done``
   * - chain
     - from ``pilot_start`` to ``pilot_done``, and while a started block has
       not given its ``block_end``

The five cycles cover the three cycles that an enable stays high after its
unit, the enable register itself and, for the chain, the registered count of
blocks in flight.

The items inside the canceller stages are counted by the checks, not taken
from the stages' ``busy`` outputs. Each chain edge with ``advance`` high
adds the head's ``out_valid`` and takes away the last stage's, and every
core reset, a pulse between two edges in test mode included, clears the
count. A count below zero is an error of its own.

``make bench-faults`` shows that each of these checks fails on a fault. It
writes a copy of the RTL with one hand-made change (``tests/bench/faults.py``)
for each entry, builds the bench with or without the bound checks, and
expects the named run to fail. It runs ``bench-gates`` first, so the same
runs are seen to pass without the fault.

.. list-table:: Faults of ``make bench-faults`` (on commit cba226b, build folder build/verif/bench)
   :header-rows: 1

   * - fault
     - bench
     - run
     - first error
   * - resampler gate's enable tied to 1 (as the surviving mutant)
     - with the bound checks
     - workload
     - resampler clock running while the sequencer idles it (at 172 ns)
   * - ``test_mode_i`` taken out of the gates' test enable (as the caught
       mutant)
     - sign-off bench
     - test_mode
     - test_mode_i 1 scan_en_i 0: ``STATUS`` 0x00000002 after a packet
   * - the same
     - with the bound checks
     - test_mode
     - resampler clock stopped with test_mode_i 1 and scan_en_i 0
   * - ``scan_en_i`` taken out of the gates' test enable
     - sign-off bench
     - test_mode with ``+shift``
     - test_mode_i 0 scan_en_i 1: ``STATUS`` 0x00000002 after a packet
   * - the same
     - with the bound checks
     - test_mode with ``+shift``
     - resampler clock stopped with test_mode_i 0 and scan_en_i 1
   * - history gate's test enable tied to 0
     - sign-off bench
     - test_mode
     - test_mode_i 1 scan_en_i 0: ``STATUS`` 0x00000002 after a packet
   * - CH0's read enable tied to 1
     - sign-off bench
     - test_mode
     - ``bist_rdata_o`` 0x0148fe9600000000 for CH0, its last read
       0x5a0fc3a50ff096e1
   * - CH1's read enable tied to 1
     - sign-off bench
     - test_mode
     - ``bist_rdata_o`` 0x012dfe9500000000 for CH1, its last read
       0x3c96a55ae1870ff0

Without a fault the same build passes all thirteen runs of ``make
bench-gates``. A ``STATUS`` of 0x00000002 is busy and no longer armed: the
packet was found.

.. list-table:: Faults of the canceller gate (on commit 6a61296, with the bound checks)
   :header-rows: 1

   * - fault
     - run
     - first error
   * - enable tied to 1 (``cancel_gate_open``)
     - workload
     - canceller clock pulsed without the chain clock (at 148 ns)
   * - enable ``chain_clock_en`` alone (``cancel_gate_chain_only``)
     - workload
     - canceller clock running while the chain estimates (at 342,314 ns)
   * - the stages' ``busy`` replaced by the head's ``out_valid``
       (``cancel_gate_head_only``)
     - workload
     - canceller clock stopped with 11 items in the stages and 0 at the head
       (at 354,680 ns)
   * - test enable tied to 0 (``cancel_test_enable_off``)
     - test_mode
     - canceller clock stopped with test_mode_i 1 and scan_en_i 0 (at 555 ns)

With the head's ``out_valid`` bound to 0 in a copy of the checks, the
workload run reports the estimate error and then an item leaving the
stages that was not counted in.

Release 1.1 gates
-----------------

``make bench-gates`` also binds ``tests/bench/bank_gate_checks.sv`` and
``tests/bench/group_gate_checks.sv``, and runs the own BIST bench
(``make bench-bist-gate``, ``tests/bench/bist_gate_tb.sv``) first. For each
release 1.1 gate:

* the gated clock rises in every core cycle of test mode and scan shift
  (the 13 BIST and bank gates, the nine BIST request set gates and the 15
  register group gates)
* the BIST clock pulses only within six cycles of ``en_q``, and a bank's read
  data clock exactly one cycle after a read of that port at the macro
* the gated BIST registers and the read data registers equal copies on the
  free clock, and the request registers equal their requests
* a group gate's enable equals the group's old load condition, and its
  registers do not change across an edge with no load
* every memory enable is low beside each change of BIST_EN

The own BIST bench drives the top's ports for the cases that the locked
bench does not make: a request after 3,000 idle cycles, ``bist_rdata_o``
at n + 5, m + 5 and m + 6 (zero at m + 6), and a request refused in its
last cycle, whose flag must clear.

It also races arming against a BIST request. ``CTRL.ARM`` is written while
``bist_en_i`` rises 0 to 24 core cycles after the write starts, so that the
arm reaches the sequencer in each cycle of the request, of the grant and of
the cycles after it. Thirty cycles later ``STATUS`` must show either armed
or BIST, never both, and over the 25 offsets both outcomes must occur
(2 of 25 offsets are granted). This case answers the mutant that drops
``state == GRANT`` from ``bist_active``, which survived the locked bench:
in the grant cycle the sequencer then arms while BIST takes the banks. The
fault ``bist_active_grant_dropped`` of ``make bench-faults`` is that mutant,
and the bench fails on it (``STATUS 0x00000005`` at offset 1).

The bist run of the locked bench makes the same race after its own checks
(section "Disarm and rearm"), so the GRANT mutant no longer depends on the
extra bench, and ``make bench-faults`` also runs
``bist_active_grant_dropped`` against the bist run.

Sign-off runs this bench as an extra bench (``[[extra_bench]]`` in
``signoff/frangipani_drx.setup.toml``), so that it counts for coverage and
mutants, but not at a release, where only the locked bench counts. The
gate checks that ``make bench-bist-gate`` binds into the top reach into the
units by hierarchical names, which sign-off's mutant runs do not keep, so
the extra bench runs without them and judges at the ports alone.

The sign-off mutation check on commit 885c78a (``signoff run
signoff/frangipani_drx.toml --only mutants -j 2``, 902 s) catches 29 of the
30 mutants of its general draw and 18 of the 20 of its control draw with the
extra bench, and 28 and 18 with the locked bench alone, which is what binds
at a release. The GRANT mutant is the one that only the extra bench
catches. The survivors are those of release 1.0 above: the resampler gate's
enable held at 1, which ``make bench-gates`` catches, and the two control
mutants argued harmless above (``u_fft.count[0]`` set on entry to the coarse
step, ``u_pilot.product_valid`` never reset).

In release 1.2 the arming race also runs in the main bench's ``bist`` run
(section "Disarm and rearm"). A partial sign-off run on the release 1.2
RTL and bench (``--only bench,gatesim,mutants,coverage -j 4``, commit
2da8961, 41 minutes) passed every bench run at RTL (16 items) and on the
routed netlist of r13-a (24 items), with 99.37% of lines and 99.03% of
branches, and caught 29 of the 30 mutants of the general draw and 18 of the
20 of the control draw. The GRANT mutant is caught by the main bench
(``test=bist,seed=11``), so the score that binds at a release is 29 of 30
again. The survivors are the three above.

``tests/bench/faults.py`` holds 26 hand-made faults, and
``make bench-faults`` runs them as 30 entries, because
``test_mode_dropped``, ``scan_en_dropped``, ``bist_gate_no_data_last`` and
``bist_active_grant_dropped`` are each run on two benches. Among the
faults is one for each kind of release 1.1 check: the BIST enable without
its pipeline flags or its ``data_last``, without ``en_q``, closed at IDLE or
tied open, each test enable of the release 1.1 gates tied low, a strip
enable a cycle early, a BIST read left out of the FD read count, the FD
request registers on the gated clock, the coarse search's start dropped
from its enable, and the register file's read data back on the free clock.
The four faults of the canceller gate are given in the section Clock gates
and test mode. On commit cb025c1 each of the 24 entries of that commit
failed its run, and every run passed without a fault.
``bist_active_grant_dropped`` failed the own BIST bench by hand and in the
whole of ``make bench-faults`` on commit 885c78a (run record *Sign-off*,
section Release 1.1, r12-a).

Disarm and rearm
----------------

The interface specification (section "Requests that meet") requires that a
preamble already found is discarded when ``ARM`` is cleared while the core
searches, so that it is neither paired nor counted as a miss after ``ARM``
is set again. The arming and bist runs check this after their own part.
Each rearm case starts from a core reset, with ``ARM`` kept in the register
file.

.. list-table:: Disarm and rearm cases
   :header-rows: 1

   * - run and task
     - stimulus
     - checks
   * - arming, ``rearm_then_packet``
     - segments of the rearming case: samples up to 8 past the preamble
       peak, the first 380 samples (noise) at ``THRESHOLD`` 1, and 5,760
       samples, so that the held preamble's window covers the next preamble
       peak; the samples stop for 100 cycles, ``ARM`` is cleared and set
       again, and the whole packet follows
     - the packet bit-exact with its registers, ``PACKETS`` 1, ``MISSES`` 0
       and ``IRQ_STATUS.MISS`` clear
   * - bist, ``rearm_then_packet``
     - the first segment, with a granted BIST session between the disarm
       and the arm
     - the same
   * - arming, ``disarm_at_pairing``
     - packet 0 of the workload, with ``ARM`` cleared d core cycles after
       the strobe of the decision sample, for d = 3, 6 and 9 to 51
     - up to d = 49 the core is idle, and 100 cycles after a new arm it is
       armed, not busy and has sent no symbol; at d = 50 and 51 the packet
       is bit-exact and counted, and the core is idle after it
   * - arming, ``disarm_at_expiry``
     - a candidate of packet 0 whose postamble is replaced by zeros, with
       ``ARM`` cleared so that the sync clock's last open edge decides its
       miss
     - ``MISSES`` at most 1 and unchanged 200 cycles later,
       ``IRQ_STATUS.MISS`` clear after W1C
   * - bist, ``arm_against_bist``
     - ``bist_en_i`` raised 0 to 24 core cycles into a write of ``ARM``
     - ``STATUS`` shows armed or BIST, never both, and both occur

The samples stop before each disarm, as they do at the service spacing, so
that no sample with ``search`` low is in flight when the sync clock stops.
In the rearming case the model runs each segment from its reset state and
drops its candidates at the disarm, which gives the packet's expected
symbols after the held samples.

The pairing is made 50 core cycles after the cycle in which
``smp_valid_i`` carries the decision sample: one cycle in the sample
register and 49 in the sync, as the sync unit's timing table gives.
``disarm_at_pairing`` starts the ``CTRL`` write in the core cycle before a
rising edge of ``clk_fabric``, so that the transfer is taken at that edge
and the register changes at the next fabric edge, two core cycles later.
The core then sees ``ARM`` clear from cycle s + d, with s the decision
sample's cycle. Where the fabric phase does not fit d, the decision sample
waits one more core cycle. Every offset starts from a core reset with the
same samples, so the pairing falls on cycle s + 50 each time, and d = 50 is
the meeting of the pairing with the ARM clear. The outcome changes from
dropped at d = 49 to processed at d = 50 on both RTLs, which confirms that
count at the ports.

On the release 1.1 RTL both runs fail in Verilator and in the simulator,
and with the sync fix applied to a copy of the RTL both pass in both, with
every other run still passing in Verilator.

.. list-table:: Disarm and rearm results
   :header-rows: 1

   * - case
     - release 1.1
     - with the sync fix
   * - preamble held over a rearm
     - fails, one MISS
     - passes
   * - noise peaks held over a rearm
     - fails, two MISSes
     - passes
   * - preamble held for the nominal distance
     - fails, a spliced packet (354 errors in Verilator, 2,458 in the
       simulator)
     - passes
   * - preamble held over a BIST session
     - fails, one MISS
     - passes
   * - ``disarm_at_pairing``
     - fails at d = 3 to 45 (a stale packet after the arm), passes at 46
       to 51
     - passes at every offset
   * - ``disarm_at_expiry``
     - fails, ``MISSES`` 21 and then 225
     - passes, ``MISSES`` 0
   * - ``arm_against_bist``
     - passes, 2 of 25 offsets granted
     - passes, 2 of 25 offsets granted

Lines from the release 1.1 runs::

   ERROR 1782241000 core 228141: preamble held over a rearm: MISSES: register 0x024 reads 0x00000001, 0x00000000 expected
   ERROR 2278335000 core 291645: noise peaks held over a rearm: MISSES: register 0x024 reads 0x00000002, 0x00000000 expected
   ERROR 2757816000 core 353023: packet 1 block 6 symbol 0: re 44 im -1 exp 6 last 0, expected re 142 im -124 exp 7 last 0
   offsets with errors: 3 6 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45
   MISSES 21 after the disarm, 225 200 cycles later
   ERROR 1985947000 core 254217: preamble held over a BIST session: MISSES: register 0x024 reads 0x00000001, 0x00000000 expected

The spliced packet pairs the held preamble with the next preamble at a
distance of exactly 5,760 samples, so its first six blocks decode the held
copy of the same data and only block 6 differs. At d = 46 to 49 the sync
clock stays open long enough in release 1.1 for the pairing to end while
the sequencer is idle, so only the earlier offsets leave a stale pair.

The cases add about 1.3 million core cycles to the arming run, most of
them in the 45 pairings of ``disarm_at_pairing``. The twelve runs took
15.2 s together in ``make bench-verilator`` before the cases and 24.3 s
with them on the fixed RTL (arming 9.8 s).

Not covered
-----------

Scan shift is not exercised by the sign-off bench. Test mode is used with
``scan_en_i`` low and the functional clocks, for the reset pulses of the
resets and test_mode runs and for the packet of the test_mode run.
``scan_en_i`` rises only in the ``+shift`` variant, on the RTL, which has no
scan chains, so the shift clock of 25 MHz is not simulated either. The
interface specification states that test mode bypasses the reset
synchronizers and opens the clock gates, but its table of modes lists only
functional and scan shift, so this combination is taken from the port and
reset sections. A clock-gate enable held on cannot be seen at the ports at
all, because the idle unit's registers keep their values with the clock
running. Only the bound checks of ``make bench-gates`` see it, and neither
sign-off nor continuous integration runs them. A read enable held high is
tested for the channel banks, not for the packet buffer's banks. The
test_mode run has not yet been run on the synthesized or the final netlist.
The simulator's runs start from unknown values rather than random ones,
because a random start is a tool option. A W1C in the exact cycle of an
event is approached by clearing the bit while refused BIST requests keep
coming, not placed on the cycle. ``soft_valid_o`` not depending on ``soft_ready_i`` in the same
cycle is not checked. The disarm and rearm cases run at RTL only, not yet on the
synthesized or the routed netlist, and ``disarm_at_pairing`` leaves out the
offsets 1, 2, 4, 5, 7 and 8, which fall on the same sample hops as 3, 6 and
9. The expected symbols follow the unit models, so
``make cases`` must be run again whenever a unit model changes. Release
2.0's RTL meets the bound of the echo packets in the doppler run, and
release 1.2's fails it. The resampler's unit testbench passes when its
vector folder is empty, so a missing ``make`` step before it would go
unseen.

The held-out echo packets run on the model alone. The RTL matches the model
bit-exactly on the cases, but no held-out packet has been run on the bench,
and the set covers the echo packet's channel only, at one noise level.
