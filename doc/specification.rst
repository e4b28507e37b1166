Specification
=============

Phlogopite-HSR is the hidden-surface reconciler that sits beside the early
depth test of a tile-based GPU, one per shader engine. A shader that writes
depth defeats early culling, because the depth it will write is unknown when
the quad is rasterized. Many such shaders declare a bound, though. The written
depth is then only greater than the interpolated one (GREATER_ONLY) or only
less (LESS_ONLY), so each lane has a range [a, b] that must hold its exact
depth, and a range can still be compared with what is known about the sample.

For each sample of the screen bin the block keeps an interval [zmin, zmax]
that holds the depth an exact depth buffer would hold, together with a state
and the tag of the primitive that may own the sample. Each quad is tested
against the interval and is killed, accepted or left provisional. Shading then
returns the exact depths, and the block settles the samples and reports, in
return order, the quads that may still be visible. These survivors are
dispatched a second time. The second dispatch applies the quad's coverage
again, so a survivor's mask bit means "may be visible". An extra bit costs
some work, while a missing bit loses a pixel, and the design is built around
that asymmetry. When in doubt, it widens the interval and lets the quad
survive.

The block runs at 1.2 GHz (833.3 ps) in ASAP7 and holds no SRAM. It is built
from eight identical hardened tiles (``hsr_tile``, instances ``u_tile0`` to
``u_tile7``) under a top (``hsr_top``). A tile owns ``QUAD_COLS`` x
``QUAD_ROWS`` quads of the bin (4 x 4, or 64 samples, by default), and the bin
is 4 x 2 tiles. What can be seen at the ports, including the packets and the
sample tables, is given in the interface specification. This document explains
why those rules are what they are and how the block is built.

Release 1.0 was signed off at 1.125 GHz (888.9 ps). The 1.2 GHz grade
shortens the core clock alone. The port budgets keep their picoseconds
(356 ps on the rasterizer slots, 445 ps on the return slots, 400 ps on the
survivor slots), because the neighbours do not get faster with this block,
and the shift clocks stay at 4 ns. Inside the die, the tile's ports give the
spine 40% of the core period for its register and wires, 333.3 ps at
833.3 ps, and the tile keeps 500 ps less the 27 ps of uncertainty for its
input buffers and reset tree. The period is one setting of the build
(``CORE_PERIOD_PS``), so both grades come from the same sources.

A sample through one primitive
------------------------------

Take lane 1 of quad 5 in tile 2 under depth function LESS. An earlier
primitive has been settled there, so the sample is RESOLVED [0x600000,
0x600000].

1. A quad of primitive 37 arrives with bound mode GREATER_ONLY and an
   interpolated depth of 0x400000 on lane 1, so its range is [0x400000,
   0xFFFFFF]. It is not killed, since 0x400000 is below zmax, and not
   accepted, since its upper end is not below zmin. The sample becomes
   CONTESTED [0x400000, 0x600000] with tag 37. The visible depth is either the
   old 0x600000 or, if primitive 37 wins, its exact depth, which is at least
   0x400000. Both lie in the interval.
2. A quad of primitive 40 with bound NONE and depth 0x680000 arrives. Its range
   starts beyond zmax, so it is killed and the sample does not change.
3. The return of primitive 37 brings an exact depth of 0x500000 on lane 1 and
   meets CONTESTED(37) under LESS. Since 0x500000 < 0x600000, primitive 37
   wins. The sample becomes RESOLVED [0x500000, 0x500000] and lane 1 survives.
   The survivor carries tile 2, quad 5, tag 37 and mask bit 1.

Had the shader written 0x700000 instead, the sample would have gone back to
RESOLVED [0x600000, 0x600000] with bit 1 of the mask clear.

Sample states
-------------

We write V for the depth that an exact depth buffer would hold for a sample
after all fragments so far, each under the function it was drawn with. The
fragment that wrote V owns the sample. Two facts carry the arguments below.
First, the interval holds V at all times (lo <= V <= hi, with lo and hi for
zmin and zmax). Second, a fragment that has lost the sample does not win it
back, because the exact buffer only replaces its value with a later fragment.
A fragment that owns the sample at the end of the bin has therefore owned it
from its quad update on, and owns it when its return arrives.

.. list-table::
   :header-rows: 1

   * - State
     - What is known
   * - RESOLVED
     - lo = hi = V, and the owner's return, if it has one, has been dealt
       with.
   * - PENDING
     - Primitive ``tag`` owns the sample, and its exact depth lies in
       [lo, hi].
   * - CONTESTED
     - Either ``tag`` owns the sample with a depth in [lo, hi], or the previous
       owner does, at the end of the interval that ``tag`` had to beat.
   * - AMBIGUOUS
     - Only lo <= V <= hi. The stored tag means nothing.

Quad update
~~~~~~~~~~~

The quad update table is in the interface specification, section Quad update.
A covered lane with range [a, b] and exact depth z, with a <= z <= b, meets a
sample [lo, hi]. Each row of the table gives the smallest interval that holds
V after the fragment, knowing only a, b, lo and hi.

*Less class (LESS, LEQUAL).* The fragment passes when z < V, or z <= V for
LEQUAL. It is killed when a >= hi (LEQUAL a > hi), since then z >= a >= hi >= V
and it cannot pass. It is accepted when b < lo (LEQUAL b <= lo), since then it
must pass and the new V is z, which lies in [a, b]. Otherwise, from RESOLVED,
the new V is either the old one (hi) or z, and z >= a, so it lies in [a, hi].
The sample is CONTESTED, because one return can tell which. From the other
states the new V is min(V, z), which lies in [min(lo, a), min(hi, b)], and the
owner can no longer be named, so the sample is AMBIGUOUS. The ties of LEQUAL
matter. A later fragment at the same depth wins, so it may only be killed when
it lies strictly behind.

*Greater class (GREATER, GEQUAL).* This is the mirror image. The kill and
accept tests swap ends, and CONTESTED keeps the old depth as its lower end,
[lo, b].

*EQUAL.* A passing fragment does not change V. It only takes the sample over.
It cannot pass when its range misses [lo, hi], and that is the kill test.
Otherwise the value stays but the owner is uncertain, so the sample becomes
AMBIGUOUS with the same interval. EQUAL does not accept. Acceptance would need
a range of one point equal to an interval of one point, which is rare, and
AMBIGUOUS is safe there too.

*NOTEQUAL.* A fragment is certain to fail only when its range and the interval
are one and the same point. It is certain to pass when its range misses the
interval, and it then owns the sample with V = z in [a, b]. Otherwise V is
either the old value or z, and the hull [min(lo, a), max(hi, b)] holds both.

*ALWAYS and NEVER.* ALWAYS accepts each covered lane, since the fragment
passes and V becomes z. NEVER kills each lane.

A quad writes its tag whenever it changes the sample, so PENDING and CONTESTED
always name the fragment that the next return must match.

Return settle
~~~~~~~~~~~~~

The settle table is in the interface specification, section Return settle. Let
F be the returning fragment, with tag T and exact depth z. Between F's quad
update and its return, any other quad either kills (no change), accepts (its
fragment now owns the sample for certain and F has lost), or makes the sample
AMBIGUOUS with an interval that still holds V. Returns with other tags do not
touch PENDING(T), CONTESTED(T) or AMBIGUOUS. If F owns the sample when its
return arrives, the sample is therefore PENDING(T), CONTESTED(T) or AMBIGUOUS,
and the table makes F survive in each case.

