FRANGIPANI-DRX verification
===========================

The top-level testbench ``frangipani_drx_tb`` drives ``frangipani_drx``
(instance ``dut``) at every port and compares what comes out with the
whole-chain reference model. It is written from the specification and the
interface specification, not from the RTL. Every run compares each soft
symbol (real, imaginary, exponent and last flag) bit-exactly with the model,
reads ``DIST``, ``SCALE``, ``CANDIDATES`` and ``EXPONENTS`` after each
packet, and checks the counters and ``IRQ_STATUS`` at the end of its stream.
A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` after its
errors.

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
multiplied by exp(j 2 pi fc (tau - n) / 10 kHz). Noise, the level in dBFS,
sweep echoes, a missing sweep and leading and trailing noise are options of
each packet, and the samples are rounded and saturated to 16 bits. Every
packet is drawn from its own seed.

The receiver model keeps the packet buffer and the capture state around the
unit models. A sample is written at the write pointer only while capture is
on, every sample goes to the sync, capture stops on ``found`` and starts
again after a given number of further samples, which stand for the samples
that arrive while the packet is processed. For each packet it gives the soft
symbols, the register values and the counters, and it counts the symbols
whose signs differ from the transmitted data.

``make cases`` (``python3 model/gen_cases.py``) writes three files a case
into ``tests/cases``, and the bench reads them with ``$readmemh``.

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
       errors, peak buffer indices, write pointer)
   * - ``NAME.sym.hex``
     - one soft symbol a line as {last, exp[3:0], re[9:0], im[9:0]}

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
     - 4
     - -6, -30 and -50 dBFS, small compression, then -66 dBFS with a second
       path that fades in, where some head products Y conj(H) sum to within
       a few units of zero
   * - ``echoes``
     - 6
     - a 30-sample echo on both sweeps, a packet without postamble, a good
       packet, a postamble echo 40 samples late, a good packet, and a packet
       6 dB below its noise (-24 dBFS) whose postamble peak passes the
       threshold by less than 16 units of the window amplitude
   * - ``arming``
     - 3
     - packets 2,000 samples apart, capture armed in the middle of the first
       (in its fourth block)
   * - ``doppler``
     - 5
     - carrier 10,500 Hz with a = +2^-7 and -2^-7, a 100-sample echo with
       a = 2^-8, a channel of four equal paths that peaks at k = 511, and
       a = -0.002974 (D = 92,430); all with a compression rate of 2 x 10^-8
       per sample and ``RATE`` set to match it within a block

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
   * - echoes (40)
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
the workload run the following samples come at the service spacing of
12,800 cycles until the packet's last soft symbol has been taken. In the
other runs the decision sample follows at the replay rate and the feeder
then waits for the last soft symbol. The replay rate resumes 16 cycles after
that symbol. Samples fed between the decision sample and the last symbol
are the expected ``DROPS``. The gap between packets is noise, so how many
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
       then requests every 600 to 1,000 core cycles during capture and in
       every block of every packet, each with a write to every bank; the
       packets stay bit-exact and ``BIST_REFUSED`` is set
     - DR-9
   * - ``+test=levels``
     - levels
     - each packet found with the model's ``DIST`` and symbols, including
       head decisions on products that sum to about zero
     - DR-3
   * - ``+test=echoes``
     - echoes
     - five packets found, one miss, nothing sent for the packet without a
       postamble, the packet below its noise found on the threshold's edge
     - DR-6
   * - ``+test=arming``
     - arming
     - ``ARM`` written at sample 3,088 (the fourth block of the first packet);
       the first packet is lost as a miss and the other two are found
     - DR-6
   * - ``+test=doppler``
     - doppler
     - compression at both ends of the range with the carrier's own Doppler
       shift, the tail fold, saturated symbols at k = 511 with their count,
       a block window that wraps at the buffer's end, and the loop's fraction
       carries
     - DR-5

``make bench-stages`` runs the workload at ``ICI_STAGES`` = 1 and 4. It
writes the workload case for that stage count into ``build/bench`` and
builds a copy of the top whose parameter default is changed there, so that
the bench itself sets no parameter. It answers DR-2 for the ends of the
stage range, and DR-4 through the RTL's assertion of one owner per bank
port per cycle.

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
     - pass, 0.6 s
     - pass
   * - levels
     - pass, 0.8 s
     - pass
   * - echoes
     - pass, 1.2 s
     - pass
   * - arming
     - pass, 0.6 s
     - pass
   * - doppler
     - pass, 1.0 s
     - pass

The eleven runs take about 7.6 s together in Verilator and 13 s in the
simulator.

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

The sign-off mutation check (``signoff run signoff/frangipani_drx.toml
--only mutants``) catches 28 of the 30 mutants of its general draw and 17 of
the 20 of its control-logic draw, where it needs 26 and 14. Six of the
general draw are caught only by the corner tests above:

.. list-table:: Mutants caught by the corner tests
   :header-rows: 1

   * - mutant
     - caught by
   * - ``u_pt.valid_west`` never reset
     - passthrough, valid held high through a fabric reset
   * - core reset synchronizer's test-mode select held off
     - resets, core pulse between two edges in test mode
   * - bit 4 of the sync window amplitude inverted
     - echoes, the packet below its noise
   * - setup's wrap test ``index_q >= 3`` changed to ``>= 2``
     - doppler, block 6 of packet 54 at buffer index 2
   * - bit 2 of the head decision's negated product inverted
     - levels, the -66 dBFS packet
   * - one propagate term of the lane-0 prefix adder inverted
     - doppler, packet 55

.. list-table:: Survivors
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_seq.resamp_clock_en`` held at 1 (general draw)
     - the gate is open from the preparation cycle to three cycles after
       the block, and outside that time the resampler's registers keep their
       values with the clock running, so an open gate changes no port
   * - ``u_chmem.ren_q[0]`` held at 1 (general draw)
     - CH0 then writes through to its output, but the pilot estimator reads
       the output only at its own read latency, and BIST uses the BIST pins
   * - ``u_fft.count[0]`` set on entry to the coarse step (control draw)
     - the count enters the coarse step at zero and is set to zero again
       before the first pass, and what it drives there (the read tags) is
       flushed before any tag is valid
   * - ``u_pilot.product_valid`` never reset (control draw)
     - ``advance`` resets to 1 and ``taken_valid`` to 0, so the first edge of
       any reset clears it. A test-mode pulse between edges keeps it, but
       the stale item is a pilot at k = 0 with zero data, which the output
       stage drops
   * - sync history gate's test enable held at 0 (control draw)
     - outside test mode the gate follows the sample strobe either way. In
       test mode the open gate shifts the history on every clock instead of
       every sample, but the sync's behaviour in test mode is not a
       requirement and the bench feeds no samples there

From a random start the registers hold arbitrary values until the reset
pins have passed both synchronizers, two edges of each clock. The bench
therefore turns the design's assertions off at time zero and on again after
three fabric cycles, while both reset pins are still low. Without that, the
reset_cycles run failed at the first core edge on assertions that judged
the random state (for example ``drx_fdmem``: "FD0 port A requested by two
units").

.. list-table:: Symbol errors of the model against the sent data (of 2,464 a packet)
   :header-rows: 1

   * - case
     - errors by packet
   * - workload
     - 24, 26, 0
   * - levels
     - 5, 1, 0, 186
   * - echoes
     - 0, 13, 0, 14, 1,694
   * - arming
     - 12, 1
   * - doppler
     - 17, 27, 191, 135, 26

The 100-sample echo gives 191 errors (7.8%), although the echo lies inside
the 128-sample guard. The same echo gives 46 errors with no compression
and none at 60 samples. The channel then turns by one cycle every 6.4
subcarriers, more than half a cycle between neighbouring pilots, which the
linear interpolation between pilots does not follow. The channel that peaks
at k = 511 has deep nulls, which explains its errors. The -66 dBFS packet
has 20 dB of signal to noise, and the packet 6 dB below its noise is found
but not decoded (69% errors). Both are there for bit-exact comparison at
their corners, not for the error rate.

Not covered
-----------

Scan shift is not exercised by the bench. Test mode is used only with
``scan_en_i`` low and the functional clocks, for the reset pulses of the
resets run. The interface specification states that test mode bypasses the
reset synchronizers, but its table of modes lists only functional and scan
shift, so this combination is taken from the port and reset sections. Three
kinds of change cannot be seen at the ports in functional operation: a
clock-gate enable held on, a clock gate's test enable held off, and a read
enable of a single-port bank held on where the bank's output is only used
at the read latency. The bench does not force them into view (see the
survivors above). The simulator's
runs start from unknown values rather than random ones, because a random
start is a tool option. A W1C in the exact cycle of an event is approached
by clearing the bit while refused BIST requests keep coming, not placed on
the cycle. ``soft_valid_o`` not depending on ``soft_ready_i`` in the same
cycle is not checked. The expected symbols follow the unit models, so
``make cases`` must be run again whenever a unit model changes.
