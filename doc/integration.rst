Integration notes
=================

``hsr_top`` is a hardened block of 364.608 x 196.560 um in ASAP7. It takes
quads from the rasterizer on its west edge, and depth returns from the shaders
and survivors for the second dispatch on its east edge. Its clocks, reset and
scan enable enter on the south edge. Inside are eight copies of the hardened
tile ``hsr_tile`` in two rows of four, with the top's own logic in the spine
between the rows and in the two ends. The block comes with its routed netlist,
parasitics, LEF, Liberty views, GDS and constraints, and with those of the
tile, which ``make handoff`` gathers as the hand-off views describe. Supply
enters only through 32 bumps over the block.

Every figure below comes from one build of release 1.3, the base tile with
the ECO'd top: the build of commit 6ffddb2 (run make-signoff-6ffddb2), whose
final layouts have the md5 sums of the release build's (run
make-signoff-e299032). The tables of clock insertion are printed by ``make
clock-insertion``, which times the final netlists and parasitics of both
levels flat, one corner a session.

Ports
-----

Every transfer uses valid and ready at a rising edge of ``clk``, as the
interface specification gives in its opening section. Valid never waits for
ready. The survivors alternate between the two survivor slots, so the
consumer reads them alternately (section Timing of the paths). Pin positions
are in um from the south-west corner of the die.

.. list-table:: Ports and budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - ``func`` and ``capture`` (ps)
     - ``shift`` (ps)
   * - Rasterizer slot 0
     - ``rast0_valid``, ``rast0_data[127:0]`` in, ``rast0_ready`` out
     - west edge, M6, y 92.9 to 109.4
     - 356
     - 1,600 from ``scan_clk0``
   * - Rasterizer slot 1
     - ``rast1_valid``, ``rast1_data[127:0]`` in, ``rast1_ready`` out
     - west edge, M4, y 93.8 to 106.1
     - 356
     - 1,600 from ``scan_clk0``
   * - Return slot 0
     - ``ret0_valid``, ``ret0_data[111:0]`` in, ``ret0_ready`` out
     - east edge, M4, y 93.3 to 104.1
     - 445
     - 1,600 from ``scan_clk3``
   * - Return slot 1
     - ``ret1_valid``, ``ret1_data[111:0]`` in, ``ret1_ready`` out
     - east edge, M6, y 91.6 to 106.1
     - 445
     - 1,600 from ``scan_clk3``
   * - Survivor slot 0
     - ``surv0_ready`` in, ``surv0_valid``, ``surv0_data[47:0]`` out
     - east edge, M6, y 113.6 to 119.9
     - 400
     - 1,600 from ``scan_clk3``
   * - Survivor slot 1
     - ``surv1_ready`` in, ``surv1_valid``, ``surv1_data[47:0]`` out
     - east edge, M6, y 144.0 to 150.2
     - 400
     - 1,600 from ``scan_clk3``
   * - Scan chains
     - ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - ``scan_in`` on the west edge, ``scan_out`` on the east edge, M4 and
       M6, spread over the height
     - 83.3, a nominal budget, as the chains carry no data
     - 1,600, ``scan_in`` from ``scan_clk0`` and ``scan_out`` from
       ``scan_clk3``, so ``scan_in`` changes 0.31 to 1.79 ns after the
       ``scan_clk0`` pin edge
   * - Scan enable
     - ``scan_en`` in
     - south edge, M7, x 183.6
     - held at 0
     - 300 from ``scan_clk3``, so it changes 0.30 to 0.48 ns after the
       ``scan_clk3`` pin edge
   * - Reset
     - ``rst_n`` in, active low
     - south edge, M7, x 181.0
     - at most one core period (833.3) from the pin to the synchronizer, no hold check
     - as in ``func``
   * - Clocks
     - ``clk``, ``scan_clk0`` to ``scan_clk3`` in
     - south edge, M7, ``clk`` at x 182.3, ``scan_clk<c>`` under the middle
       of column c (x 59.2, 141.3, 223.4 and 305.4)
     -
     -

