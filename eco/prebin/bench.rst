ECO prebin: reference model and bench
=====================================

The ECO withdraws the sender's rule 7 (interface specification, section
Rules for the sender): a quad that issues after a reset and before the first
bin start has issued is outside the bin. The reference model and the bench
of the base stay in ``model/`` and ``tb/``; the ECO's changes are the patches
``model.patch`` and ``tb.patch`` here, which ``make eco-sources`` applies to a
copy in the build, beside the patched RTL.

Reference model (``model.patch``)
---------------------------------

- A quad that issues while no bin start has issued since reset is outside
  the bin: the model counts it (``quad_before_bin``) and sends it to no tile,
  so it expects no return and no survivor for it. The base's model failed
  such a quad under rule 7.
- A quad accepted before any bin start is counted
  (``quad_accepted_before_bin``), where the base's model failed it.
- A pair split that involves such a quad is counted (``pair_before_bin``).
- A quad issued before any state packet since reset still fails, as in the
  base.

Bench (``tb.patch``)
--------------------

Five rounds, each from a reset, end with the twelve quads of a bin at the
origin on the samples that the early quads would name there, with their
masks worked by hand, and check that only the bin's quads reached a tile,
the acceptance edges of every marked transfer, and that the marked transfer
was the first after the release (three edges after it):

``run_firstquad``
   A lone quad as the first transfer after reset, in slot 0 and in slot 1;
   a pair {quad, bin start}; a pair {quad, state} followed by {bin start,
   quad}; and a state packet that passes every depth test followed by a
   lone quad.
``run_firstpair``
   A pair of quads as the first transfer, both on tile 0 if the bin were at
   the reset origin, then both at one place, then on tiles 0 and 1.
``run_midreset``
   Random traffic, a reset while quads, returns and survivors are in flight,
   and a pair of quads as the first transfer after a release of five edges;
   then again with a lone quad after a reset of one edge.
``run_statebin``
   Finding S3 of the design review: {state, quad} accepted after reset and a
   bin start accepted before the quad issues; then a pair of quads behind
   it and a bin start beside a state packet.

The sign-off bench keeps the base's twelve runs (the limit is twelve). Its
``+test=reset`` run, in the ECO's copy, runs the base's reset case and then
the four tasks above in one simulation, each after a reset of its own. Each
task can also run alone with ``+test=firstquad``, ``firstpair``,
``midreset`` or ``statebin``.

On the base RTL
---------------

``make eco-bench-base`` runs each task alone with the patched model and bench
on the base RTL and on the patched RTL. The pair tasks (``firstpair``,
``statebin``, ``midreset``) fail on the base, where a pair of early quads for
one tile splits and the ready falls a cycle early, and pass on the patch.

``firstquad`` passes on both. A lone early quad in the base reaches a tile,
whose samples go PENDING, but it gets no return and so no result, and the
clear of the first bin start rewrites those samples before any quad of the
bin reads them; its queue timing is that of a quad outside the bin. So no
port shows the difference, and this round checks only that the patched
design keeps the ports as the model gives. This is a weakness of the bench:
nothing at the ports tells whether a lone early quad reached a tile.
