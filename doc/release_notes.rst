Release notes
=============

Release 1.3
-----------

Release 1.3 gives both levels a spare-cell inventory and uses it once, at
the top, for a functional change made on the routed database without
touching the base layers, as a fix after tape-out would be made. The base
(both levels with spares) keeps release 1.2's RTL, outline, die, pins,
layers, bumps and period. The ECO'd top (variant ``prebin``) withdraws the
sender's rule 7: a quad that issues after a reset and before the first bin
start has issued is outside the bin. The hand-off is the ECO'd top with the
base tile. Release 1.2 builds from commit 785efa3. Release 1.3 is built from
commit e299032 by ``make signoff`` from a fresh clone with an empty build
folder (run make-signoff-e299032).

.. list-table:: Verdicts
   :header-rows: 1

   * - Configuration
     - ``make signoff`` (whole run, make-signoff-e299032)
     - ``signoff run --release`` (same build, release-e299032)
   * - ``hsr_tile``
     - SIGNOFF PASS, 28 checks passed, the record written
     - SIGNOFF PASS, 29 checks passed under the release bars (mutants 30 of 30, control 18 of 20)
   * - ``hsr_top``
     - SIGNOFF PASS, 30 checks passed, the record written
     - SIGNOFF PASS, 31 checks passed under the release bars (mutants 30 of 30, control 20 of 20)
   * - ``hsr_top-prebin``
     - SIGNOFF PASS, 31 checks passed, the frozen check included, the record written
     - SIGNOFF PASS, 32 checks passed under the release bars (frozen 16 of 16, mutants 30 of 30, control 20 of 20)

Every power run (workload, shift bound, shift after traffic, hot column) of
both levels, the IR sum and every own script (floorplan and scan targets of
the base and the ECO, insertion and skew, flat timing, scan flush and scan
patterns of both levels and of the ECO netlist, four-state reset checks of
the base and of the ECO netlist with a quad first) passed in the same run,
in 1 h 53 min. Its final DEFs have the md5 sums of trial-p13's (run record
Release 1.3).

What changed and why:

- Spare cells, both levels (the specification, section Spare cells). Each
  module has two INV, two NAND2, two NOR2, one AND2, one OR2, one AOI21, one
  OAI21, one XOR2, one BUF and one scan flop (SDFHx1), all LVT, with its own
  tie cell; inputs, the flop's clock, scan enable and scan input are tied
  low and outputs open. The tile has 16 modules on a 4 x 4 grid of about
  19.2 um (224 cells, 0.96% of its cells), the top 24 (336 cells): ten in
  each end, where the intake and the merge are, and one in the middle of
  each spine column. They go in as a new stage, ``8_spares``, after the ECO
  stage and before fill, into free sites nearest their grid points, with
  every other cell locked and only their tie nets routed, so that every
  stage before it, power recovery included, is release 1.2's (finding S1;
  the ECO stage's DEFs have release 1.2's md5 sums at both levels), and the
  spare flops stay out of the scan stitch (finding S4). The inventory is
  ``doc/spare_cells.rst`` (``make spare-table``); the integration notes say
  how the next ECO finds and uses a spare.
- The floorplan check holds the spares' count, masters, tie-off and FIRM
  placement at both levels, with three new failing cases, and runs on the
  ECO'd top too (``make check-floorplan-eco``).
- The metal-only ECO ``prebin`` (``eco/prebin/``): the RTL, reference model
  and bench changes are patches that ``make eco-sources`` applies to a copy
  in the build; ``eco/prebin/metal_eco.tcl`` makes the change on the base's
  final top database; ``signoff/hsr_top-prebin.toml`` signs it off with a
  ``[frozen]`` table. The flag ``origin_valid``, cleared by reset and set at
  the edge at which the first bin start issues, qualifies the quad side of
  the issue logic: each slot's issue valid and the one-tile split test. The
  gate sits on the issue side, off the rasterizer-port path that binds the
  top (finding S2), and the flag follows issue, so that a quad accepted
  before a bin start and issued after the bin start was accepted is outside
  the bin too (finding S3). The RTL patch puts the gate where the ECO does,
  and sign-off proves the ECO netlist equal to the patched RTL.
- ECO cells and nets: six cells of the top's module ``spare_20``, in the
  middle of column 0's spine (the flop, OAI21 and INV for its next state,
  OR2 for slot 0, NOR2 and INV for slot 1), 14 nets changed, no cell added,
  removed, moved or resized. The flop is stitched by metal into top chain
  13 in column 0 (2,839 to 2,840 flops; the longest chain has 2,844), with
  its scan enable on ``scan_en`` and its clock on the column-0 tree
  (finding S5); ``doc/scan_chains_top_prebin.rst`` is the variant's chain
  description.
