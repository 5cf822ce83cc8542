Trial at 5.88 ns
================

Before any retiming, release 1.1's RTL (the released sources with ECO 1's
patch) was synthesized with the grade's constraints and laid out on
release 1.0's floorplan, to see which path classes the cut from 6.45 ns to
5.88 ns breaks. ``make grade-trial`` runs synthesis and placement with the
release's layout settings. The slacks below are the flow's own timer at
slow, with the kit's Liberty edition, scan flops, clock gates, 5% derates
and 190 ps of setup uncertainty. ``flow/path_classes.tcl`` wrote each
stage's endpoint table and ``runs/closure_classes.py --table`` sorted it.

Synthesis gave 53,373 cells (10,616 flops, 49 clock gates), 431 more than
release 1.1's synthesis at 6.45 ns. Its ideal-clock slack of -0.909 ns is
that of ``rec_tready`` into the output register with the port budget
counted from an ideal clock, as at 6.45 ns (-0.899), and says nothing of
the layout.

Runs
----

=============== ======== ================================================================
Run             Commit   What ran
=============== ======== ================================================================
trial-place     af1067a  release 1.1's RTL, release settings, detailed placement (ideal clocks)
trial-grt       af1067a  the same through the tree and global routing (propagated clocks)
settings-grt    fb43395  the same netlist with the grade's layout settings, global routing
settings-signoff fb43395 that layout routed; sign-off's slack, electrical, clocks and sdc
=============== ======== ================================================================

The grade's settings move the north-east seabed pair four rows down, add
the spare groups and the input cells beside their pins, and clock each
macro about 0.4 ns early inside its pair's gated subtree (Specification,
Release 2.0). settings-signoff is sign-off's own timer, with the open
platform's Liberty edition and 12% more wire capacitance at slow.

Worst setup slack by class (ns)
-------------------------------

========================================= =========== ========= ============ ================
Class                                     trial-place trial-grt settings-grt settings-signoff
========================================= =========== ========= ============ ================
Macro read into the read registers        -0.064      -0.145    +0.162       +0.186
Lane window, sums and threshold           +0.040      -0.041    +0.162       +0.331
Lane compare, run rule and log amplitude  +0.767      +0.728    +0.682       +0.893
Peak insertion                            +0.469      +0.526    +0.689       +0.638
Vote window                               -0.122      -0.084    +0.096       +0.256
Vote comparators and counts               -0.012      +0.062    +0.191       -0.060
Bottom picker and seabed update           -0.038      -0.127    +0.203       +0.055
Record output and skid buffer             +0.430      +0.515    +0.396       +0.153
Clock gate enables                        +1.451      +0.758    +0.795       +0.586
Input ports ``bf_*``                      +0.661      +0.528    +0.095       +0.124
Input port ``rec_tready``                 +0.379      +0.343    +0.196       +0.173
Output ports ``rec_*``                    +0.974      +1.018    +0.772       +0.823
Reset recovery                            +0.590      +0.194    +0.615       +0.826
========================================= =========== ========= ============ ================

Host registers, the host bus ports, the crossings and the scan ports keep
several nanoseconds and are left out. Hold at fast stayed positive in every
run (+0.068 ns at trial-grt, +0.060 ns at settings-grt, +0.074 ns at settings-signoff).

What the trial shows
--------------------

The worst paths at placement were those the plan expected: the vote
window from the read registers (-0.122 ns, ``u_window.window[94]`` from
``g_bank[3].u_bank.read_data[94]``), the peak-list read (-0.064 ns) and
the seabed read (-0.038 ns). The lane threshold was within 40 ps. With
the tree built, the two macro reads lost another 80 to 90 ps, because the
macros sat on the same leaves as their read registers, and the lane
threshold went negative (-0.041 ns, ``g_lane[2]``).

The early macro clock alone brings both reads to +0.16 ns or more at
global routing, and the placement of that run happened to open the vote
window and the lane classes too. Sign-off, with its larger wire capacitance, finds the vote
comparators short by 60 ps (``u_window.window[778]`` into
``u_counter.match[5][13]``, 4 of 22,103 endpoints), the seabed update at
+0.055 ns and the record output at +0.153 ns. The kit's edition reads 0.09
to 0.17 ns less than that on logic paths, so those three classes, the lane
threshold and the ``bf_*`` inputs (+0.124 ns) would all miss with the
chip's timer. Each gets a retiming in the grade's RTL (Specification,
Release 2.0, Retiming): the bounds registered once for each comparator
half, the alarm flag a stage earlier, the lane's greater-of and threshold
a stage later, and ``rec_tready`` kept to the skid control.

Global routing of settings-grt ended 9 tracks over the adjusted capacity
(8 after repair), in the corridor between bank 3 and the south-east
seabed pair and at the east end of bank 1, against 1 track in release 1.0.
Detailed routing ended with no violation (+0.066 ns setup and +0.055 ns
hold on the flow's extracted parasitics).
