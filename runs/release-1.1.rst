Release 1.1
===========

Release 1.1 is commit de31de9: release 1.0 with ECO 1
(Specification, ECO 1; runs/eco-1.rst). It was built and judged in two
steps, both in a clean clone of that commit whose ``build`` folder started
empty.

``make signoff``
----------------

``make signoff`` rebuilt release 1.0 (synthesis and layout), compared its
routed DEF with route-8's checksum, ran the own checks and the hand-off
views of release 1.0, then built the ECO on that database (patched
sources, synthesis, ``make alarm``), ran the own checks and hand-off views
of the ECO, and ran the two sign-off configurations side by side (release
1.0 on seven cores, the ECO on eight). It then compared each hand-off's
parasitics with its sign-off run's and the inputs' antenna figures of the
two releases. It took 98 minutes: release 1.0's synthesis and layout 3,
its checks and hand-off 8, the ECO's synthesis and stage 1, its checks and
hand-off 9, and the two sign-off runs 77 (DRC 75 and 69 of them), then
the comparisons.

::

    check-release-def: PASS (build/layout/final.def equals route-8's DEF, sha256 abe21abdc0f5294f389bdf036d83c2cd578de3396a5f5f5850015842df02005c)
    checks: PASS                                   (release 1.0, idle 1.57%, gated 99.53%)
    manifest: 14 views, commit de31de9091fd21bd01bf80bd4905049b5b804855, build/handoff/manifest.csv
    checks: PASS                                   (ECO, idle 1.70%, gated 99.44%, longest chain 707)
    handoff_compare: 1344 port checks compared, the model at most 0.1 ps optimistic (slow rec_tdata[101] output_early)
    handoff_pending: PASS with the listed row alarm_handoff_hold (2.3 ps pessimistic, 2.3 ps listed)
    manifest: 14 views, commit de31de9091fd21bd01bf80bd4905049b5b804855, build/alarm/handoff/manifest.csv
    pins: 385 in release 1.0, 385 in the ECO, 385 equal in direction, use and shapes
    PASS: build/alarm/handoff/bottom_tracker.lef has the size and pins of build/handoff/bottom_tracker.lef
    PASS  frozen       3 of 3 items passed, 771 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       11 of 11 items passed, 136 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottom_tracker_alarm: 32 passed; not applicable: rebuilt, levels
    PASS  faults       10 of 10 items passed, 82 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottom_tracker: 31 passed; not applicable: frozen, rebuilt, levels
    handoff_compare: build/handoff/bottom_tracker_slow.spef equals build/signoff/bottom_tracker/parasitics/slow_1p08V_125C.spef apart from *DATE (3290478 lines)
    handoff_compare: build/alarm/handoff/bottom_tracker_slow.spef equals build/signoff/bottom_tracker_alarm/parasitics/slow_1p08V_125C.spef apart from *DATE (3323642 lines)
    MISS: scan_in[13] CAR 55.17 in the ECO, above 50
    PASS: every input of the ECO at or below a CAR of 50, but for the listed scan_in[13] (55.17)

(The two ``checks: PASS`` lines are shown with their figures in
parentheses; the log gives the figures on lines of their own.) The
typical and fast parasitics compared equal as well. Release 1.0's
figures equal those of its own release record (runs/release-1.0.rst), and
both record checks found their 20 figures within 2% of
runs/signoff.csv; the clone's copy of that file was left unchanged. The ECO database equals, byte for byte,
the one that the working build had made before (``final.def`` and
``final.v``).

The figures of the ECO's run:

::

    figures: bench_ping_cycles=33809 synth_cells=52930 die_area_um2=3.3606e+06 core_area_um2=3.2811e+06
      cell_area_um2=1.2457e+06 wire_length_um=4.7777e+06 power_mw=78.971 period_ns=6.45 setup_slack_ns=0.34112
      hold_slack_ns=0.084714 timed_endpoints=45556 exceptions=10 excepted_endpoints=464 max_delays_ns=6.45

(the bench's window figures left out). The run's report.json gives the
change figures: 474 cells added, 54 removed, 34 moved, 91 resized and
1,409 nets rerouted. The goals check passed the four bounded ones (550,
200, 75 and 2,200), the outline goal and the ping goal.

``signoff run --release``
-------------------------

``signoff run signoff/bottom_tracker_alarm.toml --release -j 8 --out
build/signoff/alarm_release`` then judged the ECO of that build at the
release bars, where nothing may be open. It took 44 minutes and planted
all twelve faults of the configuration, the idle-power fault included.

::

    PASS  frozen       3 of 3 items passed, 637 s
    PASS  slack        42 of 42 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 1682 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 590 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottom_tracker_alarm: 32 passed; not applicable: rebuilt, levels

Its 104 figures equal those of the ``make signoff`` run, but for the
rtl check's simulation time (27.21 s against 27.23 s). The faults it planted
and the message each produced: clock gates replaced by buffers (gated
flops below 95%), a test enable on a tie cell, a control flop without
reset, a chain's order changed against the record, a slice register moved
more than 5 um, an LEF pin moved (``rec_tvalid``), negative setup slack
without a pending row, a global-route overflow above the listed one, a
macro rotated, a chain of 1,001 flops in the record and in the placed
design, and toggling flops added to the idle window (above 15%).

As for release 1.0, the DRC of the release run leaves out the kit's extra
rules at over 10,000 cells; the ``make signoff`` run of the same GDS ran
and passed them. Neither run checked the kit's density rules, which apply
after fill: the block carries no metal fill, and its fill is left to the
chip.

Notes of both runs that stand as they are: the rtl check leaves 380 of
34,771 register compare points (lane ``best_range`` registers) to 20,000
random cycles; the equivalence and rtl checks compare with ``scan_en = 0``
and leave the scan outputs out; ``rst_n`` is listed as a crossing with a
reason and is timed by ``set_max_delay`` alone; the SRAMs are black boxes
to DRC and LVS; the power figure's activity comes from a run without cell
delays; the mutants' four survivors are those of release 1.0 (Verification
specification, Coverage and mutants).

Listed, not closed
------------------

Rows of the project in signoff/pending, each checked by its own step:

* ``bottom_tracker_alarm_input_antenna``: ``scan_in[13]`` at a CAR of
  55.17 against the target of 50.
* ``bottom_tracker_alarm_global_route_overflow``: 19 tracks at the ECO's
  incremental global route (11 after its repair); detailed routing clean.
* ``alarm_handoff_hold``: the ECO's stand-alone constraints 2.3 ps
  pessimistic on hold at fast.
* ``global_route_overflow``: release 1.0's single track, unchanged.

Not in the sign-off: the synchronizer jitter of ``alarm_order``, which
runs in the simulator only (Verification specification, Runs of release
1.1).
