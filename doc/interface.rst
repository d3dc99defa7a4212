FRANGIPANI-DRX interface specification
======================================

``frangipani_drx`` has two clock domains. The core (``clk_core``, 128 MHz)
holds the datapath, the sample input, the soft-symbol output and the BIST
access. The fabric (``clk_fabric``, 64 MHz) holds the AXI4-Lite register file,
the interrupt and the pass-through. ``clk_fabric`` is ``clk_core`` divided by
two outside the block with rising edges aligned at the pins, so every path
between the domains is an ordinary timed path. Each domain has its own reset
pin and its own two-stage synchronizer.

A cycle below is a cycle of the clock that the port belongs to. A transfer
happens in a cycle when valid and ready (or valid alone, where there is no
ready) are high in that cycle, and takes effect at the rising edge that ends
it.

Ports
-----

Budgets are input and output delays in functional mode, counted from the
clock at the block's registers. Every port has 12.0 ns in scan shift mode.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - west
     -
     - core clock, 7.8125 ns
   * - ``clk_fabric``
     - 1
     - in
     -
     - west
     -
     - fabric clock, 15.625 ns, rising edges aligned with ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - west
     - 7.8 ns max delay
     - core reset, active low
   * - ``rst_fabric_n``
     - 1
     - in
     - async
     - west
     - 7.8 ns max delay
     - fabric reset, active low
   * - ``smp_valid_i``
     - 1
     - in
     - core
     - west
     - 3.1 ns
     - a sample is present
   * - ``smp_re_i``, ``smp_im_i``
     - 16 each
     - in
     - core
     - west
     - 3.1 ns
     - sample, signed
   * - ``pt_data_i``
     - 128
     - in
     - fabric
     - west
     - 7.0 ns
     - pass-through word from the DMA side
   * - ``pt_valid_i``
     - 1
     - in
     - fabric
     - west
     - 7.0 ns
     - a word is present on ``pt_data_i``
   * - ``pt_credit_o``
     - 1
     - out
     - fabric
     - west
     - 7.0 ns
     - one credit returned to the DMA side
   * - ``pt_data_o``
     - 128
     - out
     - fabric
     - east
     - 7.0 ns
     - pass-through word to the decoder side
   * - ``pt_valid_o``
     - 1
     - out
     - fabric
     - east
     - 7.0 ns
     - a word is present on ``pt_data_o``
   * - ``pt_credit_i``
     - 1
     - in
     - fabric
     - east
     - 7.0 ns
     - one credit from the decoder side
   * - ``soft_valid_o``
     - 1
     - out
     - core
     - east
     - 3.9 ns
     - a soft symbol is present
   * - ``soft_ready_i``
     - 1
     - in
     - core
     - east
     - 3.9 ns
     - the decoder takes the soft symbol
   * - ``soft_re_o``, ``soft_im_o``
     - 10 each
     - out
     - core
     - east
     - 3.9 ns
     - soft symbol, signed
   * - ``soft_exp_o``
     - 4
     - out
     - core
     - east
     - 3.9 ns
     - block exponent of the symbol's block
   * - ``soft_last_o``
     - 1
     - out
     - core
     - east
     - 3.9 ns
     - the symbol is the last of its block (k = 511)
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - see below
     - both
     - fabric
     - north
     - 7.0 ns
     - AXI4-Lite slave
   * - ``irq_o``
     - 1
     - out
     - fabric
     - north
     - 7.0 ns
     - interrupt, active high, level
   * - ``scan_en_i``
     - 1
     - in
     - shift
     - south
     - 3.9 ns
     - scan shift enable
   * - ``test_mode_i``
     - 1
     - in
     - shift
     - south
     - 3.9 ns
     - test mode, bypasses the reset synchronizers and opens the clock gates
   * - ``scan_in_i``, ``scan_out_o``
     - 8 each
     - in, out
     - shift
     - south
     - 3.9 ns
     - chain k runs from ``scan_in_i[k]`` to ``scan_out_o[k]``
   * - ``bist_en_i``
     - 1
     - in
     - core
     - south
     - 3.9 ns
     - BIST request, held high for the whole BIST session
   * - ``bist_sel_i``
     - 4
     - in
     - core
     - south
     - 3.9 ns
     - bank select (see BIST access)
   * - ``bist_port_b_i``
     - 1
     - in
     - core
     - south
     - 3.9 ns
     - port B of the selected two-port bank
   * - ``bist_men_i``, ``bist_wen_i``, ``bist_ren_i``
     - 1 each
     - in
     - core
     - south
     - 3.9 ns
     - memory, write and read enable of the selected bank
   * - ``bist_addr_i``
     - 9
     - in
     - core
     - south
     - 3.9 ns
     - word address, bits [7:0] for CH0 and CH1
   * - ``bist_wdata_i``, ``bist_mask_i``
     - 64 each
     - in
     - core
     - south
     - 3.9 ns
     - write data and bit mask (a bit is written where its mask bit is 1),
       bits [31:0] for FD0 and FD1
   * - ``bist_rdata_o``
     - 64
     - out
     - core
     - south
     - 3.9 ns
     - read data of the selected bank

