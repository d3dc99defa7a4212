FRANGIPANI-DRX floorplan
========================

The block is one flat rectangle, twice as wide as it is tall. Six packet
buffer banks stand in two rows along the north and south edges, the two
transform banks in an east bay, and the two channel banks as a pair at the
east end of the middle band. The logic fills the middle band between the
rows and the east bay. The floorplan follows the data flow of the
specification (section Schedule). Samples enter on the west edge, the packet
buffer surrounds the resampler, the transform engine sits between its banks,
the chain head sits beside FD1 and the channel banks, and soft symbols leave
on the east edge. Every position below is measured from the south-west
corner of the core, and the scripts in ``flow/`` find each macro and port by
its name.

Outline
-------

The core is sized so that the synthesized cells and the macros fill exactly
62% of it, with the long side east-west:

.. math::

   W = \sqrt{2 (A_{cells} + A_{macros}) / 0.62}, \qquad H = W / 2

The macros take A_macros = 1,388,276 um2. W is rounded up to the 0.48 um site
and H to the 3.78 um row, and nothing else changes the outline.

.. list-table:: Outline for the netlists seen so far
   :header-rows: 1

   * - netlist
     - cells
     - A_cells (um2)
     - core (um)
     - utilization, synthesized
     - utilization, placed
   * - ``ICI_STAGES`` = 3
     - 156,046
     - 2,199,416
     - 3,402.24 x 1,701.00
     - 62.0%
     - 68.5%
   * - ``ICI_STAGES`` = 1
     - 120,972
     - 1,688,673
     - 3,150.72 x 1,576.26
     - 62.0%
     - 67.9%
   * - ``ICI_STAGES`` = 1, split long paths
     - 124,348
     - 1,754,238
     - 3,184.32 x 1,595.16
     - 61.9%
     - 67.9%
   * - release 1.1 and 1.2, frozen core
     - 124,283
     - 1,792,274
     - 3,184.32 x 1,595.16
     - 62.6%
     - 69.1%
   * - release 2.0, frozen core
     - 129,900
     - 1,846,880
     - 3,184.32 x 1,595.16
     - 63.7%
     - 70.2%

The placed figure includes the scan flops, which are 30% larger than the
plain ones, and the buffers of placement repair. The two frozen-core rows
are the synthesis of each release and ``make check-floorplan`` on its
placement. Release 2.0 placed at 70.2% routes with no violation (run record
*Release 2.0 layout*). The die adds a margin of
10.08 um (21 sites) east and west and 11.34 um (3 rows) north and south, so
that the core starts on both grids. The outline follows the netlist until
the RTL is frozen. It is then fixed by setting ``FLOORPLAN_CELL_AREA`` in
``flow/config.mk`` to the measured cell area.

The figures below are given for the ``ICI_STAGES`` = 1 core (W = 3,150.72 um,
H = 1,576.26 um). The arrangement keeps its shape for any core from about
3,000 um wide upward.

Macros
------

All signal pins of the three SRAM types lie on the bottom edge (Metal2), so
the orientation decides which way a bank faces. Every bank faces the logic
that reads it, and every bank stays in R0 or MX, so its Metal4 supply pins
run north-south.

.. list-table::
   :header-rows: 1

   * - bank
     - size (um)
     - orientation
     - position (x, y)
   * - PB0, PB1, PB2 (``u_pbuf.u_bank0`` to ``u_bank2``)
     - 784.48 x 191.34
     - R0, pins south
     - (0, H - 191.34), (824.64, H - 191.34), (1,649.28, H - 191.34)
   * - PB3, PB4, PB5 (``u_pbuf.u_bank3`` to ``u_bank5``)
     - 784.48 x 191.34
     - MX, pins north
     - (0, 0), (824.64, 0), (1,649.28, 0)
   * - FD0 (``u_fdmem.u_bank0``)
     - 685.49 x 219.77
     - R0, pins south
     - (W - 707.09, H / 2 + 300)
   * - FD1 (``u_fdmem.u_bank1``)
     - 685.49 x 219.77
     - MX, pins north
     - (W - 707.09, H / 2 - 300 - 219.77)
   * - CH0 (``u_chmem.u_bank0``)
     - 784.48 x 118.78
     - R0, pins south
     - (W - 1,513.17 rounded down to the site grid, H / 2 + 100)
   * - CH1 (``u_chmem.u_bank1``)
     - 784.48 x 118.78
     - MX, pins north
     - (W - 1,513.17 rounded down to the site grid, H / 2 - 100 - 118.78)

