Clock trees and the repair after them
=====================================

The first tree (cts-1) was built with at most eight sinks on a buffer and a
skew bound of 0.25 ns. Each clock was balanced on its own, so the two trees
ended 0.8 ns apart at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion delay (ns)
     - skew (ns)
   * - ``clk_core``
     - 14,254
     - 1.99 to 2.24
     - 0.25
   * - ``clk_fabric``
     - 416
     - 1.40 to 1.42
     - 0.03

The two clocks are one synchronous pair, so every crossing between them lost
0.8 ns of setup margin in one direction and of hold margin in the other, and
the specification asks for one insertion delay.

Fix
---

``flow/cts_repair.tcl`` now adds ``sg13g2_buf_4`` stages at the root of
``clk_fabric`` after the tree is built, until the mean insertion delay of its
registers is within half a stage of that of ``clk_core``. Seven stages
brought it to 2.25 ns against 2.19 ns (cts-2).

That run exposed a second fault. The repair frees ``scan_en_i`` from its case
analysis, so that the scan paths get hold repair, and the scan enable then
reached the test enable of the clock gates as an ordinary setup path,
against a gate clock 1.3 ns earlier than the registers':

.. code-block:: text

   Startpoint: scan_en_i (input port clocked by clk_core)
   Endpoint: u_cg_sync.u_gate
             (rising clock gating-check end-point clocked by clk_core)
   u_cg_sync.u_gate/SCE (sg13g2_slgcp_1)    7.78    8.87   -1.10 (VIOLATED)

In shift mode that path has 40 ns, and in functional mode the pin is held at
0, so the repair now excludes setup paths from ``scan_en_i`` and keeps its
hold paths (cts-3). The repair stopped buffering the scan-enable tree, and
its own worst slack went from -1.03 ns to +0.35 ns.

.. list-table:: After the tree and its repair, project constraints, placement wires
   :header-rows: 1

   * - run
     - change
     - setup, slow (ns)
     - hold, fast (ns)
     - hold buffers
   * - cts-1
     - trees balanced alone
     - +0.165
     - +0.033
     - 1,427
   * - cts-2
     - ``clk_fabric`` delayed by seven buffers
     - -1.031
     - +0.030
     - 1,403
   * - cts-3
     - no setup repair from ``scan_en_i``
     - +0.353
     - +0.031
     - 1,377

The figures of cts-1 and cts-2 are the repair's own, with the flow's
constraints. Those of cts-3 are the same in the flow and in the project's
timing report.

Not checked: the insertion delay and skew after routing, with extracted
wires, which the clock-tree check under ``scripts/`` measures.