The two delay columns give the budget outside the block, the largest input or
output delay of the constraints. The smallest is 0 for every port, so an input
must hold until the clock edge reaches the block's registers. Each budget
counts from the clock arrival at a reference register near the mean of the
block's registers, the early arrival for hold and the late one for setup. The
hand-off constraints name that register and fold its arrival into every
delay, one file for each mode and corner (Hand-off views, section
Constraints). The arrivals are these:

.. list-table:: Reference arrivals (ps after the edge at the clock pin)
   :header-rows: 1

   * - Mode
     - Clock
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``func``, ``capture``
     - ``clk``
     - 355.1
     - 409.9
     - 198.1
     - 227.8
   * - ``shift``
     - ``scan_clk0``
     - 300.5
     - 346.8
     - 169.6
     - 194.2
   * - ``shift``
     - ``scan_clk3``
     - 296.4
     - 342.5
     - 164.2
     - 188.7

For example, a rasterizer flop whose clock is balanced to that register must
get ``rast0_data`` to the pin by 409.9 + 356 = 765.9 ps after the ``clk`` pin
edge at SS, and hold it until 355.1 ps after the edge. A neighbour whose clock
comes earlier or later than the block's registers moves its margin by the
difference. At the pins of a tester, which has no such clock, the shift
windows of section Scan follow from these arrivals over both corners.

The constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and load every
output with 5 fF. By the top's timing view at SS, the data and handshake
inputs present 0.4 to 4.8 fF, ``clk`` 12.5 fF, each ``scan_clk<c>`` 10.0 to
11.1 fF, ``scan_en`` 9.5 fF and ``rst_n`` 9.9 fF, and every output may
drive up to 92 fF.

Rules for the sender
--------------------

The block is exact only while the rasterizer and the shaders keep the rules
of the interface specification, section Rules for the sender. In short:

1. The return gap. A return is accepted at least 20 edges after the edge
   that accepted its quad.
2. The tag window. Every tag accepted on either rasterizer slot up to two
   edges after a return's acceptance is at most 511 ahead of that return's
   tag.
3. A bin start comes after the returns of its bin. It is accepted at a later
   edge than every return of the previous bin.
4. Tags are accepted in primitive order, each equal to the one before or at
   most 511 ahead of it. A primitive sends at most one quad for each quad
   position of a bin.
5. Exactly one return is sent for each quad accepted in the bin since the
   latest reset, and shaders never discard samples.
6. State packets come only between primitives.
7. Base design only: after every reset, a bin start is accepted before the
   first quad, at an earlier edge or in slot 0 of the first quad's pair. The
   bin origin resets to (0, 0), so in the base a quad before the first bin
   start is mapped against that origin and can reach a tile that no clear
   has written since the reset. The hand-off of release 1.3
   is the ECO'd design (metal-only ECO ``prebin``), which withdraws this
   rule: a quad that issues after a reset and before the first bin start
   has issued is outside the bin, is counted into N, reaches no tile and
   needs no return. State packets before the first bin start act as in the
   base.

Clocks
------

The block has one clock domain in functional mode. Each column has an OR
gate that combines ``clk`` with the column's shift clock, and its output
clocks the column's two tiles and the top's registers in that column.
``clk`` and the shift clocks are never active together.

.. list-table:: Clocks by mode
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_clk0`` to ``scan_clk3``
     - ``scan_en``
   * - ``func``
     - 1.2 GHz (833.3 ps)
     - low
     - low
   * - ``capture``
     - 1.2 GHz, one or more pulses
     - low
     - low
   * - ``shift``
     - low
     - 250 MHz (4 ns), 2 ns high, rising at 0, 1, 2 and 3 ns
     - high

