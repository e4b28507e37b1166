Runs
====

One row per run that decided something. Timing is at SS in ``func`` mode with
5% derates and the 27 ps and 8 ps uncertainties. Before the clock tree it uses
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
     - +29.0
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
