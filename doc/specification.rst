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

The block runs at 1.125 GHz (888.9 ps) in ASAP7 and holds no SRAM. It is built
from eight identical hardened tiles (``hsr_tile``, instances ``u_tile0`` to
``u_tile7``) under a top (``hsr_top``). A tile owns ``QUAD_COLS`` x
``QUAD_ROWS`` quads of the bin (4 x 4, or 64 samples, by default), and the bin
is 4 x 2 tiles. What can be seen at the ports, including the packets and the
sample tables, is given in the interface specification. This document explains
why those rules are what they are and how the block is built.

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
which a return sees the function state. Two cases that the window does not yet
cover are listed in the design review as S6 and S7.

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
accepted up to the edge that accepts the return, so N must not include a quad
accepted later. This is why the extension is made at the top against issued
quads. The intake's N reaches the return side through two registers in the
spine, and the return side reads it in the cycle before the return issues. A
return accepted at edge r issues by r + 3, so the N it reads holds quads
issued by edge r, which were accepted by r - 1. In the first plan N was kept
in each tile and updated by the quads reaching it, including quads accepted
after the return, so a return at the full lag of 511 could be extended 512 too
low (finding S2).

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
multiplexer. The first synthesis of that form came to 723 cells a sample,
47,000 for 64 samples, and its loop met 888.9 ps by 1 ps. Even at 48 samples
the tile would be near 38,000 cells against the planned 27,000. The shared form
is 174 cells a sample and met the loop with over 100 ps more slack, so the tile
comes to about 23,000 cells at 64 samples, the nearest of the allowed regions
to 27,000 (finding P1 of the review table).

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
     - Bound mode to range, one-hot select, broadcast register
     - Direction decode, one-hot select, broadcast register
   * - T2
     - Sample compare and update
     - Sample settle, survive bit registered in each bank
   * - T3
     -
     - Gather of the four survive bits into a survivor entry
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

.. list-table:: Tile registers (widths from the interface, counts estimated
   until the first synthesis)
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
     - for each bank a one-hot select (16) and a range (48), then tag,
       function, clear and clear depth
     - about 290
   * - Return broadcast (T1)
     - for each bank a one-hot select (16) and a depth (24), then index, tag
       and direction
     - about 180
   * - Function state
     - function, change tag C and its valid bit, newest tag
     - 24
   * - Survive bits (T2) and survivor entry (T3)
     - four bits with valid, index and tag, then the entry
     - 38
   * - Samples (T2)
     - 64 x (zmin 24, zmax 24, tag 10, state 2)
     - 3,840
   * - Result queue (T4)
     - 16 entries of index, tag and mask, with pointers
     - about 300
   * - Result register and credit count
     - ``res_*`` and 0 to ``RESULT_CREDITS``
     - 22
   * - Total
     -
     - about 5,000

Broadcast and select
~~~~~~~~~~~~~~~~~~~~

T1 turns the quad's index and coverage into a 16-bit one-hot select for each
bank (the bit of quad q in bank i is set when lane i is covered), and the
return's index into the same select for all four banks. The selects drive
bank i's two read ports and the write enables of its samples, so the one-hot
register replaces any address decode inside the loop. The bound mode is also
applied in T1, and the bank gets a and b ready to compare.

Per-sample clock gating
~~~~~~~~~~~~~~~~~~~~~~~

The interval and state flops of a sample (50 bits) sit behind one clock gate
(``hsr_clock_gate``, an ICGx1) whose enable is a write from the quad bus or the
return bus, the clear or the reset. The tag (10 bits) has a gate of its own,
because a return never writes it. Each gate's test enable is ``scan_en``. At most four of
the 64 samples take a quad and four a return in a cycle, so at full load the
sample flops see a clock edge in about one cycle in eight. This keeps the
flops' share of tile power down, which the IR budget needs (finding R8). The
reset goes through the enable because the flops reset synchronously and must
be clocked to do so.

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
not depend on the sample, so they are made once per bank in T1. The quad is
thus tested against the current state and against the return's outcome in
parallel, and the return's outcome selects. The loop does not grow into two
compares in series. In the first synthesis of a 64-sample array the loop had
about 100 ps of slack left at 888.9 ps with 27 ps of uncertainty and 5%
derate, where the per-sample form had 1 ps.

Top
---

