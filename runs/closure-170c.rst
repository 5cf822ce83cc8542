Timing closure and power of revision C
======================================

Revision C is the 170 MHz grade with each lane's window kept as two delay
lines, laid out afresh with release 2.2's function, pins and outline
(Specification, Revision C). This record takes the worst endpoint of each
path class from the whole sign-off run of ``bottom_tracker_170c`` on the
revision's layout (run ``grade-c-6``, layout of commit cf5557e, the same
database at commit 02cf09b, sign-off in ``build/signoff/bottom_tracker_170c``),
sorted by ``runs/closure_classes.py``. Release 2.2's columns are those of
runs/closure-170b.rst. The kit columns are the hand-off timer with the
kit's Liberty edition on the hand-off's slow parasitics, one corner a
session (``make grade-c-kit-classes``).

That run passed every check but ``record``, since runs/signoff.csv had no
row for the revision yet. The row was written by a run with ``--record``
of the checks that give the main figures, and the release run
(runs/release-2.3.rst) is the whole run that signs the revision off.

Setup at slow, ``func``
-----------------------

=========================================== ========= ========= ========= =========
Class                                       2.2,      2.3,      2.2, kit  2.3, kit
                                            sign-off  sign-off  edition   edition
=========================================== ========= ========= ========= =========
Macro read into the read registers          +0.144    +0.199    +0.108    +0.169
Lane window, sums and threshold             +0.422    +0.432    +0.185    +0.227
Lane compare, run rule and log amplitude    +1.015    +0.997    +0.838    +0.793
Peak insertion                              +0.803    +0.668    +0.615    +0.493
Vote window                                 +0.287    +0.375    +0.115    +0.257
Vote comparators and counts                 +0.444    +0.345    +0.272    +0.256
Bottom picker and seabed update             +0.243    +0.214    +0.195    +0.186
Record output and skid buffer               +0.635    +1.286    +0.517    +1.215
Host registers                              +17.488   +17.451   +17.447   +17.420
Macro control pins                          +0.926    +0.630    +0.791    +0.543
Macro address and data pins                 +0.620    +1.014    +0.489    +0.873
Clock gate enables                          +0.911    +1.071    +0.853    +0.968
Input ports ``bf_*``                        +0.541    +0.606    +0.402    +0.492
Input port ``rec_tready``                   +0.321    +0.359    +0.173    +0.235
Input ports ``ahb_*``, ``hresetn``          +7.012    +6.478    +6.876    +6.344
Output port ``bf_tready``                   +1.802    +1.848    +1.610    +1.728
Output ports ``rec_*``                      +0.638    +0.966    +0.411    +0.779
Output ports ``ahb_*``, ``irq``             +9.933    +9.789    +9.841    +9.680
Crossing bounds                             +4.117    +3.925    +4.108    +3.921
Scan ports in ``func``                      +1.515    +2.425    +1.431    +2.235
=========================================== ========= ========= ========= =========