Sign-off times every mode with 27 ps of setup and 8 ps of hold uncertainty and
5% derates for early and late paths. The tables below give the insertion delay
from each clock pin to the rising-edge registers, flat through the tile
netlists. Each register counts with the mean of its early and late arrival.
The rows "top" hold the top's own registers, and the rows "tiles" the
registers of the tile copies that the clock reaches, 5,098 in each. Clock
gates and the lockup latches are left out. Neighbours that launch into the
block or capture from it should balance their clock to the mean, about 381 ps
at SS and 214 ps at FF after the ``clk`` pin edge.

.. list-table:: Clock insertion delay at SS (ps)
   :header-rows: 1

   * - Mode
     - Clock pin
     - Registers
     - Count
     - Min
     - Mean
     - Max
   * - ``func``
     - ``clk``
     - top
     - 4,671
     - 371.8
     - 382.5
     - 397.8
   * - ``func``
     - ``clk``
     - tiles
     - 40,784
     - 365.1
     - 380.6
     - 399.0
   * - ``capture``
     - ``clk``
     - top
     - 4,671
     - 371.8
     - 382.5
     - 397.8
   * - ``capture``
     - ``clk``
     - tiles
     - 40,784
     - 365.1
     - 380.6
     - 399.0
   * - ``shift``
     - ``scan_clk0``
     - top
     - 990
     - 317.2
     - 323.6
     - 333.2
   * - ``shift``
     - ``scan_clk0``
     - tiles
     - 10,196
     - 310.4
     - 321.3
     - 336.4
   * - ``shift``
     - ``scan_clk1``
     - top
     - 478
     - 322.8
     - 328.0
     - 338.3
   * - ``shift``
     - ``scan_clk1``
     - tiles
     - 10,196
     - 310.9
     - 321.8
     - 336.8
   * - ``shift``
     - ``scan_clk2``
     - top
     - 478
     - 324.5
     - 331.8
     - 339.7
   * - ``shift``
     - ``scan_clk2``
     - tiles
     - 10,196
     - 315.0
     - 325.8
     - 340.9
   * - ``shift``
     - ``scan_clk3``
     - top
     - 2,725
     - 311.4
     - 319.4
     - 332.8
   * - ``shift``
     - ``scan_clk3``
     - tiles
     - 10,196
     - 309.1
     - 320.0
     - 335.0

Reset at SS: every ready and survivor valid is low 585.9 ps after ``rst_n``
falls, the last at ``rast1_ready``.

Column clock gates at SS: ``clk`` rises there 118.2 to 137.9 ps after its
pin, and ``scan_clk<c>`` falls there 65.8 to 76.5 ps after its own pin.

.. list-table:: Clock insertion delay at FF (ps)
   :header-rows: 1

   * - Mode
     - Clock pin
     - Registers
     - Count
     - Min
     - Mean
     - Max
   * - ``func``
     - ``clk``
     - top
     - 4,671
     - 205.9
     - 212.9
     - 224.1
   * - ``func``
     - ``clk``
     - tiles
     - 40,784
     - 205.7
     - 214.5
     - 224.1
   * - ``capture``
     - ``clk``
     - top
     - 4,671
     - 205.9
     - 212.9
     - 224.1
   * - ``capture``
     - ``clk``
     - tiles
     - 40,784
     - 205.7
     - 214.5
     - 224.1
   * - ``shift``
     - ``scan_clk0``
     - top
     - 990
     - 177.4
     - 181.9
     - 187.9
   * - ``shift``
     - ``scan_clk0``
     - tiles
     - 10,196
     - 173.5
     - 181.1
     - 190.1
   * - ``shift``
     - ``scan_clk1``
     - top
     - 478
     - 178.7
     - 182.5
     - 189.9
   * - ``shift``
     - ``scan_clk1``
     - tiles
     - 10,196
     - 173.4
     - 181.0
     - 189.9
   * - ``shift``
     - ``scan_clk2``
     - top
     - 478
     - 178.9
     - 183.6
     - 189.7
   * - ``shift``
     - ``scan_clk2``
     - tiles
     - 10,196
     - 175.6
     - 183.1
     - 192.1
   * - ``shift``
     - ``scan_clk3``
     - top
     - 2,725
     - 170.9
     - 176.5
     - 184.2
   * - ``shift``
     - ``scan_clk3``
     - tiles
     - 10,196
     - 172.5
     - 180.1
     - 189.0

