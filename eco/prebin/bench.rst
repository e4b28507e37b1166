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

Each round starts from a reset with early quads as the first transfer after
the release, ends with the twelve quads of a bin at the origin on the samples
that the early quads would name there, with their masks worked by hand, and
checks that only the bin's quads reached a tile, the acceptance edge of every
marked transfer, and that the marked transfer was the first after the release
(three edges after it). The rounds come in four groups:

``firstquad`` (rounds fq1 to fq5)
   A lone quad as the first transfer after reset, in slot 0 and in slot 1;
   a pair {quad, bin start}; a pair {quad, state} followed by {bin start,
   quad}; and a state packet that passes every depth test followed by a
   lone quad.
``firstpair`` (fp1, fp2)
   A pair of quads as the first transfer, both on tile 0 if the bin were at
   the reset origin, then both at one place; then on tiles 0 and 1.
``statebin`` (sb1, sb2)
   Finding S3 of the design review: {state, quad} accepted after reset and a
   bin start accepted before the quad issues; then a pair of quads behind
   it and a bin start beside a state packet.
``midreset`` (mr0 to mr2)
   Random traffic, a reset while quads, returns and survivors are in flight,
   and a pair of quads as the first transfer after a release of five edges;
   then again with a lone quad after a reset of one edge.

Each group ends by draining the traffic and requiring the model's counts of
the cases it was built for. The setups are functions, and one loop plays
every round, so that each timed step appears once in the bench: the
simulator inlines every task call into the initial block. Two earlier
versions, with a task call per round, gave the bench's largest C++ file 2.7
and 3.9 times the size of the base's (16.4 MB), and sign-off's bench step on
the first took 1,600 s in a CI run where the base's took 614 s. The loop's
version gives 16.4 MB and compiled in 3 min 10 s against the base bench's
3 min 0 s on the same machine.

The sign-off bench keeps the base's twelve runs (the limit is twelve). Its
``+test=reset`` run, in the variant's copy, runs the base's reset case and
then the four groups in one simulation. Each group can also run alone with
``+test=firstquad``, ``firstpair``, ``statebin`` or ``midreset``.

On the base RTL
---------------

``make eco-bench-base`` runs each task alone with the patched model and bench
on the base RTL and on the patched RTL. The pair tasks (``firstpair``,
``statebin``, ``midreset``) fail on the base, where a pair of early quads for
one tile splits, so the ready is low at an edge where the model's ready
rule gives high, and pass on the patch.

From its run on trial-p13 (the build named in the run record Release 1.3),
with the bench of commit e299032:

.. code-block:: text

   firstpair on the base RTL: fail (wanted fail) ok
       BENCH FAIL: edge 13: rast ready is 0, the ready rule gives 1
   firstpair on the eco RTL: pass (wanted pass) ok
   statebin on the base RTL: fail (wanted fail) ok
       BENCH FAIL: edge 67: rast ready is 0, the ready rule gives 1
   statebin on the eco RTL: pass (wanted pass) ok
   midreset on the base RTL: fail (wanted fail) ok
       BENCH FAIL: edge 114: rast ready is 0, the ready rule gives 1
   midreset on the eco RTL: pass (wanted pass) ok
   firstquad on the base RTL: pass (wanted any) ok
   firstquad on the eco RTL: pass (wanted pass) ok

With ``firstquad`` listed as a pair round the target failed, as it must
(``firstquad on the base RTL: pass (wanted fail) WRONG``).

``firstquad`` passes on both. A lone early quad in the base reaches a tile,
whose samples go PENDING, but it gets no return and so no result, and the
clear of the first bin start rewrites those samples before any quad of the
bin reads them; its queue timing is that of a quad outside the bin. So no
port shows the difference, and this round checks only that the patched
design keeps the ports as the model gives. This is a weakness of the bench:
nothing at the ports tells whether a lone early quad reached a tile.
