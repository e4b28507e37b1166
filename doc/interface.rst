Interface
=========

This page gives everything that can be seen at the ports of ``hsr_top`` and
``hsr_tile``, cycle by cycle, so that the block can be verified from it. The
design and its reasons are in the specification. Constants named here are
defined in ``rtl/hsr_pkg.sv``: ``QUAD_COLS`` = ``QUAD_ROWS`` = 4,
``CLEAR_WAIT`` = 4, ``RESULT_PLACES`` = 16, ``RESULT_CREDITS`` = 6,
``ORDER_DEPTH`` = 32 and ``SURV_FIFO_DEPTH`` = 4.

All transfers use valid and ready. A transfer happens on a rising edge of
``clk`` where both are high. We number edges and say "accepted at edge e".
Valid never waits for ready, and data is held while valid is high and ready
is low.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.2 GHz (1.125 GHz in release 1.0). It may stop, high or
       low, between any two edges
   * - ``rst_n``
     - in
     - 1
     - Reset, asynchronous assertion, active low
   * - ``rast0_valid``, ``rast1_valid``
     - in
     - 1
     - Rasterizer slot has a packet
   * - ``rast0_data``, ``rast1_data``
     - in
     - 128
     - Rasterizer packet (quad, state or bin start)
   * - ``rast0_ready``, ``rast1_ready``
     - out
     - 1
     - Slot can accept. Both come from one register and are always equal.
   * - ``ret0_valid``, ``ret1_valid``
     - in
     - 1
     - Return slot has a depth return
   * - ``ret0_data``, ``ret1_data``
     - in
     - 112
     - Depth return
   * - ``ret0_ready``, ``ret1_ready``
     - out
     - 1
     - Slot can accept. Both come from one register and are always equal.
   * - ``surv0_valid``, ``surv1_valid``
     - out
     - 1
     - Survivor slot has a survivor
   * - ``surv0_data``, ``surv1_data``
     - out
     - 48
     - Survivor
   * - ``surv0_ready``, ``surv1_ready``
     - in
     - 1
     - Consumer takes the survivor. The two slots are independent.
   * - ``scan_clk0`` .. ``scan_clk3``
     - in
     - 1
     - Shift clock of column 0 to 3, 250 MHz, held low outside shift
   * - ``scan_en``
     - in
     - 1
     - Shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs (low until the chains are stitched)

Packets
-------

Rasterizer packet, 128 bits. Bits [127:126] give the kind.

.. list-table:: Quad (kind 0)
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - 0
   * - [125:118]
     - quad x, low 8 bits of the screen position in quads
   * - [117:110]
     - quad y, low 8 bits
   * - [109:100]
     - tag, primitive number modulo 1024
   * - [99:96]
     - coverage, bit i for lane i
   * - [95:0]
     - depth of lane i in bits [24i+23:24i], unsigned, 0 is near

Lane i of the quad at (x, y) is the pixel (2x + i[0], 2y + i[1]).

.. list-table:: State (kind 1)
   :header-rows: 1

   * - Bits
     - Field
   * - [125:123]
     - depth function
   * - [122:121]
     - bound mode
   * - [120:0]
     - ignored

.. list-table:: Bin start (kind 2)
   :header-rows: 1

   * - Bits
     - Field
   * - [125:110]
     - bin origin x, in quads, full width
   * - [109:94]
     - bin origin y, in quads
   * - [93:24]
     - ignored
   * - [23:0]
     - clear depth

Kind 3 is accepted and ignored.

.. list-table:: Depth functions
   :header-rows: 1

   * - Code
     - Function
     - Class
   * - 0
     - NEVER
     - none
   * - 1
     - LESS
     - less
   * - 2
     - EQUAL
     - none
   * - 3
     - LEQUAL
     - less
   * - 4
     - GREATER
     - greater
   * - 5
     - NOTEQUAL
     - none
   * - 6
     - GEQUAL
     - greater
   * - 7
     - ALWAYS
     - none

.. list-table:: Bound modes and the range of a lane with depth z
   :header-rows: 1

   * - Code
     - Mode
     - Range [a, b]
   * - 0
     - NONE
     - [z, z]
   * - 1
     - GREATER_ONLY
     - [z, 0xFFFFFF]
   * - 2
     - LESS_ONLY
     - [0, z]
   * - 3
     - ANY
     - [0, 0xFFFFFF]

.. list-table:: Depth return, 112 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [111:109]
     - tile
   * - [108:105]
     - quad index in the tile
   * - [104:96]
     - tag[8:0]
   * - [95:0]
     - exact depth of lane i in bits [24i+23:24i]

