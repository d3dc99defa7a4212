Scan enable timing
==================

The functional constraints hold ``scan_en_i`` at 0 and the shift constraints
held it at 1, so sign-off of eco-6 never timed the enable. Its input budget
(12.0 ns in shift mode, ``-min 0.0`` from the mean clock arrival) applied to no
path, and the tree from the port to the 15,637 ``SCE`` pins, the enable's
change before and after the capture edge and the capture cycle at 25 MHz went
unchecked. The flow held the pin at 0 in repair as well
(run record Scan enable tree and scan hold buffers).

Timed under the present shift constraints, with its own extraction, eco-6
meets setup by far but misses hold at the slow corner. One flop of the BIST
mask hangs on the port net, and the enable arrives there with the clock's
mean arrival while its own clock comes 0.25 ns later:

.. code-block:: text

   Endpoint: u_bist.mask_q[0]$_DFF_PP0_
   Path Type: min
   Corner: slow
            2.002    2.002   clock network delay (propagated)
            0.000    2.002 v input external delay
   0.047    0.022    2.024 v scan_en_i (in)
   0.047    0.001    2.025 v u_bist.mask_q[0]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)
            2.256    2.256   clock network delay (propagated)
            0.050    2.306   clock uncertainty
           -0.231    2.075   library hold time
                    -0.050   slack (VIOLATED)

Fix
---

``constraints/shift.sdc`` keeps only ``test_mode_i`` at 1, and
``scan_en_i`` keeps its 12.0 ns budget among the core inputs. Nothing else in
the file relied on the enable being constant. The hand-off copy follows. The
functional constraints still hold the pin at 0.

The flow repairs with the functional constraints, so
``flow/flow_constraints.tcl`` now releases ``scan_en_i`` there, sets its input
delay to the shift budget of 12.0 ns and bounds its paths by one shift period
(``set_max_delay 40.0``). Because both clocks share the origin and the port
delay counts from the same mean arrival, the setup check that repair sees is
the one sign-off makes in shift mode, apart from the functional uncertainty of
0.45 ns on ``clk_fabric`` flops. The functional hold check of the pin is the
same as in shift mode, so hold repair covers the enable. The routed repair
reads the shift constraints over the functional ones and keeps the bound,
which there equals the clocked check.

A tighter bound was tried as well (grt-29): one ``clk_core`` period from the
mean clock arrival, meant to keep repair from sizing the tree down. After the
tree was built, the enable reached its last flop in 9.47 ns, and repair could
not shorten it. It ended its first pass with 1,083 enable endpoints short,
took that pass back, and at global routing spent 1,863 buffers in setup
repair, against none in grt-28:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -0.908, TNS -21.1, area -0.9%): timed in full, it ended worse than it began.
   [INFO LPN-0116] The worst path runs from scan_en_i to u_cg_sync.u_gate/SCE, with slack -5.809.

That bound was dropped. With the shift bound (grt-28, eco-7) the enable has
more than 15 ns to spare, so the bound does not bind, and repair sized every
cell of the tree to ``sg13g2_buf_1`` or ``sg13g2_inv_1``, as in the earlier
trial of the scan hold record. Repair at global routing then added 721
``fanout*`` buffers (1,685 buffers in all, against 953 for eco-6), and global
routing ended with one gcell over capacity, against none for eco-6. eco-7 was
routed with ``GRT_ACCEPTED_OVERFLOW=1``, and detailed routing and the routed
repair ended without DRC or antenna violations. grt-28 stopped at that check,
and eco-7 repeated it with the same repair counts before going on.

Results
-------

The enable's figures of eco-6 come from the released layout, timed with its
own extraction under the present shift constraints
(``flow/report_scan_enable.tcl``). Its other figures are those of its release
run, under the former shift constraints. eco-7 is ``make finish`` from the
placement of eco-6 with the changes above, and its figures come from
``6_final_scan_enable.txt`` and ``6_final_timing_*.txt``. Insertion delay is
the path delay from the port to the ``SCE`` pins, without the input budget and
the clock arrival it counts from.

.. list-table::
   :header-rows: 1

   * -
     - eco-6
     - eco-7
   * - ``scan_en_i`` tree, cells
     - 2,723
     - 3,386 (721 ``fanout*``, 2 ``hold*``)
   * - cells of the tree at ``sg13g2_buf_1`` or ``sg13g2_inv_1``
     - 2,652
     - 3,386
   * - levels to the ``SCE`` pins
     - 0 to 41
     - 2 to 38
   * - insertion delay, slow (ns)
     - 0.001 to 9.254
     - 0.210 to 11.564
   * - insertion delay, fast (ns)
     - 0.001 to 3.651
     - 0.089 to 4.264
   * - shift setup slack of ``scan_en_i``, slow / fast (ns)
     - +17.850 / +23.856
     - +15.491 / +23.219
   * - shift hold slack of ``scan_en_i``, slow / fast (ns)
     - -0.050 / +0.001
     - +0.148 / +0.086
   * - worst slew on the longest enable path, slow (ns)
     - 0.550
     - 1.183
   * - functional setup, slow / hold, fast (ns)
     - +0.182 / +0.030
     - +0.101 / +0.033
   * - shift setup, slow / hold, fast (ns), every path
     - +0.401 / +0.030
     - +0.753 / +0.033
   * - placed cells
     - 142,777
     - 143,271
   * - cell area (um2)
     - 2,198,314
     - 2,202,215

The worst slew stays under the kit's limit of 2.51 ns. The enable's hold now
meets at both corners, with two hold buffers ahead of ``u_bist.mask_q[0]``.
Functional setup lost 0.081 ns at the slow corner. The functional constraints
hold the enable, so the loss lies on other paths, where repair took a
different course around the larger tree.

The sign-off timing check on eco-7 (``--only timing``) passes its eight
checks and reads the enable over all 15,637 ``SCE`` pins in shift mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack (ns)
     - hold slack (ns)
   * - slow
     - +15.489 (``u_sync.u_corr.group_im[5][2]``)
     - +0.149 (``u_bist.mask_q[0]``)
   * - typical
     - +20.517
     - +0.113
   * - fast
     - +23.220 (``u_bist.bank_men_q[7]``)
     - +0.085 (``u_bist.mask_q[0]``)

Its figures for the whole layout are +0.101 ns of setup and +0.033 ns of hold.

``make check-integration`` now fails on the committed views, which are
eco-6's. The hand-off shift constraints time the enable, and those views miss
its hold by 0.128 ns at the slow corner and 0.043 ns at the fast corner. On views
written from eco-7 (``make views``) it passes, with +0.071 and +0.056 ns of
hold and +14.679 and +22.882 ns of setup for ``scan_en_i``.
``make check-integration-negative`` passes on both sets of views, and
``make check-scan`` shifts every chain of eco-7 (``8 chains shift 96 bits each
in 2051 clocks``).

Not checked
-----------

The tree is still the placer's, unbalanced and sized to the smallest cells. A
bound tight enough to keep it sized is out of reach for repair of that tree,
and a balanced tree built on its own was not tried. eco-7 has not been through
the full sign-off, so its views were not committed and the hand-off views
stay eco-6's until a layout with the enable's hold met is released.