- ECO layers: M1 to M6 and V1 to V5 changed (eleven masks). V6, M7, V7,
  M8, V8, M9, V9, the pad layer and the base layers are unchanged, which
  the sign-off ``frozen`` check holds against the base's final DEF (16 of
  16 items). The routes of the changed nets were guided on M4 and below;
  the router still used M5 and M6 to reach pins of long existing nets.
- The documents say which behaviour is the base's and which the ECO's: the
  interface specification (rule 7, the reset values, including the bin
  origin's, 0, finding O1), the integration notes (rule 7, spare cells and
  ECOs), the specification (Quads before the first bin start, Spare cells)
  and the design review (S1 to S5, O1).
- Slack tables by mode and corner are printed from a named run's
  ``report.json`` by ``make slack-tables``; the release 1.2 tables were
  corrected from make-signoff-785efa3's report (below in Release 1.2).
- A fresh build needed rules for the stitch's chain files, which the ECO's
  chain segments read; ``make signoff`` from an empty build folder failed
  without them.

Worst slack by mode and corner, from the sign-off reports of
make-signoff-e299032, as ``make slack-tables`` prints them (ps). The base's
figures moved from release 1.2's only where the spares' tie routes made the
router move neighbouring wires (40 nets in the tile, 21 in the top); the
ECO's from the base's only through its own nets.

.. list-table:: hsr_tile, worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +26.1
     - +27.2
   * - ``func``
     - TT
     - +204.8
     - +16.9
   * - ``func``
     - FF
     - +229.1
     - +6.6
   * - ``capture``
     - SS
     - +26.1
     - +27.2
   * - ``capture``
     - FF
     - +229.1
     - +6.6
   * - ``shift``
     - SS
     - +45.2
     - +27.2
   * - ``shift``
     - FF
     - +191.4
     - +6.6


.. list-table:: hsr_top, worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +30.1
     - +15.4
   * - ``func``
     - TT
     - +138.6
     - +9.1
   * - ``func``
     - FF
     - +176.8
     - +2.2
   * - ``capture``
     - SS
     - +30.1
     - +15.4
   * - ``capture``
     - FF
     - +176.8
     - +2.2
   * - ``shift``
     - SS
     - +144.4
     - +15.4
   * - ``shift``
     - FF
     - +245.3
     - +2.6


.. list-table:: hsr_top-prebin, worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +30.6
     - +15.4
   * - ``func``
     - TT
     - +139.9
     - +9.1
   * - ``func``
     - FF
     - +178.0
     - +1.0
   * - ``capture``
     - SS
     - +30.6
     - +15.4
   * - ``capture``
     - FF
     - +178.0
     - +1.0
   * - ``shift``
     - SS
     - +144.4
     - +15.4
   * - ``shift``
     - FF
     - +245.3
     - +2.6


.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3 base
     - 1.3 ECO'd top
   * - Power, workload: tile and block
     - 4.139 mW, 44.17 mW
     - 4.140 mW, 44.18 mW
     - block 44.18 mW
   * - Power, shift bound: tile and block
     - 7.82 mW, 68.02 mW
     - 7.817 mW, 68.03 mW
     - not run (the ECO's activity in shift is the base's)
   * - Power, hot column: tile and block
     - 8.50 mW, 78.25 mW
     - 8.501 mW, 78.25 mW
     - not run
   * - Placed cells, tile and top's own
     - 23,429 and 18,700
     - 23,653 and 19,036 (224 and 336 spares)
     - 19,036
   * - Cell area, tile and top's own
     - 3,801.9 and 2,986.6 um2
     - 3,826.0 and 3,022.6 um2
     - 3,022.6 um2
   * - Worst setup slack, tile and top (sign-off, SS)
     - +26.1 ps, +28.9 ps
     - +26.1 ps, +30.1 ps
     - +30.6 ps
   * - Worst hold slack, tile and top (FF)
     - +6.6 ps, +1.6 ps
     - +6.6 ps, +2.2 ps
     - +1.0 ps
   * - Flat timing, setup and hold
     - +19.0 ps, +3.2 ps
     - +18.6 ps, +3.2 ps
     - +18.6 ps, +3.2 ps
   * - IR sum at 1.25 times, workload, shift bound, hot column
     - 1.762%, 1.193%, 1.837%
     - 1.763%, 1.194%, 1.837%
     - top's own drop as the base's (1.155%)