.. list-table:: Survivor, 48 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [47:45]
     - tile
   * - [44:41]
     - quad index in the tile
   * - [40:31]
     - full tag of the return (10 bits, after extension)
   * - [30:27]
     - mask, bit i set when lane i may be visible
   * - [26:19]
     - bin number: bin starts accepted since reset, modulo 256
   * - [18:0]
     - return sequence number: returns accepted since the latest bin start
       (or reset), counted from 0, modulo 2^19

Screen mapping
--------------

The bin is 4 x 2 tiles, each ``QUAD_COLS`` x ``QUAD_ROWS`` quads. For a quad
at (x, y) and a bin origin (X, Y), the offsets are ``ox = (x - X[7:0]) mod
256`` and ``oy = (y - Y[7:0]) mod 256``. The quad lies in the bin when ``ox <
4 * QUAD_COLS`` and ``oy < 2 * QUAD_ROWS``, and is dropped otherwise.

.. list-table::
   :header-rows: 1

   * - Value
     - Formula
   * - tile
     - ``(oy / QUAD_ROWS) * 4 + ox / QUAD_COLS``
   * - quad index
     - ``(oy % QUAD_ROWS) * QUAD_COLS + ox % QUAD_COLS``

Tiles 0 to 3 form the upper row, west to east, and tiles 4 to 7 the lower row.
Column c holds tiles c and c + 4.

Sample state
------------

Each sample has zmin, zmax (24 bits each), a tag (10 bits) and a state.

.. list-table::
   :header-rows: 1

   * - Code
     - State
   * - 0
     - RESOLVED
   * - 1
     - PENDING
   * - 2
     - CONTESTED
   * - 3
     - AMBIGUOUS

After reset every sample is RESOLVED with zmin = zmax = 0xFFFFFF and tag 0.
A bin start's clear makes every sample of every tile RESOLVED with zmin =
zmax = the clear depth and tag 0.

Quad update
~~~~~~~~~~~

A covered lane with range [a, b], tag T and depth function F meets a sample
[lo, hi]. "Kill" leaves the sample unchanged. "Accept" makes it PENDING [a, b]
with tag T. Every other outcome writes tag T.

.. list-table::
   :header-rows: 1

   * - F
     - Kill when
     - Accept when
     - Otherwise, RESOLVED becomes
     - Otherwise, other states become
   * - LESS
     - a >= hi
     - b < lo
     - CONTESTED [a, hi]
     - AMBIGUOUS [min(lo, a), min(hi, b)]
   * - LEQUAL
     - a > hi
     - b <= lo
     - CONTESTED [a, hi]
     - AMBIGUOUS [min(lo, a), min(hi, b)]
   * - GREATER
     - b <= lo
     - a > hi
     - CONTESTED [lo, b]
     - AMBIGUOUS [max(lo, a), max(hi, b)]
   * - GEQUAL
     - b < lo
     - a >= hi
     - CONTESTED [lo, b]
     - AMBIGUOUS [max(lo, a), max(hi, b)]
   * - EQUAL
     - b < lo or a > hi
     - never
     - AMBIGUOUS [lo, hi]
     - AMBIGUOUS [lo, hi]
   * - NOTEQUAL
     - a = b = lo = hi
     - b < lo or a > hi
     - AMBIGUOUS [min(lo, a), max(hi, b)]
     - AMBIGUOUS [min(lo, a), max(hi, b)]
   * - ALWAYS
     - never
     - always
     -
     -
   * - NEVER
     - always
     - never
     -
     -

The kill test is checked first, then the accept test.

Return settle
~~~~~~~~~~~~~

A return with full tag T and lane depth z meets a sample [lo, hi]. The return
is directed by the class of the tile's current depth function, unless its tag
is older than the tile's function-change tag (below), in which case, or when
the class is none, it is undirected.

.. list-table::
   :header-rows: 1

   * - Sample
     - Direction
     - New sample
     - Survives
   * - PENDING, tag T
     - any
     - RESOLVED [z, z]
     - yes
   * - CONTESTED, tag T
     - less (LESS: z < hi, LEQUAL: z <= hi)
     - RESOLVED [z, z] if the test holds, else RESOLVED [hi, hi]
     - if the test holds
   * - CONTESTED, tag T
     - greater (GREATER: z > lo, GEQUAL: z >= lo)
     - RESOLVED [z, z] if the test holds, else RESOLVED [lo, lo]
     - if the test holds
   * - CONTESTED, tag T
     - undirected
     - AMBIGUOUS [lo, hi]
     - if lo <= z <= hi
   * - AMBIGUOUS, any tag
     - any
     - unchanged
     - if lo <= z <= hi
   * - anything else
     - any
     - unchanged
     - no