The top has an intake at the west end, the quad and return crossbars with
their registers in the spine between the two rows of tiles, and the return
intake and merge at the east end. Each ready at a port comes from a register
and does not depend on the data of its cycle, because the port budgets (356
ps and 445 ps of the 888.9 ps period, in both directions) leave no time for a
path from an input through logic to an output (finding R9). Mapping, credit
and conflict checks sit after the port registers.

Intake and screen mapping
~~~~~~~~~~~~~~~~~~~~~~~~~

The intake takes the two rasterizer slots in order, slot 0 before slot 1, and
decodes the kind of each packet. A state packet sets the depth function and
bound mode that later quads are stamped with. A bin start sets the bin origin
and bin number and sends the clear to all tiles. A quad is mapped to a tile
and a quad index, stamped and issued, or dropped when it lies outside the bin.
Each packet takes effect at its issue edge, so mapping and stamping are done
at the head of the queue, with the state left by the packets issued before
it.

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
slot 1 is then stamped and mapped with what slot 0 has just set, without a
bypass. A return pair splits when both returns go to one tile.

A bin start issues ``CLEAR_WAIT`` + 1 edges after it becomes the oldest
unissued item, ``CLEAR_WAIT`` edges later than another item would, and the
items behind it wait too. The intake does not track returns in flight, and a
fixed wait costs little because bin starts are rare. The figure is derived
under Ordering.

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
spine. The same pipe carries a pulse when a bin start issues. The return side
counts these pulses for the bin number, and marks the first return it accepts
after a pulse. The lag of the pipe does no harm. Rule 3 puts the returns of
the old bin before the bin start's acceptance. A return of the new bin comes
20 edges after its quad (rule 1), and that quad issues after the bin start and
within 15 edges of its own acceptance, so the pulse has arrived at least three
edges before the return.

An accepted return holds a result place in its tile and an entry in the order
queue from its acceptance until the merge retires it. A tile has
``RESULT_PLACES`` (16) places, which is the depth of its result queue, so the
queue cannot overflow. The return ready is low unless each tile has at least
four free places and the order queue four free entries, as the interface
specification gives in section Timing of the paths. Four covers two edges of
two returns each. The ready register loaded at edge c counts the returns
accepted up to edge c - 1, so the returns accepted at c and at c + 1 are not
counted when it admits the second pair, and all four can go to one tile. With
three free places the fourth return overflows the tile's queue (finding S4).
The first plan asked for two.

The order queue has ``ORDER_DEPTH`` (32) entries of tile number, bin number
and a first-of-bin bit. The merge restarts the sequence number on that bit.
Comparing bin numbers instead would miss a run of 256 empty bins (finding S9).

Both sizes cover the round trip at full rate. A return accepted at edge 0 is
retired at edge 10 (see Latency), and the ready sees the retirement one edge
later. At one return per cycle to one tile, as in the hot-column run, about 11
places are in use, leaving five free against the four the ready needs. At two
returns per cycle about 22 order entries are in use, leaving ten.

Result credits
~~~~~~~~~~~~~~

No ready crosses the die within a cycle (finding R11). A tile holds
``RESULT_CREDITS`` (4) credits after reset and spends one when it loads its
result register. The result passes through a register in the spine beside the
tile and reaches the merge, which keeps four entries for each tile. When the
merge frees an entry it sends ``res_credit`` back through a register in the
spine. It frees at most one entry of a tile per edge, which is all a tile can
use. A credit spent at edge t is freed at t + 2, crosses the spine register at
t + 3 and can be spent again at t + 4, so four credits let a tile send one
result in each cycle. A register added to this loop would need one more
credit.

Merge and survivor slots
~~~~~~~~~~~~~~~~~~~~~~~~

The merge retires returns in acceptance order. It reads the tile number at the
head of the order queue and waits for that tile's oldest result, which is
either in the merge's entries or arriving from the spine. A tile's results come
back in the tile's order, so the head's result is always the oldest that tile
has, and the merge cannot wait on a result queued behind another. A retired
return with a zero mask gives no survivor. Any other becomes a survivor with
the bin number from the order queue and a sequence number that counts the
returns retired since the latest first-of-bin bit.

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
     - Survivor entry (T3)
   * - 7
     - Result queue (T4)
   * - 8
     - Result register
   * - 9
     - Result register in the spine beside the tile
   * - 10
     - Survivor slot queue at the east end, ``surv*_valid`` high
   * - 11
     - Survivor transfer at the port

