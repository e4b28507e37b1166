Runs
====

One row per run that decided something. Timing is at SS in ``func`` mode with
5% derates and the 27 ps and 8 ps uncertainties, and for a sign-off run it is
sign-off's worst over every mode and corner. Before the clock tree it uses
ideal clocks, so hold figures there mean little. A record of each run is in
the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-per-sample
     - 12b3bd8 (per-sample bank, not committed)
     - 64-sample array
     - synthesis
     - 1 (estimate)
     -
     -
     -
     -
     - 5,040
     - ``first_synthesis.rst``
   * - synth-shared
     - 12b3bd8
     - 64-sample array
     - synthesis
     - 1 to 6 (estimate)
     -
     -
     -
     -
     - 2,496
     - ``first_synthesis.rst``
   * - fences-kept
     - before 4a0b67e
     - hsr_tile
     - global route estimate
     - -159
     -
     -
     - 24,312
     -
     -
     - ``first_placement.rst``
   * - place-2296783
     - 2296783
     - hsr_tile
     - detailed placement
     - +53.6
     - 0
     - -1.4
     - 0 (estimate)
     -
     - 3,630 (with taps)
     - ``first_placement.rst``
   * - place-2296783
     - 2296783
     - hsr_top
     - detailed placement
     - +8.7
     - 0
     - -0.8
     - 10 tracks (estimate)
     -
     - 2,932 (with taps)
     - ``first_placement.rst``
   * - route-0cb069e
     - 0cb069e
     - hsr_tile
     - GDS
     - +44.3
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 4,043 (with taps)
     - ``first_route.rst``
   * - route-0cb069e
     - 0cb069e
     - hsr_top
     - GDS
     - +28.9
     - 0
     - +11.4 (FF)
     - 2 tracks at global route
     - 0
     - 3,283 (with taps)
     - ``first_route.rst``
   * - signoff-tile-0cb069e
     - 0cb069e
     - hsr_tile
     - whole sign-off
     - +49.2
     - 0
     - +11.6
     - 0
     - 0
     - 4,043 (with taps)
     - ``signoff_tile_first.rst``
   * - signoff-af4c638
     - af4c638
     - hsr_tile
     - whole sign-off, PASS
     - +38.7
     - 0
     - +13.4
     - 0
     - 0
     - 4,020
     - ``signoff_both_levels.rst``
   * - hotcolumn-af4c638
     - af4c638
     - hsr_tile
     - power and IR, hot column, FAIL (0.560%)
     -
     -
     -
     -
     -
     -
     - ``signoff_both_levels.rst``
   * - signoff-af4c638
     - af4c638
     - hsr_top
     - whole sign-off, FAIL on levels alone
     - +53.4
     - 0
     - +4.6
     - 0
     - 0
     - 3,266
     - ``signoff_both_levels.rst``
   * - signoff-b9f915c
     - b9f915c
     - hsr_tile
     - whole sign-off, PASS
     - +46.7
     - 0
     - +12.5
     - 0
     - 0
     - 4,034
     - ``signoff_both_levels.rst``
   * - signoff-b9f915c
     - b9f915c
     - hsr_top
     - whole sign-off, PASS
     - +25.3
     - 0
     - +9.0
     - 0
     - 0
     - 3,159
     - ``signoff_both_levels.rst``
   * - shift-b9f915c, hotcolumn-b9f915c
     - b9f915c (top shift at 3f163f7)
     - both
     - power and IR, PASS
     -
     -
     -
     -
     -
     -
     - ``signoff_both_levels.rst``
   * - make-signoff-f8d0e69
     - f8d0e69
     - both
     - clean rebuild by ``make signoff``, stopped: shift and hot-column runs cut to power alone, top power runs without the tile's report
     -
     -
     -
     -
     -
     -
     - ``clean_rebuild.rst``
   * - make-signoff-99bdad9
     - 99bdad9
     - both
     - clean rebuild, stopped: tile design check FAIL (bench reached inside), four own scripts failed on a stamp race
     -
     -
     -
     -
     -
     -
     - ``clean_rebuild.rst``
   * - make-signoff-863f80f
     - 863f80f
     - hsr_tile
     - clean rebuild, whole sign-off, PASS
     - +46.7
     - 0
     - +12.5
     - 0
     - 0
     - 4,034
     - ``clean_rebuild.rst``
   * - make-signoff-863f80f
     - 863f80f
     - hsr_top
     - clean rebuild, whole sign-off, PASS
     - +25.3
     - 0
     - +9.0
     - 0
     - 0
     - 3,159
     - ``clean_rebuild.rst``
   * - make-signoff-863f80f (shift, hot column)
     - 863f80f
     - both
     - power and IR, PASS (top shift with a random fill that reached column 0 only)
     -
     -
     -
     -
     -
     -
     - ``clean_rebuild.rst``
   * - shift-traffic-11d8cb8
     - 11d8cb8, build of 863f80f
     - hsr_top
     - power and IR in shift after traffic, PASS
     -
     -
     -
     -
     -
     -
     - ``clean_rebuild.rst``
   * - release-30b67bd
     - 30b67bd, build of 863f80f
     - both
     - ``signoff run --release``, tile PASS, top PASS
     -
     -
     -
     -
     -
     -
     - ``clean_rebuild.rst``
   * - handoff-863f80f
     - 863f80f
     - both
     - ``make handoff``, SDC check 14 of 14 within 0.5 ps; ``make handoff-test`` passed
     -
     -
     -
     -
     -
     -
     - ``clean_rebuild.rst``
   * - make-signoff-305811a
     - 305811a, layouts built from empty at 19a9a96
     - both
     - ``make signoff``, tile PASS, top PASS, every power run and own script passed (scan patterns included)
     - +46.7 / +25.3
     - 0
     - +12.5 / +9.0
     -
     - 0
     - 4,034 / 3,159
     - ``release_1_0_1.rst``
   * - start-833-19a9a96
     - 19a9a96 (release 1.0 layouts), timed at 833.3 ps
     - both
     - flow timer, sign-off slack and flat timing of the routed layouts
     - tile -7.2 (sign-off -0.1), top -44.8 (sign-off -30.3), flat -41.5
     - -99.6 / -757.6
     - +12.5 / +9.0
     -
     -
     -
     - ``speed_grade.rst``
   * - grade-33c4887
     - 33c4887
     - both
     - final, every stage and the ECO at 833.3 ps
     - +22.8 / +26.8
     - 0
     - +15.1 / +10.9
     - 0
     - 0
     -
     - ``speed_grade.rst``
   * - record-33c4887
     - 33c4887
     - hsr_tile
     - ``make signoff --record``, stopped: tile FAIL on its die-area goal (6,122.4 um2)
     - +28.9
     -
     - +14.9
     -
     -
     - 4,126
     - ``speed_grade.rst``
   * - grade-1e71033
     - 1e71033
     - both
     - final, tile core frozen at its RTL-freeze size
     - +27.4 / +22.4
     - 0
     - +15.6 / +11.3
     - 0
     - 0
     -
     - ``speed_grade.rst``
   * - record-1e71033
     - 1e71033 (later commits to e81f9c3 changed documents only)
     - both
     - ``make signoff`` with ``--record``, tile PASS, top PASS, every power run and own script passed
     - +32.2 / +27.6
     - 0
     - +14.7 / +10.6
     -
     - 0
     - 4,131 / 3,662
     - ``speed_grade.rst``
   * - make-signoff-6565a32
     - 6565a32, fresh clone, empty build
     - both
     - ``make signoff``, tile PASS, top PASS, every power run and own script passed (layouts with the same md5 sums as grade-1e71033)
     - +32.2 / +27.6
     - 0
     - +14.7 / +10.6
     -
     - 0
     - 4,131 / 3,662
     - ``speed_grade.rst``
   * - release-6565a32
     - 6565a32, build of make-signoff-6565a32
     - both
     - ``signoff run --release``, tile PASS (mutants 30 of 30, control 18 of 20), top PASS (30 of 30, 20 of 20)
     -
     -
     -
     -
     -
     -
     - ``speed_grade.rst``
   * - handoff-f99c6d4
     - f99c6d4, build of make-signoff-6565a32
     - both
     - ``make handoff`` (SDC check 14 of 14, largest difference 0.00 ps, manifest of 38 files) and ``make handoff-test`` passed; at 6565a32 the SDC check agreed in 11 of 14
     -
     -
     -
     -
     -
     -
     - ``speed_grade.rst``

   * - e1
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - final, tree of BUFx4 to BUFx12, hold margin 6 ps without padding; 4.260 mW
     - +20.8
     - 0
     - +6.0
     - 0
     - 0
     - 3,993
     - ``power_recovery.rst``
   * - e2
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - final, as e1 with an RVT tree; 4.327 mW
     - +17.8
     - 0
     - +5.8
     - 0
     - 0
     - 3,980
     - ``power_recovery.rst``
   * - e3
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - final, as e1 with the BUFx12 tree; 4.467 mW
     - +25.8
     - 0
     - +6.9
     - 0
     - 0
     - 3,896
     - ``power_recovery.rst``
   * - e4
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - final, e1 with delay cells for hold and setup margins 10, 5, 3 ps; 4.218 mW
     - +15.8
     - 0
     - +6.4
     - 0
     - 0
     - 3,942
     - ``power_recovery.rst``
   * - e5
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - final, BUFx12 tree, recovery at 3 ps: the routed result missed
     - -8.1
     - -517.7
     - +6.7
     - 0
     - 0
     - 3,908
     - ``power_recovery.rst``
   * - e7
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - final, tree without BUFx12; 4.227 mW
     - +8.2
     - 0
     - +5.8
     - 0
     - 0
     - 3,809
     - ``power_recovery.rst``
   * - r1
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - ECO and final, recovery at 20 ps; 4.122 mW
     - +16.2
     - 0
     - +3.1
     - 0
     - 0
     - 3,820
     - ``power_recovery.rst``
   * - r4
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - ECO and final, recovery at 25 ps; 4.125 mW
     - +20.9
     - 0
     - +4.3
     - 0
     - 0
     - 3,822
     - ``power_recovery.rst``
   * - full1
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - final, whole flow, recovery at 20 ps with SLVT delay cells; 4.113 mW
     - +14.1
     - 0
     - +8.0
     - 0
     - 0
     - 3,829
     - ``power_recovery.rst``
   * - q3
     - flow trials on 1acffb8, not committed
     - hsr_tile
     - ECO and final, delay cells barred, recovery at 25 ps; 4.139 mW
     - +16.9
     - 0
     - +8.2
     - 0
     - 0
     - 3,831
     - ``power_recovery.rst``
   * - t1
     - flow trials on 1acffb8, not committed, release 1.1 tile views
     - hsr_top
     - final, tree of BUFx4 to BUFx12, hold margin 3 ps, failing paths only on global routes; own 11.48 mW
     - +20.1
     - 0
     - +3.9
     - 0
     - 0
     - 3,144
     - ``power_recovery.rst``
   * - t2
     - flow trials on 1acffb8, not committed, release 1.1 tile views
     - hsr_top
     - final, as t1 with the BUFx12 tree; own 11.98 mW
     - +28.4
     - 0
     - +3.1
     - 0
     - 0
     - 3,161
     - ``power_recovery.rst``
   * - t3
     - flow trials on 1acffb8, not committed, release 1.1 tile views
     - hsr_top
     - final, t1 with delay cells for hold; own 10.87 mW
     - +21.9
     - 0
     - +4.2
     - 0
     - 0
     - 3,065
     - ``power_recovery.rst``
   * - full2
     - 736cf1b less its port-cell restore, not committed
     - both
     - final; the top missed on the tile's scan outputs, whose lockup latches recovery had shrunk
     - +16.9 / -17.9
     - 0 / -67.6
     - +8.2 / +4.1
     - 0
     - 0
     - 3,831 / 3,127
     - ``power_recovery.rst``
   * - record-736cf1b
     - 736cf1b (b4f10e2 changed the floorplan check only)
     - both
     - ``make signoff`` with ``--record``, tile PASS, top PASS, every power run and own script passed; 4.139 and 44.17 mW
     - +26.1 / +28.9
     - 0
     - +6.6 / +1.6
     - 
     - 0
     - 3,802 / 2,987
     - ``power_recovery.rst``
   * - make-signoff-785efa3
     - 785efa3, fresh clone, empty build
     - both
     - ``make signoff``, tile PASS (29), top PASS (31), every power run and own script passed, 1 h 24 min; DEFs with the same md5 sums as record-736cf1b
     - +26.1 / +28.9
     - 0
     - +6.6 / +1.6
     - 
     - 0
     - 3,802 / 2,987
     - ``power_recovery.rst``
   * - release-785efa3
     - 785efa3, build of make-signoff-785efa3
     - both
     - ``signoff run --release``, tile PASS (mutants 30 of 30, control 18 of 20), top PASS (30 of 30, 20 of 20)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_recovery.rst``
   * - handoff-785efa3
     - 785efa3, build of make-signoff-785efa3
     - both
     - ``make handoff`` (SDC check 14 of 14, manifest of 38 files), ``make handoff-test`` and ``make clock-insertion`` (tables equal to the record build's) passed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_recovery.rst``
   * - trial-p13
     - 75d4606 flow, earlier ECO bench (not committed)
     - both and ECO
     - ``make signoff`` from an empty build folder, tile PASS (29), top PASS (31), ECO 31 passed and the record check failed for want of a row; every power run and own script passed; ECO-stage DEFs with release 1.2's md5 sums
     - +26.1 / +30.1 / +30.6
     - 0
     - +6.6 / +2.2 / +1.0
     - 
     - 0
     - 3,826 / 3,023
     - ``release_1_3.rst``
   * - make-signoff-e299032
     - e299032, fresh clone, empty build
     - both and ECO
     - ``make signoff`` with ``--record``; final DEFs of all three with trial-p13's md5 sums; tile PASS (28 and the record written), top PASS (30), ECO PASS (31, frozen 16 of 16); every power run, the IR sum and all 14 own scripts passed, 1 h 53 min
     - +26.1 / +30.1 / +30.6
     - 0
     - +6.6 / +2.2 / +1.0
     - 
     - 0
     - 3,826 / 3,023
     - ``release_1_3.rst``
   * - release-e299032
     - e299032, build of make-signoff-e299032
     - both and ECO
     - ``signoff run --release``, tile PASS (29; mutants 30 of 30, control 18 of 20), top PASS (31; 30 of 30, 20 of 20), ECO PASS (32; frozen 16 of 16, 30 of 30, 20 of 20); record checks 20 of 20 each
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_3.rst``
   * - handoff-e299032
     - e299032, build of make-signoff-e299032
     - both
     - ``make handoff`` (SDC check 14 of 14, manifest of 38 files, the ECO'd top with the base tile) and ``make handoff-test`` passed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_3.rst``
   * - make-signoff-6ffddb2
     - 6ffddb2, build begun empty at fbf5960
     - both and ECO
     - ``make signoff``; final DEFs of all three with make-signoff-e299032's md5 sums (the tile synthesized again for a comment in its constraints); tile PASS (29), top PASS (31), ECO PASS (32, frozen included); every power run, the IR sum and all own scripts passed, the scan patterns with ``scan_en`` falling at 3.4 ns; the three scan-pattern failing cases failed as they must
     - +26.1 / +30.1 / +30.6
     - 0
     - +6.6 / +2.2 / +1.0
     - 
     - 0
     - 3,826 / 3,023
     - ``handoff_figures_1_3.rst``
   * - handoff-6ffddb2
     - b1fa3f4, build of make-signoff-6ffddb2
     - both
     - ``make handoff``: SDC check 14 of 14; reference arrivals of the hand-off constraints read for the shift windows; ``make clock-insertion`` on the ECO'd top
     - 
     - 
     - 
     - 
     - 
     - 
     - ``handoff_figures_1_3.rst``

Cell areas of sign-off runs are sign-off's ``cell_area_um2``; those of flow
runs are the final report's cells and taps. The power of a trial run is
sign-off's on its finished layout (``--only power``), the tile's own or the
top's own cells.

RTL freeze
----------

The RTL is frozen from commit b9f915c on. It last changed at commit 1a1cb71,
before the first full pass, and the whole sign-off runs of both levels at
b9f915c passed on it. From here on an RTL change needs a reason from a report,
a review finding or a failing test, named in its commit and in a record here.
At freeze the tile's outline is 77.76 x 77.76 um and the die 364.608 x
196.560 um. ``signoff.csv`` holds the figures of the three whole runs of
make-signoff-e299032 at release 1.3 (the tile, the top and the ECO'd top),
written by ``--record``; at release 1.2 it held those of both whole runs of
record-736cf1b; before that it held
those of record-1e71033 and, earlier, of the whole runs at b9f915c.