- In PENDING(T), F owns the sample and V = z. The sample resolves to [z, z].
- In CONTESTED(T), directed, F owns the sample if and only if z passes against
  the old depth (z < hi for LESS, z <= hi for LEQUAL, and the mirror for the
  greater class). The sample resolves to z or to the old depth.
- In CONTESTED(T), undirected, the test cannot be trusted. The sample becomes
  AMBIGUOUS with the same interval, and F survives when z lies in it.
- In AMBIGUOUS, if F owns the sample then V = z, so z lies in [lo, hi] and F
  survives. The sample is not changed, because its tag may belong to a
  fragment 1,024 primitives old that happens to match (finding R3 of the
  design review), and a return also carries depths for lanes that its quad
  did not cover.

In any other state F has already lost, so the sample is left alone and F does
not survive. A return does not write the tag.

This argument needs a tag to name one primitive while its return is
outstanding. That holds because each return arrives within 511 primitives of
the newest tag (rule 2 for the sender), so a tag is not reused before its
return has settled. A quad whose return is not sent breaks it (finding S8).

Function changes
~~~~~~~~~~~~~~~~

A directed settle is right only if its test is the one under which the sample
became CONTESTED, but the depth function can change between a quad and its
return (finding R1). Take a sample RESOLVED at 0x800000 under LEQUAL, and a
quad of primitive 40 with range [0x700000, 0xFFFFFF] that makes it CONTESTED
[0x700000, 0x800000]. The function then becomes LESS. If primitive 40 returns
0x800000, it wins the tie under LEQUAL, but a settle under LESS would resolve
the sample to 0x800000 with no survivor, and a visible pixel would be lost.

Each tile therefore keeps the function of the newest quad it received and the
tag C of the first quad it received under that function. A return whose tag is
older than C settles undirected. "Older" is a window, ``(C - T) mod 1024`` in
1 to 511, because tags wrap at 1,024 and rule 2 keeps returns within 511
primitives of the newest tag. For the same reason C is forgotten once the
tile's newest tag is 512 or more past it. No return that old can arrive, and a
stale C left in place would, after the wrap, make new returns look old.
Undirected is always safe and only less precise, so the rule errs towards it.
The interface specification, section Function-change tag, fixes the edge at
which a return sees the function state. Two cases that the window alone does
not cover, S6 and S7 of the design review, are closed by rules 6 and 2 for
the sender.

The tile keeps no register for its newest tag. A quad's tag Q is the newest
the tile has received at the moment the quad arrives, so the tile checks each
quad against C as it leaves the input register and drops C when
``(Q - C) mod 1024`` is 512 or more. The newest tag changes only when a quad
arrives, so this is the interface's rule, checked at every instant at which
its outcome can change.

Tag extension
~~~~~~~~~~~~~

A return carries only tag[8:0], because its 112 bits are full (tile 3, quad 4,
tag 9, depths 96). The top rebuilds the full tag against N, the newest tag
that the intake has issued (a quad outside the bin counts at the edge it is
dropped)::

    T = N - ((N[8:0] - tag[8:0]) mod 512)

This picks the one tag in [N - 511, N] with the right low bits, so it is
correct when the return's true tag lies in that window. Nine bits tell 512
values apart, so 511 is the largest lag they can cover.

Each end of the window needs a rule. The lower end needs N to include the
return's own quad, which rule 1 gives (see Ordering). The upper end needs N to
be no more than 511 ahead of the return's tag. Rule 2 bounds only the tags
accepted up to two edges after the edge that accepts the return, so N must not
include a quad accepted later. This is why the extension is made at the top
against issued quads. The intake's N reaches the return side through two
registers in the spine, and the return side reads it in the cycle before the
return issues. A return accepted at edge r issues by r + 3, so the N it reads
holds quads issued by edge r, which were accepted by r - 1. In the first plan
N was kept in each tile and updated by the quads reaching it, including quads
accepted after the return, so a return at the full lag of 511 could be
extended 512 too low (finding S2).

Tile
----

The tile takes one quad (or clear) and one return in each cycle and has no
ready. Its quad index is q = row * ``QUAD_COLS`` + col, and the four samples
of a quad go to four banks by their pixel parity, so bank i holds lane i of
all quads. Each bank reads the quad's sample and the return's sample through
two one-hot read ports, runs the compare and update once, and writes the
results back on a quad bus and a return bus. The samples themselves are flops
and write multiplexers.

The plan gave every sample its own compare and update logic, with no read
multiplexer. The first synthesis of a 64-sample array in that form, with the
synthesis script of that time, came to 48,058 cells (723 a sample, and 35,345
cells at 48 samples), and its loop met 888.9 ps by 1 ps, so no allowed region
came near the planned 27,000 cells a tile. The shared form came to 18,665
cells for the same array (174 a sample) and still met the loop with the clock
tightened to 780 ps. The whole tile, with its pipeline and result queue,
synthesizes to 18,077 cells, 5,098 of them registers, in 3,034 um2. We
therefore use 64 samples, the largest region allowed and the nearest to 27,000
cells (finding P1 of the review table, and the run record First synthesis and
the region).

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Quad path
     - Return path
   * - T0
     - Input register from the ``quad_*`` pins
     - Input register from the ``ret_*`` pins
   * - T0b
     -
     - Delay register
   * - T1
     - Bound mode to range, one-hot select, broadcast register of each bank
     - Direction decode, one-hot select, broadcast register of each bank
   * - T2
     - Sample compare and update
     - Sample settle, the four survive bits registered
   * - T3
     -
     - Result entry of index, tag and mask
   * - T4
     -
     - Result queue of 16 entries, in order
   * - Output
     -
     - Result register driving ``res_*`` while a credit is held

A quad entering T0 at edge e updates its samples at e + 2, and a return
entering at e settles at e + 3, so T0b puts a return one stage behind a quad
that entered with it. A return's direction (less, greater or undirected, and
whether ties pass) is decoded as it enters T1, from the function state that
each quad updates as it enters T1. A return thus sees the quads that entered
the tile before it or with it.

The banks' survive outputs are valid only until the settle edge changes the
samples, so the four survive bits are registered at that edge, e + 3, with the
return's index and tag beside them. The result entry follows at e + 4, the
result queue at e + 5, and the result register at e + 6 when the queue was
empty and a credit is held.

.. list-table:: Tile registers (the total is the register count of the first
   synthesis)
   :header-rows: 1

   * - Register
     - Contents
     - Bits
   * - Quad input (T0)
     - valid, clear, index, mask, tag, function, bound, four depths
     - 121
   * - Return input (T0) and delay (T0b)
     - valid, index, tag and four depths, twice
     - 222
   * - Quad broadcast (T1)
     - for each bank a one-hot select (16), the range ends a and b (48), tag,
       function, clear and the bank's reset
     - 316
   * - Return broadcast (T1)
     - for each bank a one-hot select (16), a depth (24), tag and direction,
       then valid, index and tag for the result entry
     - 227
   * - Function state
     - function, change tag C and its valid bit
     - 14
   * - Survive register (T2) and result entry (T3)
     - valid, index, tag and four survive bits, twice
     - 38
   * - Samples (T2)
     - 64 x (zmin 24, zmax 24, tag 10, state 2)
     - 3,840
   * - Result queue (T4)
     - 16 entries of index, tag and mask, and two pointers with a wrap bit
     - 298
   * - Result register and credit count
     - ``res_*`` and 0 to ``RESULT_CREDITS``
     - 22
   * - Total
     -
     - 5,098

