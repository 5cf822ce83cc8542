Release 2.3
===========

Release 2.3 is commit 6b007db: revision C of the 170 MHz grade, release
2.2's function with each lane's window kept as two delay lines, with the
same pins and outline (Specification, Revision C; runs/closure-170c.rst).
The commits after 6b007db change documents and records only.

Sign-off runs
-------------

All runs below read the working tree's build of layout ``grade-c-6``
(routed DEF sha256 cc35173b..., runs/grade-c-6.def.sha256), made by
``make grade-c`` of commit cf5557e; the later commits up to 6b007db left
that database unchanged (``make check-grade-c-def`` passes on it).

=============================== ======= ======= ==========================================
Run                             Started Took    Result
=============================== ======= ======= ==========================================
Whole run (``-j 12``)           00:39   39 min  31 passed, ``record`` failed: no row in
                                                runs/signoff.csv yet
``--record`` of the checks that 01:18   9 min   the row of the main figures, committed in
give the main figures                           6b007db
``--release``                   01:32   27 min  SIGNOFF PASS, 32 passed, 16 faults, in
                                                ``build/signoff/grade_c_release``
=============================== ======= ======= ==========================================

The record run took ``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals``.

Two earlier whole runs were stopped by hand: the first read the lines as
an unpacked array, which the sign-off's RTL reader took as a memory
(``rtl`` error), and the second read a GDS older than the final DEF
(``lvs`` failed, 1,193,286 shapes missing). Both causes were fixed in
cf5557e and 95c40ed. Excerpt of the release run:

::

    PASS  rtl          7 of 7 items passed, 860 s
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  lvs          11 of 11 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1014 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       16 of 16 items passed, 569 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=66.759 period_ns=5.88 setup_slack_ns=0.19868 hold_slack_ns=0.13005 ...
    SIGNOFF PASS bottom_tracker_170c: 32 passed; not applicable: rebuilt, levels

Own checks and proofs on the same build, each ending in PASS:
``grade-c-check-route`` (no overflow), ``grade-c-equivalence``,
``grade-c-rtl-equivalence`` with the lane proof by induction,
``grade-c-lane-proof-fault``, ``grade-c-window-fault``,
``grade-c-line-mutants`` (8 of 8 killed) and its fault,
``grade-c-checks``, ``grade-c-check-macro-clock`` (0.399 to 0.483 ns),
``grade-c-handoff`` (LEF equal to release 2.2's, 385 pins),
``grade-c-kit-timing`` (setup +0.1692 ns, hold +0.1137 ns) and
``grade-c-check-macro-clock-routed`` (0.445 to 0.500 ns).

``make signoff``
----------------

Not finished. In a clean clone of 6b007db (``/var/cache/rel23``, its
``build`` folder empty at the start) the first two parts ran, each with
exit 0:

================================================ ========== ========== ===========
Part                                             Started    Ended      Took
================================================ ========== ========== ===========
``signoff-releases`` (release 1.0 and ECO 1      02:03:13   02:54:59   52 min
rebuilt, checksums, checks, hand-off, the two
sign-off runs side by side)
``signoff-grade`` (release 2.0 rebuilt, its      02:54:59   03:39:23   44 min
checks, hand-off, kit timing and sign-off run)
================================================ ========== ========== ===========

::

    check-release-def: PASS (build/layout/final.def equals the DEF of runs/route-8.def.sha256, sha256 abe21abd...)
    check-alarm-def: PASS (build/alarm/final.def equals the DEF of runs/eco-1.def.sha256, sha256 720f4afe...)
    SIGNOFF PASS bottom_tracker: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS bottom_tracker_alarm: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker_170: 31 passed; not applicable: lock, rebuilt, levels

The ECO's hand-off constraints kept their listed 2.3 ps of pessimism on
hold at fast (row ``alarm_handoff_hold``), and the grade's hand-off
parasitics equal its sign-off's apart from ``*DATE``. The remaining parts,
``signoff-ping-number``, ``signoff-grade-b`` (which now checks release
2.2's DEF against grade-b-16's checksum) and ``signoff-grade-c``, take
about 2.5 hours more and were not run, so release 2.2's and the revision's
checksums and the sign-off of ``bottom_tracker_ping_number``,
``bottom_tracker_170b`` and ``bottom_tracker_170c`` from a clean checkout
are still open. The release run above is on the working tree's build, not
on such a clone.

CI
--

``.ci/run`` with an empty ``HOME``, in a clean clone of 02cf09b, passed 42
of 42 steps in 40 minutes (01:18 to 01:59), beside the sign-off runs.
It holds the revision's source groups, its layout with the closure and
the route gate, its early sign-off on the placement, its equivalence, the
cut-netlist proof against release 2.2 and the lane proof. The line
mutants (19 s) were added to CI after 02cf09b. The run is 11 minutes
over the 29 minutes of release 2.2's CI, mostly the revision's layout and
its source groups; the lane proof runs beside the other steps.
