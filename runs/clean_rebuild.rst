Clean rebuild and sign-off
==========================

Both levels were rebuilt from a fresh clone of commit 863f80f with an
empty build folder, by one command, and every sign-off run and own script
ran on that build:

.. code-block:: sh

   git clone ... clean && cd clean
   ln -s /var/cache/hsr/clean3/build build     # an empty folder
   make -j6 signoff NUM_THREADS=8 SIGNOFF_JOBS=4

It ended with ``make signoff: every level and script passed`` after
15,528 s (4 h 19 min), the whole runs taking 111 minutes (tile) and 142
minutes (top) with four jobs each, on a machine shared with the release runs.
The make target synthesizes and lays out both levels, writes the tile's
views, builds the hand-off chain descriptions, then runs the whole sign-off
of each level, the shift and hot-column power runs of each level, the own
scripts one after another and the IR sum. The top's runs wait for the tile's
whole run, whose report they read. The build folder of this run is named
``clean3`` below.

Earlier attempts
----------------

Two earlier clean runs of the same target were stopped, and each left a fix
behind:

- At commit f8d0e69 (``clean1``) a comma in the make call cut the shift and
  hot-column runs down to ``--only power``, and the top's two power runs
  stopped because the tile's whole-run report did not exist yet
  (``macro.report: there is no file build/signoff/hsr_tile/report.json``).
  Both were fixed in the Makefile (commits 8078a8e and 99bdad9).
- At commit 99bdad9 (``clean2``) the tile's whole run failed its design
  check, because the shift run forced random data onto the tiles' scan
  inputs from the testbench (``fail bench/inside: 16 places where the bench
  reaches inside the design``). The tile's shift run now sends traffic
  first instead (commit cd862f1). Four own scripts failed in the same run,
  because parallel makes raced on the stages' content stamps
  (``mv: cannot stat 'build/hsr_tile/pnr/1_floorplan.md5.new'``); the
  scripts now run one after another (commit 863f80f).

Layout
------

The layout of the clean build is the layout of commit b9f915c: both
levels' synthesized and final netlists, final DEF and SPEF, and the tile's
three Liberty views have the same md5 sums as in the b9f915c build, and the figures below equal the earlier ones wherever the inputs of
the run did not change. Synthesis and layout of both levels took about 25
minutes on 8 threads (tile 4.6 minutes from floorplan to views, top 9
minutes), on a machine shared with other runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict line
     - Wall time
   * - ``hsr_tile``
     - SIGNOFF PASS hsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
     - 111 min
   * - ``hsr_tile-shift``, power and IR
     - SIGNOFF PARTIAL hsr_tile-shift (not signed off): 2 passed
     - 30 min
   * - ``hsr_tile-hotcolumn``, power and IR
     - SIGNOFF PARTIAL hsr_tile-hotcolumn (not signed off): 2 passed
     - 30 min
   * - ``hsr_top``
     - SIGNOFF PASS hsr_top: 31 passed; not applicable: frozen, antenna, faults
     - 142 min
   * - ``hsr_top-shift``, power and IR
     - SIGNOFF PARTIAL hsr_top-shift (not signed off): 2 passed (power 56.23 mW, IR 0.716%; fill reached column 0 only)
     - 32 min
   * - ``hsr_top-hotcolumn``, power and IR
     - SIGNOFF PARTIAL hsr_top-hotcolumn (not signed off): 2 passed
     - 32 min
   * - Own scripts
     - check-floorplan, check-clocks, check-flat-timing, scan-flush-tile,
       scan-flush-top, reset-x-check passed; check-ir-sum passed
     -

Tile
----

Every check of the tile passed. Its worst paths in each mode and corner, as
sign-off reports them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func
     - SS
     - +55.5
     - ``u_quad_stage.g_bank[0].select[12]`` to ``u_bank0.g_sample[6].u_sample.zmax[14]``
     - +39.7
     - ``u_ret_stage.g_bank[0].select[3]`` to ``u_ret_stage.g_bank[0].dir[1]`` (SI)
   * - func
     - TT
     - +217.6
     - ``scan_lockup3`` to ``scan_out[3]``
     - +22.4
     - ``ret_depth[41]`` to ``u_ret_stage.in_depth[41]``
   * - func
     - FF
     - +249.8
     - ``scan_lockup3`` to ``scan_out[3]``
     - +12.5
     - ``u_bank1.g_sample[6].u_sample.zmax[10]`` to ``u_quad_stage.g_bank[1].low[9]`` (SI)
   * - shift
     - SS
     - +46.7
     - ``scan_en`` to the SE pin of ``u_bank1.g_sample[9]``'s interval gate
     - +39.7
     - as func at SS
   * - shift
     - FF
     - +197.7
     - ``scan_en`` to the SE pin of ``u_bank0.g_sample[6]``'s interval gate
     - +12.5
     - as func at FF
   * - capture
     - SS
     - +55.5
     - as func
     - +39.7
     - as func
   * - capture
     - FF
     - +249.8
     - as func
     - +12.5
     - as func