The AXI4-Lite ports are ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``,
``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and
``axi_rready``. Every output of the block is driven by a register, except
``scan_out_o``, which is the last flop of its chain.

Operation
---------

While ``CTRL.ARM`` is set the core captures the sample stream into the
packet buffer and searches it for a preamble and a postamble. When a
postamble is paired with a preamble, capture stops and the packet is
processed: seven blocks of soft symbols leave on the soft-symbol port. When
the last soft symbol of the packet has been taken, ``PACKETS`` counts it,
``IRQ_STATUS.PACKET`` is set, and capture restarts if ``ARM`` is still set.

From idle, capture takes the samples from the core cycle after the one in
which the core first sees ``ARM`` set, and ``STATUS.ARMED`` is set from the
cycle after that. A clear of ``ARM`` that the core sees in cycle c of capture
stops capture from the sample of cycle c.

The core copies ``THRESHOLD``, ``CARRIER`` and ``RATE`` into its own shadow
registers when capture starts. Writes to them during a packet take effect
from the next capture.

Sample input
~~~~~~~~~~~~

A sample is taken at every rising edge of ``clk_core`` at which
``smp_valid_i`` is high. Samples must be at least four core cycles apart
(``smp_valid_i`` high for one cycle and low for at least three). The port has
no back-pressure. A sample is judged by the core's state in the cycle after
it arrives.

.. list-table::
   :header-rows: 1

   * - core state
     - a sample that arrives is
   * - capturing (``STATUS.ARMED``)
     - written into the packet buffer and searched
   * - processing a packet (``STATUS.BUSY``)
     - dropped, counted in ``DROPS`` and flagged in ``IRQ_STATUS.DROP``
   * - idle and disarmed, or in BIST
     - ignored and not counted
   * - ``rst_core_n`` asserted
     - ignored and not counted

Soft-symbol output
~~~~~~~~~~~~~~~~~~

The soft-symbol port is a valid and ready stream. A symbol is taken at a
rising edge of ``clk_core`` at which ``soft_valid_o`` and ``soft_ready_i`` are
both high. Once ``soft_valid_o`` is high, it and the symbol's fields hold
until the symbol is taken. ``soft_valid_o`` does not depend on
``soft_ready_i`` in the same cycle. While ``soft_ready_i`` is low the chain
holds and no symbol is lost. ``soft_ready_i`` may stay low for any time.

A packet gives seven blocks of 352 symbols. Each block carries one symbol for
every data subcarrier (k mod 4 not 0 and k mod 16 not 2) in increasing k, and
``soft_last_o`` marks the symbol with k = 511. With s the equalized soft
value of the last canceller stage and exp the block exponent, as the
specification's section "Chain stream" gives them,

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``soft_re_o``
     - sat10(rhe(Re(s) / 2^(exp + 4)))
   * - ``soft_im_o``
     - sat10(rhe(Im(s) / 2^(exp + 4)))
   * - ``soft_exp_o``
     - exp, the same for every symbol of a block

where rhe rounds half to even and sat10 saturates to -512 to 511. A symbol
with either half saturated is counted in ``SATURATIONS`` and flagged in
``IRQ_STATUS.SAT``. The last soft symbol of a packet leaves within 60,000
core cycles of the strobe of the postamble's peak sample, with the samples
after that peak at the service spacing of 12,800 core cycles and
``soft_ready_i`` held high. The time from the pairing to the last soft symbol
does not depend on the sample spacing.

