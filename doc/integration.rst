FRANGIPANI-DRX integration
==========================

``frangipani_drx`` is delivered as one flat hard block of 3,204.48 x
1,617.84 um in IHP SG13G2, with its origin at the south-west corner of the
die. It routes on Metal1 to TopMetal1, brings its supplies out as TopMetal1
straps over the whole die and leaves TopMetal2 to the SoC grid. It has two
synchronous clocks, two asynchronous resets and 665 signal pins, all on the
die edge.

Release 2.0 is the layout r35-j, a new implementation of the release 2.0
RTL (switched pilot estimator with its four-tap band-edge continuation,
the canceller's own clock gate and the two-pass tail fold) on release
1.2's floorplan. The die, the pins and their order, the macro places, the
power straps and the use of TopMetal1 are release 1.2's, and sign-off
holds the ports, pin shapes, pin order and outline to release 1.2's layout
r13-a. Every cell, wire and fill shape below TopMetal1 is new (run records
*Release 2.0 layout*, *Release 2.0 band edge and clock trim* and *Release
2.0 four-tap band edge, setup and power*). Section Changes in release 2.0
lists what the SoC sees change. A figure that names r35-j is release 2.0's.
A figure that names r21-h, r27-f or r32-h belongs to an earlier layout of
release 2.0, and one that names r13-a, r12-a, r11-j or eco-6 to an earlier
release; neither was measured again on r35-j, unless this document gives
an r35-j figure beside it.

Changes in release 2.0
----------------------

The abstract keeps release 1.2's outline, pins, pin shapes, obstructions
and supply straps. Only the pins' antenna figures differ, because they
follow the new wiring inside the block. The timing models are new. The
table gives the worst margin of the models against the port budgets of the
interface specification in functional mode, as ``make check-integration``
prints it for release 1.2's committed models and for release 2.0's.

.. list-table:: Worst margin against the port budgets, functional mode (``make check-integration``)
   :header-rows: 1

   * - corner and check
     - release 1.2 (r13-a)
     - release 2.0 (r35-j)
   * - slow, setup
     - +0.834 ns, ``soft_ready_i``
     - +0.683 ns, ``bist_rdata_o[53]``
   * - slow, hold
     - +0.143 ns, ``bist_en_i``
     - +0.077 ns, ``scan_in_i[2]``
   * - fast, setup
     - +2.537 ns, ``soft_ready_i``
     - +2.538 ns, ``soft_ready_i``
   * - fast, hold
     - +0.022 ns, ``bist_en_i``
     - -0.0005 ns, ``bist_wdata_i[46]``, listed open

Every port but one meets its budget at both corners in both modes. The
margins move because the trees reach the registers with a new spread, and
``clk_core``'s means are 67 ps late at the slow corner and 53 ps at the
fast one, listed open with the fast hold of ``bist_wdata_i[46]`` (section
Clocks). ``clk_fabric``'s means are within 2 ps of release 1.2's. Power
at the workload rises from 37.9 to 40.48 mW, above the block's 40 mW
(section Power).

Views
-----

The views are made from the routed database by ``make views``, which takes
the layout's results folder as ``VIEWS_RESULTS`` and writes into
``build/views``. ``make views-update`` copies the LEF and the two Liberty
files into ``views/``, where they are committed. Each committed file names
its generator in its first line.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - abstract
     - ``views/frangipani_drx.lef``
     - die size and origin, every signal pin on its edge and layer as placed,
       the TopMetal1 straps as ``VDD`` and ``VSS`` pins, an obstruction over
       the whole die on Metal1 to TopMetal1, antenna figures on the pins
   * - timing, slow
     - ``views/frangipani_drx_slow.lib``
     - 1.08 V, 125 C for cells and SRAMs, extraction capacitance x 1.12
   * - timing, fast
     - ``views/frangipani_drx_fast.lib``
     - 1.32 V, -40 C for cells and -55 C for SRAMs, extraction capacitance
       x 0.88
   * - layout
     - ``build/views/frangipani_drx.gds``
     - top cell ``frangipani_drx``, with the fill cells, the SRAMs and the
       standard cells merged
   * - netlist
     - ``build/views/frangipani_drx.v``
     - routed netlist without fill cells and supply pins, for timing and
       simulation
   * - netlist
     - ``build/views/frangipani_drx_fill_pg.v``
     - routed netlist with fill cells and ``VDD``/``VSS`` connections, for
       LVS and power
   * - parasitics
     - ``build/views/frangipani_drx.spef``, ``_slow.spef``, ``_fast.spef``
     - extraction of the routed layout with the kit's rules, as sign-off
       runs it, and the copy of each corner with its capacitance scaled as
       sign-off scales it
   * - constraints
     - ``constraints/frangipani_drx_handoff.sdc``,
       ``constraints/frangipani_drx_handoff_shift.sdc``
     - clocks, uncertainties, derates, mode, drivers, loads and every port
       budget as a number, for functional and scan shift mode

Each corner's Liberty is written in a session of its own with only that
corner loaded, from the routed layout and that corner's copy of the
extraction. The model is written from the functional constraints with two
changes. The clock pins have no driving cell, because the model would count
the driver into every arc, and ``scan_en_i`` and ``test_mode_i`` are left
free. The model
therefore holds the arcs of both modes, and the SoC's own case analysis on
these two pins selects the mode.

The model's setup and hold checks and its clock tree paths hold the block's
5% derate. Its clock-to-output arcs hold none, so the SoC timer must give the
model's delay arcs its usual cell-delay derate and must not derate the
checks again. The output tables are indexed by the total capacitance of the
net, starting at the pin's own capacitance, which is the block's wire to the
pin. The SoC's load adds to it. The input arcs leave the SoC driver's delay
into the pin capacitance to the SoC's timer. Most inputs load the SoC with
less than 60 fF, but some carry a long wire to their first cell. At the
slow corner ``test_mode_i`` takes 0.33 pF, ``pt_credit_i`` 0.19 pF,
``bist_sel_i`` up to 0.15 pF, ``pt_data_i`` up to 0.15 pF with 18 bits over
60 fF, ``bist_wdata_i`` up to 0.12 pF with 43 bits over 60 fF and
``bist_men_i`` 0.07 pF. ``bist_en_i`` and ``pt_valid_i`` take 0.04 pF and
``scan_in_i`` up to 0.03 pF.

.. list-table:: Liberty arcs less the flat layout's timing of the same paths (eco-6, ``make views-compare``)
   :header-rows: 1

   * - corner
     - input setup arcs
     - input hold arcs
     - clock to output, derated
   * - slow
     - +0.027 to +0.045 ns
     - -0.040 to -0.030 ns
     - -0.040 to -0.028 ns
   * - fast
     - +0.009 to +0.013 ns
     - -0.014 to -0.009 ns
     - -0.014 to -0.009 ns

The comparison covers ``smp_valid_i``, ``smp_re_i[10]``, ``soft_ready_i``,
``pt_data_i[115]``, ``bist_sel_i[3]``, ``axi_awvalid``, ``soft_valid_o``,
``bist_rdata_o[49]``, ``pt_data_o[6]``, ``axi_rdata[31]`` and
``scan_out_o[0]``. The flat timing reads the sign-off constraints, which
drive both clock pins through ``sg13g2_buf_4``. That driver's delay is
the difference, about 0.04 ns on ``clk_core`` (10.3 fF) and 0.03 to
0.04 ns on ``clk_fabric`` (5.4 fF) at the slow corner, and about 0.01 ns at
the fast corner. The models are therefore closer
to what the SoC sees than the flat figures are. Both sides read the same
extraction.

Clocks
------

``clk_fabric`` is ``clk_core`` divided by two outside the block, with the
rising edges aligned at the block's pins. Every path between the two
domains is an ordinary timed path, so the SoC must keep that phase, with no
offset between the two pins beyond the uncertainty below.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - pin capacitance
   * - ``clk_core``
     - 7.8125 ns (128 MHz)
     - 0.25 ns, 0.45 ns to and from ``clk_fabric``
     - 0.05 ns
     - 10.3 fF
   * - ``clk_fabric``
     - 15.625 ns (64 MHz)
     - 0.45 ns
     - 0.05 ns
     - 5.4 fF

Both clocks run at 25 MHz in scan shift mode, with 0.25 ns and 0.05 ns.

.. list-table:: Insertion delay from the clock pin to the registers, release 1.2 (r13-a)
   :header-rows: 1

   * - clock
     - mean, slow
     - mean, fast
     - registers in the slow model
     - registers in the fast model
   * - ``clk_core``
     - 1.975 ns
     - 0.883 ns
     - 1.761 to 2.229 ns
     - 0.794 to 0.970 ns
   * - ``clk_fabric``
     - 1.904 ns
     - 0.890 ns
     - 1.911 to 1.975 ns
     - 0.894 to 0.915 ns

The SoC's clock trees are balanced to the means of release 1.2. They reach
the SoC registers that talk to the block at the mean insertion delay, so
that the block's registers and the SoC's see the same edge. The means are
taken over every register without derate, with an ideal clock edge at the
pin. Every later release must stay within 10 ps of these figures at both
corners, and a change that adds stages to a tree must be trimmed at its root
to get back to them. Up to release 1.2 the target was release 1.0's means,
which releases 1.1 and 1.2 missed at the slow corner (*FRANGIPANI-DRX
releases*).

A release that cannot meet a figure lists the miss as open, in a table with
the columns clock, corner, mean and reason. The check passes a listed miss
only at the mean given there, and fails it once the figure is met.

.. list-table:: Open insertion delay misses, release 2.0 (r35-j)
   :header-rows: 1

   * - clock
     - corner
     - mean
     - reason
   * - ``clk_core``
     - slow
     - 2.042 ns
     - 67 ps late; the routed tree of the four-tap layout came out 177 ps
       late, and the trim's moves took back 110 ps at this corner while
       the fast one moved 10 ps later
   * - ``clk_core``
     - fast
     - 0.936 ns
     - 53 ps late, as at the slow corner

Release 2.0's ``clk_fabric`` means are 1.904 and 0.892 ns, on target at
the slow corner and 2 ps late at the fast one.

A port whose budget the views miss is listed as open in the same way, in a
table with the columns corner, mode, check, port, slack and reason. The
check passes a listed miss only at the slack given there, and fails it once
the budget is met.

.. list-table:: Open port budget misses, release 2.0 (r35-j)
   :header-rows: 1

   * - corner
     - mode
     - check
     - port
     - slack
     - reason
   * - fast
     - func
     - hold
     - ``bist_wdata_i[46]``
     - -0.0005 ns
     - the hold arc of 0.836 ns to ``clk_core`` counts the tree's 53 ps
       of lateness at the fast corner
   * - fast
     - shift
     - hold
     - ``bist_wdata_i[46]``
     - -0.0005 ns
     - as in functional mode

Each Liberty model states the mean of both clocks at its corner in a
comment line below its generator line, and carries a ``min_clock_tree_path``
and a ``max_clock_tree_path`` arc on each clock pin, which give the earliest
and the latest register, derated early and late. The model columns give them
at a 0.05 ns clock transition, which delays the arcs by 17 to 31 ps against
the ideal edge of the means. This is why the ``clk_fabric`` means lie below
its earliest register. ``make check-integration`` holds the stated means to
the targets above and prints both arcs beside the model columns, for the
SoC's hold review.

Port budgets
------------

The budgets are the input and output delays of the interface specification
(section Ports), counted from the clock edge at the block's registers. The
hand-off constraints give them as plain numbers on ideal clocks, which is the
same reference as long as the SoC tree meets the insertion delay above.
Every port has 12.0 ns in scan shift mode.

.. list-table:: Budgets and the worst slack of the views against them, functional mode, r35-j
   :header-rows: 1

   * - ports
     - clock
     - budget
     - setup, slow
     - hold, fast
   * - ``smp_valid_i``, ``smp_re_i``, ``smp_im_i``
     - ``clk_core``
     - 3.1 ns in
     - +2.119 ns
     - +0.143 ns
   * - ``soft_ready_i``
     - ``clk_core``
     - 3.9 ns in
     - +0.909 ns
     - +0.209 ns
   * - ``soft_valid_o``, ``soft_re_o``, ``soft_im_o``, ``soft_exp_o``,
       ``soft_last_o``
     - ``clk_core``
     - 3.9 ns out
     - +2.286 ns
     - +0.194 ns
   * - ``pt_data_i``, ``pt_valid_i``, ``pt_credit_i``
     - ``clk_fabric``
     - 7.0 ns in
     - +6.301 ns
     - +0.053 ns
   * - ``pt_data_o``, ``pt_valid_o``, ``pt_credit_o``
     - ``clk_fabric``
     - 7.0 ns out
     - +5.665 ns
     - +0.133 ns
   * - ``axi_*``
     - ``clk_fabric``
     - 7.0 ns in and out
     - +6.198 ns
     - +0.057 ns
   * - ``irq_o``
     - ``clk_fabric``
     - 7.0 ns out
     - +7.146 ns
     - +0.139 ns
   * - ``bist_*``
     - ``clk_core``
     - 3.9 ns in and out
     - +0.683 ns
     - -0.0005 ns at ``bist_wdata_i[46]``, listed open; +0.057 ns at the other ports
   * - ``scan_in_i``, ``scan_out_o``
     - ``clk_core``
     - 3.9 ns in and out
     - +1.183 ns
     - +0.044 ns
   * - ``rst_core_n``, ``rst_fabric_n``
     - none
     - 7.8 ns max delay
     - at most +0.147 ns in the models
     -

The slacks are those of ``make check-integration`` on the committed views.
It takes the clock pins at a 0.05 ns transition and the data pins at 0.05
and at 0.4 ns, whichever is worse, and the outputs with the 10 fF load of the
hand-off constraints. The reset margin is estimated from the models, because
a delay bound that ignores clock latency is not kept in them. The models
give it from the earliest register only: in r35-j's slow model
``rst_fabric_n`` reaches its registers in 7.653 to 7.726 ns, so the margin
there lies between +0.074 and +0.147 ns and the table gives its upper
bound, and ``rst_core_n`` in 6.686 to 7.233 ns, with +0.567 to +1.114 ns.
On the flat layout, where sign-off times the pins to every flop's reset in
test mode at the slow corner against 7.8 ns less the recovery time,
``rst_core_n``'s worst register had 0.334 ns to spare on r27-f (recorded
sign-off run, ``u_fft.sample_b[24]``), not measured again on r35-j, and ``rst_fabric_n`` is not among
the five worst paths of the group, the fifth of which has 1.505 ns. In functional mode
they reach only the first synchronizer stage.

