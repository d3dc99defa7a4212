Scan enable tree and scan hold buffers
======================================

The floorplan reference (section Scan) puts 3,058 buffers on the scan enable
tree of the routed layout eco-3 and has hold repair lengthen the tree. The
netlist of eco-3 (``6_final.v``) was traced from ``scan_en_i``
forward through buffers and inverters, and from every scan input (``SCD``)
back to the flop, port buffer or lockup latch that drives it. The 3,058 cells
are the whole scan enable tree, and only two of them are hold buffers:

.. list-table:: eco-3, routed
   :header-rows: 1

   * - cells
     - on the ``scan_en_i`` tree
     - on the scan input paths
     - elsewhere
   * - hold buffers (``hold*``)
     - 2
     - 372
     - 2,113
   * - other buffers and inverters
     - 3,056 (2,503 ``rebuffer*``, 553 ``fanout*``)
     - 193
     -

About half of the block's hold buffers lie ahead of the banks' bus pins, and
most of the others ahead of flop data inputs, the pass-through inputs among
them.

Scan enable tree
----------------

The tree is built during timing-driven global placement. After the scan
swap, ``scan_en_i`` drives 14,645 ``SCE`` pins, and the placer's repair
splits the net for the fanout limit of 8 (``GPL-0107 Timing-driven:
repair_design delta area: 123754.786 um^2``). The net is held at 0 there,
so the tree is built without timing, in chains of 2 to 25 buffers. Its size
(2,496 cells after placement) is the fanout limit's, not hold repair's.

The repair after the tree then read the flow's constraints, which released
``scan_en_i`` from its case analysis and cut its setup paths. With no path
to meet, every buffer of the tree was sized down to ``sg13g2_buf_1`` or
``sg13g2_inv_1``. Repair at global routing found their slew too slow and
added 553 ``fanout*`` buffers, and the tree reached 30 levels. Its hold paths
took two buffers, one of them at the root, where the ``SCE`` pin of
``u_bist.mask_q[34]`` hung on the port net.

Sign-off never times these paths. The functional constraints hold
``scan_en_i`` at 0 and the shift constraints hold it at 1, so its input
budget (3.9 and 12.0 ns, ``-min 0.0``) applies to no path in either mode.
The flow's constraints now keep the functional case analysis
(``flow/flow_constraints.tcl``). The scan input paths lose nothing by it,
because the cell views put no ``when`` condition on the hold check of
``SCD``, and sign-off reads the same path in both modes:

.. code-block:: text

   Startpoint: u_resamp.u_lane1.high_im[153]$_DFF_PP0_
   Endpoint: gen_ici[0].u_ici.pair_im[1][9]$_DFFE_PP0P_
   Path Type: min
   Corner: fast
      0.084    0.467 ^ u_cg_resamp.u_gate/GCLK (sg13g2_slgcp_1)
      0.070    0.837 ^ clkbuf_leaf_291__1828_/X (sg13g2_buf_4)
      0.193    1.030 v u_resamp.u_lane1.high_im[153]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.062    1.092 v hold31015/X (sg13g2_buf_1)
      0.039    1.131 v hold31396/X (sg13g2_buf_1)
      0.000    1.131 v gen_ici[0].u_ici.pair_im[1][9]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
      0.118    0.555 ^ u_cg_chain.u_gate/GCLK (sg13g2_slgcp_1)
      0.075    0.948 ^ clkbuf_leaf_7__1827_/X (sg13g2_buf_4)
     -0.090    0.882   library hold time
               0.249   slack (MET)

The report is the same with ``constraints/func.sdc`` and with
``constraints/shift.sdc`` (eco-3, its SPEF scaled by corner as in
``flow/report_timing.tcl``).

Scan input paths
----------------

Of the 372 hold buffers on scan inputs, 369 lie between two flops on
different clock leaves, two behind the ``scan_in_i`` port buffers, whose
``-min 0.0`` budget sign-off checks, and one behind the lockup latch, where
the low phase of ``clk_fabric`` meets the ``clk_core`` edge. The last three
answer real checks. The chains were stitched by location before the tree was built.
After the tree, 6,945 of 14,634 steps from flop to flop changed leaf, and 818
went from the subtree of one clock gate to another's (or to the ungated
tree), whose branches part at the root. Those 818 steps took 351 of the 369
buffers, as in the path above, where the two flops hang behind
``u_cg_resamp`` and ``u_cg_chain``.

``flow/scan_stitch.tcl`` now also runs right after the tree is built. Each
chain keeps its flops, its length, its ports and the lockup latch with the
last ``clk_fabric`` flop, and takes its flops leaf by leaf in the order of
the tree, up the west half of its flops and down the east half, so that both
ends stay at the south edge. The synchronizer flops stay out, and scan-only
repeaters that placement had put ahead of a scan input are removed. On the
new netlist (grt-27) the chains change leaf 2,180 times instead of 7,496, and
54 steps cross between gate subtrees, against 964 in grt-25.

Results
-------

All figures are at global routing, with the flow's own report
(``5_1_grt_timing_func.txt``, project constraints). grt-16 is the committed
flow on the netlist of eco-3 with the frozen outline, and reproduces grt-8.
grt-17 has the scan changes alone, with a first version of the leaf order
that followed the tree without the two halves. It left the chains' last
flops far from their output ports, and repair after the tree met 10 setup
misses (``scan_out_o[0]`` at -2.18 ns), so the halves were added. grt-25 to
grt-27 use the netlist of the shared BIST request sets (124,896 cells, the
synthesis output of 15:17, whose inputs match the RTL of commit cba226b).
grt-25 is the committed flow and reproduces grt-15. grt-26 and grt-27 hold
both this change and the floorplan change of run record Global-route
overflow at the channel banks, with gaps of 14.4 and 21.6 um.

.. list-table::
   :header-rows: 1

   * - run
     - ``scan_en_i`` tree (depth)
     - hold buffers on ``SCD``
     - hold buffers, all
     - cell area (um2)
     - setup, slow (ns)
     - hold, fast (ns)
   * - grt-16
     - 3,058 (2 to 30)
     - 372
     - 2,286
     - 2,119,268
     - +0.319
     - +0.046
   * - grt-17
     - 2,519 (0 to 23)
     - 8
     - 2,105
     - 2,115,781
     - +0.361
     - +0.055
   * - grt-25
     - 3,415 (1 to 31)
     - 65
     - 3,874
     - 2,204,726
     - -0.031
     - +0.019
   * - grt-26
     - 2,676 (0 to 32)
     - 6
     - 4,162
     - 2,201,001
     - +0.254
     - +0.040
   * - grt-27
     - 2,723 (0 to 41)
     - 20
     - 3,896
     - 2,196,271
     - +0.187
     - +0.037

The count of all hold buffers moves from run to run by more than the scan
change. On grt-17, those ahead of flop data inputs rose from 521 to 687, at
nearly the same endpoints. On the new netlist about 3,500 of them lie ahead
of the banks' data and BIST pins, fed from the bank register strips, against
about 1,250 before. The scan change removes the 553 to 694 ``fanout*``
buffers of the enable tree and all but 6 to 20 of the scan input hold
buffers. ``make check-scan`` shifts all eight chains on the netlists of
grt-17 and grt-27 after the tree (``8 chains shift 96 bits each in 2051
clocks`` for grt-27), and every chain keeps 1,954 or 1,955 flops.

Not checked: the routed layout, sign-off on a layout with the changes, and
whether a balanced tree for ``scan_en_i`` (about 2,100 buffers at a fanout
of 8, five levels) is worth building in place of the placer's.