The buffer banks stand at a pitch of their width plus one 40 um channel
(``BUFFER_CHANNEL``), rounded up to the site grid. The north row therefore
ends at 2,433.76 um, and the east bay beyond it is 716.96 um wide. A channel
bank, at 784.48 um, cannot stand in the row beside PB2, because even with
the channels closed the row would leave 12.3 um for the 113 AXI ports.

The transform banks stand 21.6 um (``MACRO_GAP_F``, three gcells) short of
the east edge, with band F (``MACRO_BAND_F``, 600 um) between their pin
edges, so the transform engine sits between them. FD0 ends 1,317.35 um up,
86.5 um below the north row, and FD1 starts 86.5 um above the south row, so
the east bay stays open to the middle band above and below them, with two
halos to each row. The engine does not fit into band F, and the wires
between its parts pass the ends of FD0. With FD0 flush east and the channel
pair against band F, each end of FD0 left a gcell column half covered by a
bank, through which 62 nets ran, and global routing overflowed there (run
record Global-route overflow at the channel pair).

The channel banks form a stacked pair whose east edge stands the same gap
west of band F, rounded down to the site grid. Their pin edges
face each other across band C (``MACRO_BAND_C``, 200 um), which holds both
register strips, 75 um of rows for the chain head, and opens east into band
F beside the pin edge of FD1. The pair lies within the height of band F, and
378 um of middle band remain between it and each buffer row. Standing
(R90, R270) channel banks and standing transform banks were placed as well
and timed worse (run record Macro arrangement in the 62% outline), as did a
band C of 130 and 300 um.

Halos and rows
--------------

No cell row lies within 40 um (``MACRO_HALO``) of a macro, so the channels
between the buffer banks carry only wires. The macro placer adds soft
blockages over the same halos. Every macro is fixed.

Bank registers
--------------

