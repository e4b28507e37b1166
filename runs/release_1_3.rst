Release 1.3: spare cells and the first metal-only ECO
=====================================================

Release 1.3 gives both levels spare cells and uses them once, at the top,
for the metal-only ECO ``prebin``: a quad that issues after a reset and
before the first bin start has issued is outside the bin (the specification,
section Quads before the first bin start). The RTL of the base is release
1.2's. Figures below come from run make-signoff-e299032 (``make signoff`` with
``--record`` from a fresh clone of commit e299032 with an empty build
folder) unless another run is named.

Spares
------

Stage ``8_spares`` (``flow/spares.tcl``) runs on the ECO stage's database:
it locks every cell, creates the modules at their grid points, legalizes
them into the nearest free sites, routes only their tie nets, and sets the
spares FIRM and ``dont_touch``. Each module holds 14 cells (the
specification, section Spare cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Modules
     - Spare cells
     - Placed cells with spares
     - Nets the router rerouted to clear its first-pass violations
   * - ``hsr_tile``
     - 16 (4 x 4, about 19.2 um pitch)
     - 224
     - 23,653 (release 1.2: 23,429)
     - 40 (57 violations in the first pass, 0 at the end)
   * - ``hsr_top``
     - 24 (10 in each end, 1 in each spine column)
     - 336
     - 19,036 of its own (release 1.2: 18,700; at most 20,000)
     - 21 (45 violations in the first pass, 0 at the end)

The DEFs of the ECO stage, before the spares, have the md5 sums of release
1.2's at both levels (tile ``7f32013af2b9a14d836349ddb80a3f4c``, top
``3632c4973e5a5a542bcf5716fc02b689``, the same in the build of
make-signoff-785efa3), so every stage up to the ECO stage, power recovery
included, is release 1.2's (finding S1). The spare flops stand outside the
scan stitch, which ran before them (finding S4): the chain descriptions
list them as tied, and the flushes of both levels passed.

The floorplan check holds the count (16 and 24 modules), the 14 masters of
each module, every input, clock, scan enable and scan input on its module's
tie net, and FIRM placement. Its three new failing cases (a missing spare
XOR, a NAND2 input moved off its tie net, a spare flop left PLACED) each
failed it, with the 18 older cases, in a run of
``tests/checks/floorplan_faults.sh`` on the build of trial-p13: 21 faults
found, 0 missed. That run also showed the SLVT case had stopped working
with spares in (the fault script tried to swap a ``dont_touch`` spare), and
the script now leaves spares alone.

The ECO
-------