Broadcast and select
~~~~~~~~~~~~~~~~~~~~

T1 turns the quad's index and coverage into a 16-bit one-hot select for each
bank (the bit of quad q in bank i is set when lane i is covered), and the
return's index into the same select for all four banks. The selects drive
bank i's two read ports and the write enables of its samples, so the one-hot
register replaces any address decode inside the loop. The bound mode is also
applied in T1, and the bank gets a and b ready to compare.

A clear uses the same registers. Its depth comes in lane 0 of ``quad_depth``,
and each bank's low-end register carries it, since a clear has no range. The
clear bit then loads every sample of the bank over the return bus with
RESOLVED, the clear depth at both ends and tag 0. The reset loads the samples
the same way with 0xFFFFFF. Each bank takes its reset from a register of its
own in T1, one edge after the tile's ``rst``, which keeps the reset port off
the banks' update paths. No quad or return can reach a sample before that
edge.

Per-sample clock gating
~~~~~~~~~~~~~~~~~~~~~~~

The interval and state flops of a sample (50 bits) sit behind one clock gate
(``hsr_clock_gate``, an ICGx1) whose enable is a write from the quad bus or
the return bus, the clear or the reset. The tag (10 bits) has a gate of its
own, because a return never writes it. Each gate's test enable is ``scan_en``.
At most four of the 64 samples take a quad and four a return in a cycle, so at
full load the sample flops see a clock edge in about one cycle in eight. This
keeps the flops' share of tile power down, which the IR budget needs (finding
R8). The reset goes through the enable because the flops reset synchronously
and must be clocked to do so.

The sample loop
~~~~~~~~~~~~~~~

A quad that touches a sample updated at the previous edge must see that
update, so the sample's flops feed their own next state. The bank's read port
takes zmin and zmax from the selected sample's flops, the compares take the
operands from the T1 register, and the outcome goes back into the flops on the
write bus. The loop holds the 16-to-1 one-hot read, six 24-bit compares side by
side (a and b against zmin and zmax, and the returned depth against both), the
outcome select and the write multiplexer.

When a return and a quad select one sample in one cycle, the return is applied
first and the quad is tested against its result. The result of a return is
either the sample's interval, one of its ends, or [z, z]. The compares against
the interval's ends are already in the loop, and those of a and b against z do
not depend on the sample. They are made once per bank, straight from the T1
registers, outside the loop. The quad is thus tested against the current
state and against the return's outcome in parallel, and the return's outcome
selects. The loop does not grow into two compares in series. The shared form
met the loop at 780 ps in its first synthesis, where the per-sample form had
1 ps left at 888.9 ps. In the first placement of the tile the loop is the
worst path, from a bank's select register through its read port, compares
and write bus into a sample's zmax, with 53.6 ps of slack at SS with ideal
clocks (run record First placement of both levels).

Top
---

The top has an intake at the west end, the quad and return crossbars with
their registers in the spine between the two rows of tiles, and the return
intake and merge at the east end. Each ready at a port comes from a register,
gated only by the internal reset, and does not depend on the data of its
cycle, because the port budgets (356 ps and 445 ps of the 833.3 ps period, in
both directions) leave no time for a path from an input through logic to an
output (finding R9). A quad's mapping lies between the port and the queue
register and reaches no ready. The credit and conflict checks sit after the
port registers.

Intake and screen mapping
~~~~~~~~~~~~~~~~~~~~~~~~~

The intake takes the two rasterizer slots in order, slot 0 before slot 1, and
decodes the kind of each packet. A state packet sets the depth function and
bound mode that later quads are stamped with. A bin start sets the bin origin
and sends the clear to all tiles. A quad is mapped to a tile and a quad index,
stamped and issued, or dropped when it lies outside the bin. Each packet takes
effect at its issue edge, and a quad is stamped at the head of the queue with
the function and bound mode left by the packets issued before it. A state
packet keeps its function and bound mode in the tag field of its queue entry,
which it has no other use for.

The mapping is made earlier, as the quad is accepted, and the queue keeps the
quad's tile, quad index and an in-bin bit in place of its screen position.
Items issue in acceptance order, so the origin in force when a quad issues is
that of the latest bin start accepted before it, and the intake maps against
that origin, which it registers as each bin start is accepted. A bin start in
slot 0 sets the origin for a quad in slot 1 of the same pair, so slot 1 is
mapped against both the registered origin and the one in slot 0, and the
mapping that applies is stored. The same-tile split is decided at the
head of the queue, from the stored tiles, so the path from the head to the
spine buses carries only that comparison.

A quad carries only the low eight bits of its screen position in quads, while
the bin origin is full width (finding R4). The offset is taken modulo 256, as
the interface specification gives in section Screen mapping. This is exact
because the bin, at 16 x 8 quads, is far smaller than 256 quads. For example,
with the bin origin at (300, 260) quads the intake uses X[7:0] = 44 and
Y[7:0] = 4. A quad at screen quad (309, 265) arrives as x = 53, y = 9, so
ox = (53 - 44) mod 256 = 9 and oy = (9 - 4) mod 256 = 5. It lies in the bin
and goes to tile (5 / 4) * 4 + 9 / 4 = 6, quad index (5 % 4) * 4 + 9 % 4 = 5.
A quad at (290, 265), ten quads west of the bin, gives ox = 246 and is
dropped. Only a quad 256 quads or more from the bin would alias into it, and
the rasterizer sends nothing that far from the bin it is working on.

Input queues and ready
~~~~~~~~~~~~~~~~~~~~~~

Each input side keeps a queue of two accepted pairs, a pair being what both
slots delivered at one edge. The ready is a register, so it is decided a cycle
ahead. The rule in the interface specification, section Timing of the paths,
raises it when the queue will hold at most one pair after the current edge,
counting a pair that may arrive and one that finishes issuing. One entry holds
the pair being issued and the other the pair that may still arrive before the
ready falls. Without splits each pair issues on the next edge, the count stays
at one and the ready stays high, which gives two quads (or two returns) per
cycle. A split costs one acceptance, as in this example, where pair A splits:

.. list-table::
   :header-rows: 1

   * - Edge
     - Accepted
     - Issued
     - Pairs held after the edge
     - Ready in the next cycle
   * - 1
     - A
     -
     - 1
     - high
   * - 2
     - B
     - A slot 0
     - 2
     - low
   * - 3
     -
     - A slot 1
     - 1
     - high
   * - 4
     - C
     - B
     - 1
     - high

Pair splits and bin starts
~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad pair splits, slot 1 issuing one edge after slot 0, when both are quads
in the bin for one tile, since a tile takes one quad a cycle. It also splits
when slot 0 is a state packet or a bin start and slot 1 is valid. A quad in
slot 1 is then stamped with what slot 0 has just set, without a bypass. A
return pair splits when both returns go to one tile.

A bin start issues ``CLEAR_WAIT`` + 1 edges after it becomes the oldest
unissued item, ``CLEAR_WAIT`` edges later than another item would, and the
items behind it wait too. The intake does not track returns in flight, and a
fixed wait costs little because bin starts are rare. The figure is derived
under Ordering.

