Sequencer and memories
======================

The sequencer ``drx_seq`` runs the packet and block schedule of the core. It
starts and stops capture, starts every step of every block through
one-cycle pulses, checks the bank interlocks with the units' own handshakes,
opens and closes the clock gates of the idled units, and keeps the counters,
event toggles and last-packet results that the register file reads. The
memory modules ``drx_fdmem`` and ``drx_chmem`` hold the frequency-domain
banks (FD0, FD1) and the channel banks (CH0, CH1). They merge the request
bundles of their requesters, register them beside the banks and register the
read data again. The sequencer and both memory modules run on ``clk_core``
with the core reset, and only the read data registers of the memory modules
are on gated clocks.

Packet states
-------------

.. list-table::
   :header-rows: 1

   * - state
     - ``capture``, ``search``
     - ``count_drops``
     - leaves to
   * - idle
     - 0
     - 0
     - arm, when ``cfg_arm`` is set and ``bist_request`` and ``bist_active``
       are low
   * - arm
     - 0
     - 1 after a packet, else 0
     - capture, after one cycle
   * - capture
     - 1
     - 0
     - process on ``found``, idle when ``cfg_arm`` is clear
   * - process
     - 0
     - 1
     - arm if ``cfg_arm`` is set, else idle, when ``block_end`` of block 6
       arrives

The arm cycle opens the sync's clock gate one cycle before ``search`` rises
and copies ``cfg_threshold``, ``cfg_carrier`` and ``cfg_rate`` into the
shadow registers (``threshold``, ``carrier``, ``rate``). They hold until the
next arm cycle, so a write to the registers or a fabric reset during a packet
does not change it. On ``found`` the sequencer latches ``pre_pos``, ``dist``
and ``scale`` from the sync. These values feed the resampler and the
transform engine for the whole packet and are also the ``DIST`` and
``SCALE`` status.

A sample that the packet buffer registers while ``count_drops`` is high is
dropped and counted. This covers the arm cycle that follows a packet, so no
sample between two packets is lost without being counted. From idle the arm
cycle counts nothing.

Clearing ``cfg_arm`` during capture returns to idle at once and discards a
preamble that the sync may hold. Clearing it during processing lets the
packet finish.

Block schedule
--------------

Processing runs two loops side by side. The front loop first has the
transform engine form the packet's coarse step (``coarse_start``, ending on
``coarse_done`` 72 cycles later), because the resampler times every block
from it, and then takes each block b = 0 to 6 through the resampler and the
transform engine. The chain loop starts the pilot estimator on each
transformed block, so the chain works on block b while the front loop
resamples, folds and searches block b + 1.

.. list-table:: Front loop, per block
   :header-rows: 1

   * - step
     - waits for
     - pulse
     - ends on
   * - resample
     - ``fft_done`` of block b - 1 (FD0 free), for block 0 ``coarse_done``
     - ``resamp_start`` with ``resamp_block`` = b
     - ``resamp_done``
   * - fold 1
     - ``resamp_done``
     - ``fold_start``
     - ``fold_done``
   * - search
     - ``fold_done`` of fold 1
     - ``search_start``
     - ``search_done``, with ``cand`` latched into ``last_cands``
   * - fold 2
     - ``search_done``
     - ``fold_start`` with ``fold_second``
     - ``fold_done``
   * - transform
     - ``fold_done`` of fold 2 and ``fd1_free`` of block b - 1 (FD1 free)
     - ``fft_start``
     - ``fft_done``

.. list-table:: Chain loop, per block
   :header-rows: 1

   * - step
     - waits for
     - pulse
     - ends on
   * - pilot and chain
     - ``fft_done`` of block b and ``done`` of block b - 1
     - ``pilot_start`` with ``pilot_first`` (b = 0) and ``pilot_final``
       (b = 6), held until the next start
     - ``done``, with ``block_exp`` latched into ``last_exps``
   * - output
     - none
     - none
     - ``block_end`` from ``drx_out``

Each step is preceded by one preparation cycle in which the unit's clock gate
opens. The start pulse follows in the next cycle. In both fold passes the
transform engine asks the resampler for the tail stream itself, so the
resampler's gate is opened with the engine's and stays open until the pass
ends. Per block the front loop takes about 405 cycles for the resample, 116
for each fold, 2,177 for the search and 2,387 for the transform, against
379, 2,221 and 2,387 in release 1.2, and the packet's coarse step adds 74
cycles once. On the top bench's workload case a packet takes 50,997 cycles
from its postamble peak to its last soft symbol, against 48,871 in release
1.2.

Interlocks
----------