Pass-through
~~~~~~~~~~~~

The pass-through carries the 128-bit bus from the DMA side (west) to the
decoder side (east) through two registers, and the credits back through two
registers. It has no flow control of its own. The sender keeps a credit
counter, sends a word only when it holds a credit, and the receiver returns
one credit per word that it has drained.

.. list-table::
   :header-rows: 1

   * - input in cycle n
     - output in cycle n + 2
   * - ``pt_valid_i`` high, ``pt_data_i`` = w
     - ``pt_valid_o`` high, ``pt_data_o`` = w
   * - ``pt_valid_i`` low
     - ``pt_valid_o`` low, ``pt_data_o`` carries ``pt_data_i`` of cycle n
   * - ``pt_credit_i`` high
     - ``pt_credit_o`` high
   * - ``pt_credit_i`` low
     - ``pt_credit_o`` low

Outside a fabric reset every word and every credit comes out exactly once, in
order, two fabric cycles after it went in. A new word or credit may be
presented in every cycle.

Registers
---------

The registers are reached through the AXI4-Lite slave on ``clk_fabric``.
Addresses are byte addresses, and ``axi_awaddr[1:0]`` and
``axi_araddr[1:0]`` are ignored. ``axi_awprot`` and ``axi_arprot`` are
ignored. Every access completes with OKAY (``axi_bresp`` and ``axi_rresp``
are always 0). A write to a read-only register or an unmapped address has no
effect, and a read of an unmapped address returns zero. Bits not listed read
as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x44525831
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``ARM``
     - 0
     - capture packets while set
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``ARMED``, [1] ``BUSY``, [2] ``BIST``, [6:4] ``BLOCK``
     - 0
     - core state (below)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - [0] ``PACKET``, [1] ``MISS``, [2] ``DROP``, [3] ``SAT``,
       [4] ``BIST_REFUSED``
     - 0
     - sticky event bits
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [4:0], as ``IRQ_STATUS``
     - 0
     - interrupt enables
   * - 0x014
     - ``THRESHOLD``
     - RW
     - [7:0]
     - 128
     - peak threshold of the sync
   * - 0x018
     - ``CARRIER``
     - RW
     - [15:0]
     - 0
     - carrier frequency in hertz
   * - 0x01C
     - ``RATE``
     - RW
     - [23:0]
     - 0
     - Doppler-rate term, signed
   * - 0x020
     - ``PACKETS``
     - RO
     - [15:0]
     - 0
     - packets completed
   * - 0x024
     - ``MISSES``
     - RO
     - [15:0]
     - 0
     - postamble windows that ended without a peak
   * - 0x028
     - ``DROPS``
     - RO
     - [15:0]
     - 0
     - samples dropped while a packet was processed
   * - 0x02C
     - ``SATURATIONS``
     - RO
     - [15:0]
     - 0
     - soft symbols with a saturated half
   * - 0x030
     - ``DIST``
     - RO
     - [16:0]
     - 0
     - D of the last packet, in sixteenths of a sample
   * - 0x034
     - ``SCALE``
     - RO
     - [25:0]
     - 0
     - u of the last packet, 24 fraction bits
   * - 0x038
     - ``CANDIDATES``
     - RO
     - [20:0]
     - 0
     - winning residual candidate of block b in bits [3b+2:3b]
   * - 0x03C
     - ``EXPONENTS``
     - RO
     - [27:0]
     - 0
     - block exponent of block b in bits [4b+3:4b]

