Density and the kit's extra rules
=================================

The block's GDS had filler cells but no metal fill, and sign-off had never
run the kit's density deck or its extra DRC rules on it. Release 1.1 puts
metal fill on Metal1 to TopMetal1 at the end of the repair on the routed
layout (``flow/fill.json``, ``density_fill``), with the kit's fill shapes and
spacings: 2 x 5 um shapes 1.2 um apart and 1.0 um from other metal on
Metal1 to Metal5, and 5 x 10 um shapes 3.0 um apart and 4.9 um from other
metal on TopMetal1. TopMetal2 gets none, because it belongs to the SoC's grid
and its checks.

The main sign-off configuration keeps density off, because the kit's deck
also asks for 25% of TopMetal2, which the block leaves to the SoC. Two
variants run the sign-off command's drc check on their own:

.. code-block:: text

   signoff run signoff/frangipani_drx_density.toml -j 2 --only drc --out .../density_g
   signoff run signoff/frangipani_drx_extra.toml -j 3 --only drc --out .../extra_g

Global density
--------------

.. list-table:: The kit's density deck, global density of the block
   :header-rows: 1

   * - layer
     - eco-6, no fill
     - r11-c, with fill
     - rule
   * - Activ
     - 32.77%
     - 32.78%
     - 35% to 55% (AFil.g)
   * - GatPoly
     - 17.91%
     - 17.85%
     - 15% at least
   * - Metal1
     - 29.82%
     - 35.21%
     - 35% to 60% (M1.j)
   * - Metal2
     - 17.09%
     - 20.86%
     - 35% to 60% (M2.j)
   * - Metal3
     - 21.50%
     - 25.63%
     - 35% to 60% (M3.j)
   * - Metal4
     - 20.45%
     - 26.06%
     - 35% to 60% (M4.j)
   * - Metal5
     - 14.95%
     - 29.16%
     - 35% to 60% (M5.j)
   * - TopMetal1
     - 14.11%
     - 23.68%
     - 25% to 70% (TM1.c)
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25% to 70% (TM2.c), chip level

.. list-table:: Markers of the density deck
   :header-rows: 1

   * - rule
     - eco-6
     - r11-c
   * - M1.j
     - 1
     - 0
   * - M2.j, M3.j, M4.j, M5.j
     - 1 each
     - 1 each
   * - M2Fil.h (25% in any 800 x 800 um window)
     - 32
     - 32
   * - M3Fil.h
     - 32
     - 11
   * - M4Fil.h
     - 32
     - 12
   * - M5Fil.h
     - 32
     - 5
   * - TM1.c
     - 1
     - 1
   * - TM2.c, AFil.g
     - 1 each
     - 1 each

Fill with the kit's shapes and spacing brings Metal1 over its minimum and
halves the window markers above Metal2, but not more. Between the standard
cell rows Metal2 to Metal4 carry pins, vias and short wires every few
microns, and a 2 x 5 um shape with 1.0 um to any of them finds little room.
The markers on Metal2 to TopMetal1 stay open. Closing them needs denser
fill (smaller shapes, the kit's minimum spacings) checked against the main
and extra decks, which was not tried in this release.

The main deck and the wells deck found no marker on the filled layouts of
r11-c and r11-i.

Run on r11-i
------------

The density variant ran on r11-i, whose fill, cells and wires equal those
of the release layout r11-j but for the 42 spare flops, which r11-j moves
beside their clock leaves. Densities: Activ 32.76%, GatPoly 17.88%,
Metal1 35.18%, Metal2 20.84%, Metal3 25.69%, Metal4 26.48%, Metal5
28.85%, TopMetal1 23.84%, TopMetal2 0%.

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 2240 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 32 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M3.j: 1 ...
           fail rule/M3Fil.h: 12 ...
           fail rule/M4.j: 1 ...
           fail rule/M4Fil.h: 10 ...
           fail rule/M5.j: 1 ...
           fail rule/M5Fil.h: 7 ...
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF FAIL frangipani_drx-density (not signed off): 0 passed; failed: drc

The three items that pass are the main deck's front-end and back-end rules
and the wells, with no marker. Metal1 meets its minimum. The markers on
Metal2 to TopMetal1 stay open, and so do AFil.g and TM2.c, which are
chip-level.

Extra rules on r11-i
--------------------

The extra-rules variant ran the main deck and the kit's extra rules on
r11-i in 72 minutes with three cores. It found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4294 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL frangipani_drx-extra (not signed off): 1 passed

The release layout r11-j differs from r11-i only in the places of the 42
spare flops and the wires the repair on the routed layout gave again; the
extra rules were not run on r11-j.

Denser fill (r12-a)
-------------------

Cause. The first fill used only the kit's example shape, 2 x 5 um, 1.2 um
apart and 1.0 um from any other metal. Between the standard cell rows
Metal2 to Metal4 carry pins, vias and wires every few microns, so a shape of
that size with a micron of clearance all round rarely fits. On r11-j the
fill covered only 3.8% of the die on Metal2 and 4.2% on Metal3
(``make fill-report``), while the wiring covers 17.0% and 21.4%.

Fix. ``flow/fill_rules.py`` writes ``flow/fill.json`` with every shape from
5.0 um down to the kit's minimum fill width of 1.0 um, in steps of 0.25 um
and in both directions, so that the fill reaches into the narrow gaps. Fill
stands 0.43 um from fill and from other metal of its layer, against the
kit's 0.42 um (MxFil.b between fill shapes, MxFil.c between fill and drawn
metal), and no shape is over 5.0 um across (MxFil.a2). TopMetal1 fill now
stands 3.0 um from other TopMetal1 (TM1Fil.c) instead of 4.9 um, the
kit's distance to its TRANS marker layer (TM1Fil.d), which the block does
not draw. ``make own-checks`` holds ``flow/fill.json`` equal to the
generator's output.