The spares draw leakage only: the tile's workload power is 4.1396 mW
against release 1.2's 4.1392 mW (``runs/signoff.csv`` before and after its
renewal).
The block's figure with the ECO counts each tile with the tile's own run.

What was run:

- ``make -j4 signoff SIGNOFF_RECORD=--record`` from a fresh clone of commit
  e299032 with an empty build folder (run make-signoff-e299032), which
  renewed ``runs/signoff.csv`` with the figures of the three whole runs.
- ``signoff run --release`` on ``hsr_tile``, ``hsr_top`` and
  ``hsr_top-prebin`` on that build (run release-e299032).
- ``make handoff`` and ``make handoff-test`` on that build (run
  handoff-e299032): the SDC check agreed in 14 of 14 cases, the manifest
  lists 38 files (at e299032, the tree differing only in the renewed
  ``runs/signoff.csv``), the top's netlist is the ECO's (same md5 sum as
  the variant's final netlist), and every bad input of the SDC check failed
  it. The record checks of the three release runs passed (20 of 20 items
  each) against the renewed ``runs/signoff.csv``.
- ``make eco-bench-base``, ``make eco-paths`` and ``make spare-table`` on a
  build of the same flow (trial-p13), and the floorplan check's failing
  cases (``tests/checks/floorplan_faults.sh``): 21 faults found, 0 missed.
- ``signoff run signoff/hsr_top-prebin.toml --only
  lock,design,bench,mutants,coverage`` with the bench of commit e299032 on
  trial-p13: 5 checks passed.
- The test command of CI (``.ci/run``) on a fresh clone of commit 5e4d0d0
  with an empty HOME: 7 passed, 0 failed, in 1,046 s on a machine running
  sign-off beside it.

What was not run:

- ``make model``: the ordering models do not state rule 7. They have no
  bin origin: a quad is in the bin or outside it by the model's own choice,
  from the reset state on, so a quad outside the bin before the first bin
  start, the ECO's behaviour, is already among the traces they explore.
- The 1.1 column of the slack table of release 1.2 could not be checked
  against its run: that run's ``report.json`` is no longer on the build
  machine, and release 1.1 was not rebuilt.

Open items:

- Power recovery keeps all of its changes or none; the run record Release
  1.3 explains it from the repair's own messages. The fix, recovery in
  smaller passes so that a pass taken back loses only its share, changes the
  tile's layout and waits for its next rebuild.
- The tile's ECO stage puts the lockup latches and the port buffers back to
  their masters after recovery (7 cells in this build), because the tile's
  own constraints do not carry the top's need: outside shift the tile's
  ``scan_out`` ports get a nominal 10% of the period and every output a
  5 fF load, so recovery saw slack there that the top then missed by 18 ps.
  The fix at the cause is in the tile's constraints: output delays on
  ``scan_out`` in ``func`` and ``capture`` that carry the top's path from
  the tile pin to the next flop or scan port, and the top's wire load on
  the tile's output ports. It changes the tile's layout and waits for its
  next rebuild, when the restore step can go.
- A lone quad before the first bin start can't be told apart at the ports
  in the base and in the ECO (``eco/prebin/bench.rst``): it gets no return
  and the first clear rewrites what it touched. The pair rounds tell them
  apart; the lone-quad round only shows the ECO keeps the ports as the
  model gives.
- Sign-off's mutant runs failed once in CI with "Text file busy" on a
  script that sign-off had just written (commit a8403a3's try). CI now pins
  every sign-off run to four cores; the fault is in sign-off and was not
  seen again in the runs listed above.
- The tile's spares are all free; the top's ``spare_20`` is used. The items
  of release 1.2 below stand.


Release 1.2
-----------

Release 1.2 is the 1.2 GHz grade of release 1.1 with a tenth less power:
the same RTL, outline, die, channels, pins, layers, bumps and period. The
layout flow changed, and nothing else did. It is built from commit 785efa3 by
``make signoff`` from a fresh clone with an empty build folder.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level
     - ``make signoff`` (whole run, commit 785efa3)
     - ``signoff run --release`` (same build)
   * - ``hsr_tile``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed under the release bars (mutants 30 of 30, control 18 of 20)
   * - ``hsr_top``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed under the release bars (mutants 30 of 30, control 20 of 20)

Every power run (workload, shift bound, shift after traffic, hot column) of
both levels, the IR sum and every own script (floorplan and scan targets,
insertion and skew, flat timing, scan flush and scan patterns of both
levels, four-state reset check) passed in the same run, in 1 h 24 min. Its
final DEFs have the same md5 sums as those of the record run's build.

What changed from 1.1, all in the layout flow:

- Clock trees are built from a list of sizes, BUFx4, BUFx6f, BUFx8 and
  BUFx12 in LVT with a BUFx12 root, each buffer sized to its load, where
  release 1.1 used BUFx12 throughout. Behind the clock gates the tile's
  flops see an edge in about one cycle in 28, so the tree's power lies in
  its always-clocked part, where a BUFx12 spent twice the energy of the
  buffer the net needs. The specification's section Clock trees gives the
  loads.
- Setup and hold margins are set by stage from measured gaps between the
  flow's timer and sign-off: the tile keeps 10, 5 and 3 ps of setup after
  the tree, on global routes and after routing, and 6 ps of hold; the top
  keeps 20 ps of setup, which flat timing needs at its rasterizer ports,
  and 3 ps of hold. Hold repair no longer pads ends that meet the margin,
  and may use the kit's delay cells (HB1xp67 to HB4xp67).
- Setup repair on the top's global routes changes the cells of failing
  paths only. In release 1.1 it added 5,246 buffers and resized 5,954 cells
  for 2 failing endpoints.
- The tile's ECO recovers power after routing: cells are made smaller or
  moved to another threshold voltage wherever their paths keep 25 ps of
  setup slack, lockup latches and port buffers keep their cells, and hold
  is repaired again with 3 ps more margin, since the changed nets are
  routed again. The top has no slack to spare and recovers nothing.
- The route and ECO stages stop when the router leaves violations or its
  count can't be read. The reset check's simulation runs at the build's
  ``CORE_PERIOD_PS``. The floorplan check holds the top's own placed cells
  to 20,000.
- New scripts: ``scripts/power_by_kind.py`` (``make power-tables``) groups
  sign-off's per-instance power by cell kind, by the flow stage that made
  the cell and by master; ``scripts/hold_classes.tcl`` (``make
  hold-classes``) counts hold buffers by the pins they protect. The power
  tables fail on a missing file or a line they can't read, as the cases in
  ``tests/cases/power_by_kind/`` show in ``make test-checks``.

.. list-table:: Workload power by cell kind, mW (cells), release 1.1 and 1.2
   :header-rows: 1

   * - Kind
     - Tile, 1.1
     - Tile, 1.2
     - Top's own, 1.1
     - Top's own, 1.2
   * - scan flops and lockup latches
     - 1.342 (5,106)
     - 1.369 (5,106)
     - 3.219 (4,670)
     - 3.316 (4,670)
   * - logic gates
     - 1.211 (10,907)
     - 1.135 (10,747)
     - 1.395 (4,991)
     - 1.404 (4,992)
   * - clock tree buffers
     - 1.161 (516)
     - 0.877 (523)
     - 2.319 (430)
     - 1.841 (564)
   * - other buffers (input, output, repair)
     - 0.413 (1,714)
     - 0.336 (1,875)
     - 5.575 (8,964)
     - 3.739 (3,906)
   * - inverters
     - 0.323 (4,171)
     - 0.318 (4,551)
     - 0.300 (3,658)
     - 0.509 (3,656)
   * - clock gates
     - 0.088 (159)
     - 0.090 (159)
     - 0.078 (112)
     - 0.078 (112)
   * - hold buffers
     - 0.081 (2,542)
     - 0.013 (468)
     - 0.951 (3,332)
     - 0.173 (800)
   * - total
     - 4.620 (25,115)
     - 4.139 (23,429)
     - 13.838 (26,157)
     - 11.060 (18,700)

The block's workload power fell from 50.79 to 44.17 mW: 3.85 mW from the
eight tiles and 2.78 mW from the top's own cells.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Power, workload: tile and block
     - 4.62 mW, 50.79 mW
     - 4.14 mW, 44.17 mW
   * - Power, shift bound: tile and block
     - 8.69 mW, 75.85 mW
     - 7.82 mW, 68.02 mW
   * - Power, shift after traffic: tile and block
     - 6.68 mW, 58.89 mW
     - 6.05 mW, 53.09 mW
   * - Power, hot column: tile and block
     - 9.56 mW, 89.28 mW
     - 8.50 mW, 78.25 mW
   * - Placed cells, tile and top's own
     - 25,115 and 26,157
     - 23,429 and 18,700
   * - Cell area, tile and top's own
     - 4,130.9 and 3,661.8 um2
     - 3,801.9 and 2,986.6 um2
   * - Hold buffers, tile and top: scan hops, flop data, other
     - 1,967, 517, 58 and 1,154, 1,633, 541
     - 252, 164, 52 and 48, 462, 290
   * - Clock tree buffers, tile and top
     - 516 and 430, all BUFx12
     - 523 and 564
   * - Worst setup slack, tile and top (sign-off)
     - +32.2 ps, +27.6 ps
     - +26.1 ps, +28.9 ps
   * - Worst hold slack, tile and top
     - +14.7 ps, +10.6 ps
     - +6.6 ps, +1.6 ps
   * - Flat timing, setup and hold
     - +11.9 ps, +11.3 ps
     - +19.0 ps, +3.2 ps
   * - Insertion and skew, tile and hierarchy (SS)
     - 220.7 and 15.4 ps, 386.8 and 34.2 ps
     - 231.1 and 25.9 ps, 399.0 and 34.0 ps
   * - SLVT share, tile and top
     - 2.4%, 0.1%
     - 14.6%, 0.1%
   * - IR sum at 1.25 times, workload, shift bound, hot column
     - 2.054%, 1.330%, 2.185%
     - 1.762%, 1.193%, 1.837%

The tables give release 1.2's worst slack per mode and corner from the
sign-off report of run make-signoff-785efa3, port paths included, as
``make slack-tables`` prints it, where an earlier version had taken
register paths only at the corners that do not bind.

.. list-table:: hsr_tile, worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +26.1
     - +27.1
   * - ``func``
     - TT
     - +205.9
     - +16.1
   * - ``func``
     - FF
     - +229.7
     - +6.6
   * - ``capture``
     - SS
     - +26.1
     - +27.1
   * - ``capture``
     - FF
     - +229.7
     - +6.6
   * - ``shift``
     - SS
     - +45.3
     - +27.1
   * - ``shift``
     - FF
     - +190.9
     - +6.6

``hsr_tile``: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen, macros, antenna, levels, faults).

.. list-table:: hsr_top, worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +28.9
     - +15.4
   * - ``func``
     - TT
     - +138.6
     - +9.1
   * - ``func``
     - FF
     - +177.4
     - +1.6
   * - ``capture``
     - SS
     - +28.9
     - +15.4
   * - ``capture``
     - FF
     - +177.4
     - +1.6
   * - ``shift``
     - SS
     - +142.4
     - +15.4
   * - ``shift``
     - FF
     - +244.3
     - +2.6

``hsr_top``: SIGNOFF PASS, 31 checks passed, 3 not applicable (frozen, antenna, faults).

Sign-off times ``capture`` and ``shift`` at SS and FF only. Hold at the top
is thinner than in 1.1 by design: the margins now cover the measured gaps
and no more. The top's worst hold, +1.6 ps at FF, is ``scan_in[1]`` to an
intake flop, where the flow's timer read +3.2 ps.

The tile's ECO at this release: setup repair changed nothing; power
recovery made 2,592 Vt swaps and resized 3,267 cells; 7 port cells went
back to their masters; hold repair added 119 buffers and resized 5 cells;
12,141 nets were routed again. The top's ECO swapped one cell's Vt and added
4 hold buffers.

What was run:

- ``make -j4 signoff`` with ``SIGNOFF_RECORD=--record`` on the closed build
  (flow of commit 736cf1b), which passed every level, power run and own
  script in 82 min and renewed ``runs/signoff.csv`` (commit 785efa3).
- ``make -j4 signoff`` from a fresh clone of commit 785efa3 with an empty
  build folder (run make-signoff-785efa3).
- ``signoff run --release`` on ``hsr_tile`` and ``hsr_top`` on that build
  (run release-785efa3).
- ``make handoff``, ``make handoff-test`` and ``make clock-insertion`` on
  that build: SDC check 14 of 14, manifest of 38 files, every bad input of
  the SDC check failed it, and the insertion tables equal those of the
  record run's build (run handoff-785efa3).
- ``make test-checks`` on the record run's build, which passed once its
  shift-bound case was mended (see below).
- The test command of CI (``.ci/run``) on fresh clones of commits b4f10e2
  and 0402ff4 with an empty HOME: 6 passed, 0 failed, in 6 min 51 s and
  6 min 23 s.
- Power of each trial layout with ``signoff run ... --only power``, listed
  in the record Power and area recovery at 1.2 GHz.

What was not run: ``make model`` (the ordering models do not depend on the
layout). The clock trees were not given their own trunk or placement of the
clock gates: 108 always-clocked buffers still draw 0.72 of the tile tree's
0.88 mW, most of it in the wires and pins they drive.

Found and mended on the way: ``make test-checks`` had failed since its
shift-bound IR case was added (commit f584649), because the case piped the
IR sum's expected failing exit into grep under pipefail. It now checks the
exit and the message apart, and the target passes.

Open: the items of release 1.0.1 below stand. The scan chains keep their
order by location; the hop hold buffers fell with the margin and the
padding, and the chain order was not changed. Power recovery keeps all of
its changes or none, and the setting that kept them (25 ps) was found on
this build's routed tile; a change upstream can make the step take its
changes back, which the tile's power would show as about 0.1 mW more.

Release 1.1
-----------

Release 1.1 is the 1.2 GHz grade: the same RTL, outline, die, channels,
pins, layers and bumps as release 1.0, signed off with the core clock at
833.3 ps. The port budgets keep their picoseconds and the shift clocks
their 4 ns. It is built from commit 6565a32 by ``make signoff`` from a
fresh clone with an empty build folder.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level
     - ``make signoff`` (whole run, commit 6565a32)
     - ``signoff run --release`` (same build)
   * - ``hsr_tile``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed under the release bars (mutants 30 of 30, control 18 of 20)
   * - ``hsr_top``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed under the release bars (mutants 30 of 30, control 20 of 20)

Every power run (workload, shift bound, shift after traffic, hot column) of
both levels, the IR sum and every own script (floorplan and scan targets,
insertion and skew, flat timing, scan flush and scan patterns of both
levels, four-state reset check) passed in the same run.

What changed from 1.0:

- The core period is one make variable, ``CORE_PERIOD_PS``, now 833.3 by
  default, which the constraints of every stage, check, hand-off view and
  sign-off run read. Synthesis, placement, the tree and the repairs all aim
  at it. The design descriptions and the bench runs of sign-off use
  0.8333 ns.
- A new flow stage, ``flow/eco.tcl`` (``8_eco``), runs on the routed
  database of each level before finishing: setup repair by Vt swap (SLVT
  allowed, within the 32% cap) and sizing, buffering, hold repair at SS and
  FF in ``func`` and ``shift``, every unchanged cell locked while the
  changed ones are legalized, and new routes for the touched nets. Its
  changes at this grade:

  .. list-table::
     :header-rows: 1

     * - Change
       - ``hsr_tile``
       - ``hsr_top``
     * - Vt swaps
       - 0
       - 2
     * - Resized
       - 30
       - 48
     * - Setup buffers
       - 0
       - 0
     * - Hold buffers
       - 347
       - 668
     * - Nets routed again
       - 754
       - 1,433

- The tile's core is frozen at its RTL-freeze size (``TILE_CORE_SIZE``),
  since the grade's synthesis would have sized it 0.5 um larger. The grade's
  netlist fills it to 58.6% at the start.
- The hand-off SDC writer folds into each output port's resolved delay the
  pessimism credit that keeps the port's worst slack, since two registers
  with different shared clock paths feed ``ret0_ready`` and ``ret1_ready``
  in the grade's layout.
- The chain descriptions give the capture pulse at the new period, and the
  capture window from the grade's clock tree (5.2 ns keeps 87 ps over the
  earliest legal edge).

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - 1.0 (888.9 ps)
     - 1.1 (833.3 ps)
   * - Worst setup slack, tile and top (sign-off)
     - +46.7 ps, +25.3 ps
     - +32.2 ps, +27.6 ps
   * - Worst hold slack, tile and top
     - +12.5 ps, +9.0 ps
     - +14.7 ps, +10.6 ps
   * - Flat timing, setup and hold
     - +14.1 ps, +9.2 ps
     - +11.9 ps, +11.3 ps
   * - Placed cells, tile and top's own
     - 24,270 and 19,704
     - 25,115 and 26,157
   * - SLVT share, tile, top, design
     - 1.9%, 0.1%, 1.7%
     - 2.4%, 0.1%, 2.1%
   * - LVT share, tile and top
     - 57.1%, 12.6%
     - 56.1%, 22.1%
   * - Power, workload: tile and block
     - 4.13 mW, 44.87 mW
     - 4.62 mW, 50.79 mW
   * - Power, shift bound: tile and block
     - 8.34 mW, 72.51 mW
     - 8.69 mW, 75.85 mW
   * - Power, hot column: tile and block
     - 8.64 mW, 80.24 mW
     - 9.56 mW, 89.28 mW
   * - IR sum at 1.25 times, workload, shift bound, hot column
     - 1.758%, 1.257%, 1.928%
     - 2.054%, 1.330%, 2.185%

