First synthesis and the region
==============================

The plan gave every sample its own compare and update logic, next to its
flops, so that no read multiplexer sits in the one-cycle sample loop, and
left the region (48 to 64 samples) to be chosen after the first synthesis so
that a tile comes nearest 27,000 cells.

We synthesized a 64-sample array (four banks of 16 samples with registered
broadcast inputs) at SS with RVT and LVT cells, 888.9 ps, 27 ps of
uncertainty and a 5% derate, in a scratch folder with the synthesis script
of the time. The per-sample form came to 723 cells a sample, because each
sample needs six 24-bit compares of about 66 cells each:

.. list-table::
   :header-rows: 1

   * - Bank form
     - Cells, 64 samples
     - Cells, 48 samples
     - Cells a sample
     - Area (um2)
     - Loop slack at 888.9 ps (estimate)
   * - Compare in every sample
     - 48,058
     - 35,345
     - 723
     - 5,040
     - 1 ps
   * - One compare per bank, one-hot read ports
     - 18,665
     - 15,341
     - 174
     - 2,496
     - 1 to 6 ps, and met at 780 ps

With its pipeline and queue the per-sample tile would be near 50,000 cells at
64 samples and 38,000 at 48, so no region comes near 27,000 and the loop has
no margin. We took the shared form (review finding P1). The one-hot select
from the T1 register drives the read ports, so no decode sits in the loop.

The region is the largest allowed, 4 x 4 quads (64 samples), because the
shared tile is below 27,000 cells at every region. The whole tile, with the
pipeline, at commit 394190a:

.. code-block:: text

   18077 cells, 5098 of them registers, area 3033.7; the clock of 889 ps is
   met with 45 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - hsr_sample (64)
     - 8,410
   * - hsr_bank (4)
     - 4,799
   * - hsr_tile
     - 2,334
   * - hsr_quad_stage
     - 814
   * - hsr_ret_stage
     - 714
   * - hsr_surv_queue
     - 568
   * - hsr_clock_gate (159)
     - 331
   * - hsr_gather
     - 107

SLVT is 4.3% of the cells, LVT 23.5% and RVT 72.2%. A 48-sample region gave
14,684 cells. The top at commit aa02997 came to 13,374 cells with the tiles
as black boxes, 4,690 of them registers, the merge being the largest unit
(3,958). At the plan's 58% utilization the tile's outline follows from the
synthesized area plus the scan flops (373 um2 more): a die of 77.76 x 77.76
um. The top's die is then 364.608 x 196.560 um, with a 39.96 um spine and
4.32 um channels.

Not run: the per-sample form is not in the repository, so its two rows
cannot be rebuilt from it. No equivalence or placement was run on it.
