Power and area recovery at 1.2 GHz
==================================

Release 1.1 drew 4.62 mW a tile and 50.79 mW as a block on the workload at
833.3 ps, and its top had 26,157 placed cells of its own with 3,661.8 um2 of
cell area (make-signoff-6565a32). Release 1.2 must draw at most 4.16 mW a
tile and 45.7 mW as a block, with at most 3,300 um2 of top cell area and
20,000 top cells, and hold every target of release 1.1. Nothing in the RTL
changed; every gain below comes from the layout flow.

Power here is always sign-off's: ``signoff run ... --only power`` on a
finished layout, at the typical corner with the workload's activity, grouped
by ``scripts/power_by_kind.py`` (``make power-tables``). The tile's trial
layouts were judged alone. The top's were built against release 1.1's tile
views, and their figures are the top's own cells.

Release 1.1 by kind
-------------------

From the sign-off runs of make-signoff-6565a32. The block counts each tile
with the tile's own run in the same activity.

.. list-table:: Release 1.1, tile, mW (cells)
   :header-rows: 1

   * - Kind
     - workload
     - shift bound
     - shift after traffic
     - hot column
   * - scan flops and lockup latches
     - 1.342 (5,106)
     - 3.602
     - 2.783
     - 3.170
   * - logic gates
     - 1.211 (10,907)
     - 1.604
     - 1.078
     - 2.039
   * - clock tree buffers
     - 1.161 (516)
     - 1.460
     - 1.460
     - 2.111
   * - other buffers (input, output, repair)
     - 0.413 (1,714)
     - 0.982
     - 0.670
     - 0.985
   * - inverters
     - 0.323 (4,171)
     - 0.686
     - 0.447
     - 0.840
   * - clock gates
     - 0.088 (159)
     - 0.066
     - 0.066
     - 0.134
   * - hold buffers
     - 0.081 (2,542)
     - 0.284
     - 0.177
     - 0.278
   * - total
     - 4.620 (25,115)
     - 8.685
     - 6.681
     - 9.557

.. list-table:: Release 1.1, top's own cells, mW (cells)
   :header-rows: 1

   * - Kind
     - workload
     - shift bound
     - shift after traffic
     - hot column
   * - scan flops and lockup latches
     - 3.219 (4,670)
     - 2.397
     - 2.071
     - 3.217
   * - logic gates
     - 1.395 (4,991)
     - 0.460
     - 0.363
     - 1.212
   * - clock tree buffers
     - 2.319 (430)
     - 1.144
     - 1.144
     - 2.359
   * - other buffers (input, output, repair)
     - 5.575 (8,964)
     - 1.965
     - 1.549
     - 4.783
   * - inverters
     - 0.300 (3,658)
     - 0.199
     - 0.146
     - 0.249
   * - clock gates
     - 0.078 (112)
     - 0.047
     - 0.047
     - 0.075
   * - hold buffers
     - 0.951 (3,332)
     - 0.163
     - 0.123
     - 0.927
   * - total
     - 13.838 (26,157)
     - 6.374
     - 5.442
     - 12.823

.. list-table:: Release 1.1, block, tiles included, mW (cells)
   :header-rows: 1

   * - Kind
     - workload
     - shift bound
     - shift after traffic
     - hot column
   * - scan flops and lockup latches
     - 13.958 (45,518)
     - 31.215
     - 24.337
     - 28.581
   * - logic gates
     - 11.084 (92,247)
     - 13.294
     - 8.986
     - 17.526
   * - clock tree buffers
     - 11.608 (4,558)
     - 12.824
     - 12.824
     - 19.245
   * - other buffers (input, output, repair)
     - 8.876 (22,676)
     - 9.824
     - 6.909
     - 12.663
   * - inverters
     - 2.887 (37,026)
     - 5.688
     - 3.720
     - 6.969
   * - clock gates
     - 0.785 (1,384)
     - 0.574
     - 0.574
     - 1.144
   * - hold buffers
     - 1.596 (23,668)
     - 2.435
     - 1.543
     - 3.151
   * - total
     - 50.794 (227,077)
     - 75.854
     - 58.893
     - 89.279


Where the power went
--------------------

