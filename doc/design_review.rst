Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it step by step, recomputed its budgets and reported only faults they could
show, each with its failing case (R1 to R11). A second reading of the plan
found S1 to S5, and writing the specification found S6 to S9. P1 came from the
first synthesis and changed the architecture, so it is listed with its
failing case like the others. Sections named below are those of the
specification unless the interface specification is named. The last column
names the testbench runs, models, sign-off checks, make targets and run
records that cover each finding as the design stands.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A quad under LEQUAL makes a sample CONTESTED [0.40, 0.50], the
       function becomes LESS, and the quad's return of 0.50 is settled by
       LESS (0.50 < 0.50 fails), so a fragment that wins its tie gets no
       survivor. GREATER after LESS likewise raises a resolved depth.
     - high
     - Each tile keeps the tag of the first quad under a new function, and
       older returns settle undirected (interface specification, section
       Function-change tag).
     - ``test=funcchange``, Murphi message model (``make model``)
   * - R2
     - A quad held one cycle by a crossbar conflict meets its own return at
       the sample. The return goes first, finds no PENDING, and the quad is
       lost. The tag extension also reads an N without that quad.
     - high
     - Return path one register longer (T0b). The input queues can hold a
       quad 14 edges, so rule 1 now puts a return 20 edges after its quad,
       and N is kept at the top (section Ordering).
     - ``test=conflict``, Murphi pipeline model (``make model``)
   * - R3
     - An AMBIGUOUS sample is refined by a tag match with a primitive 1,024
       tags old, and the return's depth for a lane its quad did not cover
       lowers zmax below the visible depth, so a later visible quad is
       killed.
     - high
     - A return does not change AMBIGUOUS. It survives when its depth lies in
       the interval.
     - ``test=wrap``, Murphi message model (``make model``)
   * - R4
     - Eight-bit quad coordinates reach only 512 pixels, so a quad at
       x = 1000 aliases into the bin or is dropped.
     - high
     - x and y are the low eight bits, the bin origin is full width, and the
       offset is taken modulo 256.
     - ``test=origin``
   * - R5
     - An accepted return waits for a result credit while the survivor slots
       are blocked. A later bin start's clear reaches the tile first and the
       return finds a cleared sample. A long wait also breaks the 511 window.
     - high
     - The return ready is registered and needs free result places in every
       tile, so an accepted return waits only for a split. Places are now
       four (S4) and the clear waits ``CLEAR_WAIT`` (S1).
     - ``test=backpressure``, Murphi pipeline model (``make model``)
   * - R6
     - ``scan_en`` at 40% of 4 ns after ``scan_clk0`` is captured by
       ``scan_clk1`` 1 ns later, with about -0.85 ns of setup in shift at
       the top.
     - high
     - Shift budget of 0.3 ns for ``scan_en``, the rest for its tree. S3
       moves its reference to ``scan_clk3``.
     - sign-off ``slack``, top, shift mode
   * - R7
     - Five or six 24-bit compares per sample put 64 samples at 29,000 to
       43,500 cells and the tile at 84 to 97 um, against 27,000 cells and
       80 um.
     - critical
     - The region (48 to 64 samples) is chosen after the first synthesis to
       come nearest 27,000 cells, and the outline, die and distances are
       derived again from the measured area (section Floorplan). With the
       shared bank of P1 the tile came to 18,077 cells at 64 samples and a
       77.76 um outline.
     - run records First synthesis and the region (cells per unit) and First
       placement of both levels, ``make check-floorplan``
   * - R8
     - At 2.1 to 2.5 W/mm2, with one bump per rail per 5,000 um2, point feeds
       give 3 to 8% of drop at the top against a 1.6% share.
     - critical
     - Split of 0.5% in the tile and 1.9% at the top, per-sample clock
       gates, gated stage registers, an M8 and M9 mesh of 1.6 um straps
       every 8 um, bumps fed over their pad areas (section Power grid and IR
       drop).
     - sign-off ``ir`` at both levels in func and shift, ``make
       check-ir-sum`` for the sum of the two levels
   * - R9
     - A ready that depends on the data of its cycle has 888.9 - 27 - 445 -
       445 < 0 ps on the return link, and about 150 ps on the rasterizer
       link.
     - high
     - Each port ready comes from a register, gated only by the internal
       reset. A quad's mapping goes into the queue register with the quad
       and reaches no ready, and credits and conflicts sit after the port
       register.
     - sign-off ``slack``, top, func mode
   * - R10
     - Top registers on the column OR output run a whole tile tree early,
       with about 300 ps of skew into T0 and about 17,000 hold buffers at
       the fast corner.
     - high
     - The top's registers are balanced to the tiles' internal latency from
       the tile timing model. Tile insertion is aimed at 250 ps.
     - sign-off ``clocks``, top, ``make check-clocks`` (insertion and skew
       over the hierarchy), ``make check-flat-timing`` (hold at the fast
       corner across the tile boundary)
   * - R11
     - ``surv_ready`` reaching the queue pop of column 0 in one cycle leaves
       -38 to +23 ps over 360 to 390 um.
     - medium
     - Credits on the result path. ``surv*_ready`` only pops the survivor
       slot queues.
     - sign-off ``slack``, top, func mode, and ``test=backpressure``
   * - S1
     - A registered ready admits a second return pair before the first
       pair's split lowers it. When both split, a return accepted one edge
       before a bin start issues three edges after acceptance and settles at
       the sixth edge after the bin start, while a clear held one extra cycle
       arrives at the fifth.
     - high
     - Input queues with a stated issue timing, ``CLEAR_WAIT`` = 4 where 3
       is needed, and rule 1 (section Ordering).
     - Murphi pipeline model (``make model``), ``test=backpressure``
   * - S2
     - A return lagging the full 511 tags reads N in its tile cycles after
       its acceptance. Quads accepted after the return have moved N on, and
       the return is extended 512 too low and settles the wrong primitive.
     - high
     - Extension at the top against N of issued quads, read through two
       registers, so N holds only quads accepted before the return. This is
       exact under rules 1 and 2.
     - ``test=wrap`` at a lag of 511 with both rasterizer slots busy, Murphi
       pipeline model (``make model``)
   * - S3
     - Timed from ``scan_clk0``, ``scan_en`` may change 0.3 ns after
       column 0's edge in the last shift cycle, so columns 1 to 3 capture
       functional data instead of shifting.
     - high
     - ``scan_en`` changes only after a ``scan_clk3`` edge and is
       constrained from ``scan_clk3`` with 0.3 ns. The rule is part of the
       chain description.
     - sign-off ``slack``, top, shift mode. The scan flushes hold
       ``scan_en`` high throughout, so they do not exercise the rule.
   * - S4
     - With room for two results and a registered return ready, both slots
       can bring a return for one tile at each of two edges before the ready
       falls, and the tile's result queue overflows.
     - high
     - The ready needs four free places in every tile and four free order
       queue entries, counting returns still in the input queue.
     - Murphi pipeline model (``make model``), ``test=backpressure``
   * - S5
     - The spread workload keeps each tile a quarter busy, so IR is not
       checked at a tile's worst power.
     - high
     - A hot-column run, whose activity is used for IR beside the spread
       workload.
     - ``test=hotcolumn``, the hot-column sign-off runs of both levels
       (``signoff/hsr_tile-hotcolumn.toml``, ``signoff/hsr_top-hotcolumn.toml``),
       ``make check-ir-sum``
   * - S6
     - A state packet falls between two quads of primitive 40. The first,
       under LEQUAL, makes a sample CONTESTED, and the second reaches the
       same tile under LESS, so C = 40. The first quad's return is not older
       than C and is settled under LESS, as in R1.
     - medium
     - Rule 6 of the interface specification: state packets come only
       between primitives, as a draw stream sends them.
     - Sender rule kept, and checked again on what was accepted, by every
       testbench run
   * - S7
     - Tile 0 holds CONTESTED(100) under LEQUAL. A return pair for tile 0
       at edge r delays the return of 100 to r + 2. A state packet (LESS) at
       r and a quad of primitive 612 for tile 0 at r + 1 also issue by
       r + 2, which rules 2 and 4 allow, so C = 612 is 512 ahead and the
       return settles under LESS.
     - high
     - Rule 2 now spans the two edges after a return's acceptance, so C
       is at most 511 ahead of any return it is compared with.
     - ``test=wrap`` (lag of 511 with both slots busy), Murphi pipeline
       model (``make model``)
   * - S8
     - Rule 5 allows a quad with no return. Primitive 5 leaves a sample
       PENDING(5) and sends no return. 1,024 primitives later, tag 5 returns
       for a quad that does not cover that lane, its depth there settles
       PENDING(5) to a wrong value, and a later visible quad is killed.
     - high
     - Rule 5 now asks for exactly one return for each quad accepted in
       the bin. A return has no room for a coverage mask, so the block
       cannot guard against it.
     - Every testbench run sends one return for each quad
   * - S9
     - The merge restarts the sequence number when the bin number changes.
       After 256 empty bins two returns carry the same bin number, and the
       second continues the old sequence instead of starting at 0.
     - low
     - Each order queue entry carries a first-of-bin flag, set on the first
       return to issue after a bin start's pulse reaches the return side
       (section Return side).
     - Planned: a case in ``test=origin`` with 256 empty bins between two
       returns
   * - P1
     - The plan gives every sample its own compare and update. The first
       synthesis of a 64-sample array came to 48,058 cells (723 a sample)
       with 1 ps of loop slack, and 35,345 at 48 samples, so no allowed
       region comes near 27,000 cells per tile.
     - critical
     - Each bank reads its quad and return samples through one-hot read
       ports and runs one compare and update. The same array came to 18,665
       cells and met the loop at 780 ps. The read multiplexer enters the
       loop, and the one-hot select from the T1 register keeps the decode
       out of it.
     - run records First synthesis and the region and First placement of
       both levels (the loop is the tile's worst placed path, +53.6 ps),
       every testbench run

The reviewers also checked and found sound the throughput of two quads and
two returns per cycle, the survivor latency (edge 10 against 11), the chain
crossings from phase c to c + 1 at the tile lockup latches, the ``scan_in``
and ``scan_out`` shift budgets, the tile pin count (about 275 pins in about
26 um of edge), the spine tracks (about 700 wires against about 1,370), the
sample loop (about 675 ps) and the crossbar stage (about 670 ps). A missing
lockup latch on a crossing from phase c to c + 1 still passes timing, so only
the flush of the sixteen chains with staggered clocks catches it. That flush
is ``make scan-flush-top``, and ``make check-floorplan`` also looks for a
latch at every crossing of the placed design.

Second review
-------------

The architecture changes made since the first review were reviewed again by
reading, with only the requirements and the specification and interface
specification as built: the shared compare and update per bank (P1), the
registered return ready with its result places and order queue entries, the
screen mapping at acceptance, the pulse-counted bin number, tag extension at
the top, the input queues and pair splits, ``CLEAR_WAIT`` and the return gap,
the function-change tag, and ``scan_en`` changing only after ``scan_clk3``.
No fault could be shown with a failing case. The cases worked and found to
hold include every depth function's kill, accept and update from each state,
a quad and a return on one sample at one edge, a split-held return against a
quad three edges later, the worst quad wait of 14 edges behind two bin-start
pairs, a return accepted one edge before a bin start, place and credit counts
under survivor back-pressure, a mid-traffic reset of the shortest length, and
the lockup latches across load, capture and unload. The sample loop and the
spine paths were not timed again by that reading. Q2 came from reading the
power runs of the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - The chain description does not say when the capture pulse may come. A
       ``clk`` pulse that rises before ``scan_clk3`` has fallen, 2 ns after
       its last shift edge, makes no edge at the clock OR gates of columns 2
       and 3, which then miss the capture.
     - medium (documentation; the design is right)
     - The top's chain description and the integration notes give the
       capture window: ``clk`` may rise from 5.2 ns after the ``scan_clk0``
       edge of the last load cycle, so that the column clocks stay low for
       their minimum pulse width after ``scan_clk3`` falls at 5 ns.
     - ``doc/scan_chains_top.rst`` (section Capture, written by
       ``make chains``) and the integration notes. ``make scan-patterns-top``
       captures half of its patterns at 5.2 ns, and its failing case
       ``tests/cases/scan_patterns/early_capture.sh`` shows columns 2 and 3
       missing a capture at 3.8 ns. The simulation has no cell delays, so the
       window's timing rests on sign-off's shift and capture modes.
   * - Q2
     - The shift power run opened its window 12 edges after reset and
       shifted 120 cycles, so in a 637-cell tile chain only the first 120
       places held random data and the rest shifted the reset state out.
       The shift IR figures did not rest on the activity of a real load.
     - high
     - Neither level's power run can fill every chain with random data. At
       the tile the RTL top ties the tile's scan inputs low, at the top the
       tiles are simulated as RTL whose scan outputs are tied low, and the
       testbench may not reach inside the design. A fill of 2,848 cycles at
       the top reached only the top's registers of column 0. Every scan flop
       inverts on its scan path, so the reset state, one value along each
       chain, toggles more flops per shift cycle (84.6% in the tile, 52.8% at
       the top) than the data that 300 quad pairs leave behind (52.5% and
       37.6%) or than random data (about half). The shift runs therefore
       shift the reset state and give the bound on shift power, and the
       window after traffic is kept as a second, named figure.
     - sign-off ``power`` and ``ir`` of ``hsr_tile-shift`` and
       ``hsr_top-shift`` (the bound) and of ``hsr_tile-shifttraffic`` and
       ``hsr_top-shifttraffic``, ``make shift-toggles`` and
       ``make check-ir-sum``; run record Release 1.0.1

Review of the 1.2 GHz grade
---------------------------

Before the faster grade was built, its plan was reviewed with the
requirements, the documents and the run records of release 1.0. The
reviewer recomputed the budgets at a core period of 833.3 ps. The tile's
port budgets at the spine's 40% share, ``scan_en`` in shift, IR drop at
the higher power, the SLVT share, insertion and skew, the skew at port
registers, the 11-cycle latency and the capture window were found to hold.
The slack of the spine crossings and hold at FF after low-Vt swaps could not
be settled from the records, and are covered by the grade's own sign-off and
flat timing.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The rasterizer input to the intake queue keeps 833.3 - 356 - 27 =
       450.3 ps inside the block, against the 480.6 ps that its path takes
       in release 1.0: -30.3 ps in sign-off, -41.5 ps in flat timing and
       about -44 ps by the flow's own timer. The 356 ps budget is fixed,
       and moving the screen mapping off the pin path would cost a spine
       crossing in one cycle or a quad cycle.
     - high
     - Named as a binding case with a margin for the flow's timer, which
       reads 7 to 14 ps tighter than sign-off. Every stage times the grade's
       period, and the ECO stage may swap the cone's cells and scan flops to
       SLVT. No architecture change was needed.
     - Start figures and grade runs in the run record Speed grade 1.2 GHz;
       sign-off ``slack`` of ``hsr_top`` and ``make check-flat-timing`` at
       833.3 ps.
   * - G2
     - The tile's sample loop (quad select to a sample's maximum depth),
       which must stay one cycle, falls from +55.5 ps to about -0.1 ps in
       sign-off and -7 ps by the flow's timer.
     - medium
     - An ECO target with margin, with Vt swaps of the loop's flops and
       cells allowed.
     - Start figures and grade runs in the run record Speed grade 1.2 GHz;
       sign-off ``slack`` of ``hsr_tile`` at 833.3 ps.
   * - G3
     - The record check holds the main figures within 2% of
       ``runs/signoff.csv``, which records a period of 0.8889 ns and the
       release 1.0 power. At 833.3 ps the period moves 6.25% and the power
       about 6.7%, so a clean ``make signoff`` fails its record check
       unless the record is renewed first.
     - medium
     - Whole runs with ``--record`` on the closed build come before the
       clean ``make signoff``.
     - The commit that renews ``runs/signoff.csv``, then the clean
       rebuild.

