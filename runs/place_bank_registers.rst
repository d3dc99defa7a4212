Bank registers at placement
===========================

The first placement of the full design (place-1, ``ICI_STAGES`` = 3) missed
``clk_core`` by 2.25 ns, with 980 failing endpoints. Every one of the worst
paths started at a bank's read data:

.. code-block:: text

   ^ u_fdmem.u_bank0.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)    0.000
   v u_fdmem.u_bank0.u_macro/B_DOUT[7]                                   6.804
   ...
   v u_bist.rdata_q[7]$_DFF_PP0_/D                                       9.458
                                                  slack (VIOLATED)      -2.247

   u_pbuf.rd_data[194] from u_pbuf.u_bank3/A_DOUT, 2,442 um away          -0.800

The SRAM views give 6.4 to 6.9 ns from clock to read data at the slow
corner, so only about 0.5 ns remain for the wire to the register that takes
the data. The specification puts that register beside the bank, but the
placer had pulled it toward its readers, up to 2.4 mm away.

The fix keeps each bank's read-data registers, and the request registers
that feed only that bank, in a strip just past the halo on the bank's pin
edge (``flow/bank_registers.tcl``). An exclusive strip pushed the repair
buffers out of it and made the paths through them longer (place-2), so the
strip is inclusive. The comparison below is on one netlist (``ICI_STAGES`` =
1, 121,102 cells), before setup repair and with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - strips
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - of them in ``u_pbuf``
     - of them in ``u_fdmem``
   * - place-6
     - none
     - -1.082
     - -243.0
     - 882
     - 468
     - 236
   * - place-5
     - inclusive
     - -1.615
     - -133.7
     - 303
     - 31
     - 90

What is left is not a placement matter. The BIST read multiplexer
(``u_bist.rdata_q``) takes the raw read data of all twelve bank ports and
sits up to 2 mm from most of them, so its 128 endpoints miss by 1.1 to 2.3 ns
wherever it is placed. The same raw nets also feed the bank registers, so a
register often sits behind a buffer that also drives the long branch to the
multiplexer (``u_fdmem.rdata_q[21]``, -0.69 ns, behind a buffer with three
loads). The BIST multiplexer needs to take the registered read data, or a
register of its own beside each bank, which changes the BIST read latency in
the interface specification.

Setup repair is not part of placement in this flow, so these figures are
before repair. The flow's optional repair after placement, run once on the
current netlist (place-12), brought ``clk_core`` to -0.96 ns and 246 failing
endpoints. The 128 BIST endpoints are all still among them, and the worst
other path misses by 0.22 ns. The same repair also met hold into the banks
(-0.68 ns before it, against their 0.93 ns hold time, and +0.03 ns after),
with ideal clocks.