The meaning of ``THRESHOLD`` is given in the sync chapter and that of
``RATE`` in the resampler chapter. ``STATUS`` and the registers from
``PACKETS`` on are core registers, cleared by ``rst_core_n`` and not by
``rst_fabric_n``. The counters wrap at 2^16. ``DIST``, ``SCALE``,
``CANDIDATES`` and ``EXPONENTS`` keep the values of the last packet until the
next packet replaces them. ``DIST`` and ``SCALE`` are replaced when the
postamble is paired. For a single-path packet in the compression range,
``DIST`` is within 16 (one sample) of the true distance. ``CANDIDATES`` and
``EXPONENTS`` are replaced block by block as the packet is processed, so
while ``BUSY`` is set they hold the new packet's fields for the blocks done
so far and the previous packet's fields for the others.

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - field
     - set while
   * - ``ARMED``
     - the core captures and searches for a packet
   * - ``BUSY``
     - a packet is processed, from the cycle after the pairing of its
       postamble to the cycle after the one in which its last soft symbol is
       taken, and one cycle longer with ``ARM`` set, followed by ``ARMED`` in
       the next cycle
   * - ``BIST``
     - BIST access is granted
   * - ``BLOCK``
     - number of the block in the transform engine while ``BUSY``, 6 after
       a packet until the next pairing, and 0 after the core reset

Interrupt
~~~~~~~~~

Each ``IRQ_STATUS`` bit is set by its event and stays set until software
writes a one to it. ``irq_o`` is a register, high in the cycle after a cycle
in which some bit of ``IRQ_STATUS`` and the same bit of ``IRQ_ENABLE`` are
both set.

.. list-table::
   :header-rows: 1

   * - bit
     - event
     - flagged and counted by the core at the end of
   * - ``PACKET``
     - the last soft symbol of a packet was taken
     - the cycle after the one in which the symbol is taken
   * - ``MISS``
     - a preamble's postamble window ended with no peak
     - the twelfth cycle after the one in which ``smp_valid_i`` carries the
       sample after the one at the window's last peak age (5,806), which
       decides whether that one is a peak
   * - ``DROP``
     - a sample was dropped
     - the second cycle after the one in which the dropped sample arrives
   * - ``SAT``
     - a soft symbol with a saturated half was sent
     - the cycle after the one in which the symbol is taken
   * - ``BIST_REFUSED``
     - a BIST request was refused
     - cycle t + 3 of the request (see BIST access), with no counter

A flag that falls in the cycle after a flag of the same kind comes a cycle
later, and the counter is never delayed. The fabric records the flag at the
next rising edge of ``clk_fabric``, and the bit reads as set from the next
cycle on. Several events of one kind between two reads of ``IRQ_STATUS`` set
the bit once, and the counters give their number.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. The write and read
channels are independent of each other.

A write is taken in two halves, the address (AW) and the data (W), in either
order or in the same cycle. ``axi_awready`` and ``axi_wready`` are high while
the slave is idle. Each half is held once it has been transferred, and its
ready stays low until the cycle after the write response has been taken. Let w be the cycle
of the later of the two transfers. The register is written at the end of
cycle w + 1, using the byte strobes (a byte whose ``axi_wstrb`` bit is low
is unchanged, and a write with no strobe set has no effect), and
``axi_bvalid`` is high from cycle w + 2 until the response is taken. Both
readies rise again in the cycle after the response is taken, so back-to-back
writes take three cycles each when ``axi_bready`` is held high.

A read is taken when ``axi_arvalid`` and ``axi_arready`` are high in cycle r.
The register is sampled at the end of cycle r + 1, and ``axi_rvalid`` is high
with ``axi_rdata`` from cycle r + 2 until the data is taken. ``axi_arready``
rises again in the cycle after the data is taken.

The ready signals never depend on the valid signals in the same cycle.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register, AR transfer in the cycle of the later
       write half (r = w)
     - the read returns the value before the write, and the write takes effect
   * - AR transfer before that cycle (r < w)
     - the read returns the value before the write
   * - AR transfer after that cycle (r > w)
     - the read returns the written value
   * - AW before W, W before AW, or both in one cycle
     - the same write, timed from the later half
   * - a second AW or W while a write is pending
     - not accepted until the response of the first has been taken
   * - W1C of an ``IRQ_STATUS`` bit in the cycle in which an event sets it
     - the bit stays set, so the event is never lost
   * - write to ``IRQ_ENABLE`` or W1C of ``IRQ_STATUS``
     - ``irq_o`` follows one cycle after the register changes
   * - ``ARM`` cleared while the core searches for a packet
     - capture stops, and a preamble already found is discarded. It is
       neither paired nor counted in ``MISSES`` after ``ARM`` is set again
   * - ``ARM`` cleared less than 50 core cycles after a postamble's decision
       sample, so that the pair is dropped, and set again
     - the dropped pair's echo guard runs on for up to 130 samples after
       capture restarts, and a correlation peak in that span is neither
       paired nor held. A preamble that arrives after capture restarts is
       found, because its peak comes at least 255 samples after the restart
   * - ``ARM`` cleared in the core cycle in which the postamble is paired
     - the packet is processed and counted, and the core is idle after its
       last soft symbol if ``ARM`` is still clear
   * - ``ARM`` cleared while a packet is processed
     - the packet completes and is counted, then capture stops
   * - ``ARM`` set while BIST is granted
     - capture starts when BIST has ended
   * - a sample while a packet is processed
     - dropped and counted (``DROPS``, ``IRQ_STATUS.DROP``)
   * - ``soft_ready_i`` low
     - the chain holds and no symbol is lost
   * - BIST request while the core is busy or armed
     - refused and flagged, and no bank sees the request (see BIST access)
   * - ``THRESHOLD``, ``CARRIER`` or ``RATE`` written during a packet
     - the packet keeps the values shadowed at its capture start