The unread AXI inputs (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``,
``axi_awprot``, ``axi_arprot``, ``axi_wdata[31:24]`` and ``axi_wstrb[3]``)
and the constant responses ``axi_bresp`` and ``axi_rresp`` have no arcs. The
hand-off constraints declare them as false paths.

Resets
------

Both reset pins are asynchronous and active low. Each is sampled as data by
a two-stage synchronizer on its own clock, so its domain enters and leaves
reset on rising edges of that clock, two or three cycles after the pin
changes. Both clocks must run during either reset and at power-up.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - the other domain
   * - ``rst_core_n``
     - 5 core cycles, 39.1 ns
     - sequencer, datapath, counters, last packet's results, ``STATUS``,
       BIST access
     - keeps its registers, and AXI keeps working
   * - ``rst_fabric_n``
     - 5 fabric cycles, 78.2 ns
     - AXI slave, read-write registers (``ARM`` clears), ``IRQ_STATUS``,
       ``IRQ_ENABLE``, ``irq_o``, both pass-through paths
     - a packet in progress completes and is counted, then capture stops

The core leaves reset at the latest at the fourth rising edge of
``clk_core`` after ``rst_core_n`` rises, and the AXI readies rise at the
latest at the fourth rising edge of ``clk_fabric`` after ``rst_fabric_n``
rises. An AXI transaction in progress when the fabric reset asserts is
dropped without a response, so the AXI master must be reset with the
fabric.