.. code-block:: text

   PASS  mutants   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                   control: 75 % (at least 70), 15 of 20 caught
   PASS  coverage  lines: 100 %, 201 of 201; branches: 100 %, 78 of 78
   PASS  ir        drop/VDD: 0.18457 % (at most 0.5); drop/VSS: 0.20114 % (at most 0.5)
   PASS  power     total: 4.134 mW on the run test=workload, mode func, corner TT
   PASS  clocks    port_skew/func/SS/clk: 0.0076938 ns (at most 0.044445)
   PASS  goals     die_area_um2: 6046.6 (at most 6047)
   PASS  rebuilt   doc/scan_chains_tile.rst equals build/handoff/hsr_tile/scan/scan_chains_tile.rst
   PASS  routing   0 of 24518 signal nets open, 0 violations

The tile has 24,270 placed cells (18,077 synthesized), a cell area of
4,034 um2 in its 77.76 x 77.76 um outline, 160 mm of signal wire, clock
latency 208.2 ps and skew 20.6 ps at SS, and no DRC marker beyond the stock
ones. The mutant figures come from the bench of commit 863f80f. The bench of
commit cba6169, which the release runs use, catches 30 of 30 and 17 of 20.

Top
---

Every check of the top passed, the level check among them (``hsr_tile:
build/signoff/hsr_tile/report.json says PASS``). Its worst paths in each mode
and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func
     - SS
     - +25.3
     - ``rast0_data[118]`` to ``u_intake.g_slot[0].tail_item[115]``
     - +27.5
     - ``u_merge.buffer_read_pointer[19]`` to ``u_ret_xbar3.g_row[1].depth[28]`` (SI)
   * - func
     - TT
     - +159.0
     - ``u_tile7/scan_out[3]`` to ``scan_out[11]``
     - +19.7
     - as at SS
   * - func
     - FF
     - +202.3
     - ``u_tile7/scan_out[3]`` to ``scan_out[11]``
     - +9.0
     - ``u_merge.g_tile[3].g_entry[3].stored[15]`` to ``u_merge.g_tile[3].g_entry[0].stored[15]`` (SI)
   * - shift
     - SS
     - +126.5
     - ``u_tile7/scan_out[3]`` to ``scan_out[11]``
     - +27.5
     - as func at SS
   * - shift
     - FF
     - +251.2
     - ``u_tile7/scan_out[3]`` to ``scan_out[11]``
     - +9.0
     - as func at FF
   * - capture
     - SS
     - +25.3
     - as func
     - +27.5
     - as func
   * - capture
     - FF
     - +202.3
     - as func
     - +9.0
     - as func

.. code-block:: text

   PASS  levels    hsr_tile: build/signoff/hsr_tile/report.json says PASS
   PASS  mutants   all: 100 % (at least 85), 30 of 30 caught; control: 100 %, 20 of 20 caught
   PASS  ir        drop/VDD: 1.0809 % (at most 1.9); drop/VSS: 1.205 % (at most 1.9), 8.44 mV at hold33330
   PASS  goals     die_area_um2: 71667 (at most 71668)
   PASS  rebuilt   signoff/hsr_top.bumps.toml, signoff/hsr_top-shift.tile.toml,
                   signoff/hsr_top-hotcolumn.tile.toml, doc/scan_chains_top.rst equal the build's
   PASS  drc       ran 258 rules, no marker beyond the stock ones