::

    sign-off  slack max setup 0 0.198680  (sign-off's figures: setup_slack_ns=0.19868)
    kit       slack max setup 0 0.169161  g_bank[2].u_bank.read_data[62]$_DFF_P_/D  g_bank[2].u_bank.g_half[0].u_sram.u_macro/A_DOUT[62]
    kit       slack max setup 0 0.226603  g_lane[7].u_lane.sum_lag[19]$_DFF_PP0_/D  g_lane[7].u_lane.middle[20][0]$_DFF_P_/Q

The lines' own paths are short: the lane window class is set by the sums,
whose adders start from ``middle[20]`` and the output registers as they
started from the window's cells. The hand-off timer's worst of all, which
``make grade-c-kit-timing`` holds to the bars, reads +0.1692 ns of setup
at slow in ``func``, against +0.1081 ns for release 2.2.

Hold at fast
------------

=========================================== ========= ========= ========= =========
Class                                       2.2,      2.3,      2.2, kit  2.3, kit
                                            sign-off  sign-off  edition   edition
=========================================== ========= ========= ========= =========
Into the macros                             +0.273    +0.240    +0.244    +0.223
Macro reads into the read registers         +1.496    +1.530    +1.459    +1.518
Scan paths                                  +0.137    +0.130    +0.113    +0.117
Input ports                                 +0.154    +0.134    +0.121    +0.114
Output ports                                +0.198    +0.162    +0.144    +0.119
All                                         +0.137    +0.130    +0.113    +0.114
=========================================== ========= ========= ========= =========

The hand-off timer reads +0.1137 ns of hold at fast against the bar of
+0.050 ns.

Early macro clock
-----------------

The amount is the mean arrival at the registers below the pair's gate less
the arrival at the macro's clock pin. The tree column is ``make
grade-c-check-macro-clock`` on ``build/grade_c/route/cts.odb`` with the
placement's parasitics, and the routed columns are ``make
grade-b-check-macro-clock-routed`` and ``make
grade-c-check-macro-clock-routed``, on each final database with the
hand-off's slow parasitics. The window is 0.295 to 0.558 ns. The read
column is the sign-off's worst read of each macro at slow.

==================== ========== ========== ========== ========== =========
Macro                2.2 tree   2.2 routed 2.3 tree   2.3 routed 2.3 read,
                                                                 slow
==================== ========== ========== ========== ========== =========
Peak bank 0, half 0  0.456      0.472      0.464      0.459      +0.203
Peak bank 0, half 1  0.439      0.463      0.483      0.500      +0.247
Peak bank 1, half 0  0.430      0.459      0.472      0.493      +0.244
Peak bank 1, half 1  0.428      0.456      0.454      0.486      +0.199
Peak bank 2, half 0  0.443      0.458      0.436      0.460      +0.201
Peak bank 2, half 1  0.452      0.444      0.454      0.495      +0.269
Peak bank 3, half 0  0.413      0.410      0.437      0.492      +0.259
Peak bank 3, half 1  0.484      0.516      0.425      0.482      +0.270
Seabed 0             0.465      0.431      0.419      0.463      +0.214
Seabed 1             0.493      0.440      0.410      0.494      +0.243
Seabed 2             0.549      0.544      0.399      0.445      +0.224
Seabed 3             0.545      **0.562**  0.445      0.455      +0.232
==================== ========== ========== ========== ========== =========

Release 2.2 misses the window on the routed design at seabed 3, by 4 ps,
which no check had measured. The revision's seabed macros aim at 0.42 ns
at the tree stage, because on its first layout (``grade-c-1``) they came
out at 0.580 to 0.599 ns routed. On ``grade-c-4`` the tree stage foretold
the routed amounts only to -0.05 to +0.10 ns, so that one read kept
+0.050 ns with the kit's edition while peak bank 0, half 1 lay at 0.565 ns.
The closure stage now sizes each macro's clock buffer, and where needed
puts a small buffer before the macro's gate, on the hand-off's parasitics
before its repair. On ``grade-c-6`` it changed peak bank 2, half 0 (0.407
to 0.465 ns) and seabed 0 and 3 (0.588 and 0.548 to 0.470 and 0.475 ns);
the final hand-off extraction then reads 0.445 to 0.500 ns.

Mean clock arrival
------------------

``make grade-c-measure-clock``, the latest rising arrival at the clock pin
of every register on ``clk``, one corner a session.

======================= ============ ============ ===========
Stage, corner           Release 2.2  Revision C   Difference
======================= ============ ============ ===========
Tree, slow              2.184 ns     2.361 ns     +0.177 ns
Tree, fast              1.068 ns     1.183 ns     +0.115 ns
Routed, slow            2.150 ns     2.336 ns     +0.186 ns
Routed, fast            0.945 ns     1.027 ns     +0.082 ns
Line entries, tree slow 2.182 ns     2.368 ns     +0.186 ns
Lanes, tree slow        2.182 ns     2.363 ns     +0.181 ns
======================= ============ ============ ===========

The entries arrive with the lanes' other registers (2.368 against
2.363 ns at slow), so the gates at the lane gate's level add no gate
delay, as review finding C4 asks. The whole tree is 0.18 ns deeper at slow
than release 2.2's, however, and on ``grade-c-4``, whose netlist differed
only in the lines' names, it was 0.026 ns shallower. The tree builder's
depth is therefore not held by the revision's scripts. The port classes
keep at least +0.235 ns with the kit's edition (``rec_tready``).

Power
-----

The sustained workload at the typical corner. The groups are ``make
grade-c-measure-power`` on each final database, with the activity of a
gate-level workload run of that database's netlist over the whole run, as
the sign-off's power step counts it. Release 2.2's groups sum to
90.41 mW against its sign-off's 90.08 mW, and the revision's to 67.01 mW
against 66.76 mW.

