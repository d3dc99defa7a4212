Metal fill and timing
=====================

The release 1.1 layout r12-a carries 902,491 metal fill shapes on Metal1 to
TopMetal1, placed 0.43 um from the signal wires of their layer (run record
*Density and the kit's extra rules*, section Denser fill (r12-a)). Neither
sign-off's extraction nor the flow's reads fill, so the sign-off margins of
+0.116 ns setup at the slow corner and +0.022 ns hold at the fast corner are
those of the layout without it. With the fill taken as grounded metal, the
total wire capacitance of the block rises from 1,392 pF to 1,521 pF (9.2%),
and func setup at the slow corner falls by 0.393 ns to −0.276 ns, with four
endpoints failing. Every other margin stays positive, and hold improves at
both corners.

Method
------

``make fill-timing`` extracts the layout given by ``FILL_TIMING_DB`` (by
default the flow's ``6_final.odb``) twice, side by side:

* without fill, exactly as the flow extracts the final layout
  (``flow/corner_spef.tcl``: the layout through a DEF into a fresh OpenROAD
  session, the kit's OpenRCX rules, one thread). For r12-a the DEF is
  identical to that of the flow's own extraction (same SHA-256),
* with fill, the same after every fill shape has been added to the database
  as a special wire of VSS with the shape's own rectangle. The extractor
  skips fill shapes but counts supply wires, so the coupling of each signal
  wire to a fill shape becomes capacitance to ground. The extraction then
  holds 2,105,855 wires against 1,203,364.

Each extraction is copied into a slow (×1.12) and a fast (×0.88) corner, as
sign-off scales it. ``flow/fill_timing.tcl`` then reads the database, the
cell and SRAM views of both corners and the constraints of each mode, and
takes the worst slack of every endpoint over all path groups, once with each
extraction. The port budgets are computed once, from the clock arrivals
without fill, and kept with fill, because the SoC times the ports by the
block's views, which have no fill either. The report
(``reports/fill_timing.txt`` in the flow folder) gives the worst slack
without and with fill, the number of failing endpoints, the ten worst
endpoints with fill and the endpoint that fill moved most, for each mode,
corner and check. Full paths of endpoints that fail with fill, with and
without it, go to the log of the mode.

Results
-------

``make fill-timing`` on r12-a, commit 9093ed4, took 3 min 27 s of wall
time. Slack in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - without fill
     - with fill
     - change
     - failing endpoints with fill
   * - func
     - slow
     - setup
     - +0.117
     - −0.276
     - −0.393
     - 4
   * - func
     - slow
     - hold
     - +0.158
     - +0.192
     - +0.034
     - 0
   * - func
     - fast
     - setup
     - +2.573
     - +2.574
     - +0.002
     - 0
   * - func
     - fast
     - hold
     - +0.022
     - +0.033
     - +0.011
     - 0
   * - shift
     - slow
     - setup
     - +0.723
     - +0.467
     - −0.256
     - 0
   * - shift
     - slow
     - hold
     - +0.158
     - +0.192
     - +0.033
     - 0
   * - shift
     - fast
     - setup
     - +5.017
     - +4.936
     - −0.081
     - 0
   * - shift
     - fast
     - hold
     - +0.022
     - +0.033
     - +0.011
     - 0

Without fill the figures equal the flow's own timing report of r12-a in
both modes. They agree with sign-off within 4 ps, except shift setup at the
slow corner, which sign-off gives as +0.712 ns.

The failing paths
~~~~~~~~~~~~~~~~~

All four failures are func setup at the slow corner, on the clk_core group:

.. list-table::
   :header-rows: 1

   * - endpoint
     - startpoint
     - without fill
     - with fill
   * - ``u_bist.pb_din_pin[15]$_DFF_PP0_/D``
     - ``u_bist.wdata_q[15]$_DFF_PP0_``
     - +0.369
     - −0.276
   * - ``u_pilot.state[0]$_DFFE_PP0P_/D``
     - ``u_out.advance$_DFF_PP1_``
     - +0.124
     - −0.243
   * - ``u_bist.pb_din_pin[28]$_DFF_PP0_/D``
     - ``u_bist.wdata_q[28]$_DFF_PP0_``
     - +0.117
     - −0.128
   * - ``u_bist.pb_din_pin[79]$_DFF_PP0_/D``
     - ``u_bist.wdata_q[15]$_DFF_PP0_``
     - +0.560
     - −0.089

The next endpoints in the report keep little: ``u_pilot.taken_data[34]``
(+0.366 to +0.010 ns), ``u_bist.pb_din_pin[92]`` (+0.340 to +0.089 ns) and
``gen_ici[0].u_ici.product_rr[30]`` (+0.353 to +0.099 ns).

Three of the failures are BIST write data on its way to the bank pin registers, and the
paths to bits 15 and 79 share their nets. Each crosses the die through a
chain of small repair cells (sg13g2_inv_1, sg13g2_inv_2, sg13g2_buf_1,
sg13g2_buf_2) on nets of 0.4 to 1.8 mm, whose slews at the slow corner
are already 0.7 to 1.6 ns without fill. On such slews a cell's delay follows
its input slew closely, so a few percent more capacitance per net grows
from stage to stage. On the path to bit 15, fill adds 0.737 ns to the data
arrival and 0.099 ns and 0.094 ns to the launch and capture clocks. The last
stages of that path, from the log of the func mode:

.. code-block:: text

   without fill
     1    0.226    1.217    1.450    6.944 v rebuffer24534/Y (sg13g2_inv_1)
     2    0.179    1.277    1.622    8.566 ^ rebuffer24535/Y (sg13g2_inv_1)
                                     -0.604    9.004   library setup time
                                      0.369   slack (MET)
   with fill
     1    0.231    1.267    1.555    7.576 v rebuffer24534/Y (sg13g2_inv_1)
     2    0.193    1.336    1.721    9.296 ^ rebuffer24535/Y (sg13g2_inv_1)
                                     -0.610    9.096   library setup time
                                     -0.276   slack (VIOLATED)

.. list-table:: Nets of the failing paths, extracted capacitance before corner scaling
   :header-rows: 1

   * - net (driver)
     - wire
     - without fill
     - with fill
   * - ``net6194`` (rebuffer6206, sg13g2_buf_2)
     - 1,842 um
     - 0.284 pF
     - 0.329 pF
   * - ``net6191`` (rebuffer6203, sg13g2_inv_2)
     - 1,290 um
     - 0.189 pF
     - 0.216 pF
   * - ``net24522`` (rebuffer24534, sg13g2_inv_1)
     - 866 um
     - 0.200 pF
     - 0.204 pF
   * - ``net24523`` (rebuffer24535, sg13g2_inv_1)
     - 838 um
     - 0.155 pF
     - 0.168 pF
   * - ``net6325`` (rebuffer6337, sg13g2_inv_2)
     - 1,750 um
     - 0.385 pF
     - 0.394 pF
   * - ``net6321`` (rebuffer6333, sg13g2_inv_1)
     - 1,146 um
     - 0.194 pF
     - 0.208 pF
   * - ``net20297`` (rebuffer20309, sg13g2_buf_2)
     - 1,399 um
     - 0.310 pF
     - 0.316 pF
   * - ``u_pilot._06867_`` (u_pilot._17195_, sg13g2_o21ai_1)
     - 567 um
     - 0.099 pF
     - 0.103 pF

The path into ``u_pilot.state[0]`` has the same form: a chain of
sg13g2_buf_1 repair cells and three small gates in u_pilot, the last of
which (sg13g2_o21ai_1) drives 567 um with a 1.7 ns slew. Fill adds 0.454 ns
to its arrival.

In shift mode the worst setup endpoints are the reset pins of u_pilot, with
+0.467 ns left. The largest single change of the whole report is the scan
enable of ``u_resamp.u_lane0.high_re[112]`` (−1.387 ns at the slow corner),
which keeps 14.1 ns of slack.

Hold improves because fill delays the data paths more than it moves the
skew. The largest hold loss is 0.019 ns at the fast corner, at
``u_fdmem.wdata_q[46]$_DFF_PP0_/D`` (+0.170 to +0.151 ns). The worst hold
endpoint stays ``u_fdmem.u_bank1.u_macro/A_REN`` (+0.022 to +0.033 ns).

No fix was made on r12-a. No cell may change in a metal-only release, so
release 1.2 keeps fill further from the slow nets instead.

Release 1.2
-----------

``make metal-eco`` extracts its patched layout with the fill as grounded
metal (``flow/fill_extract.tcl``) and runs ``flow/fill_keepout.tcl`` on it.
That script collects the nets of every setup path that is within 0.15 ns at
the slow corner in either mode, with the clock nets that launch it back to
the root, 148 nets in all, and removes the fill within 2 um of their wires
on the same layer and within 1 um of them on the metal just above and below
(Metal1 to Metal5, since TopMetal1 stays as it was). It took out 17,005 of
the 902,491 shapes (Metal1 125, Metal2 1,776, Metal3 1,979, Metal4 7,597,
Metal5 5,528). Hold paths are left alone, because fill only adds to hold
slack.

A first trial kept 1 um on the same layer and only the shapes over the wires
above and below, for the paths within 0.1 ns. It left
``u_pilot.state[0]`` at -0.018 ns, and a second round of it found no fill
left to take near that path's nets, so the distances were widened. With the
data nets alone the first r13-a reached +0.017 ns, but the final patch moved
a neighbour of that path, which then read -0.014 ns with fill. Its launch
clock arrived about 0.1 ns later with fill, so the clock nets that launch the
slow paths joined the keep-out.

.. list-table:: Worst slack with fill as grounded metal, ns (``make fill-timing``)
   :header-rows: 1

   * - mode, corner, check
     - r12-a
     - r13-a
   * - func, slow, setup
     - -0.276
     - +0.005
   * - func, fast, hold
     - +0.033
     - +0.032
   * - shift, slow, setup
     - +0.467
     - +0.478
   * - shift, fast, hold
     - +0.033
     - +0.032

The worst path with fill on r13-a is still ``u_pilot.state[0]``, +0.101 ns
without fill and +0.005 ns with it.

Not covered
-----------

* Real fill floats. Its effect on a wire's total capacitance lies between
  none and the grounded figure above, so the table is an upper bound for the
  delay added by fill. Floating fill also couples two signal wires to each
  other through the shape, which grounded fill turns into capacitance to
  ground. That matters for crosstalk, which neither sign-off nor this
  measurement analyses.
* Grounded fill shapes are all at one potential, so the coupling of fill to
  fill is zero here. Floating shapes couple to each other 0.43 um apart and
  spread charge further, and this is not modelled.
* The extractor's pattern rules were made for routing wires. Fill shapes up
  to 5 um wide, and fill that stands 0.43 um from fill, lie outside those
  patterns, and the error this brings was not measured.
* The typical corner was not measured.
* The port budgets stay at the clock arrivals without fill. With fill the
  clock arrives about 0.1 ns later at the slow corner, which port paths
  lose in full.
* The check ``check-fill-timing`` fails on r12-a for the four endpoints
  above and passes on r13-a. The report and the check take about 3.5
  minutes, so the check is part of ``own-checks``.
* The keep-out covers the data and launch clock nets of the slow paths
  only. Fill near the rest of the clock trees was left in place, so the
  trees' insertion with fill is later than the figures without it.