The top has 19,704 placed cells of its own (213,864 with the eight tiles'),
clock latency 363.5 ps and skew 21.4 ps at SS, and 44.87 mW of workload
power of which the tiles draw 33.07 mW. The hot-column run drew 80.24 mW
(1.255%), and the shift run with the random fill 56.23 mW (0.716%).

Own scripts
-----------

.. code-block:: text

   Slack by mode and corner (ps), flat through the tile netlists
   scene          setup WNS   setup TNS  hold WNS    hold TNS
   func ss             14.1         0.0      27.8         0.0
   func ff            178.3         0.0       9.2         0.0
   shift ss            96.8         0.0      27.8         0.0
   shift ff           235.6         0.0       9.2         0.0
   PASS flat timing: no negative slack in any mode or corner
   PASS tile func ss clk: insertion 222.0 ps (at most 350, aim 250 met)
   PASS tile func ss clk: skew 21.8 ps (at most 80)
   PASS hierarchy capture ss clk: insertion 375.7 ps over 45454 registers (at most 600)
   PASS hierarchy capture ss clk: skew 28.2 ps (at most 100)

The floorplan and scan check, the scan flush of the 8 tile chains and the 16
top chains with the four staggered clocks, and the four-state reset check
passed as well.

Shift activity
--------------

Every scan flop is an SDFH, whose only output inverts, so a flop toggles in
a shift cycle when its value equals that of the flop before it. A chain that
holds one value everywhere therefore toggles at every place in every cycle,
random data toggles at half of them, and the alternate ones and zeros that a
constant ``scan_in`` leaves behind it do not toggle at all. The share of
flops that toggle in a mean cycle of the power window, by
``make shift-toggles`` (``scripts/shift_toggles.py`` on each run's
activity):

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Tile flops toggling
     - Top flops toggling
     - Power (tile, top with tiles)
     - IR drop (tile, top)
   * - shift-b9f915c (top at 3f163f7)
     - 12 edges after reset, reset state
     - 84.6%
     - 52.8%
     - 8.34 mW, 72.53 mW
     - 0.093%, 0.913%
   * - make-signoff-863f80f
     - tile after 300 quad pairs; top after a random fill of 2,848 cycles
     - 52.5%
     - 10.4%
     - 6.58 mW, 56.23 mW
     - 0.084%, 0.716%
   * - shift-traffic-11d8cb8
     - both after 300 quad pairs
     - 52.5%
     - 37.6%
     - 6.58 mW, 57.64 mW
     - 0.084%, 0.721%

In the top's power run the tiles are simulated as their RTL, whose scan
outputs are tied low, so random data from ``scan_in`` passes only the top's
registers of column 0. After the fill, the registers of columns 1 to 3
held the alternate pattern and stood still. In the tile's power run the top
around the tile is RTL and ties the tile's scan inputs low. The testbench
may not reach inside the design to drive them (sign-off's design check
failed it in make-signoff-99bdad9), and the frozen RTL was not changed to
connect them. Both levels therefore shift the data that 300 quad pairs of
traffic left in the flops, as an unload shifts a captured response. The
runs of b9f915c, which shifted the reset state and toggled more, stand as an
upper bound, and their IR passed on the same layout.

Shift power (tile 6.58 mW, block 57.64 mW) stays below the hot
column's (8.64 mW and 80.24 mW) and the workload's block power of 44.87 mW
lies below both.

IR sum
------

``make check-ir-sum`` in the same run added the drops of the two levels:

.. code-block:: text

   PASS func IR drop sum: 1.406% at the workload's power (at most 2.4%), 1.758% at 1.25 times (at most 3.0%)
   PASS shift IR drop sum: 0.801% at the workload's power (at most 2.4%), 1.001% at 1.25 times (at most 3.0%)
   PASS hotcolumn IR drop sum: 1.542% at the workload's power (at most 2.4%), 1.928% at 1.25 times (at most 3.0%)

Its shift sum used the top's run with the random fill (0.716%). With the
top's drop of shift-traffic-11d8cb8 (0.721%) it is 0.805%, and 1.007% at
1.25 times, by the same script on those reports.

Release runs
------------

``signoff run --release`` ran on each level from a fresh clone of commit
30b67bd, whose ``build/`` was a link to the clean build of 863f80f. The
design sources are the same at both commits; 30b67bd adds the bench of
cba6169, which catches the result-queue mutants, and the tile's shift power
that the clean rebuild wrote for the top.

.. code-block:: text

   hsr_tile  SIGNOFF PASS hsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults  (6,684 s)
             PASS  mutants  all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
                            control: 85 % (at least 70), 17 of 20 caught
             PASS  gatesim  synth/test=workload: passes from seed1, seed2, seed3, ones
   hsr_top   SIGNOFF PASS hsr_top: 31 passed; not applicable: frozen, antenna, faults  (8,607 s)
             PASS  mutants  all: 100 % (at least 85), 30 of 30 caught
                            control: 100 % (at least 70), 20 of 20 caught
             PASS  levels   hsr_tile: build/signoff/hsr_tile/report.json says PASS

Hand-off
--------

``make handoff`` on a copy of the build (commit 863f80f) wrote 38 files and
the manifest in 121 s. Its SDC check compared the worst setup and hold, and
every port's, under the project's constraints and under the written SDC in
14 cases of level, mode and corner, all with a difference of 0.00 ps:

.. code-block:: text

   hsr_tile  func     SS       48.43      48.43  0.00  39.06     39.06  0.00    271  pass
   hsr_tile  shift    SS       46.24      46.24  0.00  39.06     39.06  0.00    271  pass
   hsr_top   func     SS       11.71      11.71  0.00  27.83     27.83  0.00    627  pass
   hsr_top   func     FF      182.55     182.55  0.00   9.18      9.18  0.00    627  pass
   SDC CHECK PASS: 14 of 14 cases agree

``make handoff-test`` passed: the check failed on each of its four bad
inputs. The top's Liberty views, now written from the functional mode, have
1,243 arcs on ``clk`` at SS. ``make clock-insertion`` on the same build gave
the tables of the integration notes unchanged from b9f915c.

Other runs
----------

- ``make model`` at commit 0fb024b beside a layout: messages 115 s,
  pipeline runs 91 s together, every mutant failing as it must.
- The test command of CI on a fresh clone of commit 30b67bd with an empty
  HOME: 6 passed, 0 failed, in 1,513 s on a machine running two sign-off
  runs beside it (15 min 51 s on an idle machine at 94605c3).

Not checked
-----------

- ``runs/signoff.csv`` was not written again. The record check of both
  whole runs passed against it (every recorded figure within 2%), and
  sign-off refuses ``--record`` in a release run.
- No simulation makes a capture after a load.
