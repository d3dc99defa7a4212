FRANGIPANI-DRX floorplan
========================

The block is one flat rectangle, twice as wide as it is tall, with the ten
SRAM banks in two rows along the north and south edges and an east bay. The
logic fills the middle band between the rows. The floorplan follows the data
flow of the specification (section Schedule). Samples enter on the west edge,
the packet buffer surrounds the resampler, the transform engine and the chain
sit beside their banks in the east bay, and soft symbols leave on the east
edge. Every position below is measured from the south-west corner of the
core, and the scripts in ``flow/`` find each macro and port by its name.

Outline
-------

The core is sized so that the synthesized cells and the macros fill 62% of
it, with the long side east-west:

.. math::

   W = \sqrt{2 (A_{cells} + A_{macros}) / 0.62}, \qquad H = W / 2

The macros take A_macros = 1,388,276 um2. W is rounded up to the 0.48 um site
and H to the 3.78 um row. The north row needs three buffer banks, two 40 um
channels, the 144 um pin gap and a channel bank, that is
3 x 784.48 + 2 x 40 + 144 + 784.48 = 3,361.9 um, and W is never made smaller
than that.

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
     - 121,113
     - 1,689,851
     - 3,361.92 x 1,682.10 (set by the north row)
     - 54.4%
     - 60.0%

The placed figure includes the scan flops, which are 30% larger than the
plain ones, and the buffers of placement repair. The die adds a margin of
10.08 um (21 sites) east and west and 11.34 um (3 rows) north and south, so
that the core starts on both grids. The outline follows the netlist until
the RTL is frozen. It is then fixed by setting ``FLOORPLAN_CELL_AREA`` in
``flow/config.mk`` to the measured cell area.

Macros
------

All signal pins of the three SRAM types lie on the bottom edge (Metal2), so
the orientation decides which way a bank faces. Every bank faces the logic
that reads it.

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
   * - CH0 (``u_chmem.u_bank0``)
     - 784.48 x 118.78
     - R0, pins south
     - (W - 784.48, H - 118.78)
   * - CH1 (``u_chmem.u_bank1``)
     - 784.48 x 118.78
     - MX, pins north
     - (W - 784.48, 0)
   * - FD0 (``u_fdmem.u_bank0``)
     - 685.49 x 219.77
     - R0, pins south
     - (W - 685.49, H / 2 + 260)
   * - FD1 (``u_fdmem.u_bank1``)
     - 685.49 x 219.77
     - MX, pins north
     - (W - 685.49, H / 2 - 260 - 219.77)

The plan placed the buffer banks at a pitch of 824 um for banks 784 um wide.
The real banks are 784.48 um wide, so the pitch is the width plus one 40 um
channel, rounded up to the site grid, and PB1 and PB2 sit at 824.64 and
1,649.28 um. The pin gap between PB2 and CH0 is then 143.7 um at the
narrowest core. The east bay stacks, from north to south, CH0, band U, FD0,
band F (520 um), FD1, band L and CH1. At H = 1,682.1 um, bands U and L are
242.5 um each. The middle band between the buffer rows is 1,299.4 um from
macro edge to macro edge and holds 1,219.4 um of rows.

Halos and rows
--------------

No cell row lies within 40 um of a macro, so the 40 um channels between the
buffer banks carry only wires. The macro placer adds soft blockages over the
same halos. Every macro is fixed.

Bank registers
--------------

