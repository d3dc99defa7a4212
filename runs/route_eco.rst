Detailed routing and the repair on the routed layout
====================================================

Detailed routing from grt-8 (route-1) left 8,255 violations after its first
pass, most of them spacing faults and shorts on Metal5 and TopMetal1, and
none after about five minutes. The antenna check then found 473 nets over
the ratio, and two rounds of diodes and routing cleared them. Fill cells
without decap closed the rows.

The first timing report of the routed layout read a setup miss of 0.031 ns
(one ``u_resamp.u_lane1`` product bit) and hold misses of up to 0.017 ns at
66 inputs of the pass-through:

.. code-block:: text

   Startpoint: pt_data_i[13] (input port clocked by clk_fabric)
   Endpoint: u_pt.data_west[13]$_DFF_PP0_
   Path Type: min
   Corner: fast
      0.892    0.892   clock network delay (propagated)
      1.014    1.014   clock network delay (propagated)
     -0.017   slack (VIOLATED)

The repair on the routed layout saw the same layout 0.29 ns better in setup.
The cause was the cell views, not the layout. The report read the kit's cell
Liberty (revision 0.1.4), while the flow and sign-off read the platform's
(revision 0.1.3), which is faster by about 4% on these paths. The report now
reads the platform's cell views.

A second trap lay in the repair itself. Extraction in the repair's session
annotated one corner only, so the slow corner was timed without wires (clock
insertion 1.1 ns instead of 2.2 ns) and every bank showed a false hold miss of
up to 0.69 ns. ``flow/eco.tcl`` therefore writes the extracted parasitics to
a SPEF and reads it for each corner. A first round also ran setup repair with
nothing to repair, and it resized 7,593 cells of the routed layout, so setup
repair now runs only on a miss.

A partial sign-off run on eco-1 then failed it. Setup missed by 0.73 ns at
two BIST write-data inputs of PB0 and PB1, behind a chain of
``sg13g2_inv_1`` repeaters that each drive 0.2 pF, and nine pins broke the
slew limit and three the capacitance limit (``rebuffer5542/X`` at 515 fF
against 300 fF):

.. code-block:: text

   Startpoint: u_bist.din_pin[24]$_DFF_PP0_
   Endpoint: u_pbuf.u_bank0.u_macro
     1  242.7734    1.3993    1.6989    8.4930 v rebuffer7291/Y (sg13g2_inv_1)
     2  235.7365    1.6282    2.0207   10.5137 ^ rebuffer7296/Y (sg13g2_inv_1)
                                       -0.7299   slack (VIOLATED)

Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
0.88 at the fast one, and the flow's reports had read it unscaled. Each
corner now reads its own scaled copy of the extraction
(``flow/corner_spef.tcl``), which put the same layout at -0.42 ns. The repair
on the routed layout now also repairs slew and capacitance with a margin of
10%, repairs setup to 0.1 ns, and runs a setup pass with the shift-mode
constraints, in which the reset pins reach every flop (eco-2).

Fix
---

``flow/eco.tcl`` runs as the flow's fill stage (``make eco``). It takes the
fillers out, repairs hold to a margin of 0.02 ns, which added 142 hold
buffers for 62 endpoints, the pass-through inputs among them, routes the
touched nets again (39 violations after the first pass, none after the
second), and puts the fillers back.

.. list-table:: Routed layout, project constraints, extracted wires (ns), eco-1 unscaled and eco-2 scaled by corner
   :header-rows: 1

   * - run
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - route-1
     - func
     - +0.292
     -
     -
     - +0.004 (the repair's own view)
   * - eco-1
     - func
     - +0.292
     - +0.163
     - +2.605
     - +0.029
   * - eco-1
     - shift
     - +0.233
     - +0.163
     - +4.705
     - +0.029
   * - eco-2
     - func
     - +0.100
     - +0.190
     - +2.629
     - +0.035
   * - eco-2
     - shift
     - +0.119
     - +0.190
     - +4.869
     - +0.035

eco-2 is the layout that ``make finish`` builds. Its repair added 17 buffers
and resized 43 cells for the limits and for setup, and 201 hold buffers. It
has no router violation, no antenna violation, 141,669 cells and
2,121,188 um2 of cells, 69% of the core with the macros. ``make check-flow``
passes on it.

A second partial sign-off run on eco-2 passed the electrical checks and
missed setup by 0.026 ns at the same PB0 input, where the flow read
+0.10 ns. The setup margin of the repair was raised to 0.25 ns (eco-3), which
resized 17 more cells and gives +0.247 ns in the flow's report.

Not checked: sign-off's timing on eco-3, its clock checks, KLayout's DRC of
the GDS, and LVS.