A fabric reset discards the words and credits in flight, up to two of each.
Both pass-through endpoints must reset their credit counters with
``rst_fabric_n`` (the sender to its full credit, the receiver to empty), and
must hold ``pt_valid_i`` and ``pt_credit_i`` low while ``rst_fabric_n`` is
low and for three fabric cycles after it rises. The first word or credit may
be driven from the third rising edge of ``clk_fabric`` after the rise, and
the block samples it at the fourth.

In test mode (``test_mode_i`` high) the synchronizers are bypassed and each
reset pin resets its domain directly. Both pins must be high while the
chains shift.

Pin map
-------

Every pin is a 0.2 x 0.72 um rectangle at the die edge. Positions run from
the die's south-west corner, along y on the west and east edges and along x
on the north and south edges. The ports of a bus are placed in bit order,
lowest bit first.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - pins
     - layers
     - span
     - pitch
   * - west
     - ``pt_data_i``, ``pt_valid_i``, ``pt_credit_o``, ``clk_core``,
       ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, ``smp_valid_i``,
       ``smp_re_i``, ``smp_im_i``
     - 167
     - Metal3
     - 246.12 to 1,371.72 um
     - 6.78 um
   * - east, south of FD1
     - ``soft_valid_o``, ``soft_ready_i``, ``soft_last_o``, ``soft_exp_o``,
       ``soft_re_o``, ``soft_im_o``
     - 27
     - Metal3
     - 55.02 to 245.28 um
     - 7.33 um
   * - east, band F
     - ``pt_data_o``, ``pt_valid_o``, ``pt_credit_i``
     - 130
     - Metal3
     - 551.04 to 1,066.80 um
     - 4.00 um
   * - north
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``,
       ``irq_o``
     - 113
     - Metal2 and Metal4, alternating
     - 2,451.36 to 3,187.20 um
     - 6.57 um
   * - south
     - ``scan_en_i``, ``test_mode_i``, ``scan_in_i``, ``scan_out_o``,
       ``bist_*``
     - 228
     - Metal2 and Metal4, alternating
     - 2,449.44 to 3,188.64 um
     - 3.26 um