Quads before the first bin start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Base design (releases up to 1.2 and the 1.3 base). The bin origin resets to
(0, 0), and the sender's rule 7 (interface specification, section Rules for
the sender) keeps quads back until a bin start has been accepted. A quad
that came earlier would be mapped against the reset origin and could reach a
tile. Its samples, at their reset state, would go PENDING with no return to
settle them until the first clear rewrote them.

ECO ``prebin`` (the hand-off of release 1.3). Rule 7 is withdrawn. The
intake holds one flag, ``origin_valid``, cleared by reset and set at the edge
at which the first bin start issues. The in-bin bit that the queue stores at
acceptance stays as mapped, and the issue side reads it qualified by the
flag: each slot's issue valid towards the tiles and the one-tile split test.
A quad that issues while the flag is clear is therefore a quad outside the
bin: it is taken under the same ready rule, issues at the edge at which a
quad outside the bin would (no split), counts into N at that edge, goes to no
tile and needs no return. Because the flag follows issue and not acceptance,
a quad accepted before a bin start that issues after the bin start was
accepted, and before it issued, is outside the bin too (finding S3). State
packets before the first bin start act as in the base. The gate sits on the
issue side, because the path from the rasterizer ports to the queue's in-bin
bit binds at 833.3 ps (finding S2). In the ECO netlist the flag is a spare
scan flop, stitched into top chain 13 in column 0, and the gates are spare
cells (see Spare cells under Floorplan).

Crossbar registers
~~~~~~~~~~~~~~~~~~

The intake drives two issue buses east along the spine, one per slot, and the
return intake drives two west. Beside each tile, in its column's part of the
spine, a quad crossbar register and a return crossbar register take the item
addressed to that tile from either bus and drive the tile's pins. Both top
paths thus have two register stages, the port register (the input queue) at
the die edge and the crossbar register beside the tile. Selecting at the tile
keeps the spine at two buses in each direction, whatever the number of tiles.

Return side
~~~~~~~~~~~

The return queue works like the quad queue. As a return issues, its tag is
extended against N, which comes from the intake through two registers in the
spine, on the clocks of columns 1 and 2. The same pipe carries a one-bit pulse
for each bin start that the intake issues, rather than the bin number. The
return side counts these pulses into its own 8-bit bin number, and each pulse
also sets a flag that marks the next return to issue as the first of its bin.
Both the bin number and the flag are taken as the return issues, when its
tile, bin number and flag are written into the order queue.

A bin start issued at edge i reaches the count at edge i + 3, so a return
issuing at edge j counts the bin starts issued by edge j - 4. The lag does no
harm. Under rule 3 the returns of the old bin are accepted before the bin
start, and they issue within three edges of their acceptance, while the bin
start issues at least ``CLEAR_WAIT`` + 1 edges after its own acceptance. A return of the new bin is
accepted 20 edges or more after its quad (rule 1), and that quad issues after
the bin start and within 15 edges of its own acceptance. The return therefore
issues at least seven edges after the bin start, three more than the pulse
needs.

An accepted return holds a result place in its tile and an entry in the order
queue from its acceptance until the merge retires it. The return side counts
the places and entries of the returns it has issued until they retire, and
adds the returns still in its queue. A tile has ``RESULT_PLACES`` (16) places,
which is the depth of its result queue, so the queue cannot overflow. The
return ready is low unless each tile has at least four free places and the
order queue four free entries, as the interface specification gives in
section Timing of the paths. Four covers two edges of two returns each. The
ready register loaded at edge c counts the returns accepted up to edge c - 1,
so the returns accepted at c and at c + 1 are not counted when it admits the
second pair, and all four can go to one tile. With three free places the
fourth return overflows the tile's queue (finding S4). The first plan asked
for two.

The order queue has ``ORDER_DEPTH`` (32) entries. The merge restarts the
sequence number on the first-of-bin flag. Comparing bin numbers instead would
miss a run of 256 empty bins (finding S9).

Both sizes cover the round trip at full rate. A return accepted at edge 0 is
retired at edge 10 (see Latency), and the ready sees the retirement one edge
later. At one return per cycle to one tile, as in the hot-column run, about 11
places are in use, leaving five free against the four the ready needs. At two
returns per cycle about 22 order entries are in use, leaving ten.

Result credits
~~~~~~~~~~~~~~

No ready crosses the die within a cycle (finding R11), so results flow on
credits. A tile holds ``RESULT_CREDITS`` (6) credits after reset and spends
one when it loads its result register. That register drives the merge at the
east end directly, across the spine from the farthest tile in one cycle, as
the return issue buses do in the other direction. The merge keeps a buffer of
``RESULT_CREDITS`` entries for each tile and writes the result into it at the
next edge. When the merge retires a result, it frees the entry and sends
``res_credit`` from a register of its own, back through one register in the
spine beside the tile.

.. list-table:: Credit loop of one tile
   :header-rows: 1

   * - Edge
     - Event
   * - t
     - Result register loaded, credit spent
   * - t + 1
     - Result written into the merge's buffer
   * - t + 2
     - Result retired at the earliest, entry freed, merge's credit register set
   * - t + 3
     - Spine credit register beside the tile
   * - t + 4
     - Credit counted back in the tile
   * - t + 5
     - Credit spent again

Five credits thus let a tile send one result in each cycle, and the sixth is
spare. Each register added to this loop needs one more credit.

The merge retires a second return in an edge only when it is for another tile
than the first. At most one entry of a tile is then freed, and one credit sent
to it, in each edge. That is all a tile can use, and the merge's credit
register needs one bit per tile.

Merge and survivor slots
~~~~~~~~~~~~~~~~~~~~~~~~

The merge retires returns in acceptance order. It reads the tile number at the
head of the order queue and waits for that tile's oldest result to be in its
buffer. A tile's results come back in the tile's order, so the head's result
is always the oldest that tile has, and the merge cannot wait on a result
queued behind another. In the same edge it can retire the next entry of the
order queue too, when that is for another tile and its result is there. A
retired return with a zero mask gives no survivor. Any other becomes a
survivor with the bin number from the order queue and a sequence number that
counts the returns retired since the latest first-of-bin flag, and it is
retired only when its survivor queue has room.

The k-th survivor after reset goes to slot k mod 2. Alternating slots give the
consumer the order without a shared ready. Each slot has a queue of
``SURV_FIFO_DEPTH`` (4) entries, and ``surv0_ready`` and ``surv1_ready`` only
pop these queues. The merge sees the room in the queues from registers, so a
consumer's ready does not reach the order queue within a cycle.

Latency
~~~~~~~

An uncontended return, from its acceptance at edge 0, loads these registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - Return queue at the east end (the transfer at the port)
   * - 1
     - Return crossbar register beside the tile, tag extended
   * - 2
     - T0
   * - 3
     - T0b
   * - 4
     - T1
   * - 5
     - Samples settle (T2), survive bits registered
   * - 6
     - Result entry (T3)
   * - 7
     - Result queue (T4)
   * - 8
     - Result register of the tile
   * - 9
     - Merge's result buffer at the east end
   * - 10
     - Survivor slot queue at the east end, ``surv*_valid`` high
   * - 11
     - Survivor transfer at the port

From the tile's input register at edge 2 to the survivor port at edge 11 is
nine cycles. The quad path is one register shorter. A quad accepted at edge e
issues at e + 1, enters T0 at e + 2 and T1 at e + 3, and updates its samples
at e + 4.

