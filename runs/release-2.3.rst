Release 2.3
===========

Release 2.3 is commit a830146: revision C of the 170 MHz grade, release
2.2's function with each lane's window kept as two delay lines, with the
same pins and outline (Specification, Revision C; runs/closure-170c.rst).
Its layout is that of grade-c-6, made by commit cf5557e and signed off on
6b007db and on 93c2dbf (the runs below). a830146 changes the assertion of
the rotation select copies and adds a bench run (section Select copies'
assertion). Synthesis gives the same netlist byte for byte, so the layout
is unchanged. The commits after a830146 change documents and records
only. 93c2dbf changed only the Makefile's rule for content stamps, so that
two makes that refresh the same stamp at once (CI's lane proof beside
revision B's layout) no longer meet on one scratch file (section CI).

Select copies' assertion
------------------------

From a power-up state in which the six select copies
(``u_window.rotation_copy``) and their original
(``u_sequencer.read_rotation[1]``) differ, all six ``a_rotation_copy``
instances failed at the first rising edge of the vote pipeline's gated
clock, about ten ``clk`` cycles after a ping's last beat. None of these
registers has a reset, and the pipeline clock is gated off from power-up
until the first vote, so at that edge they still hold their power-up
values, and the assertion compared them there. The records were right:
the column loaded at that edge comes before the vote's first read and
enters no window of a valid centre. The ``===`` comparison passed only in
a simulation that starts both at X.

The fix, in release 2.3's sources (``grade_c/rtl.patch``), starts each
attempt at a pipeline clock and checks at the next one (``1'b1 |=>``),
with no disable, so the copies are checked in every cycle after their
first load and through every reset. Release 2.2's sources keep their
assertion. The bench's new run ``select_copies`` (``grade_c/tb.patch``)
deposits copies of 1, 2, 3, 1, 2 and 3 against an original of 0 before
its resets and votes one ping of N = 64 with the assertions on.

================================================= ================ ================
Run (simulator, working tree)                     Release 2.2's    Release 2.3's
                                                  sources          sources
================================================= ================ ================
``select_copies``                                 fails, 6         passes, 1,024
                                                  assertions at    records right
                                                  53,589.8 ns,
                                                  records right
``select_copies``, copy [2][1] with its bits      n/a              fails at that
swapped                                                            copy's assertion
``stalls`` from 32 random two-state starts of     32 of 32 fail    32 of 32 pass
the window and the sequencer                      at the copies,
                                                  records right
================================================= ================ ================

``make grade-c-select-copies`` runs the first three cells. ``make
grade-c-sim`` passes all twenty runs. The synthesized netlist of the
mended sources equals that of 93c2dbf byte for byte (sha256
ecb0fae8b3fd75e39d19b6fc30c5892fa0f3aee29dd29a84e0138b6ead24c65a), so
release 2.3's routed netlist stands. A random two-state start of the
whole design also fires ``a_line_index_one_hot`` at 9,675 ns, because the
simulator never sees the core reset fall where the reset synchronizer
starts at 0; this is listed in the Verification specification.

The sign-off's source groups (``--only lock,design,bench,coverage,mutants
-j 4``) on the working tree, with a830146's sources, passed: bench 16 of 16 (the run is
not among the sign-off's, since its deposit names RTL registers),
coverage 100% of lines and branches, mutants 90.0% and 95.0% with the
survivors 3, 9, 14 and 91.

``make signoff`` on a830146, one command
---------------------------------------

In a clean clone of a830146 (``/var/cache/rel23c``, with no ``build``
folder at the start), one ``make signoff`` command ran from 19:38:40 to
23:37:11 on 2026-12-25 and ended with exit 0: 238.5 min. It rebuilt all
six layouts to their checksums and gave SIGNOFF PASS for all six
configurations. CI ran beside it from 20:30 to 21:06, and the part times
below, read from the birth times of each part's first build folder, are
longer than on 93c2dbf for that reason and for the runs of the working
tree.

================================================ ========== ========== ===========
Part                                             Started    Ended      Took
================================================ ========== ========== ===========
``signoff-releases``                             19:38:41   20:30:43   52 min
``signoff-grade``                                20:30:43   21:15:23   45 min
``signoff-ping-number``                          21:15:23   22:01:32   46 min
``signoff-grade-b``                              22:01:32   22:47:17   46 min
``signoff-grade-c``                              22:47:17   23:37:11   50 min
================================================ ========== ========== ===========

The revision's synthesized netlist has sha256 ecb0fae8..., that of
93c2dbf, and its routed DEF has grade-c-6's checksum. The mended RTL is
proved equal to that netlist and the netlist to the routed one, so the
RTL of a830146 is proved equal to release 2.3's routed netlist. Excerpt
of the command's log (checksums shortened):

::

    check-release-def: PASS (build/layout/final.def equals the DEF of runs/route-8.def.sha256, sha256 abe21abd...)
    check-alarm-def: PASS (build/alarm/final.def equals the DEF of runs/eco-1.def.sha256, sha256 720f4afe...)
    SIGNOFF PASS bottom_tracker_alarm: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS bottom_tracker_170: 31 passed; not applicable: lock, rebuilt, levels
    check-grade-def: PASS (build/grade/layout/final.def equals the DEF of runs/grade-4.def.sha256, sha256 9ef62e68...)
    check-ping-number-def: PASS (build/ping_number/final.def equals the DEF of runs/eco-2.def.sha256, sha256 8768e785...)
    SIGNOFF PASS bottom_tracker_ping_number: 31 passed; not applicable: lock, rebuilt, levels
    check-grade-b-def: PASS (build/grade_b/layout/final.def equals the DEF of runs/grade-b-16.def.sha256, sha256 bb34d7f6...)
    SIGNOFF PASS bottom_tracker_170b: 31 passed; not applicable: lock, rebuilt, levels
    check-grade-c-def: PASS (build/grade_c/layout/final.def equals the DEF of runs/grade-c-6.def.sha256, sha256 cc35173b...)
    equivalence of the RTL and build/grade_c/synth/bottom_tracker.v: PASS
    equivalence of build/grade_c/synth/bottom_tracker.v and build/grade_c/layout/final.v: PASS
    lane proof: PASS (by induction; the fixed stream gives peaks in both lists)
    lane proof fault: PASS (lines of 14 entries break the proof's invariant)
    grade-c-line-mutants: PASS (8 mutants killed)
    grade-c-select-copies: PASS
    macro clock: PASS (12 macros inside 0.295 to 0.558 ns)
    macro clock routed: PASS (12 macros at slow, window 0.295 to 0.558 ns)
    ok   func  fast handoff  hold       +0.1137 ns (bar +0.050)
    ok   func  slow handoff  setup      +0.1692 ns (bar +0.100)
    kit timing: PASS
    figures: ... power_mw=66.759 period_ns=5.88 setup_slack_ns=0.19868 hold_slack_ns=0.13005 ...
    SIGNOFF PASS bottom_tracker_170c: 31 passed; not applicable: lock, rebuilt, levels
    PASS: every input of the revision at or below a CAR of 50

The sign-off figures of every configuration equal those of the run on
93c2dbf below, and each grade's hand-off parasitics equal its sign-off
run's apart from ``*DATE``. The lock check is not applicable in the
clone, since no master copy of the lock stands beside it.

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

``make signoff`` on 93c2dbf, one command
---------------------------------------

In a clean clone of 93c2dbf (``/var/cache/rel23b``, with no ``build``
folder at the start), one ``make signoff`` command ran from 07:18:01 to
10:49:29 on 2026-12-25 and ended with exit 0: 211.5 min. It rebuilt all
six layouts to their checksums and gave SIGNOFF PASS for all six
configurations. The parts' times below are read from the clone's files:
each part's first build folder was made at its start, and the command's
start and end were written beside its log.

================================================ ========== ========== ===========
Part                                             Started    Ended      Took
================================================ ========== ========== ===========
``signoff-releases``                             07:18:01   07:58:41   41 min
``signoff-grade``                                07:58:41   08:32:22   34 min
``signoff-ping-number``                          08:32:22   09:10:07   38 min
``signoff-grade-b``                              09:10:07   09:55:09   45 min
``signoff-grade-c``                              09:55:09   10:49:29   54 min
================================================ ========== ========== ===========

Excerpt of the command's log (checksums shortened):

::

    check-release-def: PASS (build/layout/final.def equals the DEF of runs/route-8.def.sha256, sha256 abe21abd...)
    check-alarm-def: PASS (build/alarm/final.def equals the DEF of runs/eco-1.def.sha256, sha256 720f4afe...)
    SIGNOFF PASS bottom_tracker_alarm: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker: 30 passed; not applicable: lock, frozen, rebuilt, levels
    ok: first global route overflow 39 tracks (pending row lists 48)
    ok: repaired global route overflow 48 tracks (pending row lists 48)
    SIGNOFF PASS bottom_tracker_170: 31 passed; not applicable: lock, rebuilt, levels
    check-grade-def: PASS (build/grade/layout/final.def equals the DEF of runs/grade-4.def.sha256, sha256 9ef62e68...)
    check-ping-number-def: PASS (build/ping_number/final.def equals the DEF of runs/eco-2.def.sha256, sha256 8768e785...)
    SIGNOFF PASS bottom_tracker_ping_number: 31 passed; not applicable: lock, rebuilt, levels
    check-grade-b-def: PASS (build/grade_b/layout/final.def equals the DEF of runs/grade-b-16.def.sha256, sha256 bb34d7f6...)
    ok: first global route overflow 1 tracks (pending row lists 1)
    SIGNOFF PASS bottom_tracker_170b: 31 passed; not applicable: lock, rebuilt, levels
    check-grade-c-def: PASS (build/grade_c/layout/final.def equals the DEF of runs/grade-c-6.def.sha256, sha256 cc35173b...)
    ok: first global route overflow 0 tracks
    ok: repaired global route overflow 0 tracks
    lane proof: PASS (by induction; the fixed stream gives peaks in both lists)
    lane proof fault: PASS (lines of 14 entries break the proof's invariant)
    grade-c-line-mutants: PASS (8 mutants killed)
    macro clock: PASS (12 macros inside 0.295 to 0.558 ns)
    macro clock routed: PASS (12 macros at slow, window 0.295 to 0.558 ns)
    ok   func  slow handoff  setup      +0.1692 ns (bar +0.100)
    ok   func  fast handoff  hold       +0.1137 ns (bar +0.050)
    kit timing: PASS
    figures: ... power_mw=66.759 period_ns=5.88 setup_slack_ns=0.19868 hold_slack_ns=0.13005 ...
    SIGNOFF PASS bottom_tracker_170c: 31 passed; not applicable: lock, rebuilt, levels
    PASS: every input of the revision at or below a CAR of 50

The two overflow rows of release 2.0 (39 and 48 tracks) and release 2.2
(1 track) are the listed ones of those releases, unchanged. The sign-off
figures of every configuration equal those of the earlier run on 6b007db
below: ECO 2 setup +0.112 ns, hold +0.086 ns, 91.578 mW; revision B
+0.144 ns, +0.137 ns, 90.078 mW; revision C +0.199 ns, +0.130 ns,
66.759 mW. Each grade's hand-off parasitics equal its sign-off run's apart
from ``*DATE``. The lock check is not applicable in the clone, as below.

``make signoff`` on 6b007db, in two sittings
--------------------------------------------

Run in full, on 6b007db alone. In a clean clone of 6b007db
(``/var/cache/rel23``, its ``build`` folder empty at the start) the five
parts that ``make signoff`` runs were run one by one, in its order, each
with exit 0. The first two ran on 2026-12-25 from 02:03 and the last three
from 04:26 in the same clone, with nothing changed in between; so the
parts ran in two sittings, not as one ``make signoff`` command. Times are
the clone's logs':

================================================ ========== ========== ===========
Part                                             Started    Ended      Took
================================================ ========== ========== ===========
``signoff-releases`` (release 1.0 and ECO 1      02:03:13   02:54:59   52 min
rebuilt, checksums, checks, hand-off, the two
sign-off runs side by side)
``signoff-grade`` (release 2.0 rebuilt, its      02:54:59   03:39:23   44 min
checks, hand-off, kit timing and sign-off run)
``signoff-ping-number`` (release 2.0's checksum, 04:26:48   05:06:35   39 min
ECO 2 rebuilt to eco-2's checksum, its checks,
hand-off and sign-off run)
``signoff-grade-b`` (ECO 2's checksum, revision  05:06:35   05:51:57   45 min
B rebuilt to grade-b-16's checksum, route gate,
equivalence, checks, hand-off, kit timing,
sign-off run)
``signoff-grade-c`` (revision B's checksum,      05:51:57   06:40:51   48 min
revision C rebuilt to grade-c-6's checksum,
route gate, both equivalences with the lane
proof and its fault, line mutants, checks, early
macro clock at the tree stage and routed,
hand-off, kit timing, sign-off run)
================================================ ========== ========== ===========

The parts add up to 228 min. They ran one after the other, since each
part starts from the checksum check of the database before it, and each
part's own sign-off run takes most of the memory that two runs side by
side may use.

::

    check-release-def: PASS (build/layout/final.def equals the DEF of runs/route-8.def.sha256, sha256 abe21abd...)
    check-alarm-def: PASS (build/alarm/final.def equals the DEF of runs/eco-1.def.sha256, sha256 720f4afe...)
    SIGNOFF PASS bottom_tracker: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS bottom_tracker_alarm: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker_170: 31 passed; not applicable: lock, rebuilt, levels
    check-grade-def: PASS (build/grade/layout/final.def equals the DEF of runs/grade-4.def.sha256, sha256 9ef62e68...)
    check-ping-number-def: PASS (build/ping_number/final.def equals the DEF of runs/eco-2.def.sha256, sha256 8768e785...)
    SIGNOFF PASS bottom_tracker_ping_number: 31 passed; not applicable: lock, rebuilt, levels
    check-grade-b-def: PASS (build/grade_b/layout/final.def equals the DEF of runs/grade-b-16.def.sha256, sha256 bb34d7f6...)
    SIGNOFF PASS bottom_tracker_170b: 31 passed; not applicable: lock, rebuilt, levels
    check-grade-c-def: PASS (build/grade_c/layout/final.def equals the DEF of runs/grade-c-6.def.sha256, sha256 cc35173b...)
    ok: first global route overflow 0 tracks
    ok: repaired global route overflow 0 tracks
    lane proof: PASS (by induction; the fixed stream gives peaks in both lists)
    lane proof fault: PASS (lines of 14 entries break the proof's invariant)
    macro clock: PASS (12 macros inside 0.295 to 0.558 ns)
    ok   func  slow handoff  setup      +0.1692 ns (bar +0.100)
    ok   func  fast handoff  hold       +0.1137 ns (bar +0.050)
    kit timing: PASS
    figures: ... power_mw=66.759 period_ns=5.88 setup_slack_ns=0.19868 hold_slack_ns=0.13005 ...
    SIGNOFF PASS bottom_tracker_170c: 31 passed; not applicable: lock, rebuilt, levels

The ECO's hand-off constraints kept their listed 2.3 ps of pessimism on
hold at fast (row ``alarm_handoff_hold``), and each grade's hand-off
parasitics equal its sign-off's apart from ``*DATE``. All five release
DEFs and the revision's were rebuilt byte for byte, and the sign-off
figures of the three later configurations equal those of their records:
ECO 2 setup +0.112 ns, hold +0.086 ns, 91.578 mW; revision B +0.144 ns,
+0.137 ns, 90.078 mW; revision C +0.199 ns, +0.130 ns, 66.759 mW. The lock
check has nothing to compare in the clone, since no master copy of the
lock stands beside it (``not applicable: lock``); it passed in the working
tree (runs above).

Release runs in the clones
--------------------------

``signoff run signoff/bottom_tracker_170c.toml --release -j 12 --out
build/signoff/grade_c_release``, on cores 0 to 13, ran on the clone's
build of a830146 after its ``make signoff`` command had ended, from
23:37:30 to 23:59:08 on 2026-12-25 (22 min, exit 0):

::

    PASS  rtl          7 of 7 items passed, 714 s
    PASS  mutants      2 of 2 items passed, 731 s
    PASS  lvs          11 of 11 items passed, 768 s
    PASS  drc          3 of 3 items passed, 801 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       16 of 16 items passed, 486 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=66.759 period_ns=5.88 setup_slack_ns=0.19868 hold_slack_ns=0.13005 ...
    SIGNOFF PASS bottom_tracker_170c: 31 passed; not applicable: lock, rebuilt, levels

Earlier release runs, on the builds of 93c2dbf and 6b007db:

``signoff run signoff/bottom_tracker_170c.toml --release -j 12 --out
build/signoff/grade_c_release``, on cores 0 to 13, ran on the clone's
build of 93c2dbf after its ``make signoff`` command had ended, from
10:50:12 to 11:14:26 on 2026-12-25 (24 min, exit 0):

::

    PASS  rtl          7 of 7 items passed, 820 s
    PASS  lvs          11 of 11 items passed, 845 s
    PASS  mutants      2 of 2 items passed, 857 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       16 of 16 items passed, 546 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=66.759 period_ns=5.88 setup_slack_ns=0.19868 hold_slack_ns=0.13005 ...
    SIGNOFF PASS bottom_tracker_170c: 31 passed; not applicable: lock, rebuilt, levels

The same release run on the earlier clone's build of 6b007db ran from
06:07 to 06:30 beside the sign-off run of the part ``signoff-grade-c``,
and took 23 min:

::

    PASS  mutants      2 of 2 items passed, 840 s
    PASS  lvs          11 of 11 items passed, 947 s
    PASS  drc          3 of 3 items passed, 962 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       16 of 16 items passed, 445 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=66.759 period_ns=5.88 setup_slack_ns=0.19868 hold_slack_ns=0.13005 ...
    SIGNOFF PASS bottom_tracker_170c: 31 passed; not applicable: lock, rebuilt, levels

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

The project's CI on commit 5cc8ab6, whose sources and scripts equal
6b007db's (only documents and records differ), passed in 2,002 s (33 min)
on this machine.

The project's CI on c9e729f, whose sources and scripts also equal
6b007db's, failed three steps after 1,601 s: ``grade-b-route``,
``grade-b-check-route`` and ``grade-b-early``. The lane proof, which runs
beside the next steps, and revision B's layout each refreshed the stamp of
release 2.2's patched sources at the same moment through one scratch file
``inputs.sha256.new``; one make renamed it away and the other's ``rm``
failed, so revision B was not laid out. Twelve makes refreshing that stamp
at once failed 8 of 12 with the old rule (and deleted the stamp) and all
passed with the new one, which gives each make its own scratch file
(commit 93c2dbf). Nothing else changed.

``.ci/run`` with an empty ``HOME``, in a clean clone of 93c2dbf, then
passed 43 of 43 steps in 2,200 s (37 min, 11:30 to 12:07 on 2026-12-25),
alone on the machine. A first try of it, started with an emptied
environment rather than only an empty ``HOME``, failed at synthesis since
the kit's location variable was unset; it was stopped, and it says
nothing about the project.

``.ci/run`` with an empty ``HOME``, in a clean clone of 2de8ee2 (a830146
with documents changed), passed 44 of 44 steps in 2,106 s (35 min,
20:30:54 to 21:06:00 on 2026-12-25), beside the ``make signoff`` command
on a830146 below. The new step is ``grade-c-select-copies``:

::

    === grade-c-select-copies
    PASS grade-c-select-copies
    ...
    44 passed, 0 failed
