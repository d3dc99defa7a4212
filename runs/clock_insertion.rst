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

Attempts and result
-------------------

.. list-table:: Mean insertion on the routed layouts, views' measurement
   :header-rows: 1

   * - run
     - change
     - ``clk_core`` slow / fast
     - ``clk_fabric`` slow / fast
   * - r11-b
     - root trim for the larger error, one BIST gate
     - 2.135 / 0.955 ns
     - 2.027 / 0.879 ns
   * - r11-c
     - a gate for each BIST request set, same trim
     - 2.096 / 0.934 ns (trim's estimate)
     - 2.041 / 0.941 ns (trim's estimate)
   * - r11-c
     - the fast corner first
     - 1.919 / 0.871 ns
     - 1.911 / 0.890 ns
   * - r11-i
     - as r11-c, spare flops on buffers after the tree
     - 1.974 / 0.885 ns
     - 1.925 / 0.888 ns
   * - r11-j
     - as r11-i, spare flops moved beside their leaves
     - 1.973 / 0.883 ns
     - 1.891 / 0.882 ns
   * - target
     - release 1.0
     - 2.070 / 0.883 ns
     - 2.055 / 0.887 ns

After the BIST gate was split, the untrimmed tree of r11-c read 1.819 /
0.826 ns on ``clk_core`` and 1.703 / 0.806 ns on ``clk_fabric``. To reach
the targets the roots needed 0.251 / 0.057 ns and 0.352 / 0.081 ns more, a
ratio of slow to fast of about 4.4, where a buffer at the root adds about
2.3. Trimmed for the larger error, both clocks stopped 36 and 45 ps off at
both corners. The trim therefore brings the fast corner to the target first,
because the SoC's hold margins at the block's inputs are taken there, and
leaves the slow corner early: 97 ps on ``clk_core`` and 164 ps on
``clk_fabric`` in r11-j. The release 1.0 tree had a higher ratio because the
one BIST gate put a long, cell-heavy subtree on every path, at the cost of
0.2 ns.

The slow-corner shift moves the outputs' launch about 0.1 ns ahead of the
SoC's clock at that corner. The repair on the routed layout gives the core
outputs 0.1 ns of hold margin for it, and ``make check-integration`` holds
every port to its budget at both corners in both modes on r11-j.

Open: the two slow-corner means, listed in the integration notes. Not
tried: a tree built with the slow corner as its own target (the tree builder
times one corner), or delay cells at the roots, whose ratio of slow to fast
delay was not measured.