The tag written by a return stays as it was.

Function-change tag
~~~~~~~~~~~~~~~~~~~

Each tile keeps the depth function of the newest quad it received and the tag
C of the first quad it received under that function. A return with full tag T
is older than C when ``(C - T) mod 1024`` lies in 1 to 511. C is forgotten once
``(N - C) mod 1024`` reaches 512, where N is the newest tag the tile received,
since no return that old can still arrive. After reset the function is LESS
and no C is held.

A return is judged against the function state that includes every quad issued
to its tile at or before the return's own issue edge, and no later quad.

Tag extension
~~~~~~~~~~~~~

A return carries tag[8:0]. The top extends it against N, the newest tag of
any quad packet that the intake has taken, in bin or not:
``T = N - ((N[8:0] - tag[8:0]) mod 512)``. This is exact under rules 1 and 2
below.

Timing of the paths
-------------------

Every figure here is exact while the rules below are kept, and the reference
model follows it.

Both input sides keep a two-entry queue of accepted pairs. A pair is the
packets of both slots accepted at one edge (either may be absent). Items leave
in acceptance order, slot 0 before slot 1.

Quad side. An item at the head of the queue issues on the next edge, with
these exceptions:

- A pair splits, slot 1 issuing one edge after slot 0, when slot 0 is a state
  packet or a bin start and slot 1 is valid, or when both are quads in the bin
  that map to one tile.
- A bin start issues ``CLEAR_WAIT + 1`` edges after it becomes the oldest
  unissued item. The items behind it wait.

A quad, a state packet or a bin start takes effect at its issue edge. A state
packet sets the depth function and bound mode that later quads are stamped
with. A bin start sets the origin and the bin number, and sends the clear to
all eight tiles. A quad issued at edge i updates its samples at edge i + 3.
The clear issued at edge i updates all samples at edge i + 3.

Return side. A pair issues on the next edge unless both returns go to one tile,
in which case slot 1 issues one edge after slot 0. A return issued at edge j
settles its samples at edge j + 4. Its survivor is offered on a survivor slot
after edge j + 9 at the earliest, so an uncontended return accepted at edge 0
leaves the survivor port at edge 11.

Same sample, same edge. When a return and a quad update one sample at one edge,
the return is applied first and the quad is tested against its result.

Ready. ``rast*_ready`` during the cycle after edge c is high when the queue
count after edge c - 1, plus one if ready was high during that cycle, less one
if the head pair finishes issuing at edge c, is at most 1. ``ret*_ready`` uses
the same rule and is also low unless every tile has at least four free result
places, and the order queue at least four free entries, counting every return
accepted up to edge c - 1. A tile has ``RESULT_PLACES`` places, the order queue
``ORDER_DEPTH`` entries. A return holds both from its acceptance until the
merge retires it.

Survivors. The merge retires returns in acceptance order. Each return's
bin number is the count of bin starts issued before it, and its sequence
number restarts at the first return after a bin start, even when 256 bin
starts have brought the bin number round to the same value. A return whose mask
is zero gives no survivor. The k-th survivor after reset goes out on slot k
mod 2, so the consumer reads the slots alternately, and each slot's
survivors are in order. Each slot has its own queue of ``SURV_FIFO_DEPTH``, so
one slot can stall while the other runs until the merge needs it. The merge
retires a survivor at edge e only when its slot's queue held fewer than
``SURV_FIFO_DEPTH`` survivors after edge e - 1.

Rules for the sender
--------------------

1. A return is accepted at least 20 edges after the edge that accepted its
   quad. This covers the longest wait of a quad in the intake (14 edges,
   behind three bin starts) and the two edges that N takes to reach the return
   side.
2. Every tag accepted on either rasterizer slot up to two edges after the
   edge that accepts a return is at most 511 ahead of the return's tag. The
   two edges cover a return held by a split pair, which is judged against
   quads issued up to its own issue edge.
3. A bin start is accepted at a later edge than every return of the previous
   bin.
4. Tags are accepted in primitive order: each quad's tag is equal to or at most
   511 ahead of the previous one. A primitive sends at most one quad for each
   quad position of a bin.
5. Exactly one return is sent for each quad accepted in the bin since the
   latest reset, carrying the quad's tile and quad index. Shaders never
   discard samples.
6. State packets come only between primitives: no state packet is accepted
   between two quads with one tag.