The core sees a write of ``CTRL`` from the core cycle that begins at the end
of fabric cycle w + 1. A postamble is paired 50 core cycles after the cycle
in which ``smp_valid_i`` carries its decision sample, the sample that
follows the postamble's peak sample. An ``ARM`` clear that the core first
sees in that cycle or later no longer stops the packet.

A postamble's pair starts an echo guard of 130 samples, which a dropped pair
starts as well. The guard does not count while the core is disarmed or
processing a packet, so up to 130 samples of it are left when capture starts
again. A peak inside them ends a sweep of 256 samples that began at least
125 samples before the restart, while samples were ignored or dropped, so it
can come only from a preamble that the core was not capturing. Such a
preamble is not found, and its postamble is then held as a preamble and
counted in ``MISSES`` when its window ends.

BIST access
-----------

The BIST port reaches every SRAM bank through the banks' own BIST pins. It is
granted only while the core is idle and ``ARM`` is clear, and the core starts
nothing while it is granted.

The banks keep what the core last wrote. Note that from release 2.0 the
packet buffer does not hold a packet's samples unchanged after the packet:
the resampler writes each block's 102 tail outputs over the first samples of
the preamble sweep, so the last block's tail stands there.

.. list-table:: Bank select
   :header-rows: 1

   * - ``bist_sel_i``
     - bank
     - word
     - ``bist_rdata_o``
   * - 0 to 5
     - PB0 to PB5
     - 512 x 64
     - [63:0]
   * - 6
     - FD0, port A or port B by ``bist_port_b_i``
     - 512 x 32
     - [31:0], upper half zero
   * - 7
     - FD1, port A or port B by ``bist_port_b_i``
     - 512 x 32
     - [31:0], upper half zero
   * - 8
     - CH0
     - 256 x 64
     - [63:0]
   * - 9
     - CH1
     - 256 x 64
     - [63:0]
   * - 10 to 15
     - none
     - none
     - zero

A BIST session is timed from cycle t, the first core cycle in which
``bist_en_i`` is high. Every BIST input is registered once at the pins, and
the requests to the banks are registered once more, in a register set of each
bank's own that is placed beside the bank. The timing below is the same for
every bank.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - t + 2
     - the request is decided, from whether the core is idle with ``ARM``
       clear in this cycle
   * - t + 3
     - ``STATUS.BIST`` is set for a grant, or ``IRQ_STATUS.BIST_REFUSED`` is
       flagged for a refusal
   * - t + 4
     - the first access may be driven
   * - t + 5
     - BIST_EN rises at every bank, with every memory enable (functional and
       BIST) low in cycles t + 4 and t + 5
   * - n
     - an access (``bist_men_i`` high) is driven with its select, enables,
       address, data and mask
   * - n + 2
     - the access is at the bank's pins, and the bank acts at the end of the
       cycle
   * - n + 5
     - a read's word is on ``bist_rdata_o``
   * - m
     - ``bist_en_i`` is low again, and accesses from this cycle on are ignored
   * - m + 3
     - BIST_EN falls at every bank, with every memory enable low in cycles
       m + 2 and m + 3
   * - m + 4
     - ``STATUS.BIST`` clears and the core may start again