Reset at FF: every ready and survivor valid is low 294.6 ps after ``rst_n``
falls, the last at ``rast0_ready``.

Column clock gates at FF: ``clk`` rises there 64.4 to 74.9 ps after its pin,
and ``scan_clk<c>`` falls there 35.3 to 41.2 ps after its own pin.

Column 0 holds the intake at the west end and the reset synchronizer, and
column 3 the return intake and the merge at the east end, which is why the
top has far more registers on ``scan_clk0`` and ``scan_clk3`` than on the
middle two.

Reset
-----

``rst_n`` is active low. Its fall sets the internal reset at once through
the two-flop synchronizer in column 0, without a clock edge, and every ready
and each ``surv*_valid`` is gated by that reset. The readies therefore fall
within 585.9 ps of ``rst_n`` at SS (294.6 ps at FF), as the tables above
give. Everything in flight is lost. The release is synchronized, and the
readies come back as the interface specification gives in section Reset.
With edge 1 the first ``clk`` edge that samples ``rst_n`` high, the edges
are these:

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - 1
     - The synchronizer's first stage takes the release
   * - 2
     - The internal reset falls
   * - 3
     - The readies rise, and each column's tiles leave reset
   * - 4
     - First transfer on any slot

``clk`` must run while ``rst_n`` is low, because every register after the
synchronizer resets synchronously. The testbench's shortest reset holds
``rst_n`` low over a single edge. After a scan test, the block needs a reset
before functional traffic, since the chains leave arbitrary state.

Scan
----

Each of the 16 chains runs from ``scan_in[i]`` on the west edge through the
top's registers and one tile chain in each column to ``scan_out[i]`` on the
east edge. A chain holds 2,839 to 2,844 scan flops, so a load takes 2,844
shift cycles, or 11.4 us at 250 MHz. The two flops of the reset synchronizer
are on no chain. Every tile chain ends in a lockup latch (``DLLx1``,
transparent while its clock is low), so each chain passes four of them, and
every crossing from column c to column c + 1 goes through one. The latches of
the column 3 tiles drive ``scan_out``. The order of every chain, the chains
that return a flushed pattern inverted, and the tester's timing of
``scan_in`` and ``scan_out`` are in the chain description (Scan chains of
hsr_top, section Shift).

A shift cycle runs from a ``scan_clk0`` rising edge to the next, and the four
columns shift once in it, west to east, 1 ns apart. At the pins, ``scan_en``
may change only between 0.30 and 0.48 ns after a ``scan_clk3`` rising edge,
and it then settles at every register before the next ``scan_clk0`` edge.
``scan_in`` changes between 0.31 and 1.79 ns after a ``scan_clk0`` rising
edge. Each window is the port's budget counted from the reference arrivals
of section Ports: it opens at the latest early arrival over SS and FF and
closes one budget (0.3 ns for ``scan_en``, 1.6 ns for ``scan_in``) after the
earliest late arrival. A change at the pin's edge itself would reach the
first registers before their clock does. The reason for the ``scan_en`` rule
is given in the specification, section Scan enable in shift.

A capture is made with ``clk`` pulses at the functional period, with
``scan_en`` low and every shift clock low. A ``clk`` edge that comes while a
column's shift clock is still high makes no edge at that column's OR gate, and
the column misses the capture. ``scan_clk3`` is the last to fall, 5 ns after
the ``scan_clk0`` edge of the last load cycle, and the column clock must then
stay low long enough to make a clean pulse. At SS, ``clk`` takes at least 118.2
ps from its pin to the OR gates and the fall of a shift clock at most 76.5 ps,
so the low time at a gate is 41.7 ps longer than between the pins. The top's
timing view asks for up to 157.3 ps of low time on ``clk`` at SS, which we
take for the column clocks too, so the capture edge must come at least
115.6 ps after ``scan_clk3`` falls at its pin. We take 5.2 ns as the
earliest legal capture edge, which keeps 84.4 ps in hand, and FF needs
less. The chain description (Scan chains of hsr_top, section Capture) gives
the same window.

