Whole sign-off of both levels
=============================

Both levels were built and run whole through ``signoff``, the tile first
and the top after it, with the shift and hot-column power variants of each
level beside them. The tile's netlist was synthesized in a clean build folder
at commit d4a95e9 and the top's at 4d26d35 (the RTL, the constraints and the
synthesis script are the same at b9f915c), and every layout stage from the
floorplan on was redone at commit b9f915c. A clean
build of both levels takes about 20 minutes (8 threads). The runs were
started one by one with the commands of ``make signoff``. A whole run took about 42 minutes
for the tile and 43 minutes for the top, most of it in the timing audits,
the mutants and the DRC deck, on a machine shared with other runs.

Tile power grid
---------------

The tile's first whole run (commit 0cb069e) failed only its IR drop, 0.545% of
VDD against the tile's share of 0.5%. Halving the M5 pitch to 4.32 um
(commit d4a95e9) brought the spread workload to 0.282%, but the hot-column
run, which gives one tile a quad and a return every cycle, drew 8.62 mW and
read 0.560%:

.. code-block:: text

   FAIL  ir   drop/VDD: 0.56029 % (at most 0.5), 3.92 mV at clkbuf_leaf_5_clk (43.794, 4.05)

The worst cells sat in the two bottom rows, below the first M6 strap of VDD
(at y = 7.0 um), so their current ran down the M5 straps from one side only.
With M6 at 4.32 um as well (commit b09e875), every row is within 2.2 um of an
M6 strap of each net, and the same run read 0.287%. Routing was unchanged in
quality (0 router violations, setup +48.4 ps at SS, hold +12.3 ps at FF by the
flow's report).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid (M5, M6)
     - Activity
     - Power
     - VDD drop
     - VSS drop
   * - signoff-tile-0cb069e
     - 8.64 um, 8.64 um
     - workload
     - 4.14 mW
     - 0.545%
     - 0.394%
   * - signoff-af4c638
     - 4.32 um, 8.64 um
     - workload
     - 4.12 mW
     - 0.282%
     - 0.232%
   * - hotcolumn-af4c638
     - 4.32 um, 8.64 um
     - hot column
     - 8.62 mW
     - 0.560%
     - 0.376%
   * - shift-af4c638
     - 4.32 um, 8.64 um
     - shift
     - 8.31 mW
     - 0.173%
     - 0.138%
   * - signoff-b9f915c
     - 4.32 um, 4.32 um
     - workload
     - 4.13 mW
     - 0.185%
     - 0.201%
   * - hotcolumn-b9f915c
     - 4.32 um, 4.32 um
     - hot column
     - 8.64 mW
     - 0.261%
     - 0.287%
   * - shift-b9f915c
     - 4.32 um, 4.32 um
     - shift
     - 8.34 mW
     - 0.093%
     - 0.092%

The tile's power is taken at ``u_tile2``, one of the two tiles of the hot
column. Shift draws about as much as the hot column, because every flop
toggles at 250 MHz with every clock gate open, but it spreads evenly over the
tile, so its drop is the smallest of the three.

Top equivalence
---------------

The first whole top run, on a layout of the same RTL, left equiv and rtl open:

.. code-block:: text

   fail macros: 64 of 1952 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
   error registers: 139 of 4670 registers' next states are undecided, with differences elsewhere: u_merge.buffer_fill[0], ...

The tiles' scan inputs are tied low in the RTL and join the chains in the
layout. The configuration now holds them low, as it holds ``scan_en``, which
is sound because a tile reads them only while its own ``scan_en`` is high.
Both checks then proved all 4,670 registers and all 1,952 macro inputs.

Level check
-----------

The top's run at commit af4c638 passed 28 checks and failed ``levels``:

.. code-block:: text

   FAIL  levels   hsr_tile: no run of its own has judged this GDS; see 'signoff help levels'

The tile's run had passed on that same GDS, but it was given the build folder
as an absolute path outside the repository, so the GDS was not among the
inputs its report lists. Run from the repository with ``build/`` as a link,
the tile's report lists ``build/hsr_tile/gds/hsr_tile.gds``. In the same run
the top read no power for the tiles (``macro_power_mw`` 0), so its IR drop of
1.16% was the top's own cells alone. The runs below were made that way, and
``make signoff`` keeps the build folder's path as given.

Runs at commit b9f915c
----------------------

``signoff run`` from the repository root, with ``build/`` a link to the build
folder, gave SIGNOFF PASS on both levels:

.. code-block:: text

   SIGNOFF PASS hsr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  levels   hsr_tile: build/signoff/hsr_tile/report.json says PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - hsr_tile
     - hsr_top
   * - setup slack, worst mode and corner
     - +46.7 ps (shift, SS, ``scan_en`` to a clock gate)
     - +25.3 ps (func, SS, ``rast0_data[118]`` into the intake)
   * - hold slack, worst mode and corner
     - +12.5 ps (FF, a bank flop to the quad stage's scan input)
     - +9.0 ps (FF, along a merge entry's scan input)
   * - clock latency and skew (sign-off, own registers)
     - 208.2 ps, 20.6 ps
     - 363.5 ps, 21.4 ps
   * - placed cells
     - 24,270
     - 19,704 (213,864 with the eight tiles)
   * - power, workload
     - 4.13 mW (``u_tile2``)
     - 44.87 mW, the tiles' 33.07 mW included
   * - IR drop, workload, VDD and VSS
     - 0.185%, 0.201%
     - 1.081%, 1.205%
   * - IR drop, shift
     - 0.093%, 0.092% at 8.34 mW
     - 0.610%, 0.913% at 72.53 mW
   * - IR drop, hot column
     - 0.261%, 0.287% at 8.64 mW
     - 1.105%, 1.255% at 80.24 mW
   * - equivalence with the synthesized netlist and the RTL
     - 5,098 of 5,098 registers
     - 4,670 of 4,670 registers, 1,952 of 1,952 tile inputs
   * - mutants, all and control
     - 29 of 30, 15 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - router violations, DRC
     - 0, 0
     - 0, 0

The top's worst drop is at the die's east edge (x = 363.9 um), at the hold
buffers of the return and survivor ports, which sit outside the last column
of bumps. The project's own checks on the same build all passed:

.. code-block:: text

   PASS func IR drop sum: 1.406% at the workload's power (at most 2.4%), 1.758% at 1.25 times (at most 3.0%)
   PASS shift IR drop sum: 1.006% at the workload's power (at most 2.4%), 1.257% at 1.25 times (at most 3.0%)
   PASS hotcolumn IR drop sum: 1.542% at the workload's power (at most 2.4%), 1.928% at 1.25 times (at most 3.0%)
   PASS tile func ss clk: insertion 222.0 ps ... (at most 350, aim 250 met)
   PASS tile func ss clk: skew 21.8 ps (at most 80)
   PASS hierarchy func ss clk: insertion 375.7 ps ... (at most 600)
   PASS hierarchy func ss clk: skew 28.2 ps (at most 100)
   PASS flat timing: no negative slack in any mode or corner (setup +14.1 ps func SS, hold +9.2 ps FF)
   SCAN FLUSH PASS: 8 chains
   SCAN FLUSH PASS: 16 chains
   RESET X PASS: controls known throughout, 16 survivors
   Floorplan checks passed

The five tile mutants that still survive are listed with their reasons in the
testbench's README. The flat timing check, which uses the flow's own
parasitics, finds the same worst setup path as sign-off, ``rast0_data[118]``
into the intake, 11 ps tighter (+14.1 against +25.3 ps).

What was not run
----------------

The top's shift and hot-column runs judge power and IR drop only; every other
check is the same as in the whole run. Both give every tile the same power
(``macro_mw``), the hot-column run the hot tile's 8.64 mW for all eight,
which overstates the six idle tiles and makes its drop a bound. The DRC deck
ran on a sample of windows of each die, as sign-off draws them (36 of 64 in
the tile, 148 of 740 in the top).