A write in cycle n is seen by a read in cycle n + 1. An access with both
``bist_wen_i`` and ``bist_ren_i`` high writes the word and reads back the
word that the bank holds after the write. ``bist_rdata_o`` shows the read
register of the bank selected five cycles earlier, so it keeps a read's word
until the next read of that bank or a change of ``bist_sel_i`` or
``bist_port_b_i``. It is zero from cycle m + 6 of a session to cycle t + 7 of
the next, both included. A bank returns an unknown word until it has been
read once.

A request is refused when, in cycle t + 2, the core is processing or
capturing or ``ARM`` is set. No bank then sees BIST_EN or a memory enable,
and the request is not retried. A new request needs ``bist_en_i`` low for at
least one cycle first. It follows the timeline above from its own cycle t
also when ``bist_en_i`` was low for only one or two cycles, and after one
low cycle (t = m + 1) ``STATUS.BIST`` stays set from one session into the
next. A request that is withdrawn before it is decided (``bist_en_i`` high
in cycle t only) is neither granted nor refused. A request that is not
withdrawn in cycle t + 1 must hold ``bist_en_i`` high to cycle t + 3 at
least, because the session table holds only for m of t + 4 or later. A BIST
session must end before ``rst_core_n`` is asserted, because the core reset
drops BIST_EN and the memory enables in the same cycle and the word being
accessed is then undefined.

Resets
------

Each reset pin is asynchronous and active low. Its synchronizer samples the
pin as data on its own clock, so the domain's reset asserts and releases on
rising edges of that clock, two or three cycles after the pin changes (two
stages and one cycle of uncertainty). Both clocks must run during either
reset, and while the pins are low at power-up.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_core_n``
     - 5 core cycles (39.1 ns)
     - three cycles for the synchronizer to assert, and one fabric cycle so
       that the register file sees the core in reset
   * - ``rst_fabric_n``
     - 5 fabric cycles (78.2 ns)
     - three cycles for the synchronizer to assert, and one cycle for each
       pass-through stage
   * - both
     - 5 fabric cycles
     - the longer of the two