The east edge holds 157 pins in two spans. The transform banks FD0 and FD1
stand 21.6 um short of the east edge with band F, 600 um, between them. The
130 pass-through pins lie on band F and the 27 soft-symbol pins south of FD1,
and both spans end 40 um clear of the banks. Each pitch is the mean distance
between neighbouring pins. The pins are snapped to the routing tracks, so
two neighbours may stand up to 0.4 um closer or farther apart.

``clk_core`` is at y = 1,127.7 um and ``clk_fabric`` at y = 1,134.4 um on
the west edge.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
pins are vertical TopMetal1 straps over the whole die height, 2.2 um wide
at 50 um for each net. The 63 ``VDD`` straps stand at x = 46.48 + 50k um and
the 64 ``VSS`` straps at x = 21.48 + 50k um (left edges). The SRAMs' supply
pins are joined to them inside the block.

The SoC feeds the block from TopMetal2 straps that run east-west across it.
The block's drop figure assumes a TopMetal2 pitch of 100 um for each net,
with ``VDD`` straps at y = 25 + 100k um and ``VSS`` straps at y = 75 + 100k
um from the die's south edge, and vias at every crossing with a TopMetal1
strap of the same net (1,008 points on ``VDD``, 1,024 on ``VSS``). A wider
pitch must be checked again.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, typical corner, bench activity
     - 40.5 mW, over the 40 mW allowed (release 1.2: 37.9 mW, release 1.0:
       52.6 mW)
     - recorded sign-off run on r35-j
   * - static drop on ``VDD``, from the TopMetal2 crossings to the cells
     - 1.40 mV, 0.12% of the supply
     - recorded sign-off run on r21-h
   * - static drop on ``VSS``, from the TopMetal2 crossings to the cells
     - 0.83 mV, 0.07% of the supply
     - recorded sign-off run on r21-h
   * - the block's share of the drop budget
     - 3% of the supply, 36 mV on each rail
     - limit