From the tile's input register at edge 2 to the survivor port at edge 11 is
nine cycles. The quad path is one register shorter. A quad accepted at edge e
issues at e + 1, enters T0 at e + 2 and T1 at e + 3, and updates its samples
at e + 4.

.. list-table:: Top registers (estimates until the top's first synthesis)
   :header-rows: 1

   * - Register
     - Place
     - Contents
     - Bits
   * - Quad input queue
     - west end
     - two pairs of rasterizer packets
     - 520
   * - Intake state
     - west end
     - function, bound, bin origin, bin number, clear wait, N
     - about 80
   * - N pipe
     - spine
     - N and the bin-start pulse, two stages
     - 22
   * - Quad crossbar registers
     - spine, one per tile
     - the tile's ``quad_*`` inputs
     - 8 x 121
   * - Return input queue
     - east end
     - two pairs of returns
     - 452
   * - Return crossbar registers
     - spine, one per tile
     - the tile's ``ret_*`` inputs
     - 8 x 111
   * - Result and credit registers
     - spine, one per tile
     - ``res_*`` and ``res_credit``
     - 8 x 20
   * - Place counts and order queue
     - east end
     - 8 counts, and 32 entries of tile, bin number and first-of-bin bit
     - about 430
   * - Merge entries
     - east end
     - four results for each tile, with pointers
     - about 610
   * - Survivor slot queues and counters
     - east end
     - two queues of four survivors, sequence number, slot pointer
     - about 410
   * - Reset
     - middle and spine
     - synchronizer and one stage per column
     - 6
   * - Total
     -
     -
     - about 4,500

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
   only the head of the order queue.

Places and credits do not overflow
   A return holds its place from acceptance, and the ready keeps four places
   free to cover the two edges that a registered ready cannot see, so the
   tiles' result queues and the order queue cannot overflow. The merge's four
   entries per tile cannot overflow because a tile sends only with a credit.
   No wait is circular. The head of the order queue waits only for its tile's
   oldest result, which needs nothing but a credit, and a tile whose merge
   entries are all taken already has its oldest result there.

These figures are checked by two Murphi models, which ``make model`` runs. The
message model has no clock. It holds quads, returns, bin starts and survivors
for two tiles, two rasterizer slots, two return slots and the merge at the
smallest size at which requests collide (one or two samples per tile, small
depths, and a tag space scaled down with its extension window). It checks
ownership, data, order and deadlock for any interleaving that the rules for
the sender allow, but leaves out the edge timing. The pipeline model steps the
registers of both input queues, the crossbar, the tile stages, the credits,
the order queue and the merge cycle by cycle, with only the stalls and bypasses
that the interface states. It leaves out the data widths and most of the
sample array, and runs at reduced sizes so that it finishes within five
minutes. The models' README gives their sizes, their results, the smallest
gap and clear wait that they accept, and the counterexamples met on the way.

Reset
-----

In functional mode the block has one clock domain, so it has one reset.
``rst_n`` is asserted asynchronously and released through ``hsr_reset_sync``,
two flops in the top. One more register in each column's part of the spine
drives the reset of that column's two tiles, so the tiles leave reset one edge
after the top. The logic after the synchronizer resets synchronously, because
ASAP7's scan flops have no asynchronous reset.

While the internal reset is high, from the moment ``rst_n`` falls, the readies
and ``surv*_valid`` are held low. The readies rise only after the internal
reset has fallen, at the edges that the interface specification gives in
section Reset. The first quad or return they admit reaches a tile two edges
after its transfer, after the tile's reset has ended, so no port accepts a
transfer while the logic behind it is in reset.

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
     - ``clk`` at 888.9 ps with 27 ps setup and 8 ps hold uncertainty,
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

The block uses full scan. After synthesis the flops are swapped for scan
flops, and the clock gates take ``scan_en`` on their test enable, so all gated
clocks run while shifting. The two flops of ``hsr_reset_sync`` have an
asynchronous reset, for which ASAP7 has no scan flop, and stay out of the
chains. In particular the synchronizer's first stage never ends a chain. Its
output may go metastable when ``rst_n`` is released, so it drives only the
second stage, placed beside it, and no lockup latch or port.

Chains
~~~~~~

Each tile has eight chains of equal length, each ending in a lockup latch
(DLLx1, transparent while the tile clock is low). The top has sixteen chains,
each running west to east along one row. ``scan_in[i]`` on the west edge feeds
a share of the top's registers of column 0, then a chain of that row's tile in
column 0, then a share of column 1's top registers, its tile, and so on to
``scan_out[i]`` on the east edge. Chains 0 to 7 go through chains 0 to 7 of
the upper row (tiles 0 to 3), and chains 8 to 15 through those of the lower
row (tiles 4 to 7). The top's registers of each column are shared evenly over
the sixteen chains, so the chains stay equal.

From the register estimates, a tile has about 5,000 scan flops, or about 625
per chain, and the top about 4,500, or about 280 per chain. A top chain is
then about 2,800 cells long, and one load takes about 11 us at 250 MHz. The
chain description for the test team gives the lengths after stitching.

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
hold against the edge 3 ns earlier), but the chain loses one position, so only
the flush through the sixteen chains with staggered clocks catches a missing
latch. A crossing to column c + 2 or c + 3 would capture at or after c + 2 ns,
when the latch passes the new bit, so the stitching does not make one.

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