.. list-table:: Capture after a load, at the pins (last load edge of ``scan_clk0`` at 0)
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 0
     - ``scan_clk0`` rises for the last shift of the load
   * - 3
     - ``scan_clk3`` rises
   * - 3.30 to 3.48
     - ``scan_en`` may fall
   * - 4
     - ``scan_en`` is low at every register
   * - 5
     - ``scan_clk3`` falls, the last shift clock to do so
   * - 5.2
     - ``clk`` rises at the earliest. This is the capture edge
   * - 5.617
     - ``clk`` falls, and ``scan_en`` may rise from here
   * - 7
     - ``scan_en`` high at the pin at the latest, 1 ns before the unload
   * - 8
     - ``scan_clk0`` rises for the first shift of the unload

The capture mode holds ``scan_en`` at 0, so timing does not check it against
the capture edge. Raising it only after ``clk`` has fallen keeps it clear of
the latest register clock (399.0 ps at SS), and raising it at least 1 ns
before the first unload edge gives it the same time to settle as in a shift
cycle. A capture of more pulses keeps the period of 833.3 ps, and the rules
apply to its first and last edge. Later edges are always legal, as long as
``clk`` stays low while any shift clock runs.

The scan pattern test (``make scan-patterns-top``) runs this protocol on the
final netlists of the top and its eight tiles. It loads 16 random patterns,
captures each with random values on the functional inputs and ``rst_n``
high, and unloads it while the next pattern loads. Half of the patterns
capture at the earliest edge, and the other half at 6.5 ns, the latest edge
for which ``scan_en`` can rise after ``clk`` has fallen and still 1 ns
before the unload. One pattern is driven as follows:

.. list-table:: One test pattern, at the pins (last load edge of ``scan_clk0`` at 0)
   :header-rows: 1

   * - Event
     - Early capture (ns)
     - Late capture (ns)
   * - ``scan_clk0`` to ``scan_clk3`` rise for the last shift of the load
     - 0, 1, 2, 3
     - 0, 1, 2, 3
   * - ``scan_clk0`` to ``scan_clk3`` fall
     - 2, 3, 4, 5
     - 2, 3, 4, 5
   * - ``scan_en`` falls
     - 3.4
     - 3.4
   * - The functional inputs change
     - 3.5
     - 3.5
   * - ``clk`` rises, the capture edge
     - 5.2
     - 6.5
   * - ``clk`` falls
     - 5.617
     - 6.917
   * - ``scan_en`` rises
     - 5.7
     - 7
   * - ``scan_clk0`` to ``scan_clk3`` rise for the first shift of the unload
     - 8, 9, 10, 11
     - 8, 9, 10, 11
   * - The first bit of the unload is read at ``scan_out``
     - 11.5
     - 11.5

The expected response comes from a second simulation of the same netlists,
whose scan cells are set to the loaded values directly and which then takes
one ``clk`` edge with ``scan_en`` low. Every unloaded bit is compared with
it, and so is every functional output 0.2 ns after the capture edge. The
lockup latches are no scan cells and are not compared, but a missing one
moves its chain by one place and the unload fails. The reset synchronizer is
on no chain, and ``scan_clk0`` releases it during the load. Whether a
column's tiles are in reset at the capture is decided by the loaded value of
the column's tile reset register. With the capture edge at 3.8 ns
instead, while ``scan_clk2`` and ``scan_clk3`` are still high, columns 2
and 3 miss the capture and the test fails (``make test-scan-patterns``).

The simulation has no cell delays. It shows that the protocol, the chains
and the capture logic work together, and the timing of the window rests on
sign-off's timing of the shift and capture modes.

