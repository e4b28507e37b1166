Shift windows and hand-off figures of release 1.3
=================================================

The chain descriptions told the test team to change ``scan_in`` between 0
and 1.6 ns after a ``scan_clk0`` edge and ``scan_en`` after a ``scan_clk3``
edge, counted from the pin edges. Sign-off counts those budgets from the
clock at a reference register near the mean arrival of the column, the early
arrival for hold and the late one for setup, so a change at the pin edge
comes before the time that hold was checked from. In make-signoff-6ffddb2
the top's shift hold at FF from ``scan_in[1]`` to the intake flop
``u_intake.g_slot[1].head_item[67]`` has +32.4 ps against the reference
arrival of 169.6 ps, so a change at the pin edge would miss it by about 137
ps. The scan
pattern test also dropped ``scan_en`` at 3.2 ns, 0.2 ns after the
``scan_clk3`` pin, before that reference arrival at SS. Beside this, the
integration notes still gave figures of the builds of releases 1.0 and 1.2.

We read the reference arrivals of release 1.3 from the headers of the
hand-off constraints, rebuilt the figures of the integration notes on one
build of release 1.3, and moved the pattern test's ``scan_en`` fall into the
window that sign-off checked.

Build
-----

The build folder was empty at the start. ``make handoff`` at commit fbf5960
built both levels and the ECO to their final layouts and the hand-off views,
and ``make -j4 signoff`` at commit 6ffddb2 (run make-signoff-6ffddb2) then
synthesized and laid out the tile again, because the comment in its
constraints had changed. The final DEFs of all three have the md5 sums of
release 1.3's build (run make-signoff-e299032): tile
``69b63772d868ebacbdbcf8f88a37dcd9``, top
``a919b03e74031d6e966069e05fc119f0`` and ECO'd top
``f61105360f696ab2cb9fb317970dd4bd``. The comment changed no constraint.

Windows at the pins
-------------------

The hand-off constraints of the ECO'd top (``make handoff``) give these
reference arrivals in shift, in ps after the pin edge:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register
     - Early
     - Late
   * - ``scan_clk0``
     - SS
     - ``u_intake.g_slot[1].head_item[89]``
     - 300.5
     - 346.8
   * - ``scan_clk0``
     - FF
     - ``u_intake.g_slot[1].head_item[54]``
     - 169.6
     - 194.2
   * - ``scan_clk3``
     - SS
     - ``u_ret_intake.g_slot[1].head_packet[30]``
     - 296.4
     - 342.5
   * - ``scan_clk3``
     - FF
     - ``u_ret_intake.g_slot[0].head_packet[64]``
     - 164.2
     - 188.7

A window at the pins opens at the latest early arrival over both corners
and closes one budget after the earliest late arrival:

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Before (pins)
     - Window checked by sign-off (pins)
   * - ``scan_in``, after ``scan_clk0``
     - 1.6 ns
     - 0 to 1.6 ns
     - 0.31 to 1.79 ns
   * - ``scan_en``, after ``scan_clk3``
     - 0.3 ns
     - from 0 ns
     - 0.30 to 0.48 ns

The same constraints written for the base top name other registers for
``scan_clk0`` (300.4 and 346.7 ps at SS, 169.3 and 194.4 ps at FF) and the
same for ``scan_clk3``, which give the same windows. The chain description
script types in the ECO'd top's arrivals and writes both descriptions from
them. The pattern test now drops ``scan_en`` at 3.4 ns and changes the
functional inputs at 3.5 ns, since the east inputs share ``scan_en``'s
reference register in shift.

Results
-------

``make -j4 signoff`` (make-signoff-6ffddb2) on that build, in about 4 h
with the failing cases below running beside it:

- ``hsr_tile`` SIGNOFF PASS (29 checks), ``hsr_top`` SIGNOFF PASS (31),
  ``hsr_top-prebin`` SIGNOFF PASS (32, the frozen check included), with the
  committed chain descriptions equal to the built ones. Every power run,
  the IR sum and every own script passed.
- Scan patterns with ``scan_en`` falling at 3.4 ns: tile 81,568, top
  727,232 and ECO'd top 727,248 unloaded bits compared, 0 mismatches.
- The three failing cases of ``make test-scan-patterns``, each run by its
  script on copies of the build's netlists and chain files: the flipped
  expected bit gave exactly 1 mismatch, the bypassed lockup latch of
  ``u_tile1`` chain 2 gave most mismatches in chain 2 (20,874), and a
  capture at 3.8 ns failed in columns 2 and 3 only (65,901 and 68,614
  bits). Each failed as it must.

``make clock-insertion`` now times the ECO'd top. Its tables equal the base
top's but for the spare flop on column 0 (4,671 against 4,670 registers on
``clk``, 990 against 989 on ``scan_clk0``) and the reset assertion (585.9
against 585.1 ps at SS). Run on the first build and again on this one, it
gave the same tables. ``make handoff`` on this build (run handoff-6ffddb2,
at commit b1fa3f4, where only documents differ) passed its SDC check in 14
of 14 cases.

Figures the integration notes took from this build, with the older ones
they replace:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (build)
     - Release 1.3
   * - Readies low after ``rst_n`` falls, SS and FF
     - 484.2 and 258.6 ps in the text (1.0), 585.1 and 294.2 in the tables (1.2)
     - 585.9 and 294.6 ps
   * - Reference arrival of ``clk``, SS and FF
     - 363.5 and 209.2 ps, means (1.0)
     - 355.1 to 409.9 and 198.1 to 227.8 ps, early to late
   * - Chain ends outside shift
     - 88.9 ps (1.0)
     - 83.3 ps
   * - Capture window at SS: gap at the OR gates, margin at 5.2 ns
     - 44.3 and 87 ps (1.0)
     - 41.7 and 84.4 ps
   * - ``clk`` and ``scan_en`` pin capacitance
     - 13.3 and 12.8 fF (1.0)
     - 12.5 and 9.5 fF
   * - Block power in the workload
     - 44.17 mW (1.2)
     - 44.18 mW
   * - IR sum at 1.25 times, workload
     - 1.762% (1.2)
     - 1.763%

The pin positions of the rasterizer, return and survivor slots were also
those of release 1.0's build and now come from the ECO'd top's DEF.

What was not run
----------------

- No simulation with cell delays: the pattern test cannot show a hold miss
  at the pins, so the windows rest on sign-off's timing of the shift mode.
