Release 2.2
===========

Release 2.2 is commit 9d5f4f0: revision B of the 170 MHz grade, a new
layout of release 2.1's function with the same pins and outline
(Specification, Revision B; runs/closure-170b.rst). The commits after
9d5f4f0 change documents and records only.

``make signoff``
----------------

``make signoff`` ran in a clean clone (``/var/cache/rel22``) whose
``build`` folder started empty, in its four parts one after the other.
The first three ran on commit 90bc8ce. Before the last, the clone was
moved to 9d5f4f0, whose changes from 90bc8ce are the revision's sign-off
record (``runs/signoff.csv``), a fix of the chain-join fault script (which
only the revision's and release 2.0's fault steps run, and which release
2.0's run in the clone already used) and documents. All five
configurations ended in SIGNOFF PASS.

================================================ ========== ========== ===========
Part                                             Started    Ended      Took
================================================ ========== ========== ===========
``signoff-releases`` (release 1.0 and ECO 1      18:26:34   19:32:58   66 min
rebuilt, checksums, checks, hand-off, the two
sign-off runs side by side)
``signoff-grade`` (release 2.0 rebuilt, its      19:32:58   20:18:16   45 min
checks, hand-off and sign-off run)
``signoff-ping-number`` (ECO 2 on the grade's    20:18:16   21:07:14   49 min
database, its checks, equivalence, hand-off,
kit timing and sign-off run)
``signoff-grade-b`` (the revision built          21:07:17   21:53:56   47 min
afresh, its route gate, both proofs, checks,
early-clock check, hand-off, kit timing and
sign-off run), on 9d5f4f0
================================================ ========== ========== ===========

In all 3 hours 27 minutes, each part with exit 0.

Times are the clone's logs'. The releases part took longer than release
2.1's because it was held for 13 minutes before its two sign-off runs, so
that they would not share the memory with a sign-off run of the revision
in the working tree. An earlier clone's start of the same part had its
alarm run killed by the kernel for want of memory with three runs side
by side, and was given up; this clone started from an empty build. The
later parts ran beside the release run and CI, which slowed them.
Excerpt:

::

    check-release-def: PASS (build/layout/final.def equals the DEF of runs/route-8.def.sha256, sha256 abe21abd...)
    check-alarm-def: PASS (build/alarm/final.def equals the DEF of runs/eco-1.def.sha256, sha256 720f4afe...)
    check-grade-def: PASS (build/grade/layout/final.def equals the DEF of runs/grade-4.def.sha256, sha256 9ef62e68...)
    check-ping-number-def: PASS (build/ping_number/final.def equals the DEF of runs/eco-2.def.sha256, sha256 8768e785...)
    ok: first global route overflow 1 tracks (pending row lists 1)
    equivalence of release 2.1's netlist and the revision's with its copies merged: PASS
    macro clock: PASS (12 macros inside 0.295 to 0.558 ns)
    kit timing: PASS
    SIGNOFF PASS bottom_tracker: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS bottom_tracker_alarm: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker_170: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker_ping_number: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker_170b: 31 passed; not applicable: lock, rebuilt, levels

The revision's routed DEF in the clone has the sha256 bb34d7f6...,
recorded in runs/grade-b-16.def.sha256 for a later stage to guard; no
make target checks it yet. The hand-off parasitics of the revision equal
the sign-off's apart from ``*DATE``, and every input's block-side
antenna ratio is at or below 50.

The lock check has nothing to compare in the clone, since no master copy
lies beside it; it passes in the working tree.

Release run
-----------

``signoff run signoff/bottom_tracker_170b.toml --release -j 7 --out
build/signoff/grade_b_release`` ran from 19:37 to 20:09 (32 minutes) on
the working tree's build of the same layout, beside the clone's grade
part. Its routed DEF has the sha256 bb34d7f6..., the same as the clone's. It ended
in SIGNOFF PASS with the release bars, all sixteen faults, the
release-only fault among them, and the figures of the record:

::

    PASS  faults       16 of 16 items passed, 587 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottom_tracker_170b: 32 passed; not applicable: rebuilt, levels

The record itself was written by a whole run with ``--record`` from 18:14
to 18:55 (40 minutes) on the same build, which ended in SIGNOFF PASS
with 31 passed (commit 9d5f4f0). A whole run before it, on the same
layout, failed two items: the chain-join fault was not planted, since
the fault's script looked for a pin only on the first line of a net
(fixed in 90bc8ce), and the record had no row yet.

CI
--

``.ci/run`` with an empty ``HOME``, in another clean clone of 51f70d2
(which differs from 9d5f4f0 in documents only), beside the clone's ECO 2
part, passed 34 of 34 steps in 29 minutes (20:20:41 to 20:49:13). It now
holds the revision's source groups, its layout with the closure stage,
its route gate, its early sign-off on the placement, its equivalence and
its RTL proof against release 2.1.