The tile's clock tree was 516 BUFx12, the flow's only tree cell. On the
workload 404 of them drew under 1 uW each: behind the 159 clock gates the
sample flops see an edge in about one cycle in 28 (a gated leaf's activity
file shows 8.6e7 edges a second against the clock's 2.4e9). The other 112,
on the always-clocked part of the tree (the root, the nets to the clock gates
and the 178 registers without a gate), drew 0.98 of the tree's 1.16 mW, half
of it in the BUFx12 cells themselves and half in the wires and pins they
drive.

Of the tile's 2,542 hold buffers, 1,967 sat on scan hops (a flop's SI pin)
and 517 on flop data pins. A scan hop between neighbouring flops clears hold
at FF by a few picoseconds. The flow asked for 15 ps of margin, and the
router's hold repair also padded, beyond the margin, every end that met it
narrowly (1,418 ends in the top's ECO alone, by the router's message named
in ``tools/README.rst``).

At the top, setup repair on the global routes found 2 failing endpoints and
changed 11,200 cells (5,246 new buffers, 5,954 resized), most of them on
paths that met, as the router's own note said. The top's 8,964 buffers
outside the tree and hold repair drew 5.58 mW, and its 3,332 hold buffers
0.95 mW, since they sit on crossbar and queue data that toggles every cycle.

Hold buffers by the pins they protect, from ``make hold-classes`` on the
final layouts:

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Level
     - Class
     - Release 1.1
     - Release 1.2
   * - ``hsr_tile``
     - scan hop (SI), shift at FF
     - 1,967
     - 252
   * - ``hsr_tile``
     - flop data (D), func at FF
     - 517
     - 164
   * - ``hsr_tile``
     - logic, lockup latch, scan enable, mixed
     - 58
     - 52
   * - ``hsr_top``
     - scan hop (SI)
     - 1,154
     - 48
   * - ``hsr_top``
     - flop data (D): the intake registers behind the rasterizer and return
       ports, whose earliest input arrives with the registers' mean clock
     - 1,633
     - 462
   * - ``hsr_top``
     - logic and mixed
     - 541
     - 290
   * - both
     - total
     - 2,542 and 3,332
     - 468 and 800

Attempts
--------

Each tile attempt ran from the tile's release 1.1 placement (``5_place``,
unchanged) or, for the recovery trials, from an attempt's routed database.
Timing is the flow's own at the final stage, setup at SS and hold at FF in
``func``; ``shift`` follows the same pattern with more slack.

.. list-table:: Tile attempts
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - Tree (mW, cells)
     - Hold buffers (mW, cells)
     - Cells
     - Setup, hold (ps)
   * - release 1.1
     - BUFx12 tree, margins 20 (setup) and 15 (hold), padding
     - 4.620
     - 1.161, 516
     - 0.081, 2,542
     - 25,115
     - 27.4, 15.6
   * - e1
     - tree from BUFx4, BUFx6f, BUFx8 and BUFx12 (LVT), hold margin 6 without
       padding, power recovery after routing at 20 ps
     - 4.260
     - 0.859, 523
     - 0.039, 444
     - 23,853
     - 20.8, 6.0
   * - e2
     - as e1 with the tree in RVT
     - 4.327
     - 0.924, 542
     - 0.068, 903
     - 23,688
     - 17.8, 5.8
   * - e3
     - as e1 with the BUFx12 tree
     - 4.467
     - 1.163, 516
     - 0.040, 422
     - 23,148
     - 25.8, 6.9
   * - e4
     - e1 with the kit's delay cells for hold and setup margins of 10, 5 and
       3 ps after the tree, on global routes and after routing
     - 4.218
     - 0.873, 523
     - 0.012, 349
     - 23,310
     - 15.8, 6.4
   * - e7
     - e4 with a tree of BUFx4, BUFx6f and BUFx8 only, root BUFx8
     - 4.227
     - 1.000, 605
     - 0.009, 208
     - 23,227
     - 8.2, 5.8
   * - r1
     - recovery at 20 ps on an e4-like routed database
     - 4.122
     - 0.873, 523
     - 0.012, 331
     - 23,292
     - 16.2, 3.1
   * - r4
     - recovery at 25 ps on the same database
     - 4.125
     - 0.874, 523
     - 0.012, 332
     - 23,293
     - 20.9, 4.3
   * - full1
     - whole flow, recovery at 20 ps, ECO hold margin 9 ps
     - 4.113
     - 0.877, 523
     - 0.013, 478
     - 23,439
     - 14.1, 8.0
   * - q3
     - full1's routed database, delay cells barred from recovery, recovery
       at 25 ps
     - 4.139
     - 0.877, 523
     - 0.013, 468
     - 23,429
     - 16.9, 8.2