What was run:

- ``make -j8 signoff`` with ``SIGNOFF_RECORD=--record`` on the closed build
  (commit e81f9c3), which passed every level, power run and own script and
  renewed ``runs/signoff.csv`` (commit 6565a32).
- ``make -j8 signoff`` from a fresh clone of commit 6565a32 with an empty
  build folder (run make-signoff-6565a32).
- ``signoff run --release`` on ``hsr_tile`` and ``hsr_top`` on that build
  (run release-6565a32).
- ``make handoff`` and ``make handoff-test`` on the same build, at commit
  f99c6d4, whose hand-off SDC writer folds in the pessimism credit that
  keeps each port's worst slack (at 6565a32 the SDC check agreed in 11 of
  14 cases), and ``make clock-insertion`` on the same build.
- The test command of CI (``.ci/run``) on fresh clones of commits 1e71033
  and 481f7ac with an empty HOME: 6 passed, 0 failed, in under 10 minutes
  each.

What was not run: ``make model`` (the ordering models do not depend on the
period). The reset check's simulation keeps its own clock of 0.8889 ns,
which no check of it depends on.

Open: the items of release 1.0.1 below stand. The top's setup repair at
global route adds about 5,400 buffers on spine nets that are near-critical
at the shorter period, so the top has 26,157 placed cells of its own
against the estimate of 14,000. The size check judges the synthesized
netlist (13,440 cells), which is near the estimate.

