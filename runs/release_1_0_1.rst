Release 1.0.1: scan patterns and the shift bound
================================================

Release 1.0 gave the test team chain descriptions and a capture window, but
no simulation had loaded a pattern, captured it and unloaded the response.
Its shift power runs also shifted the data that traffic left, which toggles
fewer flops than the reset state did in an earlier window. This run adds the
pattern test and makes the shift figure of record the bound.

Run make-signoff-305811a: ``make -j8 signoff NUM_THREADS=8 SIGNOFF_JOBS=4``
at commit 305811a. The layouts were built in the same session from an empty
folder at commit 19a9a96, and no layout input changed between the two
commits, so ``make signoff`` rebuilt nothing.

Scan patterns
-------------

``make scan-patterns-tile`` and ``make scan-patterns-top`` run
``tests/scan/hsr_scan_pattern_tb.sv`` on the final netlists, the top with
the tile's netlist, so that every top chain runs through its tiles and
lockup latches. The first simulation sets each scan cell of the netlist to
the value the chains will load, applies the same random functional inputs
and takes one ``clk`` edge with ``scan_en`` low, and writes every cell and
output. The second loads 16 patterns through the chains with the four
staggered shift clocks, drops ``scan_en`` 0.2 ns after a ``scan_clk3``
edge, captures at 5.2 ns (the earliest edge the chain description allows)
or at 6.5 ns (just before the next load, with ``scan_en`` rising after
``clk`` falls and 1 ns before the unload), and compares every unloaded bit
and every output. From the run's logs:

.. code-block:: text

   SCAN REFERENCE: 32315 of 81568 captured bits differ from the loaded ones
   SCAN PATTERNS PASS: hsr_tile, 16 patterns, 81568 unloaded bits compared (5098 scan cells x 16 patterns), 304 output bits compared, 0 mismatches
   SCAN REFERENCE: 269431 of 727232 captured bits differ from the loaded ones
   SCAN PATTERNS PASS: hsr_top, 16 patterns, 727232 unloaded bits compared (45452 scan cells x 16 patterns), 1632 output bits compared, 0 mismatches

About 40% of the captured bits differ from the loaded ones, so the capture
does real work. ``make test-scan-patterns`` runs the three failing cases
of ``tests/cases/scan_patterns/`` on the same netlists:

.. list-table::
   :header-rows: 1

   * - Case
     - What fails
   * - Capture edge at 3.8 ns, while ``scan_clk2`` and ``scan_clk3`` are high
     - 134,026 mismatches, all in columns 2 and 3, whose OR gates swallow
       the pulse; columns 0 and 1 capture correctly
   * - ``u_tile1/scan_lockup2`` replaced by a buffer in a copy of the netlist
     - 36,977 mismatches, most of them on chain 2, which now shifts one place
       early
   * - One expected bit inverted (``+flip_expected``)
     - exactly 1 mismatch

The simulation has no cell delays. It shows the protocol, the chains and the
capture logic at work. The timing of the window rests on sign-off's shift
and capture modes, as before. The reference sets the cells through an
internal wire of the kit's SDFH model, so another cell library would need
the table generator changed.

Shift power of record
---------------------

Every scan flop is an SDFH, whose only output inverts, so a chain that holds
one value toggles at every place in every shift cycle. The share of flops
toggling in a mean cycle of each window, by ``make shift-toggles`` on this
run's activity:

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Flops toggling
     - Power (mW)
     - IR drop, worse rail
   * - ``hsr_tile-shift``
     - reset state, the bound
     - 84.6% of 5,098
     - 8.34
     - 0.093%
   * - ``hsr_top-shift``
     - reset state, the bound
     - 52.9% of 4,670
     - 72.51
     - 0.913%
   * - ``hsr_tile-shifttraffic``
     - after 300 quad pairs
     - 52.5%
     - 6.58
     - 0.084%
   * - ``hsr_top-shifttraffic``
     - after 300 quad pairs
     - 37.6%
     - 57.64
     - 0.721%

The IR sum script gave, from the same reports:

.. code-block:: text

   PASS func IR drop sum: 1.406% at the workload's power (at most 2.4%), 1.758% at 1.25 times (at most 3.0%)
   PASS shift IR drop sum: 1.006% at the workload's power (at most 2.4%), 1.257% at 1.25 times (at most 3.0%)
   PASS shifttraffic IR drop sum: 0.805% at the workload's power (at most 2.4%), 1.007% at 1.25 times (at most 3.0%)
   PASS hotcolumn IR drop sum: 1.542% at the workload's power (at most 2.4%), 1.928% at 1.25 times (at most 3.0%)

The hot column (80.24 mW, 1.928% at 1.25 times) still draws the most, and
the shift bound lies between it and the spread workload.

Sign-off
--------

The whole runs and every power run passed, with the same figures as the
release 1.0 build wherever the inputs are the same (tile 4.134 mW and top
44.874 mW in the workload, setup +46.7 ps and +25.3 ps, hold +12.5 ps and
+9.0 ps). The record check passed on both levels against ``signoff.csv``,
which was not written again.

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

The run took 1 h 43 min with eight make jobs and four sign-off jobs each,
beside the first runs of the 1.2 GHz grade. ``signoff run --release`` and
``make handoff`` were not run again.