The candidates were judged on r11-j's routed database by filling it again
and summing the fill area per layer, a second each, before any flow run.
The shares of the die below are the fill's; the wiring's own share is added
from the density run of r11-i (density there minus r11-i's fill):

.. list-table:: Fill candidates on r11-j, share of the die covered by fill
   :header-rows: 1

   * - shapes, spacing
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - 2 x 5 um, 1.2 / 1.0 um (r11-j)
     - 3.8%
     - 4.2%
     - 5.6%
     - 13.6%
   * - 1 and 2 x 4 and 5 um, 0.6 / 0.6 um
     - 11.2%
     - 10.3%
     - 15.0%
     - 24.9%
   * - 1 to 2 x 1 to 5 um, 0.45 / 0.45 um
     - 16.0%
     - 13.3%
     - 18.8%
     - 30.4%
   * - 1 to 5 x 1 to 5 um in 0.5 um steps, 0.43 / 0.43 um
     - 19.7%
     - 15.3%
     - 21.2%
     - 32.9%
   * - 1 to 5 x 1 to 5 um in 0.25 um steps, 0.43 / 0.43 um (r12-a)
     - 20.2%
     - 16.2%
     - 22.2%
     - 34.0%

The shape's orientation made no difference, and 1.0 um from other metal
with the small shapes gave Metal2 only 8.4%. The last candidate leaves
Metal2 and Metal3 about two points over the 35% minimum, the only one that
left a margin, and became r12-a: ``make finish`` of commit e947520 reran
only the repair stage on the routed layout of r11-j (11 minutes). Cells,
wires, slack (+0.117 ns setup, +0.022 ns hold in the flow's report) and the
hand-off views are those of r11-j; only the fill differs. The fill has
902,491 shapes.

Density run on r12-a:

.. code-block:: text

   signoff run signoff/frangipani_drx_density.toml --only drc -j 2
   FAIL  drc          3 of 5 items passed, 1873 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

.. list-table:: The kit's density deck on r12-a, global density of the block
   :header-rows: 1

   * - layer
     - r11-i
     - r12-a
     - rule
   * - Activ
     - 32.76%
     - 32.77%
     - 35% to 55% (AFil.g), chip level
   * - GatPoly
     - 17.88%
     - 17.87%
     - 15% at least
   * - Metal1
     - 35.18%
     - 45.78%
     - 35% to 60%
   * - Metal2
     - 20.84%
     - 37.19%
     - 35% to 60%
   * - Metal3
     - 25.69%
     - 37.70%
     - 35% to 60%
   * - Metal4
     - 26.48%
     - 43.03%
     - 35% to 60%
   * - Metal5
     - 28.85%
     - 49.23%
     - 35% to 60%
   * - TopMetal1
     - 23.84%
     - 34.19%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25% to 70% (TM2.c), chip level

Every global and window rule of Metal1 to TopMetal1 passes: no M1.j to
M5.j, no MxFil.h window under 25% and no TM1.c marker, against 61 markers
on r11-i. The main deck's front-end and back-end rules and the wells pass
with the new fill, which the main deck's MxFil.c and MxFil.a2 rules read.
AFil.g and TM2.c stay, both chip-level: the block's Activ is that of its
cells, which abut in full rows, and TopMetal2 is the SoC's grid. They are
listed in ``signoff/pending`` under the density variant. Run again with
that list in place (commit 392fbd3, 2,577 s beside continuous
integration), the density variant's drc is open on those two rules alone:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 2577 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: chip level: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: chip level: ...]
   SIGNOFF PARTIAL frangipani_drx-density (not signed off): 0 passed; open: drc

Fill 0.43 um from signal wires couples to them more than fill 1.0 um away.
The recorded sign-off run of r12-a reads the same setup and hold slack as
r11-j's to the femtosecond (+0.11597 and +0.021652 ns), so sign-off's
extraction does not count fill, and the flow's does not either. The
coupling of the floating fill is therefore not in any timing figure of the
block; the setup slack of +0.116 ns at the slow corner is what is left to
cover it. It was not measured.

Extra rules on r12-a
--------------------

The extra-rules variant ran on r12-a in 64 minutes with three cores and
found no marker. Its rules include the fill rules that the main deck leaves
out: minimum fill width (MxFil.a1), fill spacing (MxFil.b) and fill to the
TRANS marker (MxFil.d) on Metal1 to Metal5, and TM1Fil.a to TM1Fil.d.

.. code-block:: text

   signoff run signoff/frangipani_drx_extra.toml --only drc -j 3
   PASS  drc          3 of 3 items passed, 3816 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL frangipani_drx-extra (not signed off): 1 passed

Release 1.2 (r13-a)
-------------------

The metal-only patch of release 1.2 lifts fill along its routes, puts it back
where it keeps 0.43 um from the new wires, and takes fill away from the
slowest setup paths (run record *Metal-only ECO for the held preamble*).

On the first r13-a the density variant (34 minutes, two cores) and the
extra-rules variant (67 minutes, three cores) both found the same six fill
spacing markers and no other, three on Metal5, two on Metal2 and one on
Metal4:

.. code-block:: text

   fail rule/M2Fil.c: 2 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um' at (1441.57, 1072.53) in frangipani_drx, (1441.57, 1072.18) in frangipani_drx
   fail rule/M4Fil.c: 1 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um' at (1994.41, 1230.32) in frangipani_drx
   fail rule/M5Fil.c: 3 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' at (1352.06, 1252.64) in frangipani_drx, ...

Each lay where a neighbour's wire had moved past fill that the patch had not
lifted, because the router keeps only the metal spacing from fill. The patch
now removes every fill shape within 0.43 um of a wire of the nets that could
move, which took out five more shapes on that layout. The final r13-a
(``make metal-eco`` of commit 70e65df) also splits the search branch for the
fanout limit and keeps fill from the launch clock nets of the slowest
paths. On it the density variant ended OPEN on AFil.g and TM2.c alone, as on
r12-a, with these global densities:

.. list-table::
   :header-rows: 1

   * - layer
     - r12-a
     - r13-a
   * - Metal1
     - 45.78%
     - 45.77%
   * - Metal2
     - 37.19%
     - 37.00%
   * - Metal3
     - 37.70%
     - 37.45%
   * - Metal4
     - 43.03%
     - 41.95%
   * - Metal5
     - 49.23%
     - 48.41%
   * - TopMetal1
     - 34.19%
     - 34.19%

.. code-block:: text

   signoff run signoff/frangipani_drx_density.toml --only drc -j 2
   OPEN  drc          3 of 5 items passed, 1896 s
   SIGNOFF PARTIAL frangipani_drx-density (not signed off): 0 passed; open: drc

The extra-rules variant then ran on the final r13-a, from the release
commit 49a30a4 in the checkout of the run under the release bars and after
that run, and found no marker in 53 minutes with six cores:

.. code-block:: text

   signoff run signoff/frangipani_drx_extra.toml --only drc -j 6
   PASS  drc          3 of 3 items passed, 3182 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL frangipani_drx-extra (not signed off): 1 passed

The six markers of the first r13-a are therefore gone on the final one,
and with them every fill spacing rule of the extra deck is met. The density
variant was not run again, since the layout is the one it ran on.
