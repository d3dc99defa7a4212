Global routing layers
=====================

The first global route (grt-1) used the reserve that placement uses for its
congestion estimate: 65% of Metal2, 50% of Metal3 and 15% of Metal4, Metal5
and TopMetal1. It ended with 902 tracks of overflow on 554 gcell edges, and
984 after the repair that follows it. Usage was only 37% over the die, but
the overflow sat in three places: the 41 um slots between each channel bank
and the transform bank beside it, the gcell column where the channel banks
meet band F, and over the banks, where vertical wires have only TopMetal1.

.. list-table:: Final congestion of grt-1 by layer (overflow in tracks)
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - Metal2
     - 38.5%
     - 327
   * - Metal3
     - 47.8%
     - 278
   * - Metal4
     - 34.3%
     - 22
   * - Metal5
     - 34.1%
     - 67
   * - TopMetal1
     - 15.8%
     - 208

Fix
---

Global routing now sets its own reserve (``flow/grt_layers.tcl``), so that
each try reran global routing alone, in about a minute. Every try started
from the same tree (cts-3). Overflow is counted after the repair at global
routing, in tracks over the reserved capacity for the first runs, and in the
gcells of the router's last congestion report from grt-8 on.

.. list-table::
   :header-rows: 1

   * - run
     - Metal2, Metal3, Metal4, Metal5, TopMetal1
     - rounds, timing-driven
     - overflow
   * - grt-1
     - 0.65, 0.50, 0.15, 0.15, 0.15
     - 30, yes
     - 984 tracks on 638 edges
   * - grt-2
     - 0.55, 0.40, 0.15, 0.10, 0.05
     - 30, yes
     - 609 tracks on 422 edges
   * - grt-3
     - 0.45, 0.30, 0.10, 0.05, 0
     - 30, yes
     - 180 tracks on 81 edges
   * - grt-4
     - 0.40, 0.20, 0.10, 0, 0.01
     - 30, yes
     - 108 tracks on 60 edges
   * - grt-5
     - as grt-4, and 0.10 on Metal2 and Metal3 in the halos
     - 30, yes
     - 759 tracks on 282 edges
   * - grt-6
     - 0.35, 0.10, 0.10, 0, 0
     - 30, yes
     - 97 tracks on 54 edges
   * - grt-7
     - as grt-6
     - 100, yes
     - 69 tracks on 42 edges
   * - grt-8
     - 0.30, 0, 0.05, 0, 0
     - 30, yes
     - 17 gcells, one edge over its tracks
   * - grt-9
     - as grt-8
     - 30, no
     - 14 gcells
   * - grt-10
     - 0.25, 0, 0.05, 0, 0
     - 30, no
     - 16 gcells, seven edges over their tracks
   * - grt-11
     - 0.30, 0, 0, 0, 0
     - 30, no
     - 15 gcells, four edges over their tracks
   * - grt-12
     - as grt-8, with 0.15 on TopMetal1 and 0.05 on Metal5
     - 30, yes
     - 229 gcells

A region reserve over the halos (grt-5) only takes capacity away, and a
reserve on TopMetal1 (grt-12) moves the overflow over the banks. More rounds
(grt-7) detoured the worst nets: a wire of 0.27 pF behind a single
``sg13g2_buf_1`` inside the transform engine's lane then set the slack, 0.8 ns
short with global-route wires. grt-8 met setup at global routing by
+0.32 ns at the slow corner.

grt-8 is the flow's setting. Its remaining gcells lie in two places. Most are
in the column x = 2,505.6 to 2,512.8 um, y = 1,022 to 1,073 um, which the west
edge of FD0 and the east end of CH0 share, where the transform engine's
address nets reach the westmost pins of FD0 (``u_fft.index_a``):

.. code-block:: text

   Vertical capacity:15 usage:19 (2505.6, 1022.4) - (2512.8, 1029.6)
   Vertical capacity:12 usage:16 (2505.6, 1065.6) - (2512.8, 1072.8)
   Vertical capacity:12 usage:14 (3189.6, 1058.4) - (3196.8, 1065.6)

The others run up the east margin beside FD0. No reserve tried clears them.
The detailed router cleared every violation from grt-8 in five minutes
(route-1), so ``check-grt`` accepts up to 20 such gcells. A gap of one gcell
between the channel pair and band F would remove the first group. It needs
the floorplan check to allow that gap, since it now holds the pair against
band F.

Not checked: other placement seeds, and whether the congestion map's
middle-band figures change with the gap.
