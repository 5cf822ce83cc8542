Release 1.0
===========

Release 1.0 is commit ac37224. It was built and judged in
two steps, both in a clean clone of that commit whose ``build`` folder
started empty.

``make signoff``
----------------

``make signoff`` rebuilt synthesis, the layout, the own checks and the
hand-off views from the committed files, ran the sign-off command, and
compared the hand-off parasitics with the sign-off's. It took 86 minutes
(synthesis and layout 4, own checks 8, hand-off views and their checks 2,
sign-off 72, of which DRC 66). The routed DEF equals that of route-8 byte
for byte.

::

    checks: PASS
    FIGURE idle_power_pct 1.57
    FIGURE slice_distance_max_um 0.000
    FIGURE gated_flops_pct 99.53
    FIGURE utilization_pct 64.2
    chain 0: 686 flops, 0 inversions, ends at scan_out[0]
    chain 15: 240 flops, 0 inversions, ends at scan_out[15]
    antenna read-back: 377 of 383 signal pins carry figures in the database
    power report: sustained 85.326 mW, idle 1.339 mW (1.57%), standard cells, build/handoff/bottom_tracker_power.txt
    handoff_compare: 1344 port checks compared, the model at most 0.1 ps optimistic (slow rec_tdata[101] output_early)
    handoff_compare: constraints PASS
    PASS  faults       10 of 10 items passed, 50 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottom_tracker: 31 passed; not applicable: frozen, rebuilt, levels
    handoff_compare: build/handoff/bottom_tracker_slow.spef equals build/signoff/bottom_tracker/parasitics/slow_1p08V_125C.spef apart from *DATE (3290478 lines)
    handoff_compare: parasitics PASS

The figures of the run:

::

    figures: bench_ping_cycles=33809 synth_cells=52744 die_area_um2=3.3606e+06 core_area_um2=3.2811e+06
      cell_area_um2=1.2374e+06 wire_length_um=4.6969e+06 power_mw=78.847 period_ns=6.45 setup_slack_ns=0.33419
      hold_slack_ns=0.083102 timed_endpoints=45193 exceptions=10 excepted_endpoints=396 max_delays_ns=6.45

The record check found all 20 figures within 2% of runs/signoff.csv
(they are equal), so the file was not written again. The goals check
passed the outline goal (3,360,632 um2 against at most 3,361,000) and the
ping goal (33,809 cycles against at most 34,000).

``signoff run --release``
-------------------------

``signoff run signoff/bottom_tracker.toml --release --out
build/signoff/release`` then judged that build at the release bars, where
nothing may be open. It took 42 minutes and planted all eleven faults,
the idle-power fault included.

::

    PASS  slack        42 of 42 items passed, 263 s
    PASS  drc          3 of 3 items passed, 1392 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 612 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottom_tracker: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of the ``make signoff`` run. The release bars
refused nothing that the ordinary run passed. They differ from it in two
ways. The release run planted the idle-power fault as well (24.80% idle
share with 1,400 toggle flops added, against the limit of 15%). And at a
release of over 10,000 cells the DRC leaves out the kit's extra rules,
which the ordinary run of the same GDS ran and passed (3,982 s). Neither
run checked the kit's density rules, which apply after fill: the block
carries no metal fill, and its fill is left to the chip.

Notes of both runs that stand as they are: the rtl check's register
comparison leaves 375 of 34,552 compare points (lane ``best_range``
registers) to 20,000 random cycles, and it and the equivalence check
compare only with ``scan_en`` low and without the scan outputs. The SRAMs
are black boxes in DRC and LVS.

Not applicable
--------------

``frozen`` (no ECO freezes the design), ``rebuilt`` (no committed view is
compared with a built one) and ``levels`` (the block is one level).

Still listed
------------

``global_route_overflow`` in ``signoff/pending``: global routing ends 1
track over the adjusted capacity on 1 gcell edge, first route and after
repair, in the 1.8 um sliver that the east end of peak-list pair 1 leaves
in a gcell. Three attempts kept or moved it (runs/route-8.rst). Detailed
routing ends with no marker, and the sign-off's routing check found no
violation.
