First full pass to GDS
======================

Both levels were taken through scan stitching, clock trees, global and
detailed routing, fill and the GDS merge with the flow at commit 0cb069e
(``make gds-top``, 4 threads). The tile took about 5 minutes from the
floorplan to its GDS, and the top about 4 more. Timing below is the flow's
own report on the final databases with their extracted parasitics, both
corners loaded, 5% derates and the specification's uncertainties.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS
   * - hsr_tile
     - func and capture, SS / FF
     - +44.3 / +236.0
     - +32.4 / +11.3
     - 0
   * - hsr_tile
     - shift, SS / FF
     - +47.4 / +194.6
     - +32.4 / +11.3
     - 0
   * - hsr_top
     - func and capture, SS / FF
     - +29.0 / +179.2
     - +38.0 / +11.4
     - 0
   * - hsr_top
     - shift, SS / FF
     - +94.3 / +226.6
     - +38.0 / +11.4
     - 0

The tile's worst path is still the bank loop, from a quad select register
through the read port, compare and write bus into a sample's zmax:

.. code-block:: text

   44.3  u_quad_stage.g_bank[2].select[9]/QN -> u_bank2.g_sample[6].u_sample.zmax[4]/D

The top's worst paths are rasterizer inputs into the intake's mapping at
acceptance:

.. code-block:: text

   29.0  rast0_data[110] -> u_intake.g_slot[1].head_item[117]/D
   33.4  rast0_data[126] -> u_intake.origin_x[1]/D

Clock trees, at SS (FF in brackets), counted from each clock pin to the
registers:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Limit
   * - tile, clk
     - 200.7 to 224.4 (107.5 to 125.8)
     - 23.6 (18.3)
     - 350 and 80
   * - top, clk, own registers and tile clock pins
     - 341.4 to 384.1 (188.5 to 219.5)
     - 42.7 (31.0)
     - 600 and 100

The project's own clock check on the same databases, with the tile copies
read flat, gave 383.2 ps of insertion and 37.8 ps of skew over all 45,454
registers at SS in ``func``, and flat timing met setup and hold in every mode
at both corners (setup +34.0 ps at SS, hold +10.6 ps at FF).

Detailed routing ended with no violations at either level. The top's global
route left 2 tracks of overflow at the tile pin edge, which the detailed
router cleared. Placed cells: tile 23,919 (997 taps) at 68.6% of the rows,
2.1% SLVT; top 20,099 (3,570 taps), 0.1% SLVT. The whole design holds
8 x 23,919 + 20,099 = 211,451 cells without taps.

Sign-off on these databases: ``--only slack,electrical,clocks`` on an earlier
layout of both levels found nothing beyond the pending rows. The whole tile
run was started and had not finished when this record was written, and the
whole top run was not started, so no sign-off verdict stands yet. IR drop
has not been measured.

.. image:: top_routed.png

.. image:: tile_routed.png