The sequencer keeps two flags. ``fd1_is_free`` is set when processing begins
and by ``fd1_free``, and is cleared when ``fft_start`` is given.
``fd1_is_full`` is set by ``fft_done`` and cleared when ``pilot_start`` is
given. The transform of block b + 1 waits in its own state until
``fd1_is_free`` is set, and the chain loop starts only from its idle state,
which it reaches on ``done``. No cycle count of any unit is assumed, so a
slow chain only delays the next transform. The resampler of block b + 1 is
started after ``fft_done`` of block b, because the transform uses FD0 until
its ninth stage.

Capture is low before ``resamp_start`` of block 0 and stays low until the
last soft symbol of block 6 has been taken. The packet buffer therefore never
takes a port sample while the resampler reads it or writes a tail into it.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - gate
     - units
     - enable high
   * - ``u_cg_sync``
     - ``drx_sync``
     - arm and capture
   * - ``u_cg_resamp``
     - ``drx_resamp``
     - preparation cycles, resampling and both fold passes
   * - ``u_cg_fft``
     - ``drx_fft``
     - preparation cycles, the coarse step, fold passes, search and transform
   * - ``u_cg_chain``
     - ``drx_pilot``, ``drx_out``
     - preparation cycle, pilot running, or a started block whose
       ``block_end`` has not arrived
   * - ``u_cg_cancel``
     - every ``drx_ici`` stage
     - ``chain_clock_en`` and ``advance`` high, and a stage's input item or
       an item of its delay line valid

The first four enables are registers in ``drx_seq``. Each is high in the
cycle before its unit's start pulse (or before ``search`` rises). After the unit
finishes, the enable stays high three more cycles, so a registered done
pulse and the unit's request bundle return to zero before its clock stops.
The transform engine's gate also closes while a searched block waits for
FD1. The enable of ``u_cg_cancel`` is formed in the top from
``chain_clock_en``, ``advance`` and the stages' ``busy`` outputs, so the
stages stop while the pilot estimator works (specification, section Clock
gating of register groups). In test mode and scan shift every gate is open
(test enable = ``test_mode_i`` or ``scan_en_i``).

On the top bench's workload case (``make bench-enables``) the chain gate is
open on 33,600 of the 230,644 core cycles (1,600 a block) and the canceller
gate on 11,109 (529 a block, the 518 items of the stream and the eleven
cycles in which the last one leaves the stage).

The banks' read data registers and the BIST unit have gates of their own,
each enabled from flops beside it. A gate's clock arrives about 1.3 ns before
its flops' clock after clock-tree synthesis, so an enable from another unit's
logic would fail setup.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable high
   * - ``u_pbuf.g_data[j].u_cg_data``
     - ``rd_data`` of PB j
     - cycle after a read of PB j
   * - ``u_fdmem.g_data[p].u_cg_data``
     - ``rdata_q`` of FD port p (FD0 A, FD0 B, FD1 A, FD1 B)
     - cycle after a read on port p
   * - ``u_chmem.g_data[b].u_cg_data``
     - ``rdata_q`` of CH b
     - cycle after a read of CH b
   * - ``u_bist.u_cg_bist``
     - every register of ``drx_bist`` except the port registers
     - ``en_q``, a state other than IDLE, ``refused_q``, or one of the read
       pipeline flags ``bank_en_q``, ``bank_open_q``, ``data_open`` and
       ``data_last``

A read counts when the macro's own multiplexer sees it, that is the
functional ``men`` and ``ren`` while BIST_EN is low and the BIST ``men`` and
``ren`` while it is high. The flop that holds it for the gate loads every
cycle. The request registers (``men_q``, ``wen_q``, ``ren_q``, address and
data) stay on ``clk_core``, because they end an access by loading zero in
the next cycle.

The port registers of ``drx_bist`` stay on ``clk_core``, because ``en_q``
starts a request. Its gate opens in the cycle after ``bist_en_i`` rises and
closes after cycle m + 5 of a session, once ``bist_rdata_o`` has returned to
zero. The request copies beside the banks then keep their last values, which
no bank uses while BIST_EN is low.

Register groups of the sequencer
--------------------------------

Four register groups of the sequencer are clocked through gates of their own
inside ``drx_seq``. Each gate is enabled exactly in the cycles in which its
group loads, and its registers take their next value on every edge of the
gated clock.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - bits
     - enable high
   * - ``u_cg_shadow``
     - ``threshold``, ``carrier``, ``rate``
     - 48
     - arm cycle
   * - ``u_cg_measure``
     - ``packet_pre_pos``, ``packet_dist``, ``packet_scale``
     - 60
     - ``found`` in capture
   * - ``g_count[0]`` to ``g_count[3]``
     - ``cnt_packets``, ``cnt_misses``, ``cnt_drops``, ``cnt_sats``
     - 4 x 16
     - the counter's event

