Hand-off views
==============

``make handoff`` gathers what an integrator needs to place and time the
reconciler into ``$(BUILD)/handoff``, taken from the final databases of the
tile and the top. From release 1.3 the top is the ECO'd one (metal-only ECO
``prebin``, built by ``make eco-gds`` on the base's final top), with the base
tile: its netlist, GDS, SPEF, views and SDC come from
``$(BUILD)/eco/prebin``, and its chain file and chain description from the
ECO database, which has one more scan flop in chain 13. The folder holds one subfolder for each level and a
manifest, ``MANIFEST.json``, that names every file with its level, view,
corner or mode and md5 sum, together with the commit that was checked out
and whether the tree differed from it.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
     - Corners or modes
   * - ``lef``
     - LEF abstract of the level
     -
   * - ``lib``
     - Liberty timing model
     - SS, TT, FF
   * - ``gds``
     - GDS, at the top merged with the eight tiles
     -
   * - ``verilog``
     - final netlist with its scan cells, and at the top the tile's netlist
       beside it, since the top instantiates ``hsr_tile`` as a cell
     -
   * - ``spef``
     - parasitics of the routed level
     - SS, TT, FF
   * - ``sdc``
     - constraints
     - func at SS, TT and FF, shift and capture at SS and FF
   * - ``scan``
     - chain description and chain file
     -

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction under each corner's name.

Constraints
-----------

The project's constraints count every port budget from the clock arrival at
a reference register of the layout, the one nearest the mean arrival, and
need the layout and the sign-off scripts to do so. The hand-off SDC is the
same constraints written out of a timing session of the final netlist and
SPEF, with the reference arrival folded into each delay as a plain number.
An output delay also holds the clock reconvergence pessimism that its
paths share with the reference register, because the plain delay has no
clock path left to share. Where registers with different shared paths feed
one port (the reset synchronizer and the return intake's ready register at
``ret0_ready`` and ``ret1_ready``), one number cannot give each its own
credit, so the number is the one that keeps the port's worst slack as the
project's constraints give it. Other paths to that port may then read a
little better or worse than in the project's constraints, never the port's
worst.

The arrival differs by corner. For example, the tile's ``clk`` reaches its
reference register between 196.4 and 235.7 ps at SS and between 108.7 and
128.9 ps at FF in release 1.3 (run handoff-6ffddb2). We therefore write one
file for each mode and corner, and each file names its reference register
and arrival in its header. Times are in ps and capacitances in fF.

Every file is read back on its own in a fresh session of its corner, on
the handed-off netlist and SPEF (the top with the tile's Liberty view of
that corner). Its worst setup and hold slack, overall and through each port,
must equal those under the project's constraints within 0.5 ps, or
``make handoff`` fails. The comparison is written to ``sdc_check.txt``.
The per-port figures are needed because a budget changed on one port
seldom moves the worst slack of the level.

``make handoff-test`` passes only when the check fails on four bad inputs:
the tile's func SDC at SS with the setup input delay of ``quad_valid``
raised by 5 ps, the same file with a port the tile does not have, the file
cut off in the middle of a line, and a missing file.

Chain files
-----------

``scan/LEVEL_chains.json`` lists each chain from ``scan_in`` to
``scan_out``, traced in the final database. A chain has its ports, its
length in scan flops, its number of lockup latches, whether a flushed
pattern comes out inverted, and its cells in shift order. Each cell has
these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``position``
     - place in the chain, 1 next to ``scan_in``
   * - ``kind``
     - ``scan flop`` or ``lockup latch``
   * - ``cell``
     - instance name, inside the tile for a cell of a tile
   * - ``clock``
     - shift clock, ``clk`` in the tile and ``scan_clk0`` to ``scan_clk3``
       by column at the top
   * - ``tile``, ``tile_chain``
     - at the top, the tile instance that holds the cell and that tile's
       chain