.. list-table:: Top registers (the total is the register count of the top's
   synthesis)
   :header-rows: 1

   * - Register
     - Place
     - Contents
     - Bits
   * - Quad input queue
     - west end
     - two pairs of items (kind, tile, quad index and in-bin bit, tag, mask,
       four depths), with their valid bits
     - 484
   * - Intake state
     - west end
     - function, bound mode, low bits of the bin origin, clear wait, N,
       bin-start pulse, ready
     - 36
   * - N pipe
     - spine, on the clocks of columns 1 and 2
     - N and the bin-start pulse, two stages
     - 22
   * - Quad crossbar registers
     - spine, one per tile
     - the tile's ``quad_*`` inputs
     - 8 x 121
   * - Return input queue
     - east end
     - two pairs of returns with their valid bits, ready
     - 453
   * - Return side counts
     - east end
     - bin number, first-of-bin flag, result places in use for each tile
     - 49
   * - Return crossbar registers
     - spine, one per tile
     - the tile's ``ret_*`` inputs
     - 8 x 111
   * - Credit registers
     - spine, one per tile
     - ``res_credit``
     - 8
   * - Order queue
     - east end
     - 32 entries of tile, bin number and first-of-bin flag, pointers and
       count
     - 400
   * - Merge result buffers
     - east end
     - six results for each tile, with pointers and fill counts
     - 936
   * - Retirement
     - east end
     - sequence number, survivor slot pointer, credit register of each tile
     - 28
   * - Survivor slot queues
     - east end
     - two queues of four survivors with their valid bits
     - 392
   * - Reset
     - column 0 and spine
     - synchronizer, and one stage per column
     - 6
   * - Total
     -
     -
     - 4,670

Ordering
--------

The result is only exact while the two paths keep their order. The figures of
the interface follow from the longest waits below. Edges are numbered as in
the interface specification, section Timing of the paths.

A return does not reach its sample before or with its own quad
   A quad accepted at edge e normally issues at e + 1. The longest wait puts
   three bin starts ahead of it, a pair of two bin starts accepted at e - 1
   and a bin start in slot 0 of the quad's pair. The ready rule allows no more
   than one pair ahead. The bin starts issue at e + 4, e + 9 and e + 14, and
   the quad, split from the last, at e + 15, which is 14 edges later than an
   unhindered quad. Its samples update at e + 18. Its tag enters the intake's
   N at e + 15 and can be read on the return side after e + 17. A return
   accepted at r issues at r + 1 at the earliest, reads N in the cycle before,
   and settles at r + 5. It needs r >= e + 17 for N and r >= e + 14 for the
   samples, and rule 1 asks for 20 edges, three more than needed. In the first
   plan a crossbar conflict held a quad one cycle at most and T0b covered it
   (finding R2). The queues can hold a quad far longer, which is why the gap
   is now a rule for the sender.

A clear does not overtake a return of its bin
   Rule 3 accepts the returns of the old bin at edges r <= b - 1, where b is
   the edge that accepts the bin start. Such a return has at most one pair
   ahead of it, which may split, and it may split from its partner, so it
   issues by r + 3 and settles by r + 7 <= b + 6. The bin start becomes the
   oldest unissued item at b at the earliest, issues at b + ``CLEAR_WAIT`` + 1
   and clears at b + ``CLEAR_WAIT`` + 4. The clear must come after b + 6, so
   ``CLEAR_WAIT`` must be at least 3. We use 4, which leaves one edge of
   margin. The first plan held the clear one extra cycle, assuming that a
   return waits one cycle at most, but a conflict and a registered ready can
   hold it two (finding S1).

Survivors leave in return order
   The order queue records the acceptance order. A tile's returns issue in
   that order, its pipeline and result queue keep it, and the merge retires
   only from the head of the order queue, in order.

Places and credits do not overflow
   A return holds its place from acceptance, and the ready keeps four places
   free to cover the two edges that a registered ready cannot see, so the
   tiles' result queues and the order queue cannot overflow. The merge's
   buffer for a tile cannot overflow because the tile sends only with a
   credit, and it has one entry for each credit.
   No wait is circular. The head of the order queue waits only for its tile's
   oldest result, which needs nothing but a credit, and a tile whose merge
   entries are all taken already has its oldest result there.

The ordering rules are also model-checked in Murphi. The models are kept in
the models folder and run outside CI with ``make model``. The message model
has no clock and follows quads, returns, bin starts and survivors through the
interleavings that the rules for the sender allow, at the smallest size at
which requests collide. The pipeline model steps the registers of both input
queues, the crossbar, the tile stages, the credits, the order queue and the
merge edge by edge, with only the stalls and bypasses that the interface
states. What each model holds and leaves out, its sizes and the results of
its last run are recorded in the models' README.

Reset
-----

In functional mode the block has one clock domain, so it has one reset.
``rst_n`` is asserted asynchronously and released through ``hsr_reset_sync``,
two flops in the top. One more register in each column's part of the spine
drives the reset of that column's two tiles, so the tiles leave reset one edge
after the top. The logic after the synchronizer resets synchronously, because
ASAP7's scan flops have no asynchronous reset.

The synchronizer asserts the internal reset as soon as ``rst_n`` falls. Every
ready and each ``surv*_valid`` is its register gated by the internal reset, so
they are low from that moment on, without waiting for an edge to clear the
registers. The readies rise only after the internal reset has fallen, at the
edges that the interface specification gives in section Reset. The first quad
or return they admit reaches a tile two edges after its transfer, after the
tile's reset has ended, so no port accepts a transfer while the logic behind
it is in reset.

A reset in mid-traffic loses everything in flight. No survivor is sent for a
return accepted before it, the samples go back to RESOLVED at 0xFFFFFF with
tag 0, and survivor numbering starts again at slot 0, bin 0 and sequence 0.
The first transfer after the reset is handled as after power-up.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Column clock
     - ``scan_en``
   * - ``func``
     - ``clk`` at 833.3 ps with 27 ps setup and 8 ps hold uncertainty,
       ``scan_clk0`` to ``scan_clk3`` low
     - ``clk``
     - 0 by case analysis
   * - ``capture``
     - as ``func``
     - ``clk``
     - 0 by case analysis
   * - ``shift``
     - ``scan_clk0`` to ``scan_clk3`` at 4 ns, rising at 0, 1, 2 and 3 ns,
       ``clk`` low
     - ``scan_clk<c>``
     - timed from ``scan_clk3``

Column c holds tiles c and c + 4 and runs on ``scan_clk<c>`` in shift, so the
phases rise from west to east. The top combines ``clk`` and ``scan_clk<c>`` in
one OR gate per column (``hsr_clock_or``), which is safe because the two are
not active together. Its output clocks the column's two tiles and the top's
registers in that column. There is no test clock multiplexer and no select,
so ``scan_en`` is data only. It drives the scan enables of the flops and the
test enables of the clock gates.

The top's clock tree balances the top's registers of a column to the tiles'
internal clock latency, read from the tile's timing model, so that a crossbar
register and the tile register it feeds see one edge. Left at the OR output,
the top's registers would run a whole tile tree early, with about 300 ps of
skew and thousands of hold buffers at the fast corner (finding R10).

Clock trees
~~~~~~~~~~~

Each level's tree is built by the router's tree builder from the loads below,
with a list of buffer sizes to choose from by load and a skew bound.

.. list-table:: Clock loads
   :header-rows: 1

   * - Load
     - Tile
     - Top
   * - flops
     - 5,098
     - 4,668
   * - lockup latches
     - 8
     - none
   * - clock gates (ICGx1)
     - 159
     - 112
   * - registers behind a gate
     - 4,928
     - 4,400
   * - registers on the free clock
     - 178
     - 268
   * - other
     - none
     - 8 tile clock pins, behind the 4 column OR gates