A counter adds its event to its count rather than selecting the sum, so a
counter holds while test mode opens its gate. The shadow and measurement
registers follow their inputs in test mode and take their values again at
the next arm cycle and ``found``.

Status and events
-----------------

.. list-table::
   :header-rows: 1

   * - output
     - source
   * - ``st_armed``
     - the ``capture`` register
   * - ``st_busy``
     - the ``count_drops`` register
   * - ``st_block``
     - block in the front loop
   * - ``cnt_packets``, ``ev_packet``
     - ``block_end`` of block 6
   * - ``cnt_misses``, ``ev_miss``
     - ``miss`` of the sync
   * - ``cnt_drops``, ``ev_drop``
     - ``dropped`` of the packet buffer
   * - ``cnt_sats``, ``ev_sat``
     - ``saturated`` of ``drx_out``
   * - ``ev_bist_refused``
     - ``bist_refused`` of ``drx_bist``

The counters are 16 bits wide and wrap. Each counter counts every event. The
fabric samples the toggles only on ``clk_fabric`` edges, so a toggle changes
at most once in two core cycles. An event that arrives in the cycle after a
change is held and given in the next cycle, and further events meanwhile are
merged into that one change.

BIST grant
----------

``bist_allow`` is high while the sequencer is idle and ``cfg_arm`` is low. It
is decoded from the state register and ``cfg_arm`` without a further
register, so that a grant and the start of capture can never happen in the
same cycle. The sequencer does not leave idle while ``bist_request`` or
``bist_active`` is high. In idle every requester bundle is zero, so the
functional memory enables are low around each change of BIST_EN.

BIST unit
---------

``drx_bist`` registers the BIST port once on ``clk_core`` and grants the
banks from a state machine on its gated clock. The cycles below are those of
the interface specification, section BIST access, with t the first cycle of
``bist_en_i`` high and m the first cycle in which it is low again.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - outputs high
     - leaves to
   * - IDLE
     - up to t + 1
     - none
     - ASK when ``en_q`` is high
   * - ASK
     - t + 2
     - ``bist_request``
     - IDLE when ``en_q`` is low, else GRANT or REFUSED by ``bist_allow``
   * - GRANT
     - t + 3
     - ``bist_active``
     - RAISE
   * - RAISE
     - t + 4
     - ``bist_active``, ``bank_en``
     - ON
   * - ON
     - t + 5 to m + 1
     - ``bist_active``, ``bank_en``, ``bank_open`` while ``en_q`` is high
     - LOWER when ``en_q`` is low
   * - LOWER
     - m + 2
     - ``bist_active``
     - CLEAR
   * - CLEAR
     - m + 3
     - ``bist_active``, and ``bist_request`` while ``early_request`` is set
     - IDLE when ``en_q`` is low, else ASK or a decision as in ASK
   * - REFUSED
     - t + 3 until ``en_q`` is low
     - ``bist_refused`` in its first cycle
     - IDLE when ``en_q`` is low

``bank_en`` is registered into BIST_EN at every bank, so BIST_EN is high
from t + 5 to m + 2. ``bank_open`` passes ``bist_men_i`` to the memory
enable register of the selected bank.

A new request can start one cycle after ``bist_en_i`` falls, while the
session still winds down. CLEAR therefore looks at ``en_q`` as well. The
flag ``early_request`` is registered from LOWER with ``en_q`` high. When it
is set in CLEAR, ``bist_en_i`` was low for one cycle only (t = m + 1), and
CLEAR decides the request in t + 2 as ASK would, with ``bist_request`` high.
When it is clear and ``en_q`` is high, ``bist_en_i`` was low for two cycles
and CLEAR goes to ASK, which decides in t + 2. After three or more low
cycles the request starts from IDLE. Every request thus keeps the timeline
from its own cycle t. After one low cycle ``bist_active`` stays high from
the old session into the new one, and BIST_EN is low in m + 3 to m + 5.
``refused_q`` is set on every entry to REFUSED, from ASK or from CLEAR.

Memory modules
--------------

Each bank port has a set of requesters. A requester drives ``men``, ``wen``,
``addr`` and ``wdata`` from its own registers and drives zero while it does
not own the port. The module ORs the bundles, registers the result beside the
bank and drives the macro from that register with the bit mask all ones.
Read enable is ``men`` and not ``wen``. The read data of every port is
registered beside the bank on every cycle and broadcast to all requesters of
that port.

