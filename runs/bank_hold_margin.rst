Bank hold margin
================

The bank clock pins carried 0.1 ns of hold uncertainty on top of the
registers' during repair (``BANK_HOLD_MARGIN``). The margin was set while the
flow's parasitics still read differently from sign-off's. Since release 1.0
the repair on the routed layout reads the extraction that sign-off reads
(run record *Correlation of the flow's final timing with sign-off*), so the margin was judged again.

Method
------

``flow/bank_hold_probe.tcl`` loads a routed layout with its extraction at
the fast corner and the functional constraints, and reads at every SRAM
input the hold slack and the delay of the hold cells that repair put in
front of the pin. The slack without them is the first minus the second. The
probe was run on eco-6 (release 1.0, margin 0.1 ns) and on r11-c (release
1.1, margin 0), with the flow's extraction, which lies within 3 ps of
sign-off's at the ten worst endpoints of every mode and corner.

.. list-table:: SRAM inputs at the fast corner, 2,588 pins
   :header-rows: 1

   * - layout
     - margin
     - hold cells at SRAM pins
     - pins with hold cells
     - worst slack
     - median slack of the pins with hold cells
     - pins negative without their hold cells
   * - eco-6
     - 0.1 ns
     - 3,715
     - 1,849
     - +0.145 ns
     - +0.259 ns
     - 1,700 (worst -0.303 ns)
   * - r11-c
     - 0
     - 3,161
     - 1,706
     - +0.022 ns
     - +0.127 ns
     - 1,612 (worst -0.287 ns)

Most SRAM inputs need their hold cells whatever the margin, because the
views' hold times at the fast corner are up to 0.3 ns longer than the
paths from the bank registers. On eco-6 the margin alone cost about 800
cells (3,715 against 2,908 that a target of +0.03 ns needs, from the
same table at a mean of 0.210 ns a cell). With the margin at 0, the
repair after the tree aims at the registers' 0.03 ns, and the repair on
the routed layout mends what the estimate leaves with 0.02 ns.

Every hold cell of the block (instances named ``hold*``), at the SRAM pins
and elsewhere, counted in the final netlists with the cell areas of the
technology LEF:

.. list-table::
   :header-rows: 1

   * - layout
     - hold cells
     - area
     - largest kinds
   * - eco-6
     - 4,161
     - 59,710 um2
     - 2,648 ``sg13g2_dlygate4sd3_1``, 744 ``sg13g2_buf_1``
   * - r11-c
     - 3,612
     - 48,923 um2
     - 1,813 ``sg13g2_dlygate4sd3_1``, 928 ``sg13g2_buf_1``

Not checked: the hold slack at the SRAM pins in sign-off's own report,
which lists only the worst paths of each group; none of them ends at an
SRAM pin in the runs of eco-6 and r11-c.