.. list-table:: Top attempts, with release 1.1's tile views
   :header-rows: 1

   * - Run
     - Change
     - Own power (mW)
     - Tree (mW, cells)
     - Hold buffers (mW, cells)
     - Cells
     - Setup, hold (ps)
   * - release 1.1
     - BUFx12 tree, margins 20 and 10, padding, full setup repair on global
       routes
     - 13.838
     - 2.319, 430
     - 0.951, 3,332
     - 26,157
     - 22.4, 11.3
   * - t2
     - hold margin 3 without padding, setup repair of failing paths only on
       global routes (BUFx12 tree kept)
     - 11.985
     - 2.313, 430
     - 0.700, 1,652
     - 19,252
     - 28.4, 3.1
   * - t1
     - t2 with the tree of BUFx4 to BUFx12
     - 11.482
     - 1.718, 544
     - 0.813, 1,838
     - 19,277
     - 20.1, 3.9
   * - t3
     - t1 with the kit's delay cells for hold
     - 10.873
     - 1.714, 544
     - 0.218, 1,024
     - 18,463
     - 21.9, 4.2

Clock trees
~~~~~~~~~~~

A tree sized by load from BUFx4, BUFx6f, BUFx8 and BUFx12 took the tile's
tree from 1.161 to 0.859 mW with 7 more buffers (e1), and the top's from
2.319 to 1.718 mW (t1 against t2). In the tile the builder chose BUFx6f for
282 of the 523 buffers, BUFx12 for 179, BUFx4 for 43 and BUFx8 for 19; the
always-clocked nets to the clock gates kept the larger cells. The same list in RVT came out about
50 ps later (latency 261 to 284 ps against 207 to 229 ps) with 19 more
buffers and 0.065 mW more (e2). Without BUFx12 the builder needed 82 more
buffers for the root's long nets and drew 1.000 mW (e7). The skew bounds of
40 and 60 ps stayed, and the tile's latency stayed where it was, so the
top's balance point moved little.

Margins and hold
~~~~~~~~~~~~~~~~

The margins were set from release 1.1's own gaps. On extracted parasitics
the flow's timer read setup 4.8 ps (tile) and 5.2 ps (top) worse than
sign-off, and global routes read it 2.0 to 6.6 ps worse than detailed
routes. Hold read 0.7 to 0.9 ps better in the flow than in sign-off, and the
flat timing of the hierarchy read hold inside a tile at most 2.4 ps worse
than the tile alone (its five worst hold paths were all at the top, at 11.3
to 12.3 ps, against 14.7 ps in the tile). The tile now keeps 6 ps of hold
and 10, 5 and 3 ps of setup after the tree, on global routes and after
routing. The top keeps 20 ps of setup at every stage, because flat timing
reads its rasterizer port paths about 16 ps worse than the top alone, and
3 ps of hold. Without the padding beyond the margin (an option of the
router's, in ``tools/pnr.mk``),
the tile's scan hops need a buffer only where a hop truly misses.

The kit's delay cells (HB1xp67 to HB4xp67), which the flow had barred with
the other fractional sizes, cut the top's hold buffers from 1,838 to 1,024
and their power from 0.813 to 0.218 mW (t3). One HB4xp67 gives about the
delay of two BUFx2 at the fast corner, at 70% of their area.

Power recovery
~~~~~~~~~~~~~~

``repair_timing -recover_power`` after routing gave the tile about 0.1 mW
(e4 4.218 against r1 4.122) by downsizing cells and moving them to SLVT
where that kept the slack (SLVT 2.7% before, 14.6% after, against the
limit of 32%). It is erratic: a run keeps all of its changes or takes them
all back, and on one routed database it kept them at a margin of
25 ps and took them back at 15, 20 and 30 ps. Recovery at the tree stage and
on global routes changed nothing in any run and was left out. The cells it
changes are placed and routed again: in one trial (e5) the recovery's own
timer left +4.2 ps, and the routed result read -8.1 ps at SS. Recovery
therefore keeps 25 ps of setup, and the ECO's hold repair aims 3 ps above
the tile's margin, which hold lost in the same trials (r1 read 3.1 ps at FF
after a repair to 6 ps).

Two faults of recovery showed at the top only. In full1 it put HB1xp67
delay cells in SLVT on the tile's output ports, which the ECO's list had
freed with the rest of SLVT; they are barred again. In the next build it
took the tile's lockup latches from DLLx2 in LVT to DLLx1 in RVT, since the
tile has 89 ps to spare on its scan outputs. The latches drive the chain
ends 60 um to the tile's edge, and the top's nominal budget on its scan
outputs then failed by 17.9 ps, with 888 setup buffers added in vain by the
top's ECO:

.. code-block:: text

   == Five worst paths (slack in ps, start -> end)
      -17.9  u_tile7/scan_out[1] -> scan_out[9]
      -16.4  u_tile3/scan_out[1] -> scan_out[1]
      -15.7  u_tile7/scan_out[0] -> scan_out[8]

The ECO now puts lockup latches and port buffers back to the masters they
had before recovery (7 cells in the tile), and the top's worst setup path
returned to +20.7 ps, inside the top.

Release 1.2 layouts and sign-off
--------------------------------

The closed build (flow of commit 736cf1b) went through ``make -j4 signoff
SIGNOFF_RECORD=--record``: SIGNOFF PASS on ``hsr_tile`` (28 checks) and
``hsr_top`` (30), every power run, the IR sum and every own script passed
(``make signoff: every level and script passed``, 82 min), and
``runs/signoff.csv`` was renewed from it (commit 785efa3). The clean rebuild
of that commit is recorded in ``runs/README.rst``.

.. list-table:: Release 1.2, tile, mW (cells)
   :header-rows: 1

   * - Kind
     - workload
     - shift bound
     - shift after traffic
     - hot column
   * - scan flops and lockup latches
     - 1.369 (5,106)
     - 3.595
     - 2.781
     - 3.201
   * - logic gates
     - 1.135 (10,747)
     - 1.453
     - 0.987
     - 1.887
   * - clock tree buffers
     - 0.877 (523)
     - 1.198
     - 1.198
     - 1.645
   * - other buffers (input, output, repair)
     - 0.336 (1,875)
     - 0.854
     - 0.588
     - 0.815
   * - inverters
     - 0.318 (4,551)
     - 0.629
     - 0.411
     - 0.773
   * - clock gates
     - 0.090 (159)
     - 0.067
     - 0.067
     - 0.136
   * - hold buffers
     - 0.013 (468)
     - 0.021
     - 0.014
     - 0.045
   * - total
     - 4.139 (23,429)
     - 7.816
     - 6.045
     - 8.501

.. list-table:: Release 1.2, top's own cells, mW (cells)
   :header-rows: 1

   * - Kind
     - workload
     - shift bound
     - shift after traffic
     - hot column
   * - scan flops and lockup latches
     - 3.316 (4,670)
     - 2.462
     - 2.126
     - 3.281
   * - logic gates
     - 1.404 (4,992)
     - 0.472
     - 0.370
     - 1.196
   * - clock tree buffers
     - 1.841 (564)
     - 0.999
     - 0.999
     - 1.860
   * - other buffers (input, output, repair)
     - 3.739 (3,906)
     - 1.223
     - 0.979
     - 3.227
   * - inverters
     - 0.509 (3,656)
     - 0.282
     - 0.206
     - 0.432
   * - clock gates
     - 0.078 (112)
     - 0.046
     - 0.046
     - 0.075
   * - hold buffers
     - 0.173 (800)
     - 0.008
     - 0.007
     - 0.171
   * - total
     - 11.060 (18,700)
     - 5.492
     - 4.733
     - 10.243

.. list-table:: Release 1.2, block, tiles included, mW (cells)
   :header-rows: 1

   * - Kind
     - workload
     - shift bound
     - shift after traffic
     - hot column
   * - scan flops and lockup latches
     - 14.271 (45,518)
     - 31.222
     - 24.377
     - 28.888
   * - logic gates
     - 10.485 (90,968)
     - 12.095
     - 8.262
     - 16.289
   * - clock tree buffers
     - 8.858 (4,748)
     - 10.581
     - 10.581
     - 15.023
   * - other buffers (input, output, repair)
     - 6.430 (18,906)
     - 8.053
     - 5.679
     - 9.744
   * - inverters
     - 3.054 (40,064)
     - 5.316
     - 3.498
     - 6.613
   * - clock gates
     - 0.798 (1,384)
     - 0.580
     - 0.580
     - 1.161
   * - hold buffers
     - 0.277 (4,544)
     - 0.175
     - 0.115
     - 0.529
   * - total
     - 44.174 (206,132)
     - 68.022
     - 53.092
     - 78.247


The 1.2 figures are the sign-off report's per mode and corner in run
make-signoff-785efa3, port paths included, as ``make slack-tables`` prints
them, where an earlier version of the table had taken register paths only
at the corners that do not bind. The 1.1 figures could not be checked
against the report of their run, make-signoff-6565a32, because that report
is no longer on the build machine. Those at a binding corner, setup at SS
in ``func`` and ``capture`` (tile +32.2, top +27.6) and hold at FF in
every mode (tile +14.7, top +10.6), agree with the worst setup and hold of
release 1.1 in ``runs/signoff.csv`` as of commit 6565a32.