A bank's read data arrive 6.4 to 6.9 ns after its clock at the slow corner
(the SRAM views' clock-to-output), which leaves about 0.5 ns for the wire to
the register that takes them. The registers fed by a bank's read data, and
the request registers whose outputs reach only that bank, are therefore kept
in a strip just past the halo on the bank's pin edge, as long as that edge
and deep enough to fill half of it. The script finds the pin edge from the
placed pins, so a turned bank gets a strip of columns beside its east or
west edge.

.. list-table::
   :header-rows: 1

   * - banks
     - registers per bank
     - strip depth
   * - PB0 to PB5
     - 68
     - 3 rows
   * - FD0, FD1
     - 154
     - 8 rows
   * - CH0, CH1
     - 140
     - 6 rows

Other cells may share a strip. Placement repair adds buffers that belong to
no strip, and an exclusive strip pushed them, and the paths through them,
away from the bank.

The resampler is not fenced. Left free, its cells settle 247 um west and
97 um north of the centroid of the six buffer banks, with a spread of 413 um
east-west and 264 um north-south, since the channel banks take the east end
of the middle band. Every fence tried at the centroid made timing and
congestion worse (run record Resampler cluster).

Unit anchors
------------

The east end of the core, where the transform engine's second bank pair
(FD1) stands, joins the middle band only through the channel-bank gap and
three passages of about 22 um between the banks' corners, so that a unit
split across them takes its own wires through the passages. Global placement
settles the chain's units there by a small margin, and the four-tap netlist
left free put the chain head against FD1's southern bank, the canceller
north of FD1, and its wires through the passages (146 gcells over the
reserve at global routing and up to 507 on other netlists of the same RTL).
After the first global placement, each unit named in ``PLACE_ANCHORS`` is
therefore shifted so that the mean of its cells lies at its anchor, and
global placement runs again incrementally from there
(``flow/place_anchors.tcl``, the first step of the hook after global
placement).

.. list-table::
   :header-rows: 1

   * - unit
     - anchor (um)
   * - ``u_resamp``
     - 762, 692
   * - ``u_sync``
     - 514, 1,187
   * - ``u_fft``
     - 2,341, 1,232
   * - ``u_pilot`` (chain head)
     - 2,045, 435
   * - ``gen_ici[0]`` (canceller)
     - 2,840, 810
   * - ``u_out``
     - 3,100, 130

The first four are the unit centres of the band-edge layout r32-h. The
canceller is anchored in the middle of the gap between FD1's banks, where
both banks' pins face, and the output stage beside the soft-symbol ports
south of FD1. Fences, tried instead, made timing and congestion worse, as
they did for the resampler.

Pins
----

Each interface takes the longest stretch of its edge that no macro within a
halo of that edge shadows, and the ports of a bus are placed in bit order.
North and south ports alternate between Metal2 and Metal4, and west and east
ports use Metal3. The pin script stops the flow when a port matches no
interface or a span is too short, and checks every placed port against its
edge and layer.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - ports
     - count
     - layers
     - pitch
   * - west
     - between the buffer rows, 40 um clear of each
     - ``pt_data_i``, ``pt_valid_i``, ``pt_credit_o``, ``clk_core``,
       ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, ``smp_*``
     - 167
     - Metal3
     - 6.78 um
   * - east
     - band F, 40 um clear of FD0 and FD1
     - ``pt_data_o``, ``pt_valid_o``, ``pt_credit_i``
     - 130
     - Metal3
     - 4.00 um
   * - east
     - south of FD1, 40 um clear of it
     - ``soft_*``
     - 27
     - Metal3
     - 7.33 um
   * - north
     - from PB2 to the north-east corner, 4 um clear of each
     - ``axi_*``, ``irq_o``
     - 113
     - Metal2, Metal4
     - 6.57 um
   * - south
     - from PB5 to the south-east corner, 4 um clear of each
     - ``scan_*``, ``test_mode_i``, ``bist_*``
     - 228
     - Metal2, Metal4
     - 3.26 um

The clock ports sit at the middle of the west edge, between the
pass-through inputs and the sample port.

Clocking
--------

``clk_core`` and ``clk_fabric`` enter on the west edge and are timed
together as one synchronous pair (``constraints/func.sdc``). Each has a tree
of its own, built after placement with no more than eight sinks on a buffer,
because the library limits every output to a fanout of 8. The four unit clock
gates and the gate inside the sync's correlator are branches of the
``clk_core`` tree, and their registers are balanced against the free ones.
The banks' clock pins hang on the register tree, so that the bank registers
and their banks see the same clock.

The tree builder balances each clock alone. ``clk_fabric`` drives a
thirty-fourth of the sinks and comes out 0.8 ns earlier, so
``flow/cts_repair.tcl`` adds ``sg13g2_buf_4`` stages at its root until its
mean insertion delay at the slow corner is within half a stage of that of
``clk_core``. The builder can also string single inverters from a port to
the first branch of a tree (five from ``clk_core``'s port on r32-a, three on
r27-f). The same script takes them out in pairs while that brings the mean
in at both corners and leaves the slow mean above its target, judged on
placement estimates. The trees below are measured at the slow corner after
the tree stage, with wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - levels
     - insertion delay (ns)
     - skew (ns)
   * - ``clk_core``
     - 15,412
     - 2,752
     - 10 to 15
     - 2.02 to 2.28 before the inverter pair came out, mean 2.13 after
     - 0.26
   * - ``clk_fabric``
     - 416
     - 100 and 6 at the root
     - 17
     - mean 2.15
     - 0.04

The table is r32-a's. The insertion delay of both trees is therefore about
2.1 ns at the slow corner at placement. Routed and extracted, before any
trim, ``clk_core``'s mean is 1.984 ns and ``clk_fabric``'s 2.131 ns. The skew is bounded at 0.25 ns (``CTS_MAX_SKEW``),
which keeps the builder from trading skew for slack, and the timer reads
0.47 ns between the earliest and latest ``clk_core`` register once the 5%
derates are applied. The clock gates themselves are reached 1.4 ns before
the last register, as every gate drives a subtree of its own.

After routing, ``flow/clock_trim.tcl`` brings each clock's mean to release
1.2's at both corners (integration notes, section Clocks), on the routed
extraction and in up to three rounds (``CLOCK_TRIM_ROUNDS``), each routed
and measured again as the views measure it. Its moves are a buffer at the
port, the removal of a buffer that an earlier trim or the tree stage put
there, and one size up or down for the buffers and inverters near the
root: the root chain, any chain of single cells below it and the first
five branching levels (``CLOCK_TRIM_LEVELS``), at most 32 cells
(``CLOCK_TRIM_CELLS``), inverters kept at the fourth size or above and tree
buffers above the smallest. A port buffer shifts both corners in the
tree's own ratio of slow to fast delay (about 2.4), which differs from the
targets' (2.14 for ``clk_fabric``), while single sizes shift them in ratios
from below 1 to above 7. The trim's error is therefore first split along
the port buffer's ratio. What no port buffer can take out counts in full,
lateness along that ratio counts in full, and earliness only as far as
whole port buffers leave it over. Where that error sees no gain, the same
moves are judged by the larger corner error itself.

Timing repair
-------------

After the tree is built, the constraints are read again with the tree in
place, so that the port budgets count from the mean clock arrival of the
built tree (``flow/flow_constraints.tcl``). Repair then runs at the slow and
the fast corner together. Two settings differ from the sign-off constraints,
and only during repair:

* ``scan_en_i`` is released from the functional case analysis and timed as
  in shift mode, with its 12 ns input delay and a bound of one 40 ns shift
  period from the port to every scan flop. Its hold check, with the input
  delay of 0 ns from the mean clock arrival, is the same in both modes, so
  hold repair also covers the enable's transition after the capture edge.
  The paths from each flop to the next get hold repair as before, because the
  cell views put no condition on the hold check of a scan input.
* The clock pins of the banks can carry more hold uncertainty than the
  registers (``BANK_HOLD_MARGIN``). Release 1.0 used 0.1 ns, set before the
  flow's extraction matched sign-off's. Release 1.1 uses 0, because the
  repair on the routed layout reads the same extraction as sign-off and
  mends what the estimate leaves (run record *Bank hold margin*).

The registers are repaired to a hold margin of 0.03 ns
(``HOLD_SLACK_MARGIN``). Repair runs again at global routing, and once more
on the routed layout (``flow/eco.tcl``, ``make eco``) with the extracted
parasitics of each corner. That last round repairs slew and capacitance
with a margin of 10%, setup to 0.25 ns where it misses, in functional and then
in shift mode, and hold to 0.02 ns, and then routes the touched nets again
before the fill cells are put back. Shift mode needs its own pass, because in
test mode the reset pins reach every flop through the synchronizers' bypass.
The setup margin covers the difference between the flow's extraction and
sign-off's, which read 0.13 ns apart on the BIST write data into PB0.

The flow's timing reports (``flow/report_timing.tcl``) read the constraints
of each mode as sign-off does, the platform's cell views, which the flow and
sign-off read too, and the kit's SRAM views. The kit's own cell views are a
later revision and about 4% slower on the longest paths. Each corner reads
the extraction with its capacitance scaled as sign-off scales it, by 1.12 at
the slow corner and by 0.88 at the fast one (``flow/corner_spef.tcl``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um (VDD and VSS alternate)
   * - TopMetal1
     - vertical straps over the whole die, the block's supply pins
     - 2.2 um
     - 50 um for each net, VDD and VSS 25 um apart, first at 12.5 um
   * - Metal5
     - horizontal straps over each bank, across its Metal4 supply pins
     - 2.0 um
     - 20 um for each net, VDD and VSS 10 um apart, first at 5 um
   * - TopMetal2
     - none, since it belongs to the SoC grid
     -
     -

The rails reach the straps through via stacks at every crossing. Each bank's
``VDD!`` and ``VDDARRAY!`` pins join VDD and its ``VSS!`` pins join VSS
through the Metal5 straps, which the TopMetal1 straps cross. Because the
bank's ``VDD!`` pins are only 38.8 um tall at one end, the 20 um pitch puts at
least one VDD strap on them. Every bank stays in R0 or MX, so these
straps always cross its pins. In the floorplan, OpenROAD's
``check_power_grid`` finds every shape of VDD and VSS connected.

The SoC feeds the block from TopMetal2 straps that run east-west, and the
block assumes a TopMetal2 pitch of 100 um for each net, with the VDD straps
at y = 25 + 100k um and the VSS straps at y = 75 + 100k um from the die's
south edge. Nothing in the block's straps argues for another pitch, since
the drop along a TopMetal1 strap between two crossings is negligible (table
below). The power sources for sign-off are the crossings of those straps
with the block's TopMetal1 straps of the same net, 16 on each strap, which
gives 1,008 points on VDD and 1,024 on VSS. ``make power-sources`` writes them
from the routed DEF into ``signoff/power_sources.toml``
(``scripts/power_sources.py``).

The drop is estimated for 150 mW at 1.2 V over the core (22 mA/mm2), more
than twice the 66 mW that the placed netlist gives at the typical corner
with 20% input activity and no clock tree. The limit is 3% of the supply,
36 mV on each rail.

.. list-table::
   :header-rows: 1

   * - part
     - model
     - drop
   * - TopMetal1 strap between two TopMetal2 crossings
     - 100 um, fed at both ends, 1.1 uA/um, 0.0095 ohm/um
     - 0.013 mV
   * - via stack Metal1 to TopMetal1
     - 8.3 uA through five cuts on each of Via1 to Via4 and two TopVia1 cuts, 18 ohm
     - 0.15 mV
   * - Metal1 rail between two straps
     - 50 um, fed at both ends, 0.17 uA/um, 0.31 ohm/um
     - 0.016 mV

The drop is two orders of magnitude under the limit, so the grid is sized by
connectivity and routing. The pitch for each net must stay under the
shortest row piece, so that both nets cross every piece, and no row piece is
shorter than 645.6 um (east of the channel banks). The straps are under 5 um wide, so the
5 um spacing for wide lines running side by side does not apply. Two straps
of 2.2 um take 9% of TopMetal1 for signals.

Routing layers
--------------

Signals route on Metal2 to TopMetal1, with Metal1 for pin access only.
Nothing is drawn on TopMetal2. Over the banks only Metal5 and TopMetal1, and
Metal4 between the banks' own Metal4 shapes, are free.

Placement estimates congestion with 65% of Metal2, 50% of Metal3 and 15% of
the layers above held in reserve (``flow/route_layers.tcl``). Global routing
sets its own reserve (``flow/grt_layers.tcl``), so that trying another one
reruns global routing alone:

.. list-table::
   :header-rows: 1

   * - layer
     - reserve in global routing
   * - Metal2
     - 30%
   * - Metal3
     - none
   * - Metal4
     - 5%
   * - Metal5, TopMetal1
     - none

With the placement's reserve, global routing left 984 tracks of overflow,
mostly on Metal2, Metal3 and TopMetal1 around the channel banks (run record
Global routing layers). The detailed router then clears every violation in
about five minutes. With the routing gap beside the transform banks and the
soft-symbol ports south of FD1, global routing ends with no gcell over the
reserved capacity (run grt-27 in ``runs/runs.csv``), and the make target
``check-grt`` accepts none (``GRT_ACCEPTED_OVERFLOW``) before detailed
routing starts. The router writes no congestion report when nothing
overflows, so the checks take a missing report as empty only where the
router's log totals zero overflow.

``make grt`` draws the use of each gcell after global routing into
``build/flow/frangipani_drx_congestion.png`` (``flow/congestion_map.py``),
scaled on each layer to the router's own demand, with the gcells that the
router reports over capacity in magenta and the middle band between white
lines. The middle band carries the buffer read bus, the pass-through, write
data and BIST together. Its busiest strips run along the pin edges of the
buffer rows.

Scan
----

Right after the floorplan, and before the power grid is built, every flop is
swapped for its scan twin under the same name (``sg13g2_dfrbp*`` for
``sg13g2_sdfrbp*``). Its scan enable is joined to ``scan_en_i``, and its scan
input to its own data input. The swap adds about 15 um2 to each flop.

After the first global placement, ``flow/scan_stitch.tcl`` stitches eight
chains by location. Once the trees are built, the same script puts each
chain's flops in the order of the clock tree's leaves, again up the west half
of its flops and down the east half, so that two flops in a row share a leaf
or a branch near it. Stitched by location alone, one step in eighteen went
from one clock gate's subtree to another's, and hold repair buffered the skew
between them (run record Scan hold buffers). Each chain runs from ``scan_in_i[k]`` through a port
buffer to its flops, and from its last flop through a port buffer to
``scan_out_o[k]``, whose tie cell is removed.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - order
   * - 0
     - 413 ``clk_fabric`` flops, a lockup latch, then 1,562 ``clk_core`` flops
     - the ``clk_fabric`` flops from the nearest to ``scan_in_i[0]`` onward,
       then the westmost stripe of ``clk_core`` flops
   * - 1 to 6
     - 1,975 ``clk_core`` flops each
     - one stripe each, from west to east
   * - 7
     - 1,974 ``clk_core`` flops
     - the eastmost stripe

The ``clk_core`` flops are cut into eight stripes by their x position, so
that the chains' lengths differ by one flop at most, the ``clk_fabric``
flops counted in chain 0. A chain goes north through the west half of its stripe and south
through the east half, in bands about ten flops deep, so that both its ends
lie at the south edge. The lockup latch (``scan_lockup_0``,
``sg13g2_dllrq_1``) stands at the last ``clk_fabric`` flop, is clocked by
``clk_fabric`` and is open while the clock is low, and its ``RESET_B`` is tied
high by ``scan_lockup_tie_0``. It holds the last ``clk_fabric`` bit through
the high phase, so the first ``clk_core`` flop cannot take it early. Flops
behind the clock gates share the ``clk_core`` edge and need no latch.

Both stages of each reset synchronizer (``u_rst_core``, ``u_rst_fabric``) are
left out of the chains, so no chain ends on or passes through a flop that
samples a reset pin. Their scan inputs stay joined to their data inputs.

``scan_en_i`` reaches its 15,804 loads (the scan enable pins of the 15,803
flops and the test enable's OR gate) through a buffer tree with at most
eight loads on each buffer. Placement repair builds it. It is not balanced,
and its depth follows the placer's buffering. Repair after the tree times it
against the shift budget, which leaves it over 15 ns, so the tree is sized to
the smallest buffers and inverters, and repair at global routing adds about
700 buffers to it. In eco-7 the tree holds 3,386 cells in 2 to 38 levels
and reaches the scan flops in 0.21 to 11.56 ns at the slow corner, 15.5 ns
inside the shift budget (run record Scan enable timing). Every DEF the flow
writes from the tree stage on holds the chains in a ``SCANCHAINS`` section,
traced from the database (``flow/scan_def.tcl``). Each chain has a partition
of its own, because OpenROAD's DEF reader stops on a chain without one.

Spare cells
-----------

About one cell in a hundred is a spare, so that a later fix can be made in
metal only. ``flow/spares.tcl`` places them after global placement, before
the resizer and the detailed placer, and is sourced with the scan stitching
by ``flow/global_place_hooks.tcl``. The core is cut into 200 um tiles
(``SPARE_TILE``), and each tile gets spares in proportion to its logic
cells, each set at the place of one of its cells, so that spares sit among
the logic that a fix would touch. The mix repeats every 32 spares:

.. list-table::
   :header-rows: 1

   * - cell
     - share
   * - ``sg13g2_nand2_2``
     - 8 of 32
   * - ``sg13g2_nor2_2``
     - 7 of 32
   * - ``sg13g2_inv_2``
     - 8 of 32
   * - ``sg13g2_buf_2``
     - 4 of 32
   * - ``sg13g2_mux2_1``
     - 4 of 32
   * - ``sg13g2_sdfrbpq_1``
     - 1 of 32

Every input is tied low through ``sg13g2_tielo`` cells, one to eight
inputs, except the flops' clock pins, which hang on ``clk_core``. Gates,
tie cells and tie nets are dont_touch, so that repair neither sizes nor
buffers them. The flops are left free, because the tree builder must take
them as sinks, and they stay out of the scan chains, which are stitched
before the spares exist. Once the tree is built, ``flow/spare_clocks.tcl``
joins each spare flop to the nearest leaf of the ``clk_core`` tree that
clocks registers alone and has room under the fanout limit of 8, and moves
it beside the leaf's buffer. Spares left over when those leaves are full get
leaves of their own, up to eight flops to a copy of the nearest register
leaf's buffer on that leaf's parent net, so that they arrive with the
registers. Spares are named ``spare_N``, tie cells ``spare_tie_N`` and the
added leaf buffers ``clkbuf_spare_N``, and the figures of the run records
count them apart.

Finishing
---------

Fill cells without decap (``sg13g2_fill_1`` to ``sg13g2_fill_8``) close the
rows after detailed routing, because the kit's decap cells break rule M1.b.
The last step of the repair on the routed layout puts metal fill on
Metal1 to TopMetal1 toward the kit's density rules (``flow/fill.json``,
written by ``flow/fill_rules.py``: shapes of 1.0 to 5.0 um on a side in
steps of 0.25 um, 0.43 um apart and from other metal, on Metal1 to Metal5,
and 5 x 10 or 5 x 5 um, 3.0 um apart and from other metal, on TopMetal1,
all on the filler datatype). TopMetal2 gets none, because it belongs to the
SoC's grid. ``make fill-report`` gives the fill's share of the die by
layer, and ``make fill-timing`` its effect on setup and hold with the fill
taken as grounded metal (run record *Metal fill and timing*). The GDS is merged from the final DEF by KLayout. Its signal vias are kept
(1.2 million via instances), and the pins stand on the kit's pin purpose, so
no copy between datatypes is needed. The routed layout is drawn into
``build/flow/frangipani_drx_route.png``.

Every stage keeps its database and DEF (``4_cts``, ``5_1_grt``, ``5_route``,
``6_final``) in ``build/flow/results/ihp-sg13g2/frangipani_drx/base``, with
the netlist of the routed layout as ``6_final.v``.

Checks
------

``make check-floorplan`` holds the placed DEF, ``flow/config.mk`` and the
synthesized netlist to these targets. It fails when the core is not the
outline that the formula gives for the netlist's cell area (or for
``FLOORPLAN_CELL_AREA``), when the utilization after placement exceeds 72%,
when a macro is off its edge or orientation, when the buffer banks are not
stacked at the channel pitch, when FD0 and FD1 do not stand the gap short of
the east edge with band F between them, when the channel banks are not a
stacked pair with band C between them that ends the gap west of band F and
keeps two halos from the buffer rows,
when a row or cell lies within a halo, when a port leaves its edge, span or
layers, when a flop has no scan twin, when the DEF holds other than eight
chains, when routing reaches beyond Metal2 to TopMetal1, when anything is
drawn on TopMetal2 or the supply pins leave TopMetal1, and when wide
TopMetal1 straps stand closer than 5 um. ``make check-floorplan-negative``
flips PB0, raises the top routing layer, gives a cell area of
1,500,000 um2 and moves the transform banks and the channel pair back against
the east edge and each other, and passes only if the check catches all four.

``make check-flow`` holds the routed layout to the targets of a finished
block (``scripts/check_flow.py``). It reads the flow's logs, the timing
reports of both modes at both corners, which the flow writes with the
project's constraints and the extracted parasitics, and a report of the
routed database (``flow/check_layout.tcl``). It fails when an endpoint or
input is unconstrained (other than an input without loads, or a reset pin
bounded by ``set_max_delay``), when a constraint matches nothing, when a
macro is unplaced, off the grid, outside the die, overlapping another or
turned other than R0 or MX, when a supply pin is unconnected, when a signal
net is unrouted or open, when the router reports a DRC violation, when setup
or hold slack is negative and ``signoff/pending`` does not list it, and when
a report it needs is missing or cannot be read. With ``--stage grt`` it
judges global routing instead, by its overflow and its setup slack.
``make check-flow-negative`` feeds it a hold miss at the fast corner, which
``signoff/pending`` does not list, a missing report, an unconnected supply
pin and a constraint that matches nothing, and passes only if each of them
fails it.

Rebuilds
--------

The top ``Makefile`` keeps a digest of what each stage reads beside its
database (``flow/stamps.py``): the scripts, the settings of
``flow/config.mk`` that the stage uses, and for the first stage the netlist
and constraints. A stage whose digest has changed is dropped together with
every later one, and the dates of the others are renewed, so a fresh
checkout or a touched file redoes nothing. A setting that no stage claims
counts for the first. Synthesis reruns only when the digest of the RTL, the
constraints and the synthesis script changes.