In the tile, 64 gates hold a sample's interval and state (50 flops each), 64
a sample's tag (10 each), and 31 more the other units' registers (14 to 120
each). At the top, each of the 112 gates holds 12 to 120 flops.

A gated branch costs little, because on the workload a sample's gate opens in
about one cycle in 28. What the tree draws is its always-clocked part: the
root, the nets to the gates and the registers without a gate, which spans
the whole tile. So every buffer is sized to its own load from BUFx4, BUFx6f,
BUFx8 and BUFx12 in LVT, with a BUFx12 at the root. LVT keeps the tile's
insertion delay where the top's balance expects it. Leaf clusters are the
builder's own (mostly 9 to 18 sinks). The skew bound is 40 ps in the tile
and 60 ps at the top, which leaves room for routing under the targets of 80
and 100 ps. The tile's latency goes into its timing model, from which the top
balances, so a change in the tile's tree reaches the top's balance point
without a setting of its own.

Scan enable in shift
~~~~~~~~~~~~~~~~~~~~

A shift cycle is the four edges of ``scan_clk0`` to ``scan_clk3``, 1 ns apart.
All four columns must see one value of ``scan_en`` in each shift cycle, so
``scan_en`` may change only after a ``scan_clk3`` edge and must settle before
the next ``scan_clk0`` edge. The shift constraints time it from ``scan_clk3``
with an input budget of 0.3 ns, which leaves 0.7 ns for its tree to reach
column 0. Columns 1 to 3 have 1, 2 and 3 ns more. The tightest hold check is
column 3 against the ``scan_clk3`` edge that launched the change. The chain
description states the rule for the test team.

The rule replaces timing from ``scan_clk0``, which allowed this failure.
``scan_en`` could fall 0.3 ns after the ``scan_clk0`` edge of the last shift
cycle. Column 0 has then shifted, but columns 1 to 3 see ``scan_en`` low at
their edges 1, 2 and 3 ns later. They capture functional data instead of the
last scan bit, and three quarters of the loaded pattern is wrong before the
capture pulse (finding S3).

Scan
----

The block uses full scan. After the floorplan every flop is swapped for the
scan flop (SDFH) of the same drive and threshold voltage, and the clock gates
take ``scan_en`` on their test enable, so all gated clocks run while shifting.
The chains are stitched after global placement, in placement order, and the
detailed placement that follows legalizes the lockup latches. The order of
every chain is written out with the layout, and the chain description for
the test team and the scan flush are made from it. The two flops of
``hsr_reset_sync`` have an asynchronous reset, for which ASAP7 has no scan
flop, and stay out of the chains. In particular the synchronizer's first stage
never ends a chain. Its output may go metastable when ``rst_n`` is released,
so it drives only the second stage, placed beside it, and no lockup latch or
port.

Chains
~~~~~~

Each tile has eight chains. The tile's flops are sorted west to east and cut
into eight vertical stripes of equal count, which go to the chains in the
order of their pins along the edge. A chain climbs the west half of its
stripe and comes down the east half, in bands of two rows, so both of its
ends lie near the pin edge. It ends in a lockup latch ``scan_lockup<i>``
(DLLx1, transparent while the tile clock is low), placed at its last flop,
which drives ``scan_out[i]``. The tile's 5,098 flops give two chains of 638
flops and six of 637.

The top has sixteen chains, each running west to east along one row.
``scan_in[i]`` on the west edge feeds a share of the top's registers of
column 0, then a chain of that row's tile in column 0, then a share of column
1's top registers, its tile, and so on to ``scan_out[i]`` on the east edge.
Chains 0 to 7 go through chains 0 to 7 of the upper row (tiles 0 to 3), and
chains 8 to 15 through those of the lower row (tiles 4 to 7). Each column's
top flops are shared over the sixteen chains within one flop, and a column's
spare flops go to the chains with the fewest top flops so far, so the chains
also end within one. The upper chains take the column's northern flops and
the lower chains its southern ones, each share cut west to east in the order
of the tile pins that it leads to.

The top has 4,668 scan flops, its 4,670 registers less the two of the
synchronizer. Column 0 holds 987 of them, columns 1 and 2 hold 478 each, and
column 3, with the return intake and the merge, holds 2,725. Each top chain
gets 291 or 292, and with its four tile chains holds 2,839 to 2,844 flops in
all. One load therefore takes 2,844 shift cycles, or 11.4 us at 250 MHz. The
chain description lists every chain in order.

Phase crossings
~~~~~~~~~~~~~~~

A chain crosses phases only from column c to column c + 1, 1 ns later, and
only at a tile's lockup latch, at the end of the tile's chain. This is the
timing of one crossing, in the shift cycle in which bit k leaves column c:

.. list-table::
   :header-rows: 1

   * - Time
     - Last flop of column c
     - Lockup latch
     - First flop of column c + 1
   * - c ns
     - takes bit k
     - clock rises, latch closes holding bit k - 1
     -
   * - c + 1 ns
     -
     - holds bit k - 1
     - takes bit k - 1
   * - c + 2 ns
     -
     - clock falls, latch opens and passes bit k
     -
   * - c + 4 ns
     - takes bit k + 1
     - closes holding bit k
     -
   * - c + 5 ns
     -
     -
     - takes bit k

The latch output changes at c + 2 ns at the earliest, 1 ns after column c + 1
has captured, and the new bit then has 3 ns to reach column c + 1's next edge.
Without the latch, column c + 1 would take bit k at c + 1 ns, 1 ns after it
was launched. Timing finds nothing wrong with that path (1 ns of setup, and
hold against the edge 3 ns earlier), but the chain loses one position. The
scan flush of the sixteen chains with the four staggered clocks catches a
missing latch, and the floorplan check looks for a latch on the earlier
column's clock at every crossing. A crossing to column c + 2 or c + 3 would
capture at or after c + 2 ns, when the latch passes the new bit, so the
stitching does not make one.

``scan_in`` is timed against ``scan_clk0`` and has the 4 ns cycle less its 40%
budget. ``scan_out`` comes from the lockup latch of column 3, which opens 2 ns
after the ``scan_clk3`` edge, so with the 40% output budget only 0.4 ns remain
from the latch to the pin, counted from the mean clock arrival. This is the
tightest shift path at the top, and it is one reason why the scan pins sit at
the east end of the tile's pin edge.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile outline is square at 58% starting utilization, and its size comes
from the tile's synthesized netlist::

    A      = A_syn + n_ff * (A_SDFHx1 - A_DFFHQNx1) + 8 * A_DLLx1
    height = 0.27 um * ceil(sqrt(A / 0.58) / 0.27 um)
    width  = 0.432 um * ceil(A / 0.58 / height / 0.432 um)

A_syn is the synthesized cell area and n_ff the number of flops. The second
term is the growth of the scan swap, 1.350 um of width against 1.080 um at a
row height of 0.27 um, or 0.0729 um2 per flop (flops of other drives grow by
their own difference). The third is the lockup latches. The height is rounded
up to whole rows, and the width to the placement step of 0.432 um, the
smallest length that is a whole number of sites (0.054 um) and of the M3 and
M5 pitches (0.036 um and 0.048 um), so that the tile's pins land on the top's
tracks. The floorplan takes these areas from the netlist it is given.