.. list-table:: Worst slack by mode and corner, sign-off (ps)
   :header-rows: 1

   * - Mode, corner
     - Tile setup, 1.1 and 1.2
     - Tile hold, 1.1 and 1.2
     - Top setup, 1.1 and 1.2
     - Top hold, 1.1 and 1.2
   * - ``func`` SS
     - +32.2, +26.1
     - +42.4, +27.1
     - +27.6, +28.9
     - +40.8, +15.4
   * - ``func`` TT
     - +209.6, +205.9
     - +27.5, +16.1
     - +135.4, +138.6
     - +22.5, +9.1
   * - ``func`` FF
     - +234.4, +229.7
     - +14.7, +6.6
     - +175.7, +177.4
     - +10.6, +1.6
   * - ``capture`` SS
     - +32.2, +26.1
     - +42.4, +27.1
     - +27.6, +28.9
     - +40.8, +15.4
   * - ``capture`` FF
     - +234.4, +229.7
     - +14.7, +6.6
     - +175.7, +177.4
     - +10.6, +1.6
   * - ``shift`` SS
     - +39.7, +45.3
     - +42.4, +27.1
     - +133.2, +142.4
     - +40.8, +15.4
   * - ``shift`` FF
     - +193.2, +190.9
     - +14.7, +6.6
     - +244.7, +244.3
     - +10.6, +2.6

The top's worst hold at FF, +1.6 ps, is ``scan_in[1]`` to an intake flop's
SI pin, a port path whose earliest arrival sign-off takes at the
registers' mean clock. The flow's timer read +3.2 ps there, so the top's
3 ps margin left half of itself at sign-off, where release 1.1 had measured
a gap of 0.7 ps. Flat timing over the hierarchy read +19.0 ps of setup and
+3.2 ps of hold (release 1.1: +11.9 and +11.3).

.. list-table:: Other figures, release 1.1 against 1.2
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Placed cells, tile and top's own
     - 25,115 and 26,157
     - 23,429 and 18,700
   * - Cell area, tile and top's own (um2)
     - 4,130.9 and 3,661.8
     - 3,801.9 and 2,986.6
   * - Hold buffers, tile and top
     - 2,542 and 3,332
     - 468 and 800
   * - Clock tree buffers, tile and top
     - 516 and 430
     - 523 and 564
   * - Insertion and skew in a tile, SS
     - 220.7 and 15.4 ps
     - 231.1 and 25.9 ps
   * - Insertion and skew over the hierarchy, SS
     - 386.8 and 34.2 ps
     - 399.0 and 34.0 ps
   * - SLVT share, tile and top
     - 2.4% and 0.1%
     - 14.6% and 0.1%
   * - IR sum at 1.25 times: workload, shift bound, after traffic, hot column
     - 2.054%, 1.330%, 1.038%, 2.185%
     - 1.762%, 1.193%, 0.940%, 1.837%

The tile's SLVT share rose with power recovery, which moves cells to SLVT
where that lets it use a smaller size; it stays far under the limit of 32%.
The tile's own drop under the workload rose from 0.208% to 0.256% although
its power fell, and its worst point is now beside ``clkbuf_leaf_2_clk``, an
always-clocked BUFx12 of the tree. The cause was not studied further; the
tile's share of the limit is 0.5%.

Not run here: ``make model``, and the recovery's outcome was not tried on
other seeds or placements.

Clean rebuild
-------------

``make -j4 signoff`` from a fresh clone of commit 785efa3, with ``build/`` a
link to an empty folder (run make-signoff-785efa3), rebuilt both levels to
final DEFs with the same md5 sums as the record run's and passed every level
(``hsr_tile`` 29 checks, ``hsr_top`` 31, the record check included), every
power run, the IR sum and every own script in 1 h 24 min. ``signoff run
--release`` on the same build passed both levels (release-785efa3), and
``make handoff`` and ``make handoff-test`` passed (handoff-785efa3):

.. code-block:: text

   SIGNOFF PASS hsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS hsr_top: 31 passed; not applicable: frozen, antenna, faults
   make signoff: every level and script passed
   SDC CHECK PASS: 14 of 14 cases agree
   Wrote build/handoff/MANIFEST.json: 38 files at 785efa350ae4
