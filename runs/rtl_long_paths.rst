Shortening the long logic paths in the RTL
==========================================

The whole-top synthesis showed a worst setup slack of -1.28 ns on
``clk_core`` (ideal clocks, wires by fan-out, before repair). It came from
1,609 endpoints below +0.3 ns. The worst of them were a 26-bit rounding
increment in the sync's scale divider, the sync's level and metric updates,
the resampler's start row, and the 16 x 16 products of the resampler lanes.

Cause
-----

Most of these endpoints are not long in logic. Synthesis builds every path
just fast enough for its own layout estimate and then recovers area, so a
path with spare time becomes a ripple adder or a small product. A plain
19-bit add between two registers (``gen_ici[0].u_ici.pair_re``) reads -0.97 ns
in the report. After a path is shortened, it is rebuilt smaller until it
reaches that limit again:

.. code-block:: text

   Endpoint u_sync/u_corr/decayed[21]$_DFFE_PP0P_/D, slack -1.248
   Startpoint u_sync/u_corr/level[6]$_DFFE_PP0P_/CLK, rising edge of clk_core

That path is now only ``level - (level >> 6)``. The real logic depth was
therefore measured with a second build at ``-goal speed`` (same libraries and
constraints), and with the unit timing check.

Fix
---

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - latency
   * - sync
     - scale rounding carry added in two 13-bit halves
     - ``found`` +1
   * - sync
     - level update split into decay and sum, shift one cycle later
     - none at the outputs
   * - sync
     - sizes of c' and the floored amplitude registered before metric and product
     - ``found`` and ``miss`` +1
   * - sync
     - fit trial kept in a register and shifted right each step
     - none
   * - resampler
     - start row and offset registered, block length registered at ``start``
     - ``done`` +1
   * - resampler
     - each lane product formed as two half products (signed high byte,
       unsigned low byte of the coefficient), summed in the next stage
     - none
   * - transform engine
     - coarse step rounding carry added in two 16-bit halves
     - coarse step +1
   * - transform engine
     - null energy kept as two halves with the carry a cycle late
     - one pass +1, search +9

Results
-------

Slack in ns, worst endpoint of each group. The default build is the flow's
own script. The speed build uses the same script at ``-goal speed``.

.. list-table::
   :header-rows: 1

   * - group
     - default before
     - default after
     - speed before
     - speed after
   * - ``u_sync.u_scale.scale`` from ``remainder``
     - -1.28
     - gone
     - +0.06
     - gone
   * - ``u_sync.u_corr.level`` (now ``decayed``, ``level``)
     - -1.24
     - -0.80
     - +0.19
     - +1.28
   * - ``u_sync.metric`` (now ``size_sum``, ``metric``)
     - -1.11
     - gone
     - -0.46
     - +0.35
   * - ``u_sync.limit``
     - -1.02
     - -1.32
     - +0.49
     - -0.19
   * - ``u_sync.u_fit.remainder``
     - -1.08
     - -0.92
     - +0.46
     - +0.50
   * - ``u_resamp.u_loop.next_row`` from ``u_setup.index_q``
     - -0.24
     - gone
     - -0.04
     - gone
   * - ``u_resamp.u_setup.first_row``
     - none
     - -1.28
     - none
     - +0.38
   * - ``u_resamp.u_lane*.product_*`` (now ``high_*``, ``low_*``)
     - -1.14
     - -1.25
     - -0.70
     - -0.39
   * - ``u_resamp.u_lane*.sum_*``
     - -0.76
     - -0.92
     - -0.04
     - +0.29
   * - ``u_fft.u_coarse.coarse``
     - -0.72
     - gone
     - +0.58
     - gone
   * - ``u_fft.u_null.energy`` (now ``energy_low``, ``energy_high``)
     - -0.58
     - -1.28
     - +1.02
     - +1.08

.. list-table:: Whole top
   :header-rows: 1

   * - build
     - worst slack (ns)
     - total negative slack (ns)
     - cells
     - registers
   * - default, before
     - -1.279
     - -578.6
     - 120,972
     - 13,947
   * - default, after
     - -1.248
     - -473.4
     - 124,348
     - 14,645
   * - speed, before
     - -0.704
     - -116.7
     - 127,038
     - 13,947
   * - speed, after
     - -0.691
     - not recorded
     - 130,731
     - 14,645

The unit timing check at -goal speed gave drx_sync +3.01 before and +3.31
after, drx_resamp +1.63 before and +2.51 after, and drx_fft +2.14 before.

Open
----

The +0.3 ns target of the default build was not reached, and cannot be
reached in the RTL alone while synthesis trades all spare time for area. A
tighter aim for synthesis belongs to the flow. In the speed build the worst
paths left are products: ``gen_ici[0].u_ici.product_ii`` (-0.69),
``u_fft.u_lane_*`` ``common``, ``re_term`` and ``im_term`` (-0.68),
``u_pilot.product_*`` (-0.52), ``u_resamp.u_setup.offset_q`` (-0.55) and the
lane half products (-0.39). None of them was changed here. A layout of the
new netlist was not run.
