BIST request registers by bank
==============================

Cause
-----

Sign-off read -0.023 ns on the eco-3 layout (and -0.73 ns on eco-1) from
``u_bist.din_pin[24]`` to ``A_BIST_DIN[24]`` of PB0. One register set in
``drx_bist`` drove the BIST write data, mask, address and enables of all ten
banks, whose pins lie on three sides of the die. Repair built each of those
nets as a chain of ``sg13g2_inv_1`` repeaters of about 0.2 pF each, and the
miss moved from bank to bank as the margin changed.

Fix
---

Every bank now has its own last request register set (an FD bank's two ports
share one, and CH0 and CH1 share one). The bank register strips of the
floorplan take every register that feeds exactly one bank, so these sets are
placed beside their banks. The path across the die now ends at a register
with a full cycle and no SRAM setup time. The BIST timing at the ports is
unchanged, and bench run ``bist`` passes on the new RTL.

A first version gave CH0 and CH1 a set each. Their strips then grew from 6 to
12 rows inside the 200 um channel between the two banks, and global route
detoured the resampler's write data to FD0 around the crowded channel mouths.
The shared set brought the strips back to 6 rows.

.. list-table:: Global route, slow corner, func (flow estimate)
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - clk_core WNS
     - failing endpoints
     - overflowing gcells
   * - grt-8
     - one shared BIST set
     - 124,348
     - +0.319 ns
     - 0
     - 17
   * - grt-13
     - one set for each of the ten banks
     - 124,979
     - -1.196 ns
     - 37
     - 47
   * - grt-14
     - one set for each bank, CH0 and CH1 sharing one
     - 124,906
     - +0.286 ns
     - 0
     - 8

The routed layout of grt-14 (run eco-4 in ``runs/runs.csv``) reads +0.096 ns
at the slow corner in the flow's report, on the path from ``u_bist.mask_q``
to ``u_bist.pb_bm_pin[26]``, which crosses the die to the PB strips. No
BIST pin of a bank is among the worst paths any more.