The block's share counts from the TopMetal2 crossings. The drop of the SoC
grid down to those crossings adds to it, and the SoC must hold the sum
within its own budget. The figure is static, with ideal supplies at the
crossings.

Density and fill
----------------

The block carries metal fill on Metal1 to TopMetal1 and none on TopMetal2,
which is left to the SoC grid. The fill shapes are 1.0 to 5.0 um on a side
on Metal1 to Metal5, 0.43 um from other metal, and 5 x 5 or 5 x 10 um on
TopMetal1, 3.0 um from other metal, all on the kit's filler datatype 22. In
release 1.2 and 2.0 fill also keeps 2 um from the wires of the slowest
setup paths and leaves the metal just above and below them (run record
*Metal fill and timing*, section Release 1.2, and *Release 2.0 layout*).
The kit's density deck reads these global densities on the block alone
(density runs of r13-a and r21-h):

.. list-table::
   :header-rows: 1

   * - layer
     - r13-a
     - r21-h
     - the kit's rule
   * - Activ
     - 32.8%
     - 32.96%
     - 35% to 55%
   * - GatPoly
     - 17.9%
     - 17.64%
     - 15% at least
   * - Metal1
     - 45.8%
     - 45.51%
     - 35% to 60%
   * - Metal2
     - 37.0%
     - 35.72%
     - 35% to 60%
   * - Metal3
     - 37.5%
     - 35.69%
     - 35% to 60%
   * - Metal4
     - 42.0%
     - 41.02%
     - 35% to 60%
   * - Metal5
     - 48.4%
     - 45.19%
     - 35% to 60%
   * - TopMetal1
     - 34.2%
     - 33.38%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25% to 70%