Release 1.0.1
-------------

Release 1.0.1 is the design of release 1.0 with a new test and a new shift
power figure of record. The RTL, constraints and layout scripts are those of
release 1.0, and the layouts of both levels, rebuilt from an empty build
folder, have the same power and IR figures as the 1.0 build.

What was added:

- A scan pattern test at gate level (``make scan-patterns-tile`` and
  ``make scan-patterns-top``, run by ``make signoff``). It loads 16 random
  patterns into the final netlists with the staggered shift clocks, captures
  each with one ``clk`` pulse at the earliest legal edge (5.2 ns after the
  last load edge of ``scan_clk0``) or just before the next load (6.5 ns),
  with random values on the functional inputs, and unloads it while the
  next pattern loads. Every unloaded bit (81,568 at the tile and 727,232 at
  the top) and every functional output at the capture equals a second
  simulation of the same netlists whose scan cells are set to the loaded
  values directly. A capture while ``scan_clk3`` is still high, a bypassed
  lockup latch and a flipped expected bit each fail it
  (``make test-scan-patterns``). The chain descriptions and the integration
  notes show one pattern as the test drives it.
- The shift power runs of both levels shift the reset state again, which
  toggles the most flops per cycle that the testbench can make (84.6% of a
  tile's flops, 52.9% of the top's), so their figures are the bound: 8.34 mW
  and 0.093% in a tile, 72.51 mW and 0.913% at the top, 1.257% summed at
  1.25 times. The window after 300 quad pairs of traffic stays as the named
  runs ``hsr_tile-shifttraffic`` and ``hsr_top-shifttraffic`` (6.58 mW and
  0.084%, 57.64 mW and 0.721%; 52.5% and 37.6% of the flops toggle).