============================================ ============= ============= ===========
Group                                        Release 2.2   Revision C    Change
============================================ ============= ============= ===========
Sign-off power                               90.078 mW     66.759 mW     -23.32 mW
Lane window cells (lines, outputs, cells     42.175 mW     17.042 mW     -25.13 mW
16 to 20)
Lanes' other registers (the index in 2.3)    22.785 mW     23.775 mW     +0.99 mW
Lane logic (the read selects in 2.3)         3.350 mW      6.425 mW      +3.08 mW
Clock below the lane gates, gates included   15.393 mW     12.174 mW     -3.22 mW
Vote side                                    1.576 mW      1.577 mW      0.00 mW
Macros, their gates and clock buffers        0.186 mW      0.186 mW      0.00 mW
The rest (upper clock tree 1.86 and          4.941 mW      5.827 mW      +0.89 mW
2.95 mW)
============================================ ============= ============= ===========

The window cells' clock pins fall from 30.15 to 7.34 mW, and their data
pins rise from 6.35 to 7.73 mW, since every entry sees each new value on
its D pin. The lane alone had foretold 29.5 mW less (Specification,
Revision C, Measured power). The layout gives 23.3 mW less, because the
read selects cost 3.1 mW with their wires instead of the lane alone's
0.6 mW, the clock below the lane gates fell 3.2 mW instead of 6.5 mW, and
the deeper upper tree costs 1.1 mW more.

Skew, reach and the rest
------------------------

=========================== ============== ==============
Figure                      Release 2.2    Revision C
=========================== ============== ==============
Clock skew (ns)             0.238          0.330
Port skew (ns)              0.172          0.183
Static IR drop              0.40% (4.8 mV) 0.42% (5.1 mV)
Farthest cell from a spare  146.2 um       145.3 um
group
Spare groups                130 free       130 free
Gated flops                 99.42%         99.43%
Idle power                  2.45%          5.31%
Utilization                 67.3% placed   68.5% placed
Scan chains on ``clk``      766 at most    774 at most
Input antenna ratio         38.80          46.15 (``clk``)
Global-route overflow       1 track        none
Synthesis cells             54,558         58,307
=========================== ============== ==============

The clock and port skews are the sign-off's ``clocks`` figures, both
within their limits. Idle power rises from 2.45 to 5.31% of busy (3.83 mW
in the own check's idle window), since the 120 entry gates' clock pins run
between pings; the bar is 15%.

Global-route overflow
---------------------

``grade-c-6`` ends global routing with no overflow, first and after
repair. Earlier layouts of the revision did not: ``grade-c-1`` and
``grade-c-2`` ended 1 track over at the west mouth of channel 2, and three
trials on ``grade-c-2``'s netlist were judged at the routed stage (strips
kept free of cells before each west mouth: 3 tracks; the column moved
1.44 um east onto the gcell grid: 4 first, 3 after repair; channel 2 one
row wider on each side: none, but setup +0.054 ns after closure). None of
those was taken. No floorplan change removed the overflow: the later
netlists, which differ from ``grade-c-2``'s only in the index's clock, its
reset value and the lines' names, gave 90 tracks (``grade-c-3``) and none
(``grade-c-4`` to ``grade-c-6``), so the result rests on this netlist's
placement.

What failed or went unchecked
-----------------------------

* The clock tree's depth moved by 0.2 ns between two netlists that differ
  only in names, and no script holds it. The power of the upper tree and
  the port budgets' reference follow it.
* Release 2.2 misses the early-clock window on its routed design at
  seabed 3 (0.562 ns against 0.558 ns). Release 2.2 is not changed, and
  its sign-off does not run this check.
* The closure's early-clock correction chooses among four buffer sizes and
  three small buffers; a macro that none of them brings inside the band
  keeps its nearest choice inside the window, and the routed check is the
  only guard.
* The sign-off's mutant draw includes no mutant of the index or of the
  entry gates. The lane proof and eight hand-placed mutants (``make
  grade-c-line-mutants``) cover them, and the index's one-hot assertion
  runs in the simulator only.
* Density and the kit's extra DRC rules are not checked by this sign-off
  run, as for the releases before.
* The revision's slice stage repeats the flow's vote-window and
  read-register placement (about 170 lines), because the flow's slice
  stage, which every release runs, stops on the revision's lanes. The
  routed early-clock check likewise repeats much of the tree-stage
  check's tracing, which stays as the releases run it.