7. Base design only (releases up to 1.2 and the 1.3 base): after a reset, a
   bin start is accepted before the first quad, at an earlier edge or in slot
   0 of the first quad's pair. The bin origin resets to (0, 0), so in the
   base a quad accepted before the first bin start is mapped against that
   origin and can reach a tile whose samples no clear has written since the
   reset. The ECO'd design (release 1.3 with the metal-only
   ECO ``prebin``) withdraws this rule: a quad that issues after a reset and
   before the first bin start has issued is outside the bin. It is taken
   under the same ready rule, counted into N for tag extension, issues as a
   quad outside the bin does (same queue timing, no split), is sent to no
   tile and needs no return. State packets before the first bin start act as
   in the base.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A quad on a sample updated at the previous edge
     - The quad is tested against the updated sample.
   * - A quad and a return on one sample at one edge
     - The return is applied first, and the quad is tested against its result.
   * - Both rasterizer slots aimed at one tile
     - Slot 0 issues first, slot 1 one edge later.
   * - Both return slots aimed at one tile
     - Slot 0 issues first, slot 1 one edge later.
   * - A state packet and a quad in one pair
     - Packets take effect in slot order: a quad in slot 1 is stamped with a
       state packet in slot 0, and a quad in slot 0 is not stamped with one in
       slot 1.
   * - A bin start with returns in flight
     - Returns accepted before the bin start are settled before the clear
       (``CLEAR_WAIT`` covers the longest return path) and are reported with
       the old bin number.
   * - A bin start with survivors in flight
     - Survivors already in the merge or the survivor queues go out in order
       with their own bin number. The bin start does not wait for them.
   * - A function change with returns outstanding
     - Returns of quads from before the change settle undirected.
   * - A return lagging 511 primitives
     - Extended exactly under rule 2.
   * - Two returns for one quad, or none
     - Against rule 5. A second return settles as the tables say. A quad
       without a return leaves its samples PENDING until its tag comes round
       again 1,024 primitives later.
   * - Reset in mid-traffic
     - Everything in flight is lost: no survivor is sent for a return accepted
       before the reset, samples return to their reset value, and survivor
       numbering starts again at slot 0, bin 0, sequence 0.
   * - First transfer after reset
     - Handled as after power-up.
   * - A quad before the first bin start after reset
     - Base: against rule 7. ECO'd design: outside the bin, as rule 7 says;
       this holds also for a quad accepted before a bin start but issued
       after the bin start was accepted and before it issued.

Reset
-----

``rst_n`` is synchronized in the top by two flip-flops, and the tiles get it
one edge later still. While the internal reset is high, every ready and every
``surv*_valid`` is low. The readies rise at the first edge at which the
internal reset is low, so the first transfer happens at the edge after that.
No port accepts a transfer while logic behind it is in reset. There is one
clock domain in functional mode, so there is one reset. A return held on a
slot when ``rst_n`` falls is withdrawn, and no return is sent after a reset
for a quad accepted before it.

Reset values that the sender can see: the bin origin is (0, 0), the bin
number 0, the depth function LESS with bound mode none, and N is 0. In the ECO'd design the intake also clears its origin flag, which the
first bin start to issue sets (rule 7).

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Column clock
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan
   * - ``quad_valid``
     - in
     - 1
     - A quad or a clear is present
   * - ``quad_clear``
     - in
     - 1
     - It is a clear, with the clear depth in ``quad_depth[23:0]``
   * - ``quad_index``
     - in
     - 4
     - Quad index in the tile
   * - ``quad_mask``
     - in
     - 4
     - Coverage
   * - ``quad_tag``
     - in
     - 10
     - Tag
   * - ``quad_func``, ``quad_bound``
     - in
     - 3, 2
     - Depth function and bound mode stamped by the intake
   * - ``quad_depth``
     - in
     - 96
     - Lane depths
   * - ``ret_valid``
     - in
     - 1
     - A return is present
   * - ``ret_index``
     - in
     - 4
     - Quad index
   * - ``ret_tag``
     - in
     - 10
     - Full tag, extended by the top
   * - ``ret_depth``
     - in
     - 96
     - Lane depths
   * - ``res_valid``
     - out
     - 1
     - A result leaves the tile, one for every return
   * - ``res_index``, ``res_tag``, ``res_mask``
     - out
     - 4, 10, 4
     - Quad index, full tag and survive mask of that return
   * - ``res_credit``
     - in
     - 1
     - The merge freed one result buffer entry for this tile

The tile has no ready. It takes one quad (or clear) and one return every
cycle. A quad entering at edge e updates its samples at edge e + 2; a return
entering at edge e settles at edge e + 3. The result goes to a 16-entry queue
and out on ``res_*`` when the tile holds a credit. It starts with
``RESULT_CREDITS`` credits after reset.
