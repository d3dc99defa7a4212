Metal-only ECO for the held preamble
====================================

Release 1.1 (layout r12-a) kept a preamble candidate over a disarm
(design review R1.2-1). The sync cleared its candidates only when a sample
with ``search`` low reached its decision stage, eight clocked edges after
that sample, while the sequencer stops the sync clock three edges after it
lowers ``search``. On release 1.1's RTL the new ``arming`` and ``bist``
bench cases fail as the finding predicts:

.. code-block:: text

   ERROR ... preamble held over a rearm: MISSES: register 0x024 reads 0x00000001, 0x00000000 expected
   ERROR ... noise peaks held over a rearm: MISSES: register 0x024 reads 0x00000002, 0x00000000 expected
   ERROR ... packet 1 block 6 symbol 0: re 44 im -1 exp 6 last 0, expected re 142 im -124 exp 7 last 0
   ERROR ... preamble held over a BIST session: MISSES: register 0x024 reads 0x00000001, 0x00000000 expected

The fix is in ``drx_sync`` alone. On every edge of the sync clock with the
live ``search`` low, thirteen registers take 0 as their next state: the four
candidate valid flags, ``miss``, ``found_wait``, ``fill_wait``, the three
``search`` flags of the samples in flight, ``above_centre`` (a peak that
still waits for its deciding sample), the scale divider's ``busy`` and
``found``. Each is the AND of the register's former next state with
``search``, so the fix needs no flop and no new state.

Patch
-----

Release 1.2 (layout r13-a) is made from r12-a in metal only by ``make
metal-eco``. ``make release11`` first rebuilds r12-a from release 1.1's own
commit (e947520, extracted with ``git archive`` under ``build/``); the
rebuilt ``6_final.def`` and ``6_final.odb`` are byte-identical to those of
the recorded release 1.1 run. ``flow/metal_eco.tcl`` then finds by query the
thirteen registers, the sequencer's ``search`` register and the free spares
(a spare whose output has no load), and for each register takes the
nearest free ``sg13g2_mux2_1``: ``A1`` takes the register's former data net,
``S`` the search branch, ``A0`` stays on its tie net, and ``X`` drives the
register's ``D``. Three spare ``sg13g2_buf_2`` beside the search register
drive the branches: two for the twelve registers within 1 mm, six each from
west to east, since the library allows a fanout of eight, and one for
``u_sync.above_centre``, which lies at the die's west edge. A first version
drove the twelve from one buffer, and the recorded sign-off run failed its
fanout (``spare_1220/X`` 12, at most 8). No cell is added, removed, moved or
resized, and the former logic stays in place and connected.

.. list-table:: Spares used
   :header-rows: 1

   * - spare
     - cell
     - register
     - data net in
     - net out
   * - spare_1228
     - sg13g2_buf_2
     - u_seq.search
     - _2815_
     - eco_search_0 (u_sync.above_centre)
   * - spare_1220, spare_1268
     - sg13g2_buf_2
     - u_seq.search
     - _2815_
     - eco_search_1 and eco_search_2 (six registers each)
   * - spare_1205, spare_1133, spare_1213
     - sg13g2_mux2_1
     - u_sync.search_early, search_mid, search_late
     - u_sync._1402_, _1400_, _1389_
     - ``eco_u_sync_search_*``
   * - spare_1341, spare_1261, spare_1325, spare_1197
     - sg13g2_mux2_1
     - u_sync.slot_valid[0] to [3]
     - u_sync._1882_, _1888_, _1918_, _1899_
     - ``eco_u_sync_slot_valid_*``
   * - spare_1277
     - sg13g2_mux2_1
     - u_sync.miss
     - u_sync._2029_
     - ``eco_u_sync_miss_DFF_PP0_``
   * - spare_1221
     - sg13g2_mux2_1
     - u_sync.found_wait
     - u_sync._1860_
     - ``eco_u_sync_found_wait_DFFE_PP0P_``
   * - spare_1269
     - sg13g2_mux2_1
     - u_sync.fill_wait
     - u_sync._2030_
     - ``eco_u_sync_fill_wait_DFFE_PP0P_``
   * - spare_61
     - sg13g2_mux2_1
     - u_sync.above_centre
     - u_sync._1821_
     - ``eco_u_sync_above_centre_DFFE_PP0P_``
   * - spare_1333
     - sg13g2_mux2_1
     - u_sync.u_scale.busy
     - u_sync.u_scale._286_
     - ``eco_u_sync_u_scale_busy_DFFE_PP0P_``
   * - spare_197
     - sg13g2_mux2_1
     - u_sync.found
     - net21081
     - ``eco_u_sync_found_DFF_PP0_``

The registers keep their places on their scan chains; only their functional
``D`` input changed, so scan reaches the new multiplexers through the
registers' capture. No spare flop was used and no clock pin changed.

Routing
-------

Only the changed nets are routed: the 16 new nets, the 13 former data nets,
``_2815_`` and the tie nets whose inputs were released. The router moves
wires already in place to make way, so while it runs every other net is made
special, its wire detached, and where it crosses the tiles of the new
routes a copy of its shapes stands as fixed metal. Nets whose wires lie over
the pins of the patch's cells (within 1 um) are left free, because fixed
metal there shut two spare outputs in (DRT-0073). Of those, 19 were moved.
The wires of every other net are the start's, which the frozen check
confirms.