``eco/prebin/metal_eco.tcl`` runs on the base's final top database. It
finds the issue logic of the two in-bin bits by query (the loads of the
head's in-bin flops at 59.2, 93.8 um), takes the nearest free spares of
each master, connects them, stitches the flop into a chain, and routes only
the changed nets, with guides on M4 and below.

.. list-table:: Spares used (all of module ``spare_20``, middle of column 0's spine)
   :header-rows: 1

   * - Cell
     - Role
     - Distance to its loads
   * - ``spare_20_flop`` (SDFHx1)
     - ``origin_valid``; QN feeds the gates
     - 6.3 um
   * - ``spare_20_oai`` (OAI21x1), ``spare_20_inv1`` (INVx1)
     - next state: set at the bin start's issue edge, cleared by reset
     - 1.4 and 1.7 um
   * - ``spare_20_or`` (OR2x2)
     - slot 0's in-bin bit qualified by the flag (active low)
     - 5.4 um
   * - ``spare_20_nor1`` (NOR2x1), ``spare_20_inv0`` (INVx1)
     - slot 1's in-bin bit qualified by the flag
     - 5.0 and 4.2 um

Nets changed: 14 (``clknet_leaf_14__3063_``, the column-0 leaf that now
clocks the flop; ``eco_bin_started_next_n``, ``eco_in_bin_1``,
``eco_in_bin_n_0``, ``eco_in_bin_n_1``, ``eco_origin_valid_n``,
``eco_origin_valid_next``; the existing nets ``net30277``, ``net34183``,
``net34948`` (reset), ``net35002`` (scan enable), ``net35312``,
``net35713`` (the bin start's next state); and ``spare_20_low``, which lost
six of its loads). Cells added, removed, moved or resized: none.

The flop is stitched by metal into top chain 13 in column 0, between
``u_ret_xbar0.g_row[0].depth[66]`` and ``u_quad_xbar0.g_row[1].depth[66]``,
with 0.5 um of extra wire: chain 13 had 291 top flops against the longest's
292, and now has 2,840 flops. Its scan enable is on the nearest ``scan_en``
net and its clock on the ungated column-0 leaf (finding S5). ``make
chains`` wrote ``doc/scan_chains_top_prebin.rst`` from the ECO database, and
the flush, the pattern test and the four-state reset check ran on the ECO
netlist.

Layers. The sign-off ``frozen`` check of ``hsr_top-prebin`` compares the
ECO's DEF with the base's final DEF and keeps the base layers, ports, pins,
pin order, outline, placement and clock tree, with one exception (the spare
flop joining the column-0 tree, with its reason in the configuration), and
the layers V6, M7, V7, M8, V8, M9, V9 and Pad: 16 of 16 items passed. The ECO
changed M1 to M6 and V1 to V5, eleven masks; the base layers are unchanged.
The guides stopped at M4, but the router still used M5 and M6 to reach some
pins of the long existing nets.

Worst paths through the changed pins (``make eco-paths``, on the final
databases of the base and the variant, ``func`` mode, slack in ps):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup SS, base
     - Setup SS, ECO
     - Hold FF, base
     - Hold FF, ECO
   * - ``u_intake._1037_/A`` (slot 1's issue)
     - +131.5
     - +86.5
     - +106.0
     - +108.6
   * - ``u_intake._1037_/B`` (slot 0's issue)
     - +139.1
     - +103.8
     - +98.2
     - +106.1
   * - ``_8367_/A`` (split test)
     - +145.5
     - +116.2
     - +91.6
     - +92.0
   * - ``_8366_/A1`` (split test)
     - +189.1
     - +148.2
     - +105.2
     - +99.7
   * - ``spare_20_flop/D``
     - tied
     - +261.7
     - tied
     - +30.5
   * - ``spare_20_flop/SI``
     - tied
     - +587.6
     - tied
     - +38.5
   * - ``spare_20_flop/QN`` (setup to an intake head flop, hold to the
       next flop's SI)
     - tied
     - +142.6
     - tied
     - +17.8

Hold at FF on the new flop's inputs is met without hold buffers. The
rasterizer-port path to the queue's in-bin bit, which binds the top, is
untouched (finding S2).

Sign-off
--------

The verdicts, the slack by mode and corner of the three configurations and
the power are in the release notes, section Release 1.3, taken from the
sign-off reports of make-signoff-e299032 by ``make slack-tables``.

Power recovery: all of its changes or none
------------------------------------------

The tile's ECO stage recovers power in one pass of the repair tool: it
changes every cell whose paths keep the margin, then a finishing step
repairs what the changes cost, and at the end it compares the design with
its start. If the pass saved no area, or the worst slack ended below its
start, or endpoints that met the margin no longer do, it takes the whole
pass back (the message is quoted in ``tools/README.rst``, Log excerpts).
One endpoint that ends worse undoes every change. In this build (and in
release 1.2's) the pass at a 25 ps margin started at a worst slack of
+15.8 ps with 341 endpoints under the margin, resized or swapped 5,898
cells for 3.0% less area, reached +22.1 ps with 26 endpoints under the
margin before its finishing step, and ended at +20.4 ps with none: kept.
In the release 1.2 trials on the same routed tile the pass at 15 ps ended
at +13.3 ps, under its +15.8 ps start; at 20 ps it ended at +16.5 ps but
with 46 endpoints under the margin (-56.4 ps in all); at 30 ps at +15.3 ps
with -2,094.5 ps under the margin. Each was taken back whole. The outcome
is therefore not monotonic in the margin: it turns on whether the finishing
step restores every endpoint, which a small change upstream can tip. Those
trial logs were not kept; the figures are the ones read from them in
release 1.2's work. A fix is to recover in smaller passes (by region or by
cell group), so that a pass taken back loses only its share; it changes
the tile's layout and waits for its next rebuild (release notes, open
items).

What was run
------------

The runs are listed in the release notes, section Release 1.3, What was
run. The figures of this record were first read on trial-p13, a build from
an empty folder of the flow of commit 75d4606 with an earlier version of
the ECO's bench, whose whole runs gave SIGNOFF PASS on both levels and, on
the variant, 31 checks passed and a record check that failed for want of a
recorded row; make-signoff-e299032 repeats them.
