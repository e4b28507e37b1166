First placement of both levels
==============================

Both levels were placed at commit 2296783 with ``make place-tile
place-top`` (4 threads). The floorplan puts the tile's input stages, gather
and queue in a strip along the pin edge and the four banks as vertical
stripes above it, each bank's cells held in its stripe by a fence.

Fences kept to the end of placement doubled the tile's wire length and
overflowed the vertical layers, because each bank's shared compare sits in
the middle of its stripe and its read and write buses reach all 16 samples
from there. Without fences the tile placed in half the wire but lost its
structure. The flow now places a first pass inside the fences, releases
them, and refines with timing repair from those places, so the banks stay in
their stripes:

.. list-table::
   :header-rows: 1

   * - Tile placement (same netlist)
     - HPWL (um)
     - Routed use
     - Overflow
     - WNS (ps)
   * - Fences to the end
     - 189k
     - 44% (M3 and M5 64%)
     - 24,312
     - -159
   * - No fences
     - 79k
     - 20%
     - 0
     - -156
   * - Fences released after a first pass
     -
     - 25.6%
     - 0
     - +53.6

Results at commit 2296783, SS, ``func`` mode, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (taps)
     - Utilization
     - WNS (ps)
     - TNS
     - SLVT
   * - hsr_tile
     - 19,739 (997)
     - 57.8% at start, 61.6% placed
     - +53.6
     - 0
     - 2.9%
   * - hsr_top
     - 17,340 (3,570)
     - 15.7% of rows
     - +8.7
     - 0
     - 0.2%

The worst tile paths all run from a bank's select register through its read
port, compare and write bus into a sample's zmax:

.. code-block:: text

   53.6  u_quad_stage.g_bank[2].select[3]/QN -> u_bank2.g_sample[3].u_sample.zmax[8]/D
   53.9  u_quad_stage.g_bank[2].select[3]/QN -> u_bank2.g_sample[2].u_sample.zmax[8]/D
   56.0  u_quad_stage.g_bank[2].select[3]/QN -> u_bank2.g_sample[3].u_sample.zmax[20]/D

The top's worst path crosses the die from the return intake in column 3 to a
return crossbar register beside column 2:

.. code-block:: text

   8.7   u_ret_intake.g_slot[1].head_packet[16]/QN -> u_ret_xbar2.g_row[1].depth[16]/D
   44.8  u_ret_intake.g_slot[1].head_packet[16]/QN -> u_ret_xbar0.g_row[1].depth[16]/D
   51.1  u_merge.order_read_pointer[4]/QN -> u_ret_intake.places_used[4]/D

Both levels are within the 45 ps (5% of the period) asked of the trial
netlist. The global-route estimate of the top leaves 10 tracks of overflow
where the tile pin edge meets a blocked cell, which routing must look at
again. Not yet run: a clock tree, so every figure here uses ideal clocks, and
hold is not meaningful; the scan chains, which are not stitched.

.. image:: top_placed.png
