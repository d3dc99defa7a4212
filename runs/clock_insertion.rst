Clock insertion delay with the release 1.1 gates
================================================

The SoC built its clock tree to the mean register insertion delays of
release 1.0 (layout eco-6): 2.070 and 2.055 ns at the slow corner and 0.883
and 0.887 ns at the fast corner, for ``clk_core`` and ``clk_fabric``. Release
1.1 must stay within 10 ps of each figure.

Cause
-----

The first layout with the release 1.1 gates (run r11-b, 28 new gates) came
out 0.18 ns late on ``clk_core`` at the slow corner and 0.09 ns at the fast
corner:

.. code-block:: text

   [INFO FLW-0933] clk_core mean insertion 2.250 ns slow, 0.976 ns fast, against 2.070 and 0.883
   [INFO FLW-0933] clk_fabric mean insertion 2.243 ns slow, 0.962 ns fast, against 2.055 and 0.887

The tree builder balances every branch to the slowest one, so a single late
gate moves the whole tree. Trees were built on the placed database of r11-b
with groups of the new gates bypassed (each gate's loads moved to its clock
input), and the mean insertion of ``clk_core`` read on placement estimates
at the slow corner:

.. list-table:: Tree builder on the placement of r11-b, placement estimates
   :header-rows: 1

   * - gates in place
     - mean insertion, slow
     - latency range
   * - all 28 new gates
     - 2.287 ns
     - 2.052 to 2.340 ns
   * - BIST gate bypassed
     - 2.067 ns
     - 1.881 to 2.116 ns
   * - 12 bank read data gates bypassed
     - 2.201 ns
     - 1.985 to 2.253 ns
   * - 15 register group gates bypassed
     - 2.276 ns
     - 2.076 to 2.347 ns
   * - all 28 bypassed
     - 1.887 ns
     - 1.710 to 1.937 ns
   * - eco-6 placement (release 1.0)
     - 2.045 ns
     - 1.837 to 2.087 ns

The one BIST gate drove the 1,229 flops of the BIST unit, among them the
nine request register sets that stand beside the banks on three sides of
the die. Its subtree spanned the die behind a weak gate cell and set the
latency of the whole tree.

Fix
---

Each BIST request register set now has a gate of its own beside it, with
the unit's enable (``u_bist.g_set_gate[*].u_cg_set``). The central
registers keep ``u_bist.u_cg_bist``.

On the routed layout both roots are trimmed to the targets
(``flow/clock_trim.tcl``). The means are measured as the views measure
them, in a session a corner with an ideal clock edge at the pins
(``flow/clock_means.tcl``), which reads eco-6's four figures exactly. The
trim puts buffers at a clock port, takes out buffers an earlier trim put
there, or sizes the buffers of the root chain and of the first two branch
levels, and keeps the best move until both corners are within 4 ps. A
second round follows once the first round's nets are routed.

Buffer spacing of the tree builder was tried as a knob on the placement of
r11-b, from 150 to 1,000 um. The mean moved from 1.966 to 3.183 ns with no
order in it, so it was left at the default.