.. list-table:: Bank ports
   :header-rows: 1

   * - bank port
     - requesters (``drx_fdmem`` or ``drx_chmem`` ports)
   * - FD0 A
     - ``resamp_a_*``, ``fft_fd0_a_*``
   * - FD0 B
     - ``resamp_b_*``, ``fft_fd0_b_*``
   * - FD1 A
     - ``fft_fd1_a_*``, ``pilot_a_*``
   * - FD1 B
     - ``fft_fd1_b_*``, ``pilot_b_*`` (the pilot estimator's reads before ``fd1_free``)
   * - CH0, CH1
     - ``ch0_*``, ``ch1_*`` from ``drx_pilot``

.. list-table:: Latency
   :header-rows: 1

   * - cycle
     - event
   * - n
     - the requester drives the bundle
   * - n + 1
     - the merged request is at the macro pins
   * - n + 2
     - the macro output carries the word (raw data for ``drx_bist``)
   * - n + 3
     - the registered word reaches the requesters

A write requested in cycle n is seen by a read requested in cycle n + 1. The
read register is clocked only in cycle n + 2 of a read (see Clock gates). A
load multiplexer instead of the gate would sit after the macro access time,
which is the slowest path of the module. The macro changes its output only
on a read, so the register holds the word of the port's last read, and zero
after the core reset until the port's first read.

Both modules carry assertions:

* at most one requester drives ``men`` on a bank port in any cycle (one owner
  per bank port per cycle)
* while one requester drives ``men``, the other requester's bundle is all
  zero, since it would corrupt the merged request
* no functional ``men`` reaches a bank while its BIST_EN is high
* the functional and the BIST ``men`` are low in the cycles before and after
  every change of BIST_EN

The checks start two cycles after the core reset is released. They stay off
while the reset itself is still unknown, before the synchronizer has settled.

The BIST pins of every bank come straight from a request register set of that
bank's own in ``drx_bist`` (an FD bank's two ports share one set), which the
layout places in the bank's register strip. BIST reads
return through the same read registers as functional reads, which the top
hands to ``drx_bist`` in the order FD0 A, FD0 B, FD1 A, FD1 B (and CH0,
CH1), lowest first.

Top level
---------

``frangipani_drx`` contains only instances and wiring. Both resets pass
through their own ``rst_sync`` (``u_rst_core``, ``u_rst_fabric``), and
``core_in_reset`` is the inverted core reset. The canceller stages are
``gen_ici[i].u_ici`` for i = 0 to ``ICI_STAGES`` - 1. Stage i reads stream
position i and writes position i + 1, and ``drx_out`` reads the last
position and the last stage's soft value. ``scan_in_i`` is unread and
``scan_out_o`` is tied low, because the chains are stitched in the layout.
The sync's ``dist`` port is an escaped name, since ``dist`` is a keyword of
SystemVerilog.

Ports
-----

.. list-table:: ``drx_seq``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``cfg_arm``, ``cfg_threshold``, ``cfg_carrier``, ``cfg_rate``
     - in
     - from ``drx_regs``
   * - ``threshold``, ``carrier``, ``rate``
     - out
     - shadowed configuration
   * - ``capture``, ``count_drops``, ``dropped``
     - out, out, in
     - packet buffer control
   * - ``search``, ``found``, ``miss``, ``sync_pre_pos``, ``sync_dist``,
       ``sync_scale``
     - out, in
     - sync control and results
   * - ``packet_pre_pos``, ``packet_dist``, ``packet_scale``
     - out
     - values latched on ``found``, held for the packet
   * - ``resamp_start``, ``resamp_block``, ``resamp_done``
     - out, out, in
     - resampler handshake
   * - ``fold_start``, ``fold_second``, ``fold_done``
     - out, out, in
     - fold passes of the transform engine, ``fold_second`` high with the
       start of the second
   * - ``search_start``, ``search_done``, ``cand``, ``fft_start``,
       ``fft_done``
     - out, in
     - transform engine handshake
   * - ``pilot_start``, ``pilot_first``, ``pilot_final``, ``fd1_free``,
       ``pilot_done``, ``block_exp``
     - out, in
     - pilot estimator handshake
   * - ``block_end``, ``saturated``
     - in
     - from ``drx_out``
   * - ``sync_clock_en``, ``resamp_clock_en``, ``fft_clock_en``,
       ``chain_clock_en``
     - out
     - clock-gate enables
   * - ``bist_request``, ``bist_allow``, ``bist_active``, ``bist_refused``
     - in, out, in, in
     - BIST handshake
   * - ``st_*``, ``cnt_*``, ``last_cands``, ``last_exps``, ``ev_*``
     - out
     - status and event toggles for ``drx_regs``

