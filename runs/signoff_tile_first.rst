First whole sign-off of the tile
================================

``signoff run signoff/hsr_tile.toml`` ran whole on the routed tile of commit
0cb069e (4 cores, about 75 minutes, the ``ir`` check alone 43 minutes). The
bench, coverage and mutants ran through the top's bench with the tile tested
where it stands.

Every check passed but two. The verdict was FAIL only because the pending
list still held rows for checks that now pass, and those rows were removed.

.. code-block:: text

   PASS  equiv        5098 of 5098 registers' next states proved equal to the synthesised netlist
   PASS  rtl          5098 of 5098 registers' next states proved equal to the RTL
   PASS  drc          ran 258 rules
   PASS  lvs
   PASS  gatesim      every run passes from seed1, seed2, seed3, ones (synthesised and final)
   fail  ir           drop/VDD 0.54543 % (at most 0.5), 3.82 mV at clkbuf_leaf_5_clk (43.686, 4.05)
   pass  ir           drop/VSS 0.39371 % (at most 0.5), 2.76 mV at clkbuf_leaf_11_clk (7.344, 10.26)
   open  record       runs/signoff.csv has no row for hsr_tile

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - +49.2 ps
   * - hold slack
     - +11.6 ps
   * - clock latency, skew
     - 208.2 ps, 23.8 ps
   * - placed cells
     - 23,919
   * - utilization
     - 68.6%
   * - router violations
     - 0
   * - power (spread workload, ``u_tile0``)
     - 4.14 mW
   * - IR drop, VDD and VSS
     - 0.545% and 0.394%

The drop on VDD peaks at a clock leaf buffer near the pin strip, 0.045 points
over the tile's share of 0.5%. The grid feeds the cells over nine M6 pin
shapes. The fix is more M5 and M6 straps in the tile, or pins at a finer
pitch, and is the next run. The whole top run has not been made.