A bank's read data arrive 6.4 to 6.9 ns after its clock at the slow corner
(the SRAM views' clock-to-output), which leaves about 0.5 ns for the wire to
the register that takes them. The registers fed by a bank's read data, and
the request registers whose outputs reach only that bank, are therefore kept
in a strip just past the halo on the bank's pin edge, as wide as the bank and
deep enough to fill half of it.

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

The resampler is not fenced. Left free, its 53,842 cells settle 24 um west
and 47 um south of the centroid of the six buffer banks, which is where the
specification wants the cluster. Every fence tried at the centroid made
timing and congestion worse (run record Resampler cluster).

Pins
----

Each interface has its own edge and span, and the ports of a bus are placed
in bit order. North and south ports alternate between Metal2 and Metal4, and
west and east ports use Metal3. The pin script stops the flow when a port
matches no interface or a span is too short, and checks every placed port
against its edge and layer.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - ports
     - count
     - layers
     - pitch at H = 1,682.1 um
   * - west
     - between the buffer rows, 40 um clear of each
     - ``pt_data_i``, ``pt_valid_i``, ``pt_credit_o``, ``clk_core``,
       ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, ``smp_*``
     - 167
     - Metal3
     - 7.3 um
   * - east
     - band F, 40 um clear of FD0 and FD1
     - ``pt_data_o``, ``pt_valid_o``, ``pt_credit_i``, ``soft_*``
     - 157
     - Metal3
     - 2.8 um
   * - north
     - the pin gap between PB2 and CH0, 4 um clear of each
     - ``axi_*``, ``irq_o``
     - 113
     - Metal2, Metal4
     - 1.2 um (2.4 um on each layer)
   * - south
     - the pin gap between PB5 and CH1, 4 um clear of each
     - ``scan_*``, ``test_mode_i``, ``bist_*``
     - 228
     - Metal2, Metal4
     - 0.6 um (1.2 um on each layer)

The clock ports sit at the middle of the west edge, between the
pass-through inputs and the sample port.

Clocking
--------

``clk_core`` and ``clk_fabric`` enter on the west edge and are timed
together as one synchronous pair (``constraints/func.sdc``). Both trees are to
be built to the same insertion delay, with no more than eight sinks on a
buffer because of the library's fanout limit. The banks' clock pins are to
hang on the register tree rather than on a tree of their own, so that the
bank registers and their banks see the same clock. Every unit that the
sequencer idles has its own clock gate, which the tree builder treats as an
ordinary branch. Until the tree is built, timing at placement uses ideal
clocks.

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
least one VDD strap on them. In the placed design every one of the 1,824
supply pin shapes of the ten banks has a via to a Metal5 strap.

The SoC feeds the block from TopMetal2 straps that run east-west, and the
block assumes a TopMetal2 pitch of 100 um. The power sources for sign-off are
the crossings of those straps with the block's TopMetal1 straps.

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
connectivity and routing. The narrowest row pieces lie in the pin gaps
(143.7 - 2 x 40 = 63.7 um), so the pitch for each net must stay under that
to cross every piece with both nets. The straps are under 5 um wide, so the
5 um spacing for wide lines running side by side does not apply. Two straps
of 2.2 um take 9% of TopMetal1 for signals.

Routing layers
--------------

Signals route on Metal2 to TopMetal1, with Metal1 for pin access only.
Nothing is drawn on TopMetal2. The global router keeps 65% of Metal2, 50% of
Metal3 and 15% of the layers above in reserve for detailed routing and pin
access. Over the banks only Metal5 and TopMetal1 are free.

Scan
----

Right after the floorplan, and before the power grid is built, every flop is
swapped for its scan twin under the same name (``sg13g2_dfrbp*`` for
``sg13g2_sdfrbp*``). Its scan enable is joined to ``scan_en_i``, and its scan
input to its own data input until the eight chains are stitched after the
first global placement. The swap adds about 15 um2 to each flop.

Checks
------

``make check-floorplan`` holds the placed DEF and ``flow/config.mk`` to these
targets. It fails when the outline is not 2:1, when the utilization exceeds
72%, when a core under 61% is wider than the north row needs, when a macro is
out of its row or orientation or a row or cell lies within a halo, when a
port leaves its edge, span or layers, when a flop has no scan twin, when the
DEF holds other than eight chains, when routing reaches beyond Metal2 to
TopMetal1, when anything is drawn on TopMetal2 or the supply pins leave
TopMetal1, and when wide TopMetal1 straps stand closer than 5 um.
``make check-floorplan-negative`` flips PB0 and raises the top routing layer,
and passes only if the check catches both.