Review of the release 1.3 plan: spare cells and the first metal-only ECO
-------------------------------------------------------------------------

The plan for spare cells and the first metal-only ECO was reviewed with the
requirements, the plan's release 1.3 section and the documents, run records,
intake RTL, flow and sign-off configurations of release 1.2, by working
cases through the change on paper. Not read in that review: most of the
integration notes, the release notes, the floorplan, grid, abstract and
hand-off scripts, and the variant configurations. The cases that held were
pairs {bin start, quad}, {quad, bin start}, {state, quad} and two quads for
one tile before the first bin start; the newest tag N counting quads outside
the bin at issue; rules 1 and 2 and tag extension, untouched because such
quads need no return; bin and sequence numbering; a reset in mid-traffic;
the function-change tag; the top's own cell count and area; the tile's spare
area; IR drop; tied pins as constants in timing; hold at FF on the spare
flop's data input; and the frozen check's keep list for a metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Spares put in after global placement would make every later stage
       run on a new placement. The tile's workload power meets its goal by
       21 uW (4.139 against 4.16 mW) only through power recovery, which has
       kept all of its changes or none; without it the tile drew 4.218 mW.
       Hold at FF (+6.6 ps tile, +1.6 ps top) would reopen too.
     - high
     - Spares go in after the ECO stage and before fill, into free sites
       nearest their grid points, with every other cell locked and only their
       tie nets routed (stage ``8_spares``). Recovery's all-or-none outcome is
       explained from the router's messages in the run record Release 1.3.
     - Sign-off ``power`` and ``slack`` of ``hsr_tile`` and ``hsr_top`` of
       the 1.3 base; the DEFs of the ECO stage compared by md5 with release
       1.2's (run record Release 1.3).
   * - S2
     - Gating the in-bin bit at acceptance puts an AND2 (21.6 ps at SS
       unloaded, 36.6 ps into the two queue flops, before derate and the
       detour to a spare) on the top's binding path, ``rast0_data[110]`` to
       the queue's in-bin bit.
     - high
     - The gate sits on the issue side: each slot's issue valid and the
       one-tile split test read the stored in-bin bit qualified by the flag.
     - Sign-off ``slack`` of ``hsr_top-prebin``, ``make
       check-flat-timing-eco``, and the worst paths through the changed
       pins before and after (``eco/prebin/paths.tcl``, run record Release
       1.3).
   * - S3
     - With the flag set at a bin start's acceptance and the gate on the
       issue side, {state, quad (1, 1)} accepted after reset and then a bin
       start accepted issues the quad after the flag is set: mapped against
       the reset origin, it reaches tile 0 at index 5. An RTL patch on the
       acceptance side and an ECO on the issue side would also fail
       equivalence register by register.
     - medium
     - The flag is set at the edge where the first bin start issues. The
       RTL patch puts the gate exactly where the ECO does.
     - Bench run ``+test=reset`` of the ECO's bench, whose ``statebin``
       group (rounds sb1 and sb2) plays the case and fails on the base RTL
       (``make eco-bench-base``); sign-off ``equiv`` of
       ``hsr_top-prebin`` (the ECO netlist against the patched RTL).
   * - S4
     - The scan stitch takes every cell of the scan master after global
       placement. Spare flops placed before it would join the chains with
       clock and scan enable tied: the tile's chains would stop shifting and
       the top's stitch would stop at a flop with no column clock.
     - medium
     - Spares go in after the stitch (with S1, after the ECO stage); the
       chain descriptions list the tied spare flops apart.
     - ``make scan-flush-tile``, ``make scan-flush-top`` and ``make
       check-floorplan`` (chain balance) on the 1.3 base.
   * - S5
     - An unstitched flag flop stays unknown in the pattern test's reference
       run, and a pattern that loads a held in-bin quad into the head then
       expects an unknown crossbar valid (about one pattern in eight).
     - medium
     - The used spare flop is stitched by metal into a column-0 segment of
       chain 13, which had one flop fewer than the longest, with its scan
       enable on ``scan_en`` and its clock on the column-0 tree; the chain
       file and description are written again from the ECO database.
     - ``make scan-flush-eco``, ``make scan-patterns-eco``, ``make
       reset-x-check-eco`` and ``make check-floorplan-eco`` on the ECO
       netlist and database; ``doc/scan_chains_top_prebin.rst``.
   * - O1
     - The interface and the integration notes said that the bin origin has
       no reset value, but the intake's RTL resets it to 0.
     - low
     - Both documents state the reset value 0 and withdraw rule 7 for the
       ECO'd design, saying which behaviour is the base's and which the
       ECO's.
     - The interface's Ordering section and the integration notes'
       release 1.3 section.