The first synthesis gives A_syn = 3,033.7 um2 and 5,098 flops. The scan swap
and the latches add 373.4 um2, so A = 3,407.1 um2 and the core needs
5,874 um2. That makes the core 76.68 um high (284 rows) and 76.896 um wide
(178 steps), at 57.8% utilization. A margin of one step at each side and two
rows at the top and bottom keeps the cells off the pins, which gives a die of
77.76 x 77.76 um. The plan's estimate of 27,000 cells had given 81.0 um, and
the outline, the die and the distances below are derived again from the
measured area (finding R7).

The 271 tile pins (quad 121, return 111, result 20, scan 17, clock and reset
2) are on the south edge, which faces the spine in both rows, on the vertical
layers M3 and M5. The groups quad, return, result and scan run from west to
east, each over a stretch of the edge in proportion to its pin count, with
2 um left free at each end, so the pins are about 0.27 um apart. ``clk`` and
``rst`` sit in the middle of the edge on M5. Inside, the input stages, the
gather and the result queue form a strip along the pin edge, 17.82 um high
from their own cell area (783 um2), and the four banks stand above it as four
vertical stripes about 19.2 um wide, so each bank's broadcast runs straight
up its stripe. Each bank is held in its stripe by a fence for a first pass of
global placement, and the fences are then released. Fences kept to the end
of placement doubled the tile's wire length and overflowed the vertical
layers, because each bank's shared compare sits in the middle of its stripe
and its read and write buses reach all 16 samples from there (run record
First placement of both levels). The tile routes signals on M2 to M6 and has
its power pins on M6.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - As built
   * - Tiles
     - 77.76 x 77.76 um, 4 x 2, upper row R0 (tiles 0 to 3), lower row MX
       (tiles 4 to 7), pins facing the spine
   * - Channels between tiles
     - plain, 4.32 um, no cells
   * - Spine
     - horizontal, 39.96 um, with each column's crossbar, credit and reset
       registers between its two tiles
   * - West end
     - 19.872 um, intake, rasterizer pins and ``scan_in``
   * - East end
     - 19.872 um, return intake, merge, return and survivor pins,
       ``scan_out``
   * - South edge
     - ``clk`` in the middle with ``rst_n`` and ``scan_en`` 1.28 um on either
       side, ``scan_clk<c>`` under the middle of column c, all on M7
   * - Layers
     - signals on M2 to M7, M8 and M9 for power only
   * - Die
     - 364.608 x 196.560 um

With a tile side w, channels c, a spine s and end strips e, the core is
2e + 4w + 3c wide and 2w + s high, and the die adds the same margins as the
tile's. The ends and channels are rounded to the placement step and the
spine to whole rows. The ends, our estimate of 20 um for the registers and
pins there, become 19.872 um, the channels are ten steps (4.32 um), and the
spine of 40 um becomes 39.96 um (148 rows). With w = 77.76 um the core is
363.744 x 195.480 um and the die 364.608 x 196.560 um. No tile pin faces a
channel, and a blockage keeps cells out of the channels, so they need little
more than room for the straps and are kept far inside the 12 um limit.

The busiest cut of the spine lies between columns 2 and 3:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - Quad issue buses, two slots of 119 (tile, index, mask, tag, clear,
       valid, four depths), and the function and bound mode that both slots
       share
     - 243
   * - Return issue buses, two slots of 114 (tile, index, full tag, valid,
       four depths)
     - 228
   * - Result and credit lines of the six tiles in columns 0 to 2, 20 each
     - 120
   * - N pipe (11), scan chain links (16), reset and ``scan_en``
     - about 30
   * - Total
     - about 620

We plan the spine for about 800 wires on the horizontal layers M4 (0.048 um
pitch) and M6 (0.064 um pitch), which give 832 and 624 tracks over 39.96 um.
The top's M6 straps cross the spine about every 8.64 um and take some 30 of
its M6 tracks, so about 1,400 tracks remain, and 800 wires fill under 60% of
them.

Spare cells
~~~~~~~~~~~

Each level carries spare modules for fixes after tape-out that change metal
and via layers only. A module has 14 cells, all LVT at x1 or x2: two INV, two
NAND2, two NOR2, one AND2, one OR2, one AOI21, one OAI21, one XOR2, one BUF,
one scan flop of the design's master (``SDFHx1``) and the module's tie cell,
which ties every input low, the flop's clock, scan enable and scan input
included. Outputs are open, so spares draw leakage only and load no tree.

Counts and pitch. The aim is about 1% of each level's cells. The tile has
about 23,430 cells before spares, and 1% of that is 234 cells, about 17
modules. Sixteen modules (224 cells, 0.96%) make a 4 x 4 grid over the
tile's core, whose side of about 77 um gives a pitch of about 19.2 um, so no
point of the core is farther than 9.6 um in x and in y from a module. The
top's own logic (about 18,700 cells before spares) sits in its two ends of
20 um, the intake at the west and the merge at the east, and in the crossbar
registers along the spine. Each end takes ten modules, two columns at a
quarter and three quarters of its width over five rows of about 39 um
pitch, and the spine takes one module at the middle of each column between
its two tiles: 24 modules, 336 cells, 1.8% of the top's own cells. The top's
share is above 1% because the count follows where its logic lies, which a
fix must reach within a short wire, and not its cell count; the top's own
placed cells stay under 20,000 with them.

Placement. Spares go in after the ECO stage and before fill, as stage
``8_spares``: every other cell is locked, the legalizer puts each module
into the free sites nearest its grid point, and only the tie nets are
routed. Every stage before it is that of release 1.2, power recovery
included (finding S1), and the spare flops stay out of the scan stitch, which
takes every flop of the scan master (finding S4). Spares are FIRM and
``dont_touch``. The floorplan check holds their count, masters, tie-off and
fixed placement. The inventory is in ``doc/spare_cells.rst``.

Power grid and IR drop
----------------------

Bumps sit on a 50 um grid centred on the die, VDD and VSS alternating in both
directions. The grid takes as many rows and columns as it needs to come
within half a pitch of every edge, so the 364.608 x 196.560 um die holds 32
of them on an 8 x 4 grid, 16 for each net. A grid of whole pitches inside the
die (7 x 3) left the intake and the merge at the die's ends 32 um from the
nearest bump, and the first routed top read 2.2% of drop there. Each pad is
16 um square and feeds the M9 straps of its own net under it. The top's grid runs from there down to the cells and to
the tiles:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - top
     - M8 and M9
     - 1.6 um, one of each net every 8 um, a mesh over the whole die
   * - top
     - M7
     - 0.544 um, one of each net every 10.24 um, crossing every tile and
       joined to its M6 pins
   * - top
     - M5 and M6
     - 0.12 um every 4.32 um and 0.288 um every 17.28 um for each net, over
       the top's own cells
   * - top and tile
     - M1 and M2
     - rails along the cell rows
   * - tile
     - M5 and M6
     - 0.12 um and 0.288 um, one of each net every 4.32 um, pins on M6

The vias above M6 are arrays at the rule deck's cut spacing, which the
default arrays break. Sign-off is fed over each bump's pad area rather than at
a point, because a point feed crowds the current and adds a drop that the
real bump does not have (finding R8). The power grid stage writes three feed
points along each piece of a bump's own M9 straps under the pad, and the
top's sign-off configuration takes them as its power sources, so they must
follow the die when it changes.

