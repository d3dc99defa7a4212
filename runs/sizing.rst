Trial synthesis and the canceller stage count
=============================================

The first synthesis of the full design (``ICI_STAGES`` = 3, the planned
count) gave 155,732 cells against the requirements' estimate of about
115,000. The resampler alone is 2.8 times its planned 20,000 cells: its two
lanes need 32 products of 16 x 16 bits every cycle to give two outputs a
cycle, and each product with its register is about 1,300 cells at this clock.
A canceller stage came out at 15,400 to 17,000 cells, below its planned 20,000.

Each stage is about 11% of the total, so the count that comes nearest 115,000
is one stage. ``ICI_STAGES`` is set to 1 and the planned size is corrected to
the measured figure below. Nothing was added or removed to reach a size.

Per-unit split
--------------

Synthesis with each unit kept as its own module, slow corner, functional
constraints (``make size-split``, script ``tools/size_split.tcl``, run on the
RTL of commit deb235a). Cell counts include registers and exclude nothing.
The memory modules' areas include their macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1 stage
     - cells, 3 stages
     - plan estimate
   * - ``drx_resamp``
     - 56,713
     - 56,480
     - 20,000
   * - ``drx_fft``
     - 18,581
     - 18,615
     - 14,000
   * - ``drx_ici`` (each)
     - 15,415
     - 15,456 to 16,958
     - 20,000
   * - ``drx_sync``
     - 11,761
     - 11,827
     - 9,000
   * - ``drx_pilot``
     - 11,722
     - 11,674
     - 6,000
   * - ``drx_pbuf``
     - 1,503
     - 1,511
     - 1,500
   * - ``drx_out``
     - 1,339
     - 1,325
     - 1,500
   * - ``drx_bist``
     - 1,290
     - 1,288
     - 1,500
   * - ``drx_seq``
     - 938
     - 940
     - 2,000
   * - ``drx_regs``
     - 799
     - 801
     - 3,000
   * - ``drx_fdmem``, ``drx_chmem``
     - 734
     - 735
     -
   * - ``drx_pt``
     - 260
     - 260
     - 1,000
   * - top (gates, synchronizers)
     - 127
     - 137
     -
   * - total
     - 121,186
     - 154,876
     - 120,000 at 3 stages

The total area at one stage is 3.075 mm2, of which the ten macros are
1.388 mm2 and the cells 1.687 mm2.