Metal1 to TopMetal1 meet their global rules and every 800 x 800 um window
rule of the deck. TopMetal2 density (TM2.c, and the window rules of
TopMetal2) is the SoC's: its grid over the block must bring the chip to
25%. Activ is under its minimum too; the block's Activ is that of its cells,
which fill the rows, so Activ fill can only be added at chip level, outside
the block. Metal fill the SoC adds over the block belongs on TopMetal2 only.

Spare cells
-----------

The block holds 1,344 spare cells and 305 tie cells (r11-j), about one cell
in a hundred, spread over the core by its logic (floorplan reference,
section Spare cells): ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_mux2_1`` and 42
``sg13g2_sdfrbpq_1``. Their inputs are tied low and their outputs are open.
The spare flops stand beside leaves of the ``clk_core`` tree and are
clocked from them, are held
in reset by their tied ``RESET_B``, and are on no scan chain. A fix in metal
only reconnects them in the block's layout, and the views are then made
again. Release 1.2 uses 13 ``sg13g2_mux2_1`` and 3 ``sg13g2_buf_2`` of them
for the fix of the sync, with tie cells' nets released in part; 1,328
spares stay free (run record *Metal-only ECO for the held preamble*).

Scan and BIST
-------------

Eight scan chains run from ``scan_in_i[k]`` to ``scan_out_o[k]``. Chain 0
holds the 413 ``clk_fabric`` flops, a lockup latch and 1,562 ``clk_core``
flops, chains 1 to 6 hold 1,975 ``clk_core`` flops each and chain 7 holds
1,974. The chains
shift on the rising edges of both clocks at 25 MHz with ``scan_en_i`` and
``test_mode_i`` high and both resets high. In functional mode both pins must
be held low, ``scan_in_i`` is ignored and ``scan_out_o`` carries no meaning.
The shift constraints hold only ``test_mode_i`` high. ``scan_en_i`` keeps its
12.0 ns budget and is timed to every scan flop, so the shift cycles, the
capture cycle and the enable's change before and after the capture edge are
all checked at 25 MHz.

The BIST port reaches every SRAM bank through its own BIST pins, on
``clk_core``, as the interface specification describes (section BIST
access). A session is held by ``bist_en_i`` and is granted only while the
core is idle and ``ARM`` is clear. A read's word appears on ``bist_rdata_o``
five cycles after the access is driven. A session must end before
``rst_core_n`` is asserted.

SRAM views
----------

The ten banks are the kit's SRAM macros, with the kit's views.

.. list-table::
   :header-rows: 1

   * - banks
     - macro
     - Liberty, slow / fast
   * - PB0 to PB5
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``slow_1p08V_125C`` / ``fast_1p32V_m55C``
   * - FD0, FD1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``slow_1p08V_125C`` / ``fast_1p32V_m55C``
   * - CH0, CH1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``slow_1p08V_125C`` / ``fast_1p32V_m55C``

