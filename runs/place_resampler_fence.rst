Resampler cluster
=================

The specification places the resampler at the centroid of the six buffer
banks. Fences to hold it there were tried and dropped, because the placer
already puts it there and every fence made timing and congestion worse.

The first fences (place-2 to place-4, place-7) held only the resampler cells
whose names carry the module, which in the flat netlist were its 3,765
registers. Its gates were left free, so every path inside the resampler ran
out of the fence and back. A fence as tall as the middle band could not be
routed (17% of the die over capacity in place-2), and a square one at the
centroid still missed by 1.4 to 2.4 ns.

Synthesis now keeps the module path in every cell name, which costs 0.1% of
cells (121,258 against 121,102). A fence on all 55,547 resampler cells,
filled to 65%, was then compared with no fence on the same netlist.

.. list-table::
   :header-rows: 1

   * - run
     - resampler
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - congestion peak
   * - place-8
     - free
     - -1.780
     - -157.0
     - 319
     - 99%
   * - place-9
     - inclusive fence, 939 x 1,191 um
     - -4.506
     - -768.0
     - 1,194
     - 120%
   * - place-10
     - exclusive fence, 939 x 1,191 um
     - -5.123
     - -682.4
     - 1,028
     - 118%

The fence packs half of the design into a third of the middle band, and the
repair buffers, which belong to no fence, are placed around it. Left free,
the 53,842 resampler cells of the current netlist settle at (1,203, 805) um,
24 um west and 47 um south of the centroid of the banks, with a spread of
347 um east-west and 298 um north-south. No fence is used.

Not checked is whether a looser fence (fill under 50%) helps after the clock
tree and setup repair.