- Release 1.0's notes said that the top's shift run filled every chain with
  random data. It did not: that fill reached only the top's registers of
  column 0, and the top's run of record then shifted the data left by
  traffic. This is corrected below.

What was run: ``make -j8 signoff`` at commit 305811a on layouts built from
an empty folder at commit 19a9a96, whose layout sources are those of
release 1.0 (run make-signoff-305811a). It gave SIGNOFF PASS on ``hsr_tile`` (29 checks) and ``hsr_top`` (31 checks), every shift, shift-after-traffic and hot-column run of both levels passed its power and IR checks, and every own script passed, the scan patterns of both levels and the IR sum among them (``make signoff: every level and script passed``, 1 h 43 min). The record is
``runs/release_1_0_1.rst``.

What was not run: ``signoff run --release`` and ``make handoff`` were not
run again, since neither the design nor the hand-off views changed. The
pattern test has no cell delays, so the capture window's timing still rests
on sign-off's shift and capture modes.

Open: the items of release 1.0 below stand, except that a capture after a
load is now simulated.

Release 1.0
-----------

Release 1.0 is the reconciler built from commit 863f80f, rebuilt from a
fresh clone with an empty build folder by ``make signoff``. The design
sources of that commit (RTL, constraints, flow scripts and settings) are the
same at commit 30b67bd, whose testbench and sign-off configuration the
release runs used on that build. The RTL last changed at commit 1a1cb71.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level
     - ``make signoff`` (whole run, commit 863f80f)
     - ``signoff run --release`` (commit 30b67bd, same build)
   * - ``hsr_tile``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed under the release bars
   * - ``hsr_top``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed under the release bars