Power
-----

The top's grid runs M8 and M9 as a mesh of 1.6 um straps every 8 um over the
whole die, M7 straps every 10.24 um across the tiles to their M6 pins, and
M5 and M6 straps over the top's own cells. The specification describes it in
section Power grid and IR drop. Supply enters at 32 bumps of 16 um on a 50 um
grid centred on the die, VDD and VSS alternating in both directions. Each
bump's pins in the LEF are the pieces of its own net's M9 straps under its
pad. The grid stage writes the feed points under each pad to ``bumps.toml``
beside the top's database, and sign-off takes them from
``signoff/hsr_top.bumps.toml``, which ``make signoff`` copies from there.

.. list-table:: Bump centres (um)
   :header-rows: 1
   :stub-columns: 1

   * - y, x
     - 7.3
     - 57.3
     - 107.3
     - 157.3
     - 207.3
     - 257.3
     - 307.3
     - 357.3
   * - 173.3
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 123.3
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 73.3
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 23.3
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The outer columns sit 7.3 um inside the west and east die edges, so a 16 um
pad there reaches 0.7 um past the edge. The chip's bump plan must allow for
that.

Sign-off computes power at TT, where the supply is 0.7 V, and the current
per rail is the power over that voltage. The same current flows in VDD and
VSS. Activity comes from testbench runs without cell delays, so glitch
power is not included.

.. list-table:: Power and current per rail, at 1.2 GHz
   :header-rows: 1

   * - Activity
     - Block power (mW)
     - Current per rail (mA)
     - Per bump (mA)
     - One tile (mW, mA)
   * - Workload, two quads and two returns per cycle over all tiles
     - 44.18
     - 63.1
     - 3.9
     - 4.14, 5.9
   * - Shift, 250 MHz, every clock gate open, reset state (the bound)
     - 68.03
     - 97.2
     - 6.1
     - 7.82, 11.2
   * - Shift as above, after 300 quad pairs of traffic
     - 53.09
     - 75.8
     - 4.7
     - 6.05, 8.6
   * - Hot column, one quad and one return per cycle into each tile of
       one column
     - 78.25
     - 111.8
     - 7.0
     - 8.50, 12.1

The block's figures include the tiles. The hot-column run gives all eight
tiles the power of a busy one although only two are, so its current is a
bound. At 1.25 times the worst power the block draws 139.7 mA per rail.
Every scan flop inverts on its scan path, so shifting the reset state, one
value along each chain, toggles more flops than any data a test leaves
behind (85.1% of a tile's flops and 52.6% of the top's in a mean cycle,
against 53.2% and 37.2% after traffic, by ``make shift-toggles``). That
window is the shift figure of record, a bound, and the one after traffic is
typical.

The limit on static drop is 3% of the rail at 1.25 times the worst power,
from the bump to any cell. A cell in a tile sees the drop of the top's grid
to the tile's pins plus that of the tile's grid, so each level has its share
at the workload's power, 0.5% in the tile and 1.9% at the top.

.. list-table:: Static IR drop, VDD and VSS, at 1.2 GHz
   :header-rows: 1

   * - Level
     - Share
     - Workload
     - Shift, reset state (bound)
     - Shift after traffic
     - Hot column
   * - Tile
     - 0.5%
     - 0.251%, 0.256%
     - 0.099%, 0.093%
     - 0.090%, 0.084%
     - 0.258%, 0.265%
   * - Top, tiles included as loads
     - 1.9%
     - 0.872%, 1.155%
     - 0.574%, 0.856%
     - 0.472%, 0.663%
     - 0.915%, 1.205%
   * - Sum of the worse rail of each level
     - 2.4%
     - 1.410%
     - 0.955%
     - 0.752%
     - 1.470%
   * - Sum at 1.25 times
     - 3%
     - 1.763%
     - 1.194%
     - 0.940%
     - 1.837%

