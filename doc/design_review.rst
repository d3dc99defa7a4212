FRANGIPANI-DRX design review
============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan and the
requirements alone. Each finding below is a failing case that was worked
through the plan. The fix is in the specification and the RTL, and the last
column names the test or run of this repository that covers it. Bench runs
are the plusargs of ``frangipani_drx_tb`` (see the verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Step 1.25 with lane 0 at t = 0.25: lane 0 shifts by 2 while lane 1
       (t + 1.25) shifts by 3, so one select for two 8-sample windows puts
       lane 1 one sample off in about half the cycles.
     - serious
     - One 10-sample window aligned to lane 0. Lane 1 takes its taps at
       offset 1 or 2 from the carry of frac(t) + frac(step).
     - ``make resamp-lanes`` (both lanes bit-exact over start phases at
       a = +-2^-7), assertion ``shift_applied`` in ``drx_resamp_loop``
   * - DR-2
     - A peak is known only when the next correlation value exists, one
       sample (12,800 cycles) later. A detector that waits two samples
       reaches about 62,000 cycles.
     - serious
     - First local maximum above the threshold, decided on the next sample.
       Turnaround counted from the peak sample's strobe.
     - bench ``workload`` (48,871 cycles), ``make bench-stages`` at 1 and 4
       stages
   * - DR-3
     - Rounding 16 bits straight to a 4-bit copy zeroes every sample under
       2,048 LSB, so a sweep at 1,000 LSB is never found.
     - serious
     - Shift by the running energy before rounding to 4 bits.
     - bench ``levels`` (-6, -30 and -50 dBFS), ``make unit-sync``
   * - DR-4
     - Three stages each reading Y and the channel every cycle need three
       ports on FD1 and on each single-port channel bank.
     - serious
     - The chain head is the only reader. Y, channel and slope travel with
       each subcarrier.
     - one-owner assertions in ``drx_fdmem`` and ``drx_chmem`` in every
       bench run, ``make bench-stages`` at 4 stages
   * - DR-5
     - With a skid buffer only, symbol k = 1 leaves before k = 511 is
       decided, so the exponent cannot come from the block's largest value.
     - serious
     - Exponent from the mean channel power, known before the chain starts.
       Values beyond 10 bits saturate and are counted.
     - bench ``doppler`` (block peaking at k = 511 with its saturation
       count), ``make unit-chain``
   * - DR-6
     - A 30-sample echo of the preamble is paired as the postamble, and a
       missed postamble pairs with the next preamble.
     - serious
     - Postamble accepted only 5,714 to 5,806 samples after its preamble,
       crossings between ignored, a miss counted at the window's end.
     - bench ``levels`` (the echo and missing-postamble packets), ``make
       unit-sync``
   * - DR-7
     - A reset of one domain that falls just before the other domain's edge
       reaches the other's registers during setup.
     - serious
     - Each synchronizer samples its pin as data, so a domain's reset
       asserts and releases on its own edges. The core shadows its
       configuration at capture start.
     - bench ``resets`` and ``reset_cycles``, ``make unit-fabric``; the
       four-state run and the sign-off timing of the reset arcs are not
       run yet
   * - DR-8
     - A fabric reset during a burst clears words and credits, and a word
       sent in the first cycle after release is dropped, so the link
       stalls.
     - serious
     - Endpoints reset their credit counters with ``rst_fabric_n`` and hold
       off for three fabric cycles after it rises.
     - bench ``passthrough``, ``make unit-fabric``
   * - DR-9
     - ``bist_en_i`` rising during capture loses samples and returns BIST
       data to the datapath.
     - serious
     - BIST granted only while the sequencer is idle and disarmed, with MEN
       low around each change of BIST_EN. Other requests are refused and
       flagged.
     - bench ``bist``, assertions in ``drx_bist``, ``drx_fdmem`` and
       ``drx_chmem``
   * - DR-10
     - A drop check fed along the whole TopMetal1 straps never shows the
       case of feeds at the SoC's TopMetal2 crossings.
     - minor
     - Power sources at the assumed TopMetal2 crossings. The 3% stays the
       block's own.
     - sign-off drop check with those sources (ir, passed in the recorded
       sign-off run, ``runs/signoff.csv``)
   * - DR-11
     - About 256 of the 384 read bits run horizontally up to 1.2 mm in the
       middle band, on the layers of the pass-through.
     - minor
     - The middle band's horizontal tracks are budgeted for the read bus,
       pass-through, write data and BIST together.
     - global-route congestion map of every run (``make grt``); the read
       bus and pass-through were not where the overflow was. It came from a
       gcell column half covered by CH0 and FD0 and was removed by the
       routing gap beside the transform banks (run record Global-route
       overflow at the channel pair, grt-27 with no overflow)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-12
     - At a = 2^-7 the carrier's own Doppler shift leaves 187.5 Hz (12
       subcarriers) with a 24 kHz carrier, which eight sub-bin candidates
       cannot cover.
     - serious
     - ``CARRIER`` register. The rotator removes fc (92,160 - D) / 92,160 Hz
       before the residual search.
     - bench ``doppler`` (10,500 Hz at a = +-2^-7), ``make unit-fft``
   * - DR-13
     - After one missed preamble, with packets 2,000 samples apart, every
       postamble is taken as a preamble and every later packet is lost.
     - serious
     - Up to four preamble candidates, each with its own postamble window.
     - bench ``arming``, ``make unit-sync``
   * - DR-14
     - An echo of the postamble 40 samples late becomes the next preamble,
       and the real packet 2,000 samples later is lost.
     - serious
     - Crossings ignored for 130 samples after an accepted postamble,
       dropped samples counted.
     - bench ``levels`` (the postamble echo 40 samples late), ``make
       unit-sync``
   * - DR-15
     - A pass-through word or credit sent in the first fabric cycle after
       reset is lost while the block's synchronizer still holds its stage.
     - serious
     - Both endpoints hold valid and credit low for three fabric cycles
       after ``rst_fabric_n`` rises (interface specification).
     - bench ``passthrough``, ``make unit-fabric``
   * - DR-16
     - Without folding the zero-padding tail, an echo 100 samples late
       loses a sixth of its symbol and fills the nulls.
     - serious
     - The resampler continues for 102 outputs through the guard and adds
       them onto the block's first outputs.
     - ``make unit-resamp``, bench ``doppler`` (100-sample echo)
   * - DR-17
     - Subcarrier 511's neighbours 0 to 2 and subcarrier 1's neighbours 510
       and 511 are never in a stage's window.
     - serious
     - The chain head sends 3 x ``ICI_STAGES`` wrapped subcarriers before
       and after the block and their outputs are dropped.
     - ``make unit-chain`` at 1, 3 and 4 stages

