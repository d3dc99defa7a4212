Closure by class
================

The starting point is the sign-off run of the eco-3 layout, which failed on
one setup path and on the structure and crossing checks before their answers
were in the configuration. The end point is the recorded run of eco-6
(run record *Sign-off*), which passes. Each class below was judged at
placement or global route first, and detailed routing was started only from
a global route with no overflow.

.. list-table::
   :header-rows: 1

   * - class
     - eco-3
     - eco-6
     - record
   * - setup, slow corner, func
     - -0.023 ns at ``A_BIST_DIN[24]`` of PB0
     - +0.183 ns
     - BIST request registers by bank; flow and sign-off correlation
   * - setup, slow corner, shift
     - +0.308 ns
     - +0.396 ns
     - none needed
   * - hold, fast corner, both modes
     - +0.037 ns
     - +0.030 ns
     - see below
   * - slew, capacitance, fanout
     - passed
     - passed (electrical, 19 items)
     - none needed
   * - antennas
     - passed
     - passed
     - none needed
   * - router DRC
     - 0
     - 0
     - none needed
   * - DRC and LVS of the GDS
     - clean, extra rules not run
     - clean, extra rules and density not run
     - none needed
   * - power grid and static drop
     - passed, 0.09%
     - passed, 0.10%
     - none needed
   * - structure and crossings
     - failed (unread AXI inputs, constant responses, clock pairs)
     - passed
     - answered in the sign-off configuration
   * - global-route overflow
     - 17 gcells
     - 0 gcells
     - Global-route overflow at the channel pair

Setup
-----

The only setup miss was the BIST write data of PB0, behind repeaters from one
register in the middle of the die (run record BIST request registers by
bank). The flow had read that path 0.31 ns optimistic, because the router's
database carries a tenth of the LEF's via resistance, so no repair margin
could be trusted (run record Correlation of the flow's final timing with
sign-off). Both were fixed at their cause. The flow's final report of eco-6
reads +0.182 ns where sign-off reads +0.183 ns.

Hold
----

The first routed layout with the new RTL (eco-4) missed hold by 0.008 ns at
the fast corner, on three data inputs of ``u_chmem.wdata_q`` from
``u_pilot``. Its routed repair still read the router's extraction:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.008338 ns (at least 0), u_pilot.ch0_wdata[15]$_DFF_PP0_/Q to u_chmem.wdata_q[15]$_DFF_PP0_/D; 3 of 33859 endpoints miss

With the repair on sign-off's extraction and its 0.02 ns hold margin (eco-5,
380 hold buffers, and eco-6, 265), the fast corner reads +0.039 and +0.030 ns.
Sign-off reads eco-6 at +0.030 ns. Most hold buffers of eco-6 (3,645 after the
tree) stand in front of the SRAM data and BIST pins, where the flow adds
``BANK_HOLD_MARGIN`` (0.1 ns) for the gap between the estimate and the
extraction. That margin was kept and not judged again against the correlated
extraction, so some of those buffers may be more than the banks need.

Not run
-------

The kit's extra DRC rules and the density check were not run by sign-off,
the SRAMs are black boxes in LVS, the drop is static with ideal supplies at
the assumed TopMetal2 crossings, and 2,253 of the 50,131 compare points of
the RTL comparison rest on random cycles rather than a proof.