The tile outline is a square at 58% starting utilization. Its side comes from
the first synthesis of the tile::

    A    = A_syn + n_ff * (A_SDFHx1 - A_DFFHQNx1) + 8 * A_DLLx1
    side = 0.27 um * ceil(sqrt(A / 0.58) / 0.27 um)

A_syn is the synthesized cell area and n_ff the number of flops. The second
term is the growth of the scan swap, 1.350 um of width against 1.080 um at a
row height of 0.27 um, or 0.0729 um2 per flop (flops of other drives grow by
their own difference). The third is the lockup latches. The side is rounded up
to whole rows.

Until the first synthesis we use the plan's estimate of 27,000 cells, of which
about 5,000 are flops (0.2916 um2 each) and 22,000 logic cells at an assumed
mean of 0.09 um2. That gives A_syn = 3,438 um2 and A = 3,804 um2, a core of
6,559 um2 and a side of 81.0 um (300 rows). The measured area and flop count
of the first synthesis replace these figures, and the outline, the die and the
distances below are derived again from them (finding R7).

The 271 tile pins (quad 121, return 111, result 20, scan 17, clock and reset
2) are on the edge that faces the spine, on the vertical layers M3 and M5.
They are grouped quad, return, result and scan from west to east, with the
clock in the middle. With a pin on every fourth track (0.144 um on M3, 0.192
um on M5) and the pins shared between the two layers, they take about 26 um of
the 81 um edge. Inside, the input stages, the gather and the result queue form
a strip along the pin edge, and the four banks stand above it as four vertical
stripes, so each bank's broadcast runs straight up its stripe. The tile routes
on M1 to M6, with its power pins on M6.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Tiles
     - 4 x 2, upper row R0 (tiles 0 to 3), lower row MX (tiles 4 to 7), pins
       facing the spine
   * - Channels between tiles
     - plain, at most 12 um
   * - Spine
     - horizontal, about 40 um, with each column's crossbar, result and reset
       registers between its two tiles
   * - West end
     - intake, rasterizer pins and ``scan_in``
   * - East end
     - return intake, merge, return and survivor pins, ``scan_out``
   * - South edge
     - ``clk`` in the middle with ``rst_n`` and ``scan_en`` beside it,
       ``scan_clk<c>`` under column c
   * - Layers
     - signals on M1 to M7, M8 and M9 for power only

With a tile side w, channels c, a spine s and end strips e, the die is
2e + 4w + 3c wide and 2w + s high. With w = 81 um, c = 12 um, s = 40 um and
e = 20 um (our estimate for the registers and pins of the ends) it is about
400 um x 202 um.

The busiest cut of the spine lies between columns 2 and 3:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - Quad issue buses, two slots of 124 (tile, index, mask, tag, function,
       bound, clear, valid, four depths)
     - 248
   * - Return issue buses, two slots of 114 (tile, index, full tag, valid,
       four depths)
     - 228
   * - Result and credit lines of the six tiles in columns 0 to 2, 20 each
     - 120
   * - N pipe, scan chain links, reset and spare control
     - about 35
   * - Total
     - about 630