The kit gives the fast SRAM view at -55 C, where the cells are at -40 C.
No port arc passes through a bank, because every BIST input is registered
at the pins and ``bist_rdata_o`` comes from a register. The figures that
rest on the SRAM views are therefore estimates of the block's inside: its
timing to and from the banks (setup at the slow corner and hold at the fast
corner at the banks' pins), and the power and drop figures, which take the
banks' power from the same views. DRC and LVS treat the banks as black
boxes.

Not signed off
--------------

Release 2.0 (r35-j) is not signed off. Its recorded sign-off run fails on
the missing port buffer of ``scan_in_i[2]`` (listed open since) and misses
the power goal (40.483 mW against 40 mW), ``clk_core``'s means are 67 and
53 ps late (section Clocks), its worst hold slack is +0.027 ns at the fast
corner, and it has no run under the release bars.
Release 1.2 (r13-a) is signed off by runs that end in SIGNOFF PASS (run
record *Sign-off*). The table lists what the runs note as unchecked, and
what the views leave out.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - DRC with the kit's extra rules
     - run on r21-h in their own configuration, with no marker, left off in
       the main configuration for their run time
   * - density
     - run on r21-h in its own configuration: Metal1 to TopMetal1 meet every
       rule; Activ and TopMetal2 are under their minimums and chip level
       (section Density and fill)
   * - the inside of the SRAM macros
     - not checked, since DRC and LVS treat the banks as black boxes
   * - glitch power
     - left out, since the activity comes from a simulation without cell
       delays
   * - ``scan_en_i`` transitions
     - timed in shift mode from release 1.1 on; eco-6 missed the enable's
       hold by 0.050 ns under those constraints (run record Scan enable
       timing)
   * - ``test_mode_i`` transitions
     - not timed, since both modes hold the pin constant
   * - equivalence in scan and test mode
     - not compared, since the comparison holds ``scan_en_i`` and
       ``test_mode_i`` low and leaves out ``scan_out_o``
   * - crossings in scan shift mode, and the crossing of ``rst_core_n``
     - not searched in shift mode, and ``rst_core_n`` is listed with a
       reason and not verified
   * - Gray coding, pulse widths and the stability of crossing data
     - left to the bench, since the crossing check reads the structure only
   * - faults the bench does not detect
     - injected faults that survive: the resampler's clock enable stuck at
       1, the pilot's unreset ``product_valid``, and in release 2.0
       ``drx_pilot``'s ``fd1_capture`` stuck at 1
   * - code coverage
     - 6 points in constant functions, or in code that constants switch off,
       are not counted
   * - some ``LEF58_ENCLOSURE`` rules, and the spacing of nets with a
       non-default rule
     - skipped by the router's checker, and held to the LEF's spacing
   * - extraction at the slow and fast corners
     - the kit's rules are nominal only, so the capacitance is scaled by 1.12
       and 0.88
   * - reset pins against 7.8 ns, in the views
     - an upper bound only, see Port budgets
   * - dynamic drop, and drop at a TopMetal2 pitch other than 100 um
     - not run, since the sign-off drop is static with ideal supplies at the
       1,008 ``VDD`` and 1,024 ``VSS`` crossings
   * - typical-corner timing view, and power in the timing views
     - not written

Checks
------

``make check-integration`` reads the committed LEF and Liberty files, the
GDS that ``make views`` copies, the two hand-off constraint files, the
interface specification, the floorplan and the clock table of this document,
as the SoC would. It fails when a port misses its budget at either corner in
either mode, when a port budget of the constraints differs from the
specification, when a port has no arc to its clock and is not a declared
false path, when a pin lies off its edge or layer or an edge holds another
number of pins than the floorplan gives, when anything is drawn on TopMetal2
in the LEF or the GDS, when the supply pins are not TopMetal1 straps, when a
timed pin lacks its antenna figure, when the GDS top cell is not
``frangipani_drx``, when the mean insertion delay of either clock has moved
beyond the bound of section Clocks and is not listed as an open miss at
that mean, when a listed miss meets its target, when a port misses its
budget and is not listed as an open miss at that slack, when a listed port
miss meets its budget, when the clock table's caption names no release,
and when a file or a figure cannot be read.

``make check-integration-negative`` passes only if the check fails on each
of these faults:

* the setup arc of ``smp_valid_i`` in the slow view slowed by a core clock
  period (8 ns)
* that pin moved to the east edge
* the fast view cut short
* ``clk_fabric``'s clock tree path arcs and mean in the fast view delayed by
  30 ps
* ``clk_core``'s arcs and mean in the slow view delayed by 40 ps, with a
  copy of this document that lists the slow ``clk_core`` miss at 2.000 ns
* a copy of this document that lists the met fast ``clk_fabric`` mean as a
  miss
* a copy of this document that lists the fast hold miss of
  ``bist_wdata_i[46]`` at -0.0100 ns
* a copy of this document that lists the met slow setup budget of
  ``smp_valid_i`` as a miss
* the mean line removed from the slow view
* a figure dropped from the clock table
* the release removed from the clock table's caption
