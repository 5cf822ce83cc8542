Release 2.0
===========

Release 2.0 is commit 4d35c0b: the 170 MHz grade of release 1.1
(Specification, Release 2.0; runs/closure-170.rst). It was built and
judged in two steps, both in a clean clone of that commit
(``/var/cache/rel20``) whose ``build`` folder started empty. The commits
after 4d35c0b change documents and records only.

``make signoff``
----------------

``make signoff`` ran ``make signoff-releases`` and then ``make
signoff-grade`` and took 94 minutes 25 seconds. CI (``.ci/run`` in another
clean clone) ran beside its first 11 minutes.

============================================================ ========== ===========
Step                                                         Started    Took
============================================================ ========== ===========
``signoff-releases``: release 1.0's synthesis and layout     03:42:37   2 min
release 1.0's checksum, own checks and hand-off views        03:44:36   5 min
the ECO's sources, synthesis and stage, its checksum         03:49:34   1 min
the ECO's own checks and hand-off views                      03:50:02   6 min
the two sign-off runs side by side (release 1.0 on cores     03:55:38   37 min
8 to 14, the ECO on 0 to 7)
parasitics and antenna comparisons                           04:32:21   under 1 min
``signoff-grade``: release 1.0's checksum, the grade's       04:32:41   2 min
synthesis and layout
route gate, equivalence, own checks                          04:34:43   6 min
hand-off views, LEF comparison, kit-edition timing           04:40:03   1 min
the grade's sign-off run (cores 0 to 13, 12 jobs)            04:41:01   36 min
parasitics and antenna comparisons                           05:16:38   1 min
============================================================ ========== ===========

Times are the log's and the files' in the clone's build folder; a step's
start is the previous step's last file. Excerpt of the log:

::

    check-release-def: PASS (build/layout/final.def equals the DEF of runs/route-8.def.sha256, sha256 abe21abdc0f5294f389bdf036d83c2cd578de3396a5f5f5850015842df02005c)
    check-alarm-def: PASS (build/alarm/final.def equals the DEF of runs/eco-1.def.sha256, sha256 720f4afe00c729f87ea637315e1a442d5b3f4d12445d1664bd9d13f504711fbc)
    handoff_pending: PASS with the listed row alarm_handoff_hold (2.3 ps pessimistic, 2.3 ps listed)
    pins: 385 in release 1.0, 385 in the ECO, 385 equal in direction, use and shapes
    SIGNOFF PASS bottom_tracker_alarm: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bottom_tracker: 30 passed; not applicable: lock, frozen, rebuilt, levels
    handoff_compare: build/handoff/bottom_tracker_slow.spef equals build/signoff/bottom_tracker/parasitics/slow_1p08V_125C.spef apart from *DATE (3290478 lines)
    handoff_compare: build/alarm/handoff/bottom_tracker_slow.spef equals build/signoff/bottom_tracker_alarm/parasitics/slow_1p08V_125C.spef apart from *DATE (3323642 lines)
    PASS: every input of the ECO at or below a CAR of 50, but for the listed scan_in[13] (55.17)
    check-release-def: PASS (build/layout/final.def equals the DEF of runs/route-8.def.sha256, sha256 abe21abdc0f5294f389bdf036d83c2cd578de3396a5f5f5850015842df02005c)
    PASS routed design
    equivalence of the RTL and build/grade/synth/bottom_tracker.v: PASS
    equivalence of build/grade/synth/bottom_tracker.v and build/grade/layout/final.v: PASS
    grade-checks: PASS
    handoff_compare: models PASS
    handoff_compare: constraints PASS
    handoff_pending: PASS
    pins: 385 in release 1.0, 385 in the grade, 385 equal in direction, use and shapes
    PASS: build/grade/handoff/bottom_tracker.lef has the size and pins of build/handoff/bottom_tracker.lef
    kit timing: PASS
    PASS  drc          3 of 3 items passed, 2078 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       14 of 14 items passed, 57 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottom_tracker_170: 31 passed; not applicable: lock, rebuilt, levels
    handoff_compare: parasitics PASS
    PASS: every input of the grade at or below a CAR of 50

All three configurations ended in SIGNOFF PASS. The lock check had
nothing to compare in the clone, whose folder has no master copy of the
limits beside it; in the working tree it passed (3 of 3 items) in the
grade's whole run of 77da219 and in CI's source groups. The grade's
routed DEF and netlist of the clone are byte for byte those of the working
build that runs/closure-170.rst read (SHA-256 9ef62e68... and
6381c59f...), and its sign-off figures equal that run's, but for the
sign-off's own synthesis count (``synth_cells`` 54,526 against 54,475),
within the record check's 2%:

::

    figures: bench_ping_cycles=33811 synth_cells=54526 die_area_um2=3.3606e+06 core_area_um2=3.2811e+06
      cell_area_um2=1.3305e+06 wire_length_um=4.6735e+06 power_mw=91.577 period_ns=5.88 setup_slack_ns=0.11151
      hold_slack_ns=0.085973 timed_endpoints=49820 exceptions=10 excepted_endpoints=464 max_delays_ns=5.88

(the bench's window figures left out). Releases 1.0 and 1.1 gave the
figures of their own release records.

``signoff run --release``
-------------------------

``signoff run signoff/bottom_tracker_170.toml --release -j 12 --out
build/signoff/grade_release`` (on cores 0 to 13) then judged the grade of
that build at the release bars, where nothing may be open. It started at
05:17:38, took 21 minutes 45 seconds and planted all fifteen faults of
the configuration, the idle-power fault included.

::

    PASS  slack        42 of 42 items passed, 182 s
    PASS  frozen       3 of 3 items passed, 317 s
    PASS  clocks       16 of 16 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 490 s
    PASS  drc          3 of 3 items passed, 809 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       15 of 15 items passed, 479 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottom_tracker_170: 31 passed; not applicable: lock, rebuilt, levels

Its figures line equals that of the ``make signoff`` run. As for releases
1.0 and 1.1, the DRC of the release run leaves out the kit's extra rules at
over 10,000 cells; the ``make signoff`` run of the same GDS ran and passed
them. Neither run checked the kit's density rules, which apply after fill:
the block carries no metal fill, and its fill is left to the chip.

Notes of the grade's runs that stand as they are: the rtl check leaves 84
of 37,747 compare points (``u_counter.voted``) to 20,000 random cycles;
the equivalence and rtl checks compare with ``scan_en = 0`` and leave the
scan outputs out; ``rst_n`` is listed as a crossing with a reason and is
timed by ``set_max_delay`` alone; the SRAMs are black boxes to DRC and
LVS; the power figure's activity comes from a run without cell delays;
the static drop is judged with ideal supplies at the assumed feed points;
the mutants' three survivors are those of release 1.1 (Verification
specification, The 170 MHz grade); the faults' copies of the project
leave out built files over 1 MB unless a fault names them.

Listed, not closed
------------------

Rows of the project in signoff/pending, each checked by its own step:

* ``bottom_tracker_170_global_route_overflow``: 39 tracks over the
  adjusted capacity at the grade's first global route, 48 after its
  repair, at the west mouths of the channels of banks 1 to 3; three
  attempts; detailed routing ends with no marker.
* The rows of releases 1.0 and 1.1, unchanged.

Open, with no row: the second draw of mutants (tool: README, Release
2.0).