Found during verification
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-18
     - A 100-sample echo at a = 2^-8 gives 191 symbol errors of 2,464 in the
       model. The channel turns by more than half a cycle between
       neighbouring pilots, which linear interpolation does not follow.
     - moderate
     - Open in release 1.2. Release 2.0's RTL has a switched estimator and
       a two-pass tail fold (specification, section "Release 2.0: echoes
       late in the guard"), and rows R2.0-1 to R2.0-7 review that plan. It
       has no layout yet.
     - bench ``doppler`` (the RTL matches the model; the error rate is the
       model's); ``make model-echoes`` on release 2.0's model
   * - DR-19
     - At a = -2^-7 the peak distance is 5,805.35 samples, and two integer
       peaks can lie 5,806 apart, past the window's end of 5,805.
     - moderate
     - Window widened by one sample on each side to 5,714 to 5,806.
     - bench ``doppler`` (a = -2^-7 found), ``make unit-sync``

Release 1.1 plan
----------------

The plan of release 1.1 (power and area recovery at the same clocks,
outline and budgets) was read against the requirements and the released
design before work on it began, looking for faults at mode changes, at
limits and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1.1-1
     - The pass-through stages gated while ``pt_valid_i`` is low. The
       interface specification has ``pt_data_o`` in cycle n + 2 carry
       ``pt_data_i`` of cycle n whether or not valid is high, and the bench
       checks that every fabric cycle, so a gated stage that holds the last
       valid word fails. The saving would be at most about 0.5 mW.
     - serious
     - ``u_pt`` is not gated and stays on ``clk_fabric``.
     - bench ``passthrough`` unchanged and passing
   * - R1.1-2
     - A BIST gate that is open only while a request is in flight never
       opens, because ``en_q``, which starts the request, is behind it.
       Closed at IDLE, it also stops the read pipeline before
       ``bist_rdata_o`` is zero at m + 6, and it leaves a refusal flag set,
       so ``ev_bist_refused`` toggles every cycle.
     - serious
     - The port registers stay on the free clock. The gate is enabled by
       ``en_q``, a state other than IDLE, ``refused_q`` and each read
       pipeline flag, the last of which (``data_last``) holds it open until
       ``bist_rdata_o`` is zero.
     - ``make bench-gates`` (``bank_gate_checks``: shadow registers on the
       free clock, the gated clock in test mode, zero at m + 6), ``make
       bench-bist-gate`` (request after 3,000 idle cycles, ``bist_rdata_o``
       at n + 5, m + 5 and m + 6, a request refused in its last cycle),
       faults ``bist_gate_no_pipeline``, ``bist_gate_no_data_last``,
       ``bist_gate_no_request``, ``bist_gate_idle_closed``,
       ``bist_gate_open`` and ``bist_test_enable_off``
   * - R1.1-3
     - A bank's whole register strip gated on "bank accessed": the request
       registers end an access by loading zero in the next cycle, so gated
       they stay high, FD0 rewrites a stale word while the transform engine
       writes it through port B, and the memory enables are high when BIST
       starts. The read register loads two edges after the request, so the
       same enable is a cycle early. A gated strip beside a free macro clock
       also adds hold cells at the SRAM pins.
     - serious
     - Only the read data registers are gated, one gate a bank port, from a
       flop beside them that holds the port's read at the macro (functional,
       or BIST while BIST_EN is high) one cycle later. The request registers
       and the macros stay on the free clock.
     - ``make bench-gates`` (``bank_gate_checks``: clock pulses exactly one
       cycle after each read, read data equal to a free-clock copy after the
       first read, request registers equal to their requests, every memory
       enable low beside each BIST_EN change), every bench run bit-exact in
       ``make bench-verilator``, faults ``pb_data_enable_early``,
       ``fd_data_bist_read_missing``, ``ch_data_gate_open``,
       ``fd_requests_gated`` and ``pb_test_enable_off``
   * - R1.1-4
     - New gate stages raise ``clk_core``'s insertion delay and the fabric
       root follows, but the SoC built its tree to the release 1.0 means
       (2.070 and 2.055 ns slow, 0.883 and 0.887 ns fast, ``clk_core`` and
       ``clk_fabric``), with SoC-side hold margins of +0.015 and +0.023 ns
       on the ``bist_*`` and ``pt_*`` inputs at the fast corner. A check
       that measures from the model's own insertion delay passes any shift.
     - serious
     - Both roots are trimmed on the routed layout to the release 1.0 means
       within 10 ps at both corners (``flow/clock_trim.tcl``). The Liberty
       views state each clock's mean, and the integration check compares it
       with the release 1.0 figures.
     - ``make check-integration`` against the release 1.0 means, ``make
       check-integration-negative`` (``clk_core`` shifted by 20 ps in the
       fast view, a view without the mean, a missing target)
   * - R1.1-5
     - The kit's density deck also holds TopMetal2 minimums, and the block
       leaves TopMetal2 to the SoC, so density in the sign-off configuration
       can never pass, and fill on TopMetal2 would break the SoC grid and
       the TopMetal2 checks.
     - serious
     - Metal fill on Metal1 to TopMetal1 only (``flow/fill.json``). Density
       runs in its own configuration, and the TopMetal2 figures go to the SoC
       in the integration notes. The main configuration keeps density off.
     - sign-off ``drc`` with ``signoff/frangipani_drx_density.toml`` and
       ``signoff/frangipani_drx_extra.toml``, each with its own output
       folder (run record *Density and the kit's extra rules*)

Release 1.1 control logic
-------------------------

The control logic of release 1.1 (registers, sequencer, sync control,
output queue, BIST and pass-through) was read against the interface
specification and the unit notes before release 1.2, looking for behavior
at the ports and registers that differs from the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1.2-1
     - ARM is cleared while the core searches, with a preamble (or a noise
       peak above the threshold) held as a candidate. The sync drops its
       candidates only when a sample with ``search`` low reaches its
       pairing stage, eight clocked edges after that sample, but the
       sequencer stops the sync clock three edges after the disarm and
       samples are at least four cycles apart, so the candidate survives the
       next arm. About 4,750 samples later it ends as a MISS, or a peak in
       its window (the next packet's preamble) is paired with it and a
       spliced packet is processed while the real one is lost. A disarm
       during the fit or the scale lets the stale pair finish after the next
       arm. A candidate whose window ends on the last open edge leaves
       ``miss`` high with the clock stopped, so ``MISSES`` counts every
       cycle.
     - serious
     - On every edge of the sync clock with ``search`` low, the sync drops
       its candidates, its fill and found waits, its ``miss`` pulse, the
       ``search`` flags of the samples in flight, a peak that waits for its
       deciding sample and the scale divider's busy flag, and ``found`` is
       given only with ``search`` high. Release 1.2 makes it in metal only,
       from 13 spare multiplexers and 2 spare buffers of release 1.1.
     - bench ``arming``: ``rearm_then_packet`` on segments 0 to 2 of the
       ``rearming`` case (preamble held, preamble held for the nominal
       distance, noise peaks at threshold 1), ``disarm_at_pairing`` at
       offsets 3, 6 and 9 to 51, ``disarm_at_expiry``; bench ``bist``:
       ``rearm_then_packet`` with a BIST session between disarm and arm;
       ``make unit-seq`` (the sync stand-in holds its candidate while its
       clock is stopped, and a disarm with a candidate held); ``make
       unit-sync`` (disarm cases under a gated clock)
   * - R1.2-2
     - A pairing in the same core cycle as the ARM clear is processed, and
       the interface specification gives no outcome for that meeting.
     - minor
     - The outcome is stated in the interface specification: the packet is
       processed and counted, and the core is idle after it. The fix of
       R1.2-1 keeps it, because ``search`` falls only at the next edge.
     - bench ``arming``: ``disarm_at_pairing`` at offsets 49 (dropped), 50
       (the same cycle, processed bit-exact, then idle) and 51
   * - R1.2-3
     - ``STATUS.BUSY`` stays high for the arm cycle after a packet's end,
       and ``CANDIDATES`` and ``EXPONENTS`` mix two packets while ``BUSY``
       is set. Neither is stated.
     - minor
     - Both stated in the interface specification. No RTL change.
     - none beyond the existing register checks of every bench run
   * - R1.2-4
     - A disarm during a pair's fit or scale drops the pair but not the
       130-sample guard that it started, and the guard does not count
       while the clock is stopped. Correlation peaks in up to the first 130
       samples after the next arm are neither paired nor held.
     - minor
     - No RTL change. Only a sweep that began at least 125 samples before
       the arm can peak inside the guard, and the core ignores samples
       while disarmed, so no preamble that arrives while armed is lost. The
       outcome is stated in the interface specification.
     - ``make unit-sync``: after a disarm 25 cycles into the scale (124
       samples of guard left), a preamble whose peak comes 118 samples
       after the arm is not paired and its postamble ends as a miss, and
       one whose peak comes 128 samples after it is paired. The case
       checks that both pair when a disarm clears the guard, so the first
       is held off by the guard and not by the threshold.

Release 2.0 plan
----------------

The plan of release 2.0 (specification, section "Release 2.0: echoes late in
the guard") was read against the stream timing, the banks' owners and the
sequencer before any RTL, with the model of both releases at hand. Rows
without an RTL test yet name the check that the RTL must add.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R2.0-1
     - The resampler folds the tail before the rotator, so the folded part
       of an echo keeps 512 phi cycles of rotation (0.61 cycle on the
       doppler case's echo packet). No pilot estimator then meets the
       acceptance: a channel fitted to all 480 known subcarriers still gives
       89 errors at an echo of 120 samples.
     - serious
     - The two-pass fold: the tail is turned by the coarse step's phase of
       sample 512 before the search and corrected to the winner's after it.
     - ``make model-echoes`` (release 2.0 passes, release 1.2 fails); the
       RTL must add unit cases of the fold passes in ``make unit-fft``
   * - R2.0-2
     - Folding after the search, on outputs 0 to 511 alone, changes the
       winning candidate in 78 of 553 blocks and misses the acceptance (25
       errors at an echo of 80, 31 at 120).
     - serious
     - Rejected for the two-pass fold, whose winner equals that of a fold
       with each candidate's own turn in every block.
     - ``make model-echoes``
   * - R2.0-3
     - The fold must keep the tail until after the search, but FD0 is full,
       FD1 belongs to the previous block's chain until ``fd1_free``, and the
       channel banks hold the previous block's channel.
     - serious
     - The tail goes to the packet buffer, over the first 102 samples of the
       preamble sweep, which no block reads. The resampler becomes a
       writer of the packet buffer while capture is stopped, and it must
       not write in a cycle in which it reads a row.
     - ``drx_pbuf``'s assertions ``no_collision`` (no bank read and written
       in one cycle) and ``tail_while_capture``; ``make unit-resamp`` checks
       every sample of the buffer against a copy after each block
   * - R2.0-4
     - The estimator shares the chain head's multipliers and FD1 port B. A
       stream still in the head's output pipeline, or a transform that
       starts before ``fd1_free``, would meet the estimate on them.
     - moderate
     - The estimate of block b + 1 starts only after ``done`` of block b,
       and the transform only after ``fd1_free``, as in release 1.2. The
       estimate loads its operands and products into the head's registers,
       which after ``done`` carry only empty positions, and reads only the
       nulls on port B.
     - the memory modules' assertion (one requester a bank port), and the
       bench's ``stalls`` run with ``soft_ready_i`` low at the block's end;
       ``make unit-chain`` with ready stalled at block ends
   * - R2.0-5
     - The acceptance is met without margin (24 errors at echoes 100 and
       60), other seeds of the same channel give up to 31, and the switch's
       thresholds were chosen on the same packets that judge them.
     - moderate
     - Closed by R2.0-11's mends of the block timing and the rotation
       phase and R2.0-12's band-edge continuation, which changed no
       threshold of the switch. The seed that the specification names
       gives 0, 0, 0 and 0 errors at echoes of 100, 60, 80 and 120
       samples, and the held-out packets of R2.0-9 give means of at most
       0.5 at every point (worst 2).
     - ``make model-echoes``; ``make model-heldout``, which passes
   * - R2.0-6
     - The estimator's first RTL adds 89,426 um2 to the chain head
       (synthesized alone), against 40,000 planned. Release 2.0 would then
       place at about 73% of the frozen core, above the floorplan check's
       72%.
     - serious
     - The datapath was reworked to one accumulator pair, the head's
       operand and product registers and port A alone for the pilots, so
       the increase is 45,051 um2 (201,789 um2 synthesized alone). With
       the fold, release 2.0 adds about 55,000 um2 against about 52,600
       left below 72%, so a placement had to show that the flow routes at
       that utilization. Synthesis of the whole RTL adds 54,606 um2, and
       the placement on the frozen core is at 70.2% by the floorplan
       check. Its global route ends one gcell over the Metal2 and Metal4
       reserve at the south-west corner of FD1's second bank, with free
       tracks left, and detailed routing ends with no violation (run
       record *Release 2.0 layout*). The 72% rule stands unchanged.
     - ``make synth-pilot``, ``make check-floorplan`` and the routed
       layout r21-h
   * - R2.0-7
     - A wide block's turnaround was unmeasured. The workload run is the
       only one that measures turnaround, and its blocks take the linear
       channel. From the passes measured on the RTL, a packet of seven wide
       blocks would take about 55,000 cycles against the 60,000 allowed.
     - moderate
     - Bench run ``+test=wide`` on the ``wide`` case, four sustained echo
       packets whose 28 blocks all take the wide channel, fed as in the
       workload run. The worst packet takes 57,678 cycles, 6,324 more than
       the workload run's 51,354 (``make bench-verilator``, commit
       5d112a5, with the four-tap continuation's measure and solve
       phases).
     - bench ``wide``, one of sign-off's twelve runs since the echoes case
       joined the levels case, so ``bench_max_turnaround_cycles`` is the
       worst of the workload and wide runs
   * - R2.0-8
     - The fd1_capture survivor. Sign-off's mutant with ``drx_pilot``'s
       ``fd1_capture`` held at 1 passes every bench run and ``make
       unit-chain``. It reloads ``fd1_q`` and ``sign_a`` in every cycle,
       but each cycle that reads them (measure cycles 5 to 260, the linear
       pass's pilot loads, wide beats 1 and 11) follows a capture of the
       unchanged design, with the same read data and ``capture_index``.
       The other reloads reach only the operand and product registers in
       cycles whose sums are cleared (measure cycles 0 to 6), multiplied by
       a zeroed operand (measure cycle 261 on), or never read (the linear
       pass), and the head's outputs during the estimate, which carry
       empty positions.
     - minor
     - None in the RTL. The change differs at ``out_y``, ``out_h``,
       ``out_g`` and ``out_d`` of empty positions alone, whose content the
       chain's description leaves stale, so no test of valid items can
       fail on it. An induction proof of a miter of the two designs was
       undecided after 25 minutes and is not claimed.
     - ``make unit-chain CHAIN_RTL="<copy> rtl/drx_ici.sv rtl/drx_out.sv"``
       passes all nine runs on the mutant (no failing lines); a
       side-by-side run of both designs at 1 and 3 stages found no
       difference at any port except the data of empty positions
   * - R2.0-9
     - The switch's thresholds were judged on the same packets they were
       chosen on (seed 53 with its echo at 100, 60, 80 and 120 samples), so
       the 24, 24, 21 and 22 errors there say little of other packets of
       the channel.
     - moderate
     - A held-out set, written into the specification before any run:
       seeds 2001 to 2032 at echoes of 60, 80, 100 and 120 samples and a =
       0 and +-2^-8, with the thresholds fixed, and spent if they change.
       At a = 2^-8 release 2.0's model gives means of 28.0, 19.2, 26.5 and
       23.0 errors (worst 39, 23, 35 and 31) at 60, 80, 100 and 120
       samples, so the bound is missed at 60 and 100 and R2.0-5 stays
       open. At a = 0 no packet has an error, and at a = -2^-8 every mean
       is within (at most 21.9). Release 1.2's model gives 66.6, 175.7,
       189.5 and 494.8 at a = 2^-8.
     - ``make model-heldout`` (sees release 1.2 fail; release 2.0 passes
       since R2.0-11)
   * - R2.0-10
     - Release 2.0's layout draws 40.684 mW at the workload against the
       40 mW allowed (37.865 mW in release 1.2). The resampler's clock
       gate is open through both fold passes, where only its loop streams
       the tail, and the chain's gate through the estimator's measure pass,
       where the canceller and the output stage do nothing.
     - serious
     - Open at 40.483 mW (r35-j). The canceller stages now have a clock
       gate of their own (``u_cg_cancel``), open only while an item passes
       through them: 11,109 enabled cycles of the 230,644 of the workload
       run against the chain gate's 33,600 (``make bench-enables``), and
       the canceller draws 0.900 mW less than on r32-h. Output port
       drivers with 2 ns of slack or more keep their size through the
       repair after the clock tree. A gate of its own for the resampler's
       setup, lanes and write registers (2,666 registers), closed through
       the folds, is estimated at -0.30 mW and not built.
     - sign-off's power goal on the recorded runs of r21-h, r32-h (41.052
       mW) and r35-j
   * - R2.0-11
     - Three causes of symbol errors on clean Doppler packets. The rotator
       started every block at phase zero, so a carrier rotation that the
       step removes turned the channel between blocks and the estimator
       took it for time variation (up to 2 abs(H) of slope). The blocks
       were timed from P1, which a carrier shift f moves f / 31.25 samples
       early and compression 127.5 (1 - u) samples late. The linear
       channel of k = 253 to 255 took pilots 63 and 64 across the phase
       step between +4 and -4 kHz that a fractional timing offset makes.
     - serious
     - The rotation's phase runs on by the step times 614.4 outputs a
       block, and blocks start at P1 + f_d / 31.25 - 127.5 + (256.5 + 768
       b) u. The estimate of k = 253 to 255 is R2.0-12's.
     - bench ``doppler`` with the ``offsets`` case (six clean packets,
       no error allowed, 6 to 69 errors each before the mends);
       ``make unit-fft`` over three blocks of a packet, ``make
       unit-resamp`` with a coarse step, ``make unit-chain``
   * - R2.0-12
     - k = 253 to 255 of clean two-path packets are decided wrong in every
       block. The linear channel extrapolated them from pilots 62 and 63,
       three quarters of a pilot spacing past pilot 63, which misses a
       channel that turns fast (an echo 60 input samples late turns it
       0.375 cycle a pilot), and the wide channel's taps for groups 60 to
       66 took pilots on both sides of the phase step between +4 and -4
       kHz, which each path with a fractional delay makes by its own
       fraction.
     - serious
     - Both channels take the pilots in frequency order and continue
       them past either end by a four-tap linear prediction from A and the
       lag sums of lags 1 to 4 (specification, section Band edge), which
       follows up to four paths at any speed of turn. The first mend, a
       two-tap prediction, left clean channels of three paths wrong at k =
       253 to 255 (55 errors in 15 of 300 packets with two echoes, 12 of
       them with no other error, ``model/edge_study.py --paths three``).
       With four taps k = 253 to 255 have 2, 4 and 2 errors on that set
       and 30, 30 and 25 on 300 packets with three echoes, within the
       range of the other data subcarriers from k = 237 to 275 (0 to 11
       and 5 to 57). A channel of more than four strong paths is continued
       as its best four-path fit.
     - bench ``doppler`` with the ``edges``, ``edges_7867`` and
       ``edges_20446`` cases (nine clean two-path packets) and the
       ``edges_three`` and ``edges_15157`` cases (four clean three-path
       packets), all with no error allowed; ``make unit-chain``; ``make
       model-echoes`` and ``make model-heldout``
   * - R2.0-13
     - The mutants check builds its bench on the RTL as its own reader
       takes it, and its run of ``reset_cycles`` with no mutant on fails on
       the band-edge RTL: ``soft_valid_o`` is high during the first core
       reset, which meets random flop states with both reset pins low from
       power-up. The same run passes in the bench check and in ``make
       bench-verilator``. The reset synchronizer is sampled as data, so
       its output starts at whatever its two flops held. A likely cause,
       not confirmed, is that both start at 0 in that build, so the
       internal reset never falls, and a flop with an edge-triggered reset
       behind a closed clock gate keeps its start value, where silicon
       resets it by level.
     - moderate
     - Not seen since. On the RTL of r35-j (commit 5d112a5) the check's
       own run of ``reset_cycles`` passes, and it catches 27 of 30
       mutants and 18 of 20 in control logic. The cause of the failure on
       r32-h was not confirmed. Five mutants survive: ``u_out.advance``
       held at 1 as the load condition inside ``drx_ici`` (the canceller's
       gate now opens only on ``advance``, so the condition differs only
       in test mode), an inverted carry term of the resampler's lane-0
       adder, ``u_seq.resamp_clock_en`` held at 1 (a clock gate left
       open), ``drx_pilot``'s ``fd1_capture`` held at 1 (R2.0-8) and
       ``drx_pilot``'s ``product_valid`` without its reset. No test was
       added for them.
     - sign-off's mutants check on r32-h and on the recorded run of r35-j