We plan the spine for about 800 wires on the horizontal layers M4 (0.048 um
pitch) and M6 (0.064 um pitch), which give 833 and 625 tracks over 40 um. If
the top's M6 straps take about 15% of M6 in the spine, about 1,360 tracks
remain, and 800 wires fill under 60% of them.

Power grid and IR drop
----------------------

Bumps sit on a 50 um grid over the whole die, VDD and VSS alternating, and
feed the top grid on M9. Wide M8 and M9 straps carry the current down to the
top's cells and to the tiles' M6 pins. Sign-off is fed over each bump's pad
area rather than at a point, because a point feed crowds the current and adds
a drop that the real bump does not have (finding R8).

The limit is 3% per rail at 1.25 times the worst power. Sign-off reads the
drop at the workload's power, where the limit is therefore 3% / 1.25 = 2.4%. A
cell in a tile sees the drop of the top grid from the bump to the tile's pin
plus the drop of the tile grid from the pin to the cell, because one current
flows through both in series. The two drops add, so each level gets a share,
0.5% inside a tile and 1.9% at the top. The top takes the larger share because
its path from bump to tile pin is longer and carries the current of all that
lies below.

The plan estimates a busy tile at 2 W/mm2. With a die of about 400 um x 202 um
and 32 bumps, each rail has one bump per 5,050 um2. Over a tile such a bump
feeds about 10 mW, or 16 mA at 0.63 V, and the top's 1.9% of 0.63 V (12 mV)
over 16 mA allows about 0.75 ohm from bump to load. The per-sample clock gates
and the gated stage registers keep the flops' share of that power down, and
the drop is estimated at the first grid, before the outline is frozen.

Both functional and shift activity are checked. Shift toggles the flops at 250
MHz with all clock gates open, and comes close to the functional peak. The
functional activity comes from two runs. The spread workload brings two quads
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
     - spread stream, two quads and two returns per cycle, no slot conflicts,
       consumer always ready
     - ``FIGURE quad_rate`` and ``FIGURE return_rate``, at least 2.0 each,
       and the activity for functional power
   * - ``test=hotcolumn``
     - one quad and one return per cycle to each tile of one column
     - activity of a fully busy tile for IR
   * - ``test=latency``
     - single uncontended returns
     - ``FIGURE return_latency``, at most 11
   * - ``test=shift``
     - ``scan_en`` high, staggered scan clocks, ``clk`` low
     - activity for shift power, no survivor valid, no unknown output
   * - ``test=reset``
     - reset in mid-traffic, valid held through the release
     - nothing from before the reset comes out, and a transfer in the first
       cycle after it is handled as after power-up
   * - ``test=backpressure``
     - survivor readies low until the return ready falls, then a bin start
     - places, credits, clear after returns
   * - ``test=funcchange``
     - function changes with returns outstanding, both classes and the
       OR-EQUAL forms
     - undirected settles before the change tag
   * - ``test=conflict``
     - both slots to one tile on each side, quads behind bin starts, a return
       held by a conflict at the 20-edge gap after a held quad
     - order of quad and return at the sample
   * - ``test=wrap``
     - more than 1,024 primitives with killed history and uncovered lanes,
       returns lagging 511 tags with both rasterizer slots busy
     - AMBIGUOUS not refined, tag extension at the edge of its window
   * - ``test=origin``
     - bin origins beyond 256 quads and near the wrap
     - mapping, dropped quads
   * - ``test=collide``
     - quad on a sample updated at the previous edge, quad and return on one
       sample at one edge, state packet and quad in one pair both ways,
       reserved kind 3
     - the outcomes in the interface specification, section Requests that
       meet
   * - ``test=random``
     - random legal traffic, random survivor backpressure
     - all of the above

Each counterexample of the Murphi models becomes a case in the nearest run.
The models run outside CI with ``make model``.

The project's scripts cover what sign-off does not measure. A scan flush
through the sixteen chains with the four staggered clocks is the only check
that catches a missing lockup latch. A short four-state simulation shows that
no control output is unknown after reset. Flat timing of the top with the
tiles' netlists checks the paths across the tile boundary, and a floorplan
check holds the placed design to the utilization, pin sides, orientation,
channel, layer and chain targets. Sign-off times the ``func``, ``capture`` and
``shift`` modes at the slow and fast corners, and checks the IR drop of each
level with functional and shift activity.