The shift and hot-column power runs of both levels, the IR sum and every
own script (floorplan and scan targets, insertion and skew, flat timing,
scan flush of both levels, four-state reset check) passed. The run
record is Clean rebuild and sign-off in ``runs/``.

The worst slack over every mode and corner is +46.7 ps of setup (shift, SS)
and +12.5 ps of hold (FF) in the tile, and +25.3 ps of setup (func and
capture, SS) and +9.0 ps of hold (FF) at the top. Flat timing across the
hierarchy gave +14.1 ps and +9.2 ps. The static IR drop of the worse rail is
0.201% in the tile and 1.205% at the top under the workload (sum 1.758% at
1.25 times), 0.084% and 0.721% in shift after traffic (1.007%), and 0.287%
and 1.255% in the hot column (1.928%), against 3% at 1.25 times.

Hand-off
--------

``make handoff`` on the same build wrote the views listed in the README
and in ``doc/handoff.rst``: for the tile its LEF, Liberty at SS, TT and FF,
GDS, final netlist and SPEF at SS, TT and FF; for the top its merged GDS,
final netlist with the tile's netlist beside it, SPEF, LEF and Liberty at SS,
TT and FF; one SDC per mode and corner for each level; the chain
descriptions and chain files; and a manifest of 38 files with their md5 sums.
Every written SDC was read back in a fresh session and gave the same worst
setup and hold slack as the project's constraints in all 14 cases of level,
mode and corner (largest difference 0.00 ps), and ``make handoff-test``
showed the check failing on each of its four bad inputs. The chain
descriptions in ``doc/`` equal the built ones, which sign-off's rebuilt
check holds. The integration notes are ``doc/integration.rst``.