.. list-table:: ``drx_fdmem`` and ``drx_chmem``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``<requester>_men``, ``_wen``, ``_addr``, ``_wdata``
     - in
     - request bundles (table Bank ports)
   * - ``fd0_a_rdata`` to ``fd1_b_rdata``, ``ch0_rdata``, ``ch1_rdata``
     - out
     - registered read data of each bank port
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``,
       ``bist_addr``, ``bist_din``, ``bist_bm``
     - in
     - BIST pins from ``drx_bist``, one enable and one memory enable a port

Verification
------------

The unit test (``make unit-seq``) runs ``drx_seq`` against responder models
of the sync, the packet buffer, the resampler, the transform engine, the
pilot estimator, the output stage and the BIST access. Each responder runs on
its own gated clock through ``cg_icg`` and the kit's clock-gate cell model,
so a start given to a closed gate is lost and the run stops at its timeout.
Latencies are random, and the chain is made slow in part of the run so that
the transform has to wait for FD1. Four seeds are run, each with 13 packets,
misses, drops, saturations, refused and granted BIST requests, disarming
during capture (once with a candidate held) and during processing, and
arming during BIST. The sync's responder holds a candidate from the first
edge of its clock with ``search`` high, keeps it while its clock is stopped
and drops it only on an edge of its clock with ``search`` low, as the sync
does. The test checks:

* the order of the handshakes of every block and of the blocks in the chain,
  with fold 1 between the resample and the search, fold 2 between the
  search and the transform, and ``fold_second`` set only for fold 2
* FD0 free before each resample, FD1 released before each transform, and
  the previous ``done`` before each pilot start, with ``first`` and
  ``final`` correct
* the resampler's clock open in the cycle of each fold start and the cycle
  before, and through the whole pass, in which the engine's responder asks
  the resampler's responder for the tail stream at a random time
* the enable of each gate high in the cycle of a start and the cycle before,
  open for three edges after each done pulse, and closed again within five
  cycles of its unit going idle
* no sample written while the resampler reads the buffer, and capture off
  during processing and BIST
* the shadow registers against the configuration at capture start and their
  stability during the packet
* the counters against the responders' event counts, every event followed by
  a toggle change within two cycles, and no toggle changing in two
  consecutive cycles
* ``last_cands``, ``last_exps``, ``DIST`` and ``SCALE`` after every packet
* no candidate still held once the sync clock has stopped after a disarm,
  so the sync clock gives at least one edge with ``search`` low

The same target runs a test of the memory modules with random traffic on all
six bank ports, one owner per port and cycle, against a reference memory. It
checks the data and the latency of every read of a written word (about
42,000 reads).

.. list-table:: Results
   :header-rows: 1

   * - check
     - result
   * - ``unit-seq``, seeds 1 to 4
     - pass
   * - memory test
     - pass, 41,801 reads
   * - seeded faults in ``drx_seq`` (no FD1 wait, pilot start before
       ``done``, no hold, no lead, no toggle merge, capture during BIST,
       shadow loaded late, search before ``resamp_done``)
     - each detected
   * - seeded faults of release 2.0 (fold 2 skipped, fold 2 before the
       search, ``fold_second`` on fold 1, resampler clock closed in fold 1)
     - each detected
   * - top level, one packet at replay spacing with ``ICI_STAGES`` = 3,
       against the model given the sync's measured values
     - 2,464 soft symbols bit-exact in the simulator and in Verilator
       (release 1.2; release 2.0's chain differs from these cases until its
       estimator lands)

Timing
------

Synthesis at 7.8125 ns, slow corner, ideal clock:

.. list-table::
   :header-rows: 1

   * - module
     - worst slack
     - cells
     - registers
   * - ``drx_seq``
     - 6.25 ns
     - 926
     - 280
   * - ``drx_fdmem``
     - 1.02 ns
     - 487
     - 304
   * - ``drx_chmem``
     - 2.43 ns
     - 285
     - 278

The ``drx_seq`` row is from the unit timing script in ``tools/`` with
release 2.0's schedule. Release 1.2's sequencer gave 886 cells, 277
registers and 6.19 ns in the same run, so the fold steps cost 40 cells and
523 um2.

The worst path of ``drx_fdmem`` runs from the two-port macro's clock to its
output (6.59 ns at the slow corner) straight into the read register, with no
logic between. It misses the +1.5 ns rule because of the macro's own access
time and cannot be shortened in the RTL. The request inputs have no input
delay in this run, so the paths from the requesters' registers through the
OR into the request register are not timed here.
