route-8: straps 75.6 um apart; the layout of the whole sign-off run
====================================================================

From route-7, the TopMetal1 straps went from 37.8 to 75.6 um apart (VDD and
VSS alternating, the architecture's pitch), each 19 um or more from the
macros' upright edges (commit a5fb639). The layout was then built again
from the committed files in an empty folder (``make layout``, 8 threads);
its DEF equals the trial's byte for byte.

Flow figures
------------

=============================== =======================
Figure                          route-8
=============================== =======================
Setup WNS, slow (flow timer)    +0.356 ns
Hold WNS, fast (flow timer)     +0.069 ns
Global-route overflow           1 track on 1 gcell
                                edge, first route and
                                after repair
Most crowded global-route area  (1,627, 1,267) to
                                (1,656, 1,296) um, at
                                120% of the tracks that
                                detailed routing can use;
                                3.7% of the die over 100%
Detailed routing                18 s, 0 markers
Cell area                       1,237,445 um2 (66%)
Metal2 and Metal4 tracks        +3.2% against route-7
=============================== =======================

The last track over capacity is at (1,569.6 to 1,576.8, 950.4 to 957.6)
um, where the east end of peak-list pair 1 splits a gcell and leaves a
sliver of 1.76 um beside the macro; read data of pairs 0 and 1 run south
through it. Moving the column onto the gcell grid (route-6, route-9) only
moved the overflow into the corridor between the column and the seabed
pair, which is full at y = 1,270 to 1,300 um. It is listed in
signoff/pending as ``global_route_overflow``.

Own checks on the final netlist
-------------------------------

``make checks`` on this layout (final netlist, extracted parasitics where
a check uses them) passed every check:

::

  check-scan: PASS (build/layout/final.v)
  check-reset-x: PASS (build/layout/final.v)
  idle: ... standard cells 1.339 mW; busy: ... standard cells 85.326 mW
  FIGURE idle_power_pct 1.57
  slice registers 5438, moved off their slot 0, largest 0.000 um
  flops 10543 gated 10493 free 50 share 99.53%
  check-floorplan: PASS (chains 13 x 687, 2 x 686 on clk, 240 on hclk)
  checks: PASS

Partial sign-off run
--------------------

Before the whole run, ``--only size, equiv, rtl, structure, crossings,
parasitics, slack, electrical, sdc, clocks, power, ir, placement, macros,
grid, routing, antenna`` passed all 17 on the trial copy of this layout:
setup +0.334 ns (func, slow), hold +0.083 ns (fast), ir 0.39% (4.7 mV),
power 78.8 mW.

Whole sign-off run
------------------

``signoff run signoff/bottom_tracker.toml --record -j 14`` on this layout
(``build/layout``, built from commit a5fb639's scripts), both modes
(``func`` and ``shift``) at slow, typical and fast, took 62 minutes:

::

  PASS  lock, design, size, placement, structure, bench, grid, antenna,
        crossings, parasitics, electrical, coverage, corners, slack,
        macros, equiv, mutants, exceptions, clocks, constrained, sdc,
        gatesim, power, routing, ir, rtl, lvs, goals
  PASS  drc          3 of 3 items passed, 3674 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: power_mw=78.847 setup_slack_ns=0.334 hold_slack_ns=0.083
           ir_drop_pct=0.392 clock_skew_ns=0.246
  SIGNOFF PASS bottom_tracker: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

NW.b1, which had 1,304 markers on route-1, has none. The notes of the run
that qualify a pass: the register-level comparison of the rtl check left
375 of 34,552 compare points to 20,000 random cycles rather than a proof
(lane ``best_range`` registers); LVS treats the SRAMs as black boxes;
power leaves out glitches (activity from a run without cell delays); the
crossing check is structural only. ``runs/signoff.csv`` holds the run's
figures, against which the record check compares later runs.

The only item still open is the project's own: one track of global-route
overflow (``global_route_overflow`` in signoff/pending).

make signoff from a clean checkout
----------------------------------

``make signoff`` in a fresh clone of commit 77e0c2b synthesized, laid
out, ran the own checks, wrote the hand-off views and ran the sign-off
command, in 69 minutes. The own checks passed
as above (idle power 1.57%), and the command ended:

::

  PASS  record       20 of 20 items passed, 0 s
  N/A   lock         (no master copy of the locked files beside the clone)
  SIGNOFF PASS bottom_tracker: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, faults

The clone lay outside the project's own folder, so the lock had no master
copy to compare with there; in the recorded run above the lock check ran
and passed. Every other check gave the same result as the recorded run,
and the record check found its figures within 2% of runs/signoff.csv.
