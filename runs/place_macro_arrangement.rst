Macro arrangement in the 62% outline
====================================

At ``ICI_STAGES`` = 1 the cells and macros fill only 3.077 mm2, so the 62%
outline is 3,150.72 x 1,576.26 um. The old north row (three buffer banks, two
channels, a 144 um pin gap and CH0) needs 3,361.9 um, and the outline script
widened the core to that, which started the block at 54.4%. The widening is
gone. The channel banks, at 784.48 um as wide as a buffer bank, no longer fit
beside the buffer rows, so they had to move.

Every run below places the same netlist (120,972 cells, 1,688,673 um2 of
cells) with the same settings, seed and ideal clocks, before setup repair.
The reference (place-13) is the old arrangement in the widened core.

.. list-table::
   :header-rows: 1

   * - run
     - arrangement
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - congestion peak
   * - place-13
     - old rows, widened core (3,361.92 um, 54.4%)
     - +0.299
     - 0
     - 0
     - 105%
   * - place-14
     - B: channel banks stacked west of band F, band C 200 um
     - -0.090
     - -0.3
     - 6
     - 109%
   * - place-15
     - A: channel banks standing (R90, R270) west of band F
     - -2.090
     - -126.1
     - 152
     - 120%
   * - place-16
     - C: FD0 and FD1 standing (R90, R270) across band F
     - -0.316
     - -0.6
     - 4
     - 102%
   * - place-17
     - B, band C 300 um
     - -0.423
     - -4.1
     - 16
     - 122%
   * - place-18
     - B, band C 130 um
     - -0.169
     - -0.8
     - 10
     - 111%

All placements are 67.9 to 68.0% utilized once scan and repair have grown the
cells, and global routing finds no area of the die over capacity in any of
them.

Arrangement A stands the two channel banks, each 784.48 um tall, in the
middle band. Together they wall band F off from the middle band except for
about 160 um above and below them, and the transform engine's paths to the
sequencer and the resampler go around them:

.. code-block:: text

   Startpoint: u_fft.sample_a[11]$_DFF_PP0_
   Endpoint: u_fft.u_lane_a.im_term[32]$_DFF_PP0_
                                       -2.090   slack (VIOLATED)

Arrangement C turns the transform banks. Band F then runs north-south and no
longer reaches the east edge, so the east pins move to the south-east corner
and take the output stage with them, 1 mm from the chain head:

.. code-block:: text

   Startpoint: u_out.advance$_DFF_PP1_
   Endpoint: u_pilot.taken_data[50]$_DFFE_PP0P_
                                       -0.316   slack (VIOLATED)

The turned banks also need a TopMetal1 grid of their own, which the grid
builder reported as partly cut off (PDN-0259). That was not pursued.

Arrangement B keeps every macro in R0 or MX and keeps the east pins on band F.
Its worst paths lie inside the resampler (``offset1_q`` to
``u_lane1.product_im``), on logic that does not reach a bank. Its congestion peak (109%) sits at the pin edge of FD1, where the chain
head's reads leave the bank westward. Band C was also tried at 300 um and
at 130 um (the least that holds both register strips between the halos).
Both were worse, so 200 um is kept. B is the default.

Compared with place-13, the smaller core costs 0.39 ns of WNS at placement.
On the later RTL with its long paths split (124,348 cells, core 3,184.32 x
1,595.16 um), the default flow places B with clk_core at +0.185 ns, no
failing endpoint and a congestion peak of 112% (place-19).
Not checked: the clock tree, setup repair and global routing of B, and the
same comparison with other seeds.