The limit is 3% per rail at 1.25 times the worst power. Sign-off reads the
drop at the workload's power, where the limit is therefore 3% / 1.25 = 2.4%. A
cell in a tile sees the drop of the top grid from the bump to the tile's pin
plus the drop of the tile grid from the pin to the cell, because one current
flows through both in series. The two drops add, so each level gets a share,
0.5% inside a tile and 1.9% at the top. The top takes the larger share because
its path from bump to tile pin is longer and carries the current of all that
lies below.

The plan estimates a busy tile at 2 W/mm2. Over the die's 71,670 um2 a VDD
bump serves about 6,500 um2 and a VSS bump about 7,200 um2. At 2 W/mm2 a VSS
bump then carries about 14 mW, or 23 mA at 0.63 V, and the top's 1.9% of
0.63 V (12 mV) over 23 mA allows about 0.5 ohm from bump to load. In the tile,
at the same density, the M5 straps, the rails and the via stacks between the
M6 pins and a cell come to about 0.6 mV (0.1%) by hand, which leaves room
for hot spots of several times the average within the 0.5%. The tile's
straps began at 8.64 um. Sign-off then read 0.55% in the tile, and 0.56% in
the hot-column run with M5 alone halved, at the two rows below the first M6
strap of VDD, so both layers now run at 4.32 um. The per-sample clock gates and the gated stage
registers keep the flops' share of the power down. The figures that count
are sign-off's, at both levels. Sign-off reads power at the typical corner
and gives each drop as a share of its 0.7 V supply, so the estimate above at
0.63 V is the stricter of the two.

Both functional and shift activity are checked. Shift toggles the flops at 250
MHz with all clock gates open. Every scan flop inverts on its scan path, so a
chain that holds one value toggles every flop in every cycle, random data
toggles about half of them, and a real test shifts whatever its capture left.
The figure of record is therefore the most that the testbench can make
toggle: the reset state, shifted right after reset, which toggles 85.4% of a
tile's flops and 52.9% of the top's in a mean cycle. At the 1.2 GHz grade
the block then draws 68.0 mW (7.82 mW a tile). After 300 quad pairs of
traffic the window toggles 53.4% and 37.4% and draws 53.1 mW (6.05 mW a
tile). Both lie below the hot column's bound of 78.3 mW and above the spread
workload's 44.2 mW, so the hot column sets the grid.

The functional activity comes from two runs. The spread workload brings two quads
and two returns per cycle over the eight tiles, so each tile is only a quarter
busy. The hot-column run sends one quad and one return per cycle to each of
the two tiles of one column. The block's total power is about the same in
both, but the hot column puts it on two neighbouring tiles and the bumps and
spine between them, which is where the drop peaks (finding S5).

Verification
------------

The reference model and the self-checking testbench are written from the
interface specification by someone other than the RTL's author. The model
predicts each sample update and each survivor, and an exact depth buffer
beside it checks that the interval holds the visible depth and that the
fragment visible at the end of a bin has survived with its lane bit set.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Traffic
     - Checks and figures
   * - ``test=workload``
     - 1,500 quad pairs spread over all tiles with full coverage, two returns
       per cycle, consumer always ready
     - ``FIGURE quad_rate`` and ``FIGURE return_rate``, 2.0 each over a
       steady window of 1,200 cycles, and the activity for functional power
   * - ``test=hotcolumn``
     - one quad and one return per cycle to each of tiles 2 and 6
     - two quads and two returns per cycle over 1,000 cycles, and the
       activity of two fully busy tiles for IR
   * - ``test=latency``
     - twelve returns, each alone, on both slots
     - ``FIGURE return_latency``, at most 11
   * - ``test=shift``
     - ``scan_en`` high, the four shift clocks at 4 ns with edges 1 ns apart,
       ``clk`` low, random ``scan_in``, then a reset and a short stream. The
       power window shifts the reset state, the most toggling the bench can
       make, or with ``+shift_traffic=300`` the data that 300 random quad
       pairs left
     - no unknown control output while shifting, the shift window of 120
       cycles for power, traffic after the reset as after power-up
   * - ``test=reset``
     - two resets in random traffic, five edges and one edge long, with
       quads, returns and survivors in flight and valid held through the
       release
     - nothing from before a reset comes out, the first transfer at the first
       edge the ready allows, numbering restarted
   * - ``test=backpressure``
     - survivor readies low and returns until the return ready falls, then a
       bin start whose quads hit the same samples
     - places, credits, bin start accepted while the return ready is low,
       clear after the returns of the old bin
   * - ``test=funcchange``
     - function changes with returns outstanding, both classes and the
       OR-EQUAL forms, a change tag forgotten after 512 tags, then random
       changes
     - undirected settles before the change tag
   * - ``test=conflict``
     - both slots to one tile on each side, a quad behind three bin starts
       and one behind a conflict, their returns at the 20-edge gap
     - pair splits, order of quad and return at the sample
   * - ``test=wrap``
     - more than 1,024 primitives with killed history and uncovered lanes,
       returns lagging 511 tags with both rasterizer slots busy
     - AMBIGUOUS not refined, tag extension at the edge of its window
   * - ``test=origin``
     - five bin origins beyond 256 quads and across the 256 wrap, a quad
       outside the bin ahead of each quad inside
     - mapping, dropped quads
   * - ``test=collide``
     - quad on a sample updated at the previous edge, quad and return on one
       sample at one edge, state packet and quad in one pair both ways,
       reserved kind 3
     - the outcomes in the interface specification, section Requests that
       meet
   * - ``test=random``
     - random legal traffic, random survivor backpressure, then every sample
       met within two of its depth
     - all of the above, ties at every compare

Each counterexample of the Murphi models becomes a case in the nearest run.

The project's own checks cover what sign-off does not measure:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make scan-flush-tile``, ``make scan-flush-top``
     - A pattern shifted through every chain of the stitched tile, and of the
       top with its eight tiles under the four staggered clocks, comes out
       whole after exactly the chain's length. This is the simulation that
       catches a missing lockup latch.
   * - ``make scan-patterns-tile``, ``make scan-patterns-top``
     - 16 random patterns are loaded into the final netlists with the
       staggered clocks, captured with one ``clk`` pulse at the earliest legal
       edge or just before the next load, and unloaded while the next pattern
       loads. Every unloaded bit and the functional outputs at the capture
       equal those of a second simulation whose scan cells are set to the
       loaded values directly. The simulation has no cell delays.
   * - ``make reset-x-check``
     - In a four-state simulation of the RTL and of the synthesized
       netlists, no ready or survivor valid is unknown or high in reset, and
       traffic after the release gives survivors.
   * - ``make check-floorplan``
     - The placed design keeps the utilization, pin sides, tile
       orientation, channel width, routing layers, SLVT share, chain balance
       and a lockup latch at every phase crossing.
   * - ``make check-clocks``
     - Insertion delay and skew in the tile and over the hierarchy.
   * - ``make check-flat-timing``
     - Setup and hold of the top with every tile's netlist and parasitics,
       in every mode at SS and FF, across the tile boundary.
   * - ``make check-ir-sum``
     - The IR drops of the two levels from sign-off add up to 2.4% at most,
       with functional and with shift activity.
   * - ``make model``
     - The two Murphi models, outside CI.

Sign-off times the ``func``, ``capture`` and ``shift`` modes at the slow and
fast corners, and checks the IR drop of each level with functional and shift
activity.