In test mode (``test_mode_i`` high) the synchronizers are bypassed and each
pin resets its domain directly.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` clears the sequencer, the datapath, the counters, the last
packet's results, ``STATUS`` and the BIST access. A packet in progress is
abandoned and none of its remaining symbols is sent. The fabric keeps its
registers, AXI keeps working, and no ``IRQ_STATUS`` bit is set by the reset
or by its release.

.. list-table:: Ports while the core is in reset
   :header-rows: 1

   * - port
     - behaviour
   * - ``smp_*``
     - samples are not captured or counted
   * - ``soft_valid_o``
     - low, and the other soft outputs are zero
   * - ``bist_rdata_o``
     - zero, and ``bist_en_i`` is ignored
   * - ``STATUS`` and the read-only registers after it
     - read as zero

The core is out of reset from the fourth rising edge of ``clk_core`` after
``rst_core_n`` rises at the latest. It then starts capture if ``ARM`` is
set, and ``STATUS.ARMED`` shows when it has.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``rst_fabric_n`` clears the AXI slave, every read-write register (so ``ARM``
clears), ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq_o`` and both paths of the
pass-through. The core is not reset. A packet in progress completes with the
values shadowed at its capture start and is counted, and then capture stops
because ``ARM`` is clear. Events that happen while the fabric is in reset
are counted by the core but not flagged in ``IRQ_STATUS``.

.. list-table:: Ports while the fabric is in reset
   :header-rows: 1

   * - port
     - behaviour
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - low, so no transfer is accepted
   * - ``axi_bvalid``, ``axi_rvalid``
     - low, and ``axi_rdata`` is zero
   * - ``irq_o``
     - low
   * - ``pt_valid_o``, ``pt_credit_o``
     - low, and ``pt_data_o`` is zero
   * - ``pt_valid_i``, ``pt_credit_i``
     - ignored

A transaction in progress when the fabric reset asserts is dropped without a
response, so the AXI master must be reset with it. After release the readies
rise at the fourth rising edge of ``clk_fabric`` after ``rst_fabric_n``
rises at the latest. A valid raised earlier waits for its ready and is not
lost.

No event is invented by a reset of either domain. In its first cycle after
release the register file loads the event toggles without comparing them,
and it ignores them while the core is in reset.

Pass-through around a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fabric reset discards the words and credits in flight (up to two of each)
and the block's stages stay clear until the synchronizer releases. The
endpoints cannot see that release, so both must follow these rules to keep
words and credits conserved:

* The sender and the receiver reset their credit counters with
  ``rst_fabric_n`` (the sender back to its full credit, the receiver to
  empty).
* Both hold ``pt_valid_i`` and ``pt_credit_i`` low while ``rst_fabric_n`` is
  low and for three fabric cycles after it rises. The first word or credit
  may be driven from the third rising edge of ``clk_fabric`` after the rise,
  and the block samples it at the fourth.

With these rules the link restarts with its full credit, and every word
driven after the hold-off arrives exactly once.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en_i``
     - ``test_mode_i``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk_core`` 128 MHz, ``clk_fabric`` 64 MHz
   * - scan shift
     - 1
     - 1
     - 25 MHz on both clock pins

In scan shift mode the eight chains shift from ``scan_in_i[k]`` to
``scan_out_o[k]`` on the rising edges of both clocks, every clock gate is
open and the reset synchronizers are bypassed. ``rst_core_n`` and
``rst_fabric_n`` must be high while shifting. In functional mode
``scan_in_i`` is ignored and ``scan_out_o`` carries no meaning.

Internal contract of the fabric units
-------------------------------------

This section fixes the signals between the fabric units, the BIST access and
the core, for the designers of the top and the sequencer.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``drx_regs`` drives ``cfg_arm``, ``cfg_threshold[7:0]``,
``cfg_carrier[15:0]`` and ``cfg_rate[23:0]`` straight from its registers.
The core drives ``st_armed``, ``st_busy``, ``st_bist``, ``st_block[2:0]``,
``cnt_packets``, ``cnt_misses``, ``cnt_drops``, ``cnt_sats`` (16 bits each),
``last_dist[16:0]``, ``last_scale[25:0]``, ``last_cands[20:0]``,
``last_exps[27:0]`` and ``core_in_reset`` from its own registers, and
``drx_regs`` samples them when a read is taken.

Event toggles
~~~~~~~~~~~~~

``ev_packet``, ``ev_miss``, ``ev_drop``, ``ev_sat`` and ``ev_bist_refused``
are core registers that invert once for each event and are cleared by the
core reset. The fabric samples them only on ``clk_fabric`` edges, so a toggle
must not change more than once in any two consecutive core cycles (two
changes would cancel). A source that can produce events faster, such as
saturations, must merge them before the toggle. ``drx_regs`` sets the
matching ``IRQ_STATUS`` bit when a toggle differs from its value at the
previous fabric edge, except in its own first cycle after reset and while
``core_in_reset`` is high, when it only loads the toggles.

BIST handshake
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir (``drx_bist``)
     - meaning
   * - ``bist_request``
     - out
     - a new request is being decided
   * - ``bist_allow``
     - in
     - the sequencer is idle and ``cfg_arm`` is low
   * - ``bist_active``
     - out
     - BIST is granted, and the sequencer starts nothing and reports it as
       ``st_bist``
   * - ``bist_refused``
     - out
     - one-cycle pulse, on which the sequencer toggles ``ev_bist_refused``

``bist_request`` is high in cycle t + 2 only, and the grant is decided
at its end from ``bist_allow`` in the same cycle. Because ``bist_allow``
requires ``cfg_arm`` low, the sequencer cannot start capture at the edge of
the grant, and from cycle t + 3 ``bist_active`` holds it idle.
``bist_refused`` is high in cycle t + 3 for a refusal. ``bist_active`` is
high from t + 3 to m + 3 and drives ``st_bist``.

While BIST_EN is high a bank ignores its functional port. BIST_EN is raised
at all ten banks (twelve ports) together, so a change of ``bist_sel_i``
during a session needs no guard cycles. The request bundles to the
banks are registered in ``drx_bist``, and BIST_EN, BIST MEN, WEN, REN,
address, data and mask reach the bank pins without further registers. The
read data of the banks returns through the read registers beside the banks
(``pb_rdata``, ``fd_rdata``, ``ch_rdata``) to ``drx_bist``, which selects
one word and registers it.