.. code-block:: text

   [INFO FLW-0968] 142685 nets held, 1749246 shapes standing as fixed metal, 514 over the patch's pins free to move
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0965] 47664 lifted fill shapes back, 1460 fill shapes left out beside new wires
   [INFO FLW-0963] 16 spares used, 61 nets routed anew

The router takes fill for fixed metal, so fill leaves the new routes' tiles
before routing and goes back afterwards. The router keeps only the metal
spacing from fill, not the 0.42 um of the kit's fill rules, so every fill
shape within 0.43 um of a wire of the patch or of a net that was free to
move is then removed, 1,460 in all (Metal2 42, Metal3 49, Metal4 676,
Metal5 693). A first version checked only the lifted shapes, and the density
deck found six markers (M2Fil.c, M4Fil.c and M5Fil.c) where moved wires
passed fill that had stayed in place; it also told moved nets by length and
bounding box, which missed one. Fill then keeps 2 um
from the wires of the 148 data and launch clock nets of the setup paths that
fill, taken as grounded metal, brings within 0.15 ns, and leaves the metal
just above and below them (Metal1 125, Metal2 1,776, Metal3 1,979, Metal4
7,597 and Metal5 5,528 shapes), which answers run record *Metal fill and
timing*.

Masks
-----

.. list-table::
   :header-rows: 1

   * - layer
     - changed
     - why
   * - Metal1, Via1
     - wires
     - the spares' pins are on Metal1
   * - Metal2, Via2, Metal3, Via3
     - wires and fill
     - the new nets run through the sync's channels
   * - Metal4, Via4, Metal5
     - wires and fill
     - the router places the longer new nets there
   * - TopVia1, TopMetal1, TopMetal2
     - no
     - held by ``ECO_HELD_LAYERS`` and the frozen check
   * - base layers
     - no
     - no cell changed

Two tries to keep the patch below Metal4 failed. A detailed route with its
top layer at Metal3 routed anew 308 nets that had wire above it, and ended
with 14,768 violations. Closing Metal4 to TopMetal1 to the global route put
every guide on Metal1 to Metal3, but the detailed router still laid the
patch's nets on Metal4 and Metal5, with ``-first_nets`` and ``-no_timing``
too.

Netlist and proofs
------------------

Synthesis of the current RTL restructures the resampler's 26 x 13 product
(``u_resamp.u_setup.offset_q``), and sign-off's equivalence check left nine
of its registers undecided against the layout. ``make eco-netlist`` therefore
writes release 1.1's synthesized netlist with the same thirteen multiplexers
(``scripts/eco_netlist.py``), and sign-off holds the layout to it
(``files.synth``). The layout is compared with the current RTL by sign-off's
rtl check and by ``make equiv``, which takes release 1.1's synthesis stages
as hints.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12-a (release 1.1)
     - r13-a (release 1.2)
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets routed anew (sign-off's frozen check)
     - 
     - 62
   * - setup slack, slow corner, func (sign-off)
     - +0.116 ns
     - +0.102 ns
   * - hold slack, fast corner (sign-off)
     - +0.022 ns
     - +0.022 ns
   * - setup slack, slow, func, fill as grounded metal
     - -0.276 ns (4 endpoints)
     - +0.005 ns
   * - shift setup, slow, fill as grounded metal
     - +0.467 ns
     - +0.478 ns
   * - hold, fast, fill as grounded metal
     - +0.033 ns
     - +0.032 ns
   * - mean insertion ``clk_core``, slow / fast
     - 1.973 / 0.883 ns
     - 1.975 / 0.883 ns
   * - mean insertion ``clk_fabric``, slow / fast
     - 1.891 / 0.882 ns
     - 1.904 / 0.890 ns
   * - abstract (LEF)
     - 
     - unchanged

The slack figures without fill are those of the partial sign-off run
``--only electrical,frozen,slack`` on the final r13-a; the fill figures are
``make fill-timing`` on r12-a and on r13-a.

The ``clk_fabric`` means moved by 13 and 8 ps, against the 5 ps that the
release allows. The new wires cross the trunk ``clknet_1_0_0_clk_fabric``,
whose extracted capacitance rose from 109.6 to 120.4 fF. Three tries to keep
the new wires off the trunks failed: blockages 0.6 um round every clock
wire shut the pins (176,573 violations left); blockages round the trunks'
wires on Metal3 and above left 39,283 violations and moved 249 nets; guides
kept below Metal4 with ``-first_nets`` and ``-no_timing`` left the same
+10.8 fF on the trunk. The miss stands in ``signoff/pending``.

Not checked
-----------

The fill figures take fill as grounded metal, an upper bound. Only the
paths within 0.15 ns with fill were given a keep-out, so a path that fill
moves by more than its slack plus 0.15 ns would not be seen until ``make
fill-timing`` reports it, which it does on every build. The moved
neighbours' timing is in the sign-off figures, not examined net by net.
The guard of 130 samples that a pair starts is not cleared by a disarm: a
pair dropped on the first edge after the disarm still starts it, so a
preamble within about 130 samples of a re-arm is ignored (reasoned from the
RTL, not simulated).
