Release 2.1
===========

Release 2.1 is commit 4ac5a4e: release 2.0 with ECO 2, the ping number in
record bits 127:125 (Specification, ECO 2; runs/eco-2.rst). ``make
signoff`` ran in a clean clone of that commit (``/var/cache/rel21``) whose
``build`` folder started empty. The commits after 4ac5a4e change
documents and records only.

``make signoff``
----------------

``make signoff`` ran ``make signoff-releases``, ``make signoff-grade`` and
``make signoff-ping-number`` from 09:10:13 to 11:27:23, 137 minutes, and
ended with exit 0. All four configurations ended in SIGNOFF PASS.

================================================ ========== ========== ===========
Part                                             Started    Ended      Took
================================================ ========== ========== ===========
``signoff-releases`` (release 1.0 and ECO 1      09:10:13   10:00:33   50 min
rebuilt, checksums, checks, hand-off, the two
sign-off runs side by side)
``signoff-grade`` (release 2.0 rebuilt, its     10:00:33   10:42:34   42 min
checks, hand-off and sign-off run)
``signoff-ping-number`` (ECO 2 built on the     10:42:34   11:27:23   45 min
grade's database, its checks, equivalence,
hand-off, kit timing and sign-off run)
================================================ ========== ========== ===========

Times are the log's and the files' in the clone's build folder. Excerpt:

::

    check-release-def: PASS (build/layout/final.def equals the DEF of runs/route-8.def.sha256, sha256 abe21abd...)
    check-alarm-def: PASS (build/alarm/final.def equals the DEF of runs/eco-1.def.sha256, sha256 720f4afe...)
    check-grade-def: PASS (build/grade/layout/final.def equals the DEF of runs/grade-4.def.sha256, sha256 9ef62e68...)
    check-ping-number-def: PASS (build/ping_number/final.def equals the DEF of runs/eco-2.def.sha256, sha256 8768e785...)
    ping-number-checks: PASS
    SIGNOFF PASS bottom_tracker: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS bottom_tracker_alarm: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker_170: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker_ping_number: 31 passed; not applicable: lock, rebuilt, levels

The lock check has nothing to compare in the clone, since no master copy
lies beside it; it passes in the working tree.

Release run
-----------

``signoff run signoff/bottom_tracker_ping_number.toml --release -j 8 --out
build/signoff/ping_release`` ran from 10:30 to 11:02 (31 minutes) on the
working tree's build of the same commit, whose ECO DEF has eco-2's
checksum, beside the clone's grade part. It ended in SIGNOFF PASS with the
release bars and all sixteen faults, the release-only fault among them:

::

    PASS  faults       16 of 16 items passed, 654 s
    SIGNOFF PASS bottom_tracker_ping_number: 32 passed; not applicable: rebuilt, levels

CI
--

``.ci/run`` in another clean clone of 81604b2, beside a whole sign-off
run, passed 27 of 27 steps in 17 minutes. The commits between 81604b2 and
4ac5a4e change the hand-off constraints comparison and the sign-off
record, which CI does not run; CI was not run again on 4ac5a4e.