What was run
------------

- ``make -j6 signoff`` from a fresh clone of commit 863f80f, every level
  and script.
- ``signoff run --release`` on ``hsr_tile`` and ``hsr_top`` at commit
  30b67bd, on the build of that clean rebuild.
- ``make handoff``, ``make handoff-test`` and ``make clock-insertion`` on a
  copy of the same build.
- The top's shift power and IR run after traffic, at commit 11d8cb8 on the
  same build (shift-traffic-11d8cb8): 57.64 mW, 0.721%.
- ``make model`` at commit 0fb024b, beside a layout: every model passed
  and every mutant failed as it must.
- The test command of CI (``.ci/run``) on a fresh clone of commit 30b67bd
  with an empty HOME: 6 passed, 0 failed, in 1,513 s on a machine running sign-off beside it.

What was not run
----------------

- No simulation makes a capture after a load. The capture window rests on
  the timing figures in the chain description and the integration notes.
- ``runs/signoff.csv`` was not written again. The record check of both
  whole runs and both release runs passed against it, so every recorded
  figure of the clean rebuild lies within 2% of it. Sign-off refuses
  ``--record`` in a release run, and a whole run of its own for it was not
  made.

Open items
----------

- Three mutants of the tile survive the bench of commit cba6169 (a tag
  write enable of one sample stuck at 0, bank 2's reset stuck at 0, and the
  quad stage's reset value of ``in_valid`` inverted). ``tb/README.rst``
  gives the argument that no legal traffic can show any of them, and the
  model now fails any run that breaks the sender rule that two of the
  arguments rest on.
- The tile's shift power run cannot fill the tile's chains with random
  data: the top's RTL ties the tiles' scan inputs low and the testbench may
  not reach inside the design. It shifts the data that 300 quad pairs left
  in the flops (52.5% of the flops toggle in a mean cycle, against 84.6% in
  the earlier window that shifted the reset state). The top's run does the
  same; its fill of random data reached only the top's registers of column
  0. (Corrected in release 1.0.1, whose shift figures of record are the
  reset-state bound.)
- Chains are balanced within one flop, not exactly equal (tile 637 or 638,
  top 2,839 to 2,844), because the flop counts are not multiples of the
  chain counts and no logic was added to pad them.
- The top's hot-column run gives all eight tiles the hot tile's power, so
  its drop is a bound rather than a figure of that traffic.
- The outer bump pads of the block's 8 x 4 grid reach 0.7 um past the die
  edge (integration notes, section Power), which the chip's bump plan must
  allow for.
