Global-route overflow at the channel banks
==========================================

Global routing of grt-8 to eco-3 left 17 gcells over the adjusted capacity,
all vertical, and the flow accepted up to 20 of them before detailed routing
(design review DR-11). Nine lay around x = 2,470 to 2,527 um, y = 1,022 to
1,080 um, and eight in the two gcell columns of the east margin beside FD0:

.. code-block:: text

   Vertical capacity:15 usage:19 (2505.6, 1022.4) - (2512.8, 1029.6)
   Vertical capacity:15 usage:18 (2505.6, 1058.4) - (2512.8, 1065.6)
   Vertical capacity:12 usage:14 (3189.6, 1058.4) - (3196.8, 1065.6)
   Vertical capacity:30 usage:31 (3196.8, 1065.6) - (3204.5, 1072.8)

Cause
-----

The first group lies where the north-east corner of CH0 (2,508.64 um,
1,027.70 um) meets the south-west corner of FD0 (2,508.91 um, 1,068.92 um).
Each gcell of the column between them is half covered by one of the two
banks, so it offers 12 to 15 vertical tracks where a free gcell offers 27.
Yet the vertical wires between band F or band C and the logic north of the
channel pair or north of FD0 pass there or along the east margin, since FD0
leaves only TopMetal1 over its 685 um and CH0 over its 784 um. The route guides of grt-16 (the committed flow,
which reproduces grt-8) give 62 nets with a vertical run in the two columns
at the corner:

.. list-table::
   :header-rows: 1

   * - nets
     - between
     - units
   * - 25
     - band F and the logic north of FD0
     - ``u_fft``, ``u_fdmem`` (addresses of both transform banks)
   * - 18
     - band F and the middle band north of the pair
     - ``u_fdmem`` read data for ``u_resamp``, its writes into FD0, BIST, scan enable
   * - 13
     - band C and the middle band north of the pair
     - ``u_pilot`` (chain head), ``u_chmem`` BIST data
   * - 6
     - others
     -

The buffer read bus and the pass-through (DR-11) run east-west in the middle
band and are not among them. The transform engine does not fit into band F:
of its 250,000 um2 of cells, 100,000 um2 are placed north of FD0 (119,000 um2
on the new netlist, grt-25), and its two parts talk around both ends of FD0.
At the east end, FD0 stood flush with the core edge, so that the same traffic
had only the 10 um die margin and one half-covered gcell column (16 nets, ten
of them between band F and the engine's part north of FD0). The output stage
(``u_out``, 20,000 um2) was placed south of FD1 beside the canceller, and its
27 ports stood at the north end of band F's span on the east edge, so its
wires ran up the east margin past FD1 once band F was widened (grt-20).

Fix
---

* The transform banks stand ``MACRO_GAP_F`` short of the east edge, and the
  channel pair ``MACRO_GAP_F`` west of band F (``flow/macros.tcl``). Both
  ends of FD0 and FD1 then have free gcell columns beside them.
* Band F is 600 um (``MACRO_BAND_F``) instead of 520 um. FD0 ends 46 um
  further north, the slot between CH0 and FD0 grows from 41 to 81 um, and the
  transform engine's part north of FD0 falls to 76,000 um2 (grt-20) and
  69,000 um2 on the new netlist (grt-27). FD0 still keeps two halos from
  the north buffer row (6.5 um to spare).
* The soft-symbol ports take the free stretch of the east edge south of FD1,
  beside the output stage, and the pass-through outputs keep band F's span
  (``flow/pins.tcl``).

``scripts/check_floorplan.py`` now holds the transform banks to the gap from
the east edge, the pair to the gap from band F, the gap to one gcell at
least, and the soft ports to the stretch south of FD1. On the placed DEF of
grt-27 with the banks moved back to their old places it fails with:

.. code-block:: text

   FAIL: u_fdmem.u_bank0 stands 0.00 um short of the east edge, the gap is 21.6 um
   FAIL: the channel pair ends at 2508.64, band F starts at 2508.91, the gap is 21.6 um

Results
-------

Every run below is judged at global routing, with the router's last
congestion report and the flow's timing report (slow corner setup, fast
corner hold, project constraints). grt-16 to grt-24 use the netlist of eco-3,
and from grt-17 on they hold the scan changes of run record Scan enable tree
and scan hold buffers. grt-25 to grt-27 use the netlist of the shared BIST
request sets (124,896 cells). grt-25 is the committed flow and reproduces
grt-15.

.. list-table::
   :header-rows: 1

   * - run
     - gap (um)
     - band F (um)
     - soft ports
     - overflowing gcells
     - setup at placement (ns)
     - setup (ns)
     - hold (ns)
   * - grt-16
     - 0
     - 520
     - band F, north end
     - 17
     - +0.199
     - +0.319
     - +0.046
   * - grt-17
     - 0
     - 520
     - band F, north end
     - 11
     - +0.199
     - +0.361
     - +0.055
   * - grt-18
     - 7.2, pair only
     - 520
     - band F, north end
     - 6
     - -0.485
     - +0.338
     - +0.038
   * - grt-19
     - 14.4, pair only
     - 520
     - band F, north end
     - 3
     - +0.197
     - +0.350
     - +0.048
   * - grt-20
     - 14.4, pair only
     - 600
     - band F, north end
     - 2
     - +0.230
     - +0.328
     - +0.032
   * - grt-21
     - 14.4, pair only
     - 600
     - band F, south end
     - 3
     - +0.295
     - +0.132
     - +0.043
   * - grt-22
     - 14.4, pair only
     - 600
     - south of FD1
     - 1
     - +0.297
     - +0.302
     - +0.029
   * - grt-23
     - 14.4
     - 600
     - south of FD1
     - 0
     - +0.004
     - +0.308
     - +0.033
   * - grt-24
     - 14.4
     - 520
     - south of FD1
     - 5
     - +0.292
     - +0.245
     - +0.057
   * - grt-25
     - 0
     - 520
     - band F, north end
     - 6
     - +0.183
     - -0.031
     - +0.019
   * - grt-26
     - 14.4
     - 600
     - south of FD1
     - 1 (15 of 15 tracks)
     - +0.299
     - +0.254
     - +0.040
   * - grt-27
     - 21.6
     - 600
     - south of FD1
     - 0
     - +0.054
     - +0.187
     - +0.037

On the new netlist a gap of 14.4 um (grt-26) left one gcell at the north-east
corner of CH0 full, with the chain head's nets between band C and the middle
band, so the gap is 21.6 um, three gcells. grt-27 has 2,196,271 um2 of cells
against 2,204,726 um2 in grt-25, and 11,080,641 um of global routes against
11,159,918 um. Its congestion map shows no gcell over capacity. grt-27 was
run a second time with the scripts as they now stand, and gave the same
figures.

The router writes no congestion report when nothing overflows, so the
congestion map and ``check-grt`` stop on the missing
``congestion_post_recover_power.rpt`` for grt-23 and grt-27. Their log's
final congestion table reads 0 on every layer, and the map of grt-27 was
drawn with an empty report in its place.

Not checked: detailed routing and sign-off of the new floorplan, other
placement seeds, the timing of the soft ports against their 3.9 ns output
budget at the routed layout, and the scan enable tree, whose depth follows
the placer's buffering (0 to 41 levels in grt-27).