Sign-off feeds the block at its bumps as ideal sources, so the drop in the
package and in the chip's own grid up to the bumps is not in these figures.
At 1.25 times the hot column's power that leaves 1.16% of the rail for
them.

Layers and keep-outs
--------------------

The top routes signals on M2 to M7 and uses M8 and M9 for power only, and
M1 carries the cell rails. The tiles route on M2 to M6, with their power pins
on M6. The top's LEF blocks every layer from M1 to M9 over the whole die, so
nothing of the chip may route over the block. It connects only at the edge
pins and at the bumps. The chip's own grid must stop at the block's
edge, and its bumps over the block are the 32 in the table above.

Inside the top, the channels between the tiles of a row are kept free of
cells, and the top's M7 straps and signal wires cross the tiles above their
M6.

Timing views
------------

Each level has a LEF and a Liberty view per corner, written from its routed
database by the views stage. The tile's views are what the top's sign-off
times the tiles by. For timing the block in the chip, the flat netlists with
their parasitics are the reference, as ``scripts/flat_timing.tcl`` reads
them. The views leave out the following.

- Paths inside the block. They are signed off at each level and over the
  whole hierarchy, and the views keep only the arcs at the pins.
- The spread of clock arrival over the registers. The tile's view has one
  earliest and one latest clock tree path from ``clk``, where the tables
  above give every register.
- Scan timing of the top. Its views are written from the functional mode,
  where ``scan_en`` is held low, so they have the arcs of ``clk`` and none
  of the shift clocks or of ``scan_en``. The shift SDC on the netlist with
  its parasitics gives the shift timing. The tile's views come from the
  shift mode and keep ``scan_en``, because the top's functional mode holds
  that pin itself.
- The reset assertion. No arc runs from ``rst_n`` to the readies and the
  survivor valids, and the timer follows that path only when its preset and
  clear arcs are enabled, as ``make clock-insertion`` does.
- Power. The views have no power tables, so the chip takes the block's
  power and current from the tables above.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry spare cells for fixes after tape-out that change metal
and via layers only. Each spare module holds two INV, two NAND2, two NOR2,
one AND2, one OR2, one AOI21, one OAI21, one XOR2, one BUF and one scan flop
of the design's master (``SDFHx1``), all LVT, with the module's own tie
cell; inputs, the flop's clock, scan enable and scan input are tied low,
and outputs are open. The tile has 16 modules on a 4 x 4 grid over its core
(224 cells); the top has 24 (336 cells): ten in each end, in two columns of
five, where the intake (west) and the merge (east) are, and one beside
each column in the middle of the spine. The module names, cells and
locations are in the spare-cell inventory (``doc/spare_cells.rst``, written
by ``make spare-table``). Spares are placed FIRM and ``dont_touch``, stand
outside the scan chains, and draw leakage only.

How an ECO finds and uses a spare, as ``eco/prebin/metal_eco.tcl`` does on
the top's final database:

- Query the instances whose names start with ``spare_`` and whose master is
  the one needed; a spare is free while every input is on its module's
  ``<module>_low`` net. Take the free one nearest the logic it joins.
- Lift ``dont_touch`` from the spare and the nets it joins, disconnect its
  inputs from the tie net, connect them and its output, and set
  ``dont_touch`` again. No cell is added, moved, removed or resized.
- A spare flop that holds state is stitched by metal into a scan chain
  segment of its clock column, with its scan enable on ``scan_en`` and its
  clock on that column's tree, into a chain shorter than the longest; the
  chain file and chain description are then written again.
- Route only the changed nets, with guides on the lower layers, and name in
  the variant's sign-off every layer that the ECO leaves unchanged, so that
  its frozen check holds them.

Spares used so far: the top's ``spare_20`` gave its ``or``, ``nor1``,
``inv0``, ``inv1``, ``oai`` and ``flop`` to the ECO ``prebin``. The tile's
spares are all free.

Open points
-----------

- Insertion delay was measured at SS and FF only, not at TT.
