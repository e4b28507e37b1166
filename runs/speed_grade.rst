Speed grade 1.2 GHz
===================

The faster grade runs the core clock at 833.3 ps with every other target of
the specification unchanged: the port budgets in picoseconds, the shift
clocks, the outline, die, layers and bumps. The core period is now the make
variable ``CORE_PERIOD_PS``, which the constraints of every stage, check,
hand-off view and sign-off run read.

Start figures
-------------

The release 1.0 layouts, rebuilt from empty at commit 19a9a96, were timed at
833.3 ps before anything was changed: by the flow's own timer with
``scripts/slack_classes.tcl``, by sign-off's slack check (``-D
core_period_ps=833.3``) and by the flat timing script. Every setup miss at
SS falls in one class at each level, the two that the review of the grade
plan named (G1 and G2). The crossbars, the merge, the survivor outputs and
the tile's ports do not miss.

.. list-table:: Release 1.0 layouts at 833.3 ps, setup at SS (func and capture alike)
   :header-rows: 1

   * - Level
     - Class
     - Timer
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``hsr_tile``
     - sample loop (quad select to a sample's ``zmin`` or ``zmax``)
     - flow
     - -7.2
     - -99.6
     - 48
   * - ``hsr_tile``
     - sample loop
     - sign-off
     - -0.1
     - -0.1
     - 1 of 10,363
   * - ``hsr_top``
     - rasterizer input to the intake queue
     - flow
     - -44.8
     - -757.6
     - 34
   * - ``hsr_top``
     - rasterizer input to the intake queue
     - sign-off
     - -30.3
     - -486.7
     - 30 of 11,385
   * - ``hsr_top`` with the tiles
     - rasterizer input to the intake queue
     - flat timing
     - -41.5
     - -1,445.0
     -

The top's sign-off run also failed the tile view's minimum period by 7.3 ps,
the same sample loop seen through the block's timing model. Hold was met
everywhere (tile +12.5 ps, top +9.0 ps, flat +9.2 ps at FF).

.. code-block:: text

   fail setup/func/SS: -0.030325 ns (at least 0), rast0_data[118] to u_intake.g_slot[0].tail_item[115]$_DFF_P_/D; 30 of 11385 endpoints miss, by 0.4867 ns in all
   fail min_period/func/SS: -0.00731 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss, by 0.05848 ns in all
   fail setup/func/SS: -0.000105 ns (at least 0), u_quad_stage.g_bank[0].select[12]$_SDFF_PP0_/QN to u_bank0.g_sample[6].u_sample.zmax[14]$_SDFF_PP1_/D; 1 of 10363 endpoints miss, by 0.000105 ns in all

First pass at 833.3 ps
----------------------

The first attempt changed nothing but the period, so that synthesis,
placement, the tree and the repairs all aim at 833.3 ps, and added the ECO
stage (``flow/eco.tcl``) between detailed routing and finishing. Synthesis
met 833 ps by its own estimate at both levels, with about the same cells as
before (tile 18,814, top 13,448). The repairs after placement and the tree,
which now aim at 833.3 ps, swapped more cells to LVT: 22.5% of the top's
cells are LVT against 12.6% in release 1.0, and the intake path runs through
LVT carry and majority gates. The architecture was not changed, and the
screen mapping stays on the pin path.

Both levels closed in that pass, so there was no second attempt. Setup at
SS and hold at FF by the flow's timer, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Global route
     - Detailed route
     - After the ECO
     - Final, hold at FF
   * - ``hsr_tile``
     - +13.7
     - +22.8
     - +22.8
     - +15.1
   * - ``hsr_top``
     - +17.6
     - +22.6
     - +26.8
     - +10.9

The worst tile path is still the sample loop (quad select to ``zmin``), and
the worst top path is still the rasterizer input into the intake queue
(``rast0_data[110]`` to ``head_item[117]``). Flat timing over the
hierarchy gave +13.3 ps of setup and +10.9 ps of hold, and sign-off's slack,
electrical, clocks and constraint checks passed at both levels.

The top's setup repair at global route added 5,455 buffers where release 1.0
needed almost none, on spine nets that are near-critical at the shorter
period, so the top has 26,562 placed cells of its own against 19,704. The
synthesized count, which the size check judges, is 13,448.

The ECO stage
-------------

The ECO runs on the routed database with the extracted parasitics of
detailed routing. It repairs setup with Vt swaps, SLVT included, and sizing
and buffering, then hold at SS and FF in ``func`` and ``shift``, locks every
unchanged cell while the new and resized ones are legalized, takes the wires
off every net of a changed cell, and routes those nets again incrementally.
It stops if SLVT would pass 32% of the level's cells. Its log gives the
changes by kind:

.. list-table::
   :header-rows: 1

   * - Change
     - ``hsr_tile``
     - ``hsr_top``
   * - Vt swaps
     - 0
     - 2
   * - Resized
     - 18
     - 40
   * - Setup buffers
     - 0
     - 0
   * - Hold buffers
     - 347
     - 667
   * - Nets routed again
     - 730
     - 1,408
   * - Router violations left
     - 0
     - 0
   * - SLVT share after it
     - 2.38%
     - 0.11%

At this grade the stages before it leave setup met, so the ECO mostly
restores the hold margin that detailed routing took (15 ps in the tile,
10 ps at the top). On the release 1.0 tile database at 833.3 ps, where setup
missed, the same script took the flow's WNS from -7.2 ps to +17.9 ps with
142 Vt swaps, 86 resizes, 3 setup buffers and 380 hold buffers, and SLVT
rose to 2.6%.

The outline
-----------

The first whole run with ``--record`` (record-33c4887) failed the tile on
one goal:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 6122.4 (at most 6047)

The tile's floorplan sized its core from the synthesized cell area at the
starting utilization, and the grade's synthesis came to 3,085.1 um2 against
3,033.7 um2, so the core grew from 76.896 x 76.680 um to 77.328 x 77.220 um
and the top's die grew with it (366.336 x 197.640 um). The outline is frozen
at RTL freeze, so the floorplan now takes the core size from
``TILE_CORE_SIZE`` (76.896 x 76.680 um, the freeze's figure) and logs the
utilization that the netlist gives in it, 58.7% by the floorplan's count and
58.6% by the floorplan check. The run was stopped, and the layouts were
built again (grade-1e71033):

.. list-table:: Setup at SS and hold at FF by the flow's timer (ps)
   :header-rows: 1

   * - Level
     - Global route
     - Detailed route
     - After the ECO
     - Final, hold at FF
   * - ``hsr_tile``
     - +20.8
     - +27.4
     - +27.4
     - +15.6
   * - ``hsr_top``
     - +18.3
     - +20.3
     - +22.4
     - +11.3

The ECO then made 0 and 2 Vt swaps, 30 and 48 resizes, no setup buffers,
347 and 668 hold buffers, and routed 754 and 1,433 nets again in the tile
and the top, with no router violation left. Flat timing gave +11.9 ps of
setup and +11.3 ps of hold, the clock script 220.7 ps and 15.4 ps in the
tile and 386.8 ps and 34.2 ps over the hierarchy at SS, and the floorplan
and scan check passed.

Record
------

``make -j8 signoff SIGNOFF_RECORD=--record`` on that build (record-1e71033;
the commits after 1e71033 up to e81f9c3 changed documents and the chain
description's text only) passed every level, power run and own script and
wrote ``runs/signoff.csv`` (commit 6565a32):

.. code-block:: text

   SIGNOFF PASS hsr_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, faults, record
   make signoff: every level and script passed

.. list-table:: Main figures, release 1.0 record against the grade's
   :header-rows: 1

   * - Figure
     - ``hsr_tile`` 1.0
     - ``hsr_tile`` 1.1
     - ``hsr_top`` 1.0
     - ``hsr_top`` 1.1
   * - Period (ns)
     - 0.8889
     - 0.8333
     - 0.8889
     - 0.8333
   * - Setup slack (ps)
     - +46.7
     - +32.2
     - +25.3
     - +27.6
   * - Hold slack (ps)
     - +12.5
     - +14.7
     - +9.0
     - +10.6
   * - Power, workload (mW)
     - 4.13
     - 4.62
     - 44.87
     - 50.79
   * - Synthesized cells
     - 18,077
     - 18,814
     - 13,454
     - 13,440
   * - Cell area (um2)
     - 4,034
     - 4,131
     - 3,159
     - 3,662
   * - Wire length (um)
     - 159,899
     - 164,360
     - 278,696
     - 283,620

Power rose by 11.7% in the tile and 13.2% at the top, against the 6.7% of
the clock alone, because the repairs used more LVT cells and the top gained
buffers. IR drop stays within its shares at every activity:

.. code-block:: text

   PASS func IR drop sum: 1.643% at the workload's power (at most 2.4%), 2.054% at 1.25 times (at most 3.0%)
   PASS shift IR drop sum: 1.064% at the workload's power (at most 2.4%), 1.330% at 1.25 times (at most 3.0%)
   PASS shifttraffic IR drop sum: 0.830% at the workload's power (at most 2.4%), 1.038% at 1.25 times (at most 3.0%)
   PASS hotcolumn IR drop sum: 1.748% at the workload's power (at most 2.4%), 2.185% at 1.25 times (at most 3.0%)

Clean rebuild and release
-------------------------

``make -j8 signoff NUM_THREADS=8 SIGNOFF_JOBS=6`` from a fresh clone of
commit 6565a32 with ``build/`` linked to an empty folder
(make-signoff-6565a32) rebuilt both levels in about six minutes, with final
DEFs of the same md5 sums as the build of 1e71033, and passed in 1 h 15 min:

.. code-block:: text

   hsr_tile: SIGNOFF PASS hsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   hsr_top: SIGNOFF PASS hsr_top: 31 passed; not applicable: frozen, antenna, faults
   check-ir-sum passed
   check-floorplan passed
   check-clocks passed
   check-flat-timing passed
   scan-flush-tile passed
   scan-flush-top passed
   scan-patterns-tile passed
   scan-patterns-top passed
   reset-x-check passed
   make signoff: every level and script passed

Every figure of the whole, power and IR runs equals that of the record run,
and the record check passed on both levels against the renewed file.
``signoff run --release`` on the same build from a second clone of 6565a32
(release-6565a32) gave SIGNOFF PASS on ``hsr_tile`` (29 checks, mutants 30
of 30 and 18 of 20 in control logic) and ``hsr_top`` (31 checks, 30 of 30
and 20 of 20).

.. list-table:: Sign-off's worst slack by mode and corner (ps), release 1.0 layouts at 833.3 ps against release 1.1
   :header-rows: 1

   * - Level
     - Check
     - func SS
     - func TT
     - func FF
     - capture SS
     - capture FF
     - shift SS
     - shift FF
   * - ``hsr_tile``, start
     - setup
     - -0.1
     - +195.4
     - +227.6
     - -0.1
     - +227.6
     - +46.7
     - +197.7
   * - ``hsr_tile``, 1.1
     - setup
     - +32.2
     - +209.6
     - +234.4
     - +32.2
     - +234.4
     - +39.7
     - +193.2
   * - ``hsr_tile``, start
     - hold
     - +39.7
     - +22.4
     - +12.5
     - +39.7
     - +12.5
     - +39.7
     - +12.5
   * - ``hsr_tile``, 1.1
     - hold
     - +42.4
     - +27.5
     - +14.7
     - +42.4
     - +14.7
     - +42.4
     - +14.7
   * - ``hsr_top``, start
     - setup
     - -30.3
     - +117.2
     - +180.1
     - -30.3
     - +180.1
     - +126.5
     - +251.2
   * - ``hsr_top``, 1.1
     - setup
     - +27.6
     - +135.4
     - +175.7
     - +27.6
     - +175.7
     - +133.2
     - +244.7
   * - ``hsr_top``, start
     - hold
     - +27.5
     - +19.7
     - +9.0
     - +27.5
     - +9.0
     - +27.5
     - +9.0
   * - ``hsr_top``, 1.1
     - hold
     - +40.8
     - +22.5
     - +10.6
     - +40.8
     - +10.6
     - +40.8
     - +10.6

Flat timing over the hierarchy went from -41.5 ps of setup (func and
capture at SS) and +9.2 ps of hold to +11.9 ps and +11.3 ps.

The reset check's simulation (``tests/reset``) keeps its own clock of
0.8889 ns, which none of its checks depends on. ``make model`` was not run
again.

Hand-off
--------

``make handoff`` on the clean build of 6565a32 first failed its SDC check
in 3 of 14 cases, all at ``ret0_ready`` and ``ret1_ready``:

.. code-block:: text

   FAIL hsr_top func SS: ret0_ready hold: 109.56 ps by the project's constraints, 105.80 ps by the hand-off SDC
   FAIL hsr_top func TT: ret0_ready setup: 201.90 ps by the project's constraints, 192.96 ps by the hand-off SDC
   SDC CHECK FAIL: 11 of 14 cases agree

Each of these ports is fed by two registers, the reset synchronizer and the
return intake's ready register, whose clock paths share 9.6 ps and 30.6 ps
of pessimism credit with the budget's reference register at SS. The writer
folded in the credit of the worst path alone, so the other register lost
its larger credit in the resolved SDC, which then read the port up to
8.94 ps worse than the project's constraints. It now folds in the credit
that keeps the port's worst slack, the worst slack less the least slack of
any of its paths without credit (commit f99c6d4). On the same build the
check then passed in all 14 cases with a largest difference of 0.00 ps,
``make handoff`` wrote its manifest of 38 files, and ``make handoff-test``
showed the check failing on each of its four bad inputs. The layouts of
release 1.0 and of the grade's first pass had passed the check with the old
writer; their credits at these ports were not examined.
