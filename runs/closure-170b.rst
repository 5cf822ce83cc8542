Timing closure of revision B
============================

Revision B is the 170 MHz grade laid out afresh with release 2.1's
function, pins and outline (Specification, Revision B). This record takes
the worst endpoint of each path class from the whole sign-off run of
``bottom_tracker_170b`` on the revision's layout (run ``grade-b-16``,
layout of commit 9db3e9a, sign-off on commit 90bc8ce, recorded by commit 9d5f4f0 in
runs/signoff.csv), sorted by ``runs/closure_classes.py`` as in
runs/closure-170.rst. Release 2.1's sign-off column is its release run
(runs/release-2.1.rst) and its kit column is runs/eco-2.rst's.

Setup at slow, ``func``
-----------------------

The kit columns are the hand-off timer with the kit's Liberty edition on
the hand-off's slow parasitics, one corner a session (``make
grade-b-kit-classes``). The revision's bar is +0.100 ns in every class with
either edition.

=========================================== ========= ========= ========= ========= ==========================================
Class                                       2.1,      2.2,      2.1, kit  2.2, kit  What changed it
                                            sign-off  sign-off  edition   edition
=========================================== ========= ========= ========= ========= ==========================================
Macro read into the read registers          +0.210    +0.144    +0.180    +0.108    macro gates 0.41 to 0.55 ns early
Lane window, sums and threshold             +0.464    +0.422    +0.276    +0.185    new placement
Lane compare, run rule and log amplitude    +0.979    +1.015    +0.787    +0.838    new placement
Peak insertion                              +0.700    +0.803    +0.520    +0.615    new placement
Vote window                                 +0.163    +0.287    +0.001    +0.115    select copies beside the column
Vote comparators and counts                 +0.289    +0.444    +0.136    +0.272    new placement
Bottom picker and seabed update             +0.112    +0.243    +0.082    +0.195    seabed macros aim 0.50 ns early
Record output and skid buffer               +0.963    +0.635    +0.786    +0.517    no inferred gates in the output stage
Host registers                              +16.725   +17.488   +16.686   +17.447   none needed
Macro control pins                          +0.996    +0.926    +0.887    +0.791    early clock takes from it
Macro address and data pins                 +1.110    +0.620    +1.024    +0.489    early clock takes from it
Clock gate enables                          +1.150    +0.911    +1.082    +0.853    macro gates at their macros
Input ports ``bf_*``                        +0.191    +0.541    +0.104    +0.402    ``bf_tvalid`` meets one gate
Input port ``rec_tready``                   +0.209    +0.321    +0.057    +0.173    counter logic at the record pins
Input ports ``ahb_*``, ``hresetn``          +6.865    +7.012    +6.753    +6.876    none needed
Output port ``bf_tready``                   +1.696    +1.802    +1.485    +1.610    none needed
Output ports ``rec_*``                      +1.064    +0.638    +0.844    +0.411    none needed
Output ports ``ahb_*``, ``irq``             +9.869    +9.933    +9.731    +9.841    none needed
Crossing bounds                             +3.077    +4.117    +3.072    +4.108    none needed
Scan ports in ``func``                      +2.206    +1.515    +2.109    +1.431    none needed
Reset recovery                              +0.706    +0.346    +0.627    +0.272    none needed
=========================================== ========= ========= ========= ========= ==========================================

::

    sign-off  slack max setup 0 0.144277  g_bank[3].u_bank.read_data[53]$_DFF_P_/D  g_bank[3].u_bank.g_half[0].u_sram.u_macro/A_DOUT[53]
    kit       slack max setup 0 0.108095  g_bank[3].u_bank.read_data[53]$_DFF_P_/D  g_bank[3].u_bank.g_half[0].u_sram.u_macro/A_DOUT[53]
    kit       slack max setup 0 0.115419  u_window.g_entry[2].tolerance[12]$_DFF_P_/D  u_settings.active_settings[39]$_DFF_PP0_/Q

The vote window's worst path is now the tolerance product from the
settings, not the rotation select: the incoming column's worst with the
kit's edition, into ``u_window.incoming[1][3]`` from
``u_window.rotation_copy[1][0][0]``, keeps +0.215 ns against release 2.1's
+0.001 ns into ``u_window.incoming[1][23]`` from the sequencer. The hand-off timer's worst of all, which
``make grade-b-kit-timing`` holds to the bars, reads +0.1081 ns of setup at
slow in ``func`` and +4.108 ns in ``shift``.

Hold at fast
------------

=========================================== ========= ========= ========= =========
Class                                       2.1,      2.2,      2.1, kit  2.2, kit
                                            sign-off  sign-off  edition   edition
=========================================== ========= ========= ========= =========
Into the macros                             +0.184    +0.273    +0.170    +0.244
Macro reads into the read registers         +1.602    +1.496    +1.584    +1.459
Scan paths                                  +0.119    +0.137    +0.085    +0.113
Input ports                                 +0.086    +0.154    +0.062    +0.121
Output ports                                +0.186    +0.198    +0.163    +0.144
All                                         +0.086    +0.137    +0.062    +0.113
=========================================== ========= ========= ========= =========

The closure stage repairs hold to 0.07 ns on the hand-off's parasitics,
with each corner's reference registers chosen after extraction, and the
hand-off timer reads +0.1134 ns at fast in ``func`` and +0.1135 ns in
``shift`` against the bar of +0.050 ns.

Early macro clock
-----------------

The amount is the mean arrival at the registers below the pair's gate less
the arrival at the macro's clock pin, at the clock tree stage with the
placement's parasitics (``make grade-b-check-macro-clock`` on
``build/grade_b/route/cts.odb``). Release 2.0's column is the same check on
its tree. The read and pin columns are the sign-off's worst paths of each
macro (``runs/closure_classes.py --macros``).

==================== ========== ========== ========= ========= ========= ===========
Macro                2.0 (ns)   2.2 (ns)   Read,     Control,  Address,  Into the
                                           slow      slow      data,     macro, fast
                                                               slow      hold
==================== ========== ========== ========= ========= ========= ===========
Peak bank 0, half 0  0.465      0.456      +0.246    +2.617    +1.594    +0.281
Peak bank 0, half 1  0.463      0.439      +0.233    +2.638    +1.607    +0.273
Peak bank 1, half 0  0.403      0.430      +0.261    +1.468    +0.937    +0.299
Peak bank 1, half 1  0.402      0.428      +0.250    +1.577    +1.054    +0.346
Peak bank 2, half 0  0.412      0.443      +0.239    +2.453    +1.431    +0.287
Peak bank 2, half 1  0.417      0.452      +0.202    +2.458    +1.759    +0.284
Peak bank 3, half 0  0.400      0.413      +0.144    +2.386    +1.400    +0.290
Peak bank 3, half 1  0.398      0.484      +0.282    +2.317    +1.035    +0.318
Seabed 0             0.405      0.465      +0.243    +1.107    +0.939    +0.361
Seabed 1             0.405      0.493      +0.248    +1.671    +1.780    +0.388
Seabed 2             0.242      0.549      +0.297    +1.044    +0.641    +0.718
Seabed 3             0.241      0.545      +0.323    +0.926    +0.620    +0.766
==================== ========== ========== ========= ========= ========= ===========

Every macro lies inside the window of 0.295 to 0.558 ns. Seabed 2 and 3
sit 9 and 13 ps under its upper end: they aim at 0.50 ns, because the
store's subtree, which spans both east corners, came 0.067 ns earlier
after routing than the placement's parasitics foretold on a trial layout,
and their amounts at the routed design are lower than at the tree stage.

Global-route overflow
---------------------

The global router's congestion report after the first route and after
repair, with each mouth's crossing nets from ``make grade-b-measure-mouths``
(cut at x = 792.0 um, 1.4 um inside the column's west edge).

======================================== ======================= =======================
Place                                    Release 2.0             Revision B
======================================== ======================= =======================
Whole grid, first route                  39 tracks               1 track
Whole grid, after repair                 48 tracks               1 track
West mouth of channel 1, Metal3          165 of 172 used         174 of 189 used
West mouth of channel 2, Metal3          169 of 171, 45 over     153 of 188 used
Nets across channel 2's west mouth       278 (72 read data,      245 (62 read data,
                                         32 incoming)            1 incoming)
Sliver at the top of channel 2's east    not over                1 track (listed)
mouth, (1569.6, 626.4) um
======================================== ======================= =======================

The read data left at the west mouths are the read registers' scan links,
which the chains stitch by place. A trial without the incoming registers
held east of the column ended 87 tracks over, with those registers drawn
west of the macros.

Power
-----

The sustained workload at the typical corner. The sign-off's figure is the
locked goal's (at most 92.5 mW). The groups are ``make
grade-b-measure-power`` on each final database with the own idle-power
check's activity, which counts the standard cells 6 to 8 mW above the
sign-off.

============================================ ============= =============
Figure                                       Release 2.0   Revision B
============================================ ============= =============
Sign-off power                               91.6 mW       90.078 mW
Registers                                    73.112 mW     73.001 mW
Logic                                        4.681 mW      4.668 mW
Clock network                                21.829 mW     20.295 mW
Macros                                       0.167 mW      0.167 mW
Macro clock buffers                          0.002 mW      0.330 mW
Macro clock gates                            none          0.033 mW
Select copies                                none          0.003 mW
Output stage registers                       0.139 mW      0.171 mW
Inferred gates of the output stage           0.002 mW      none
============================================ ============= =============

The macro clock buffers hang above every gate, so they run every cycle;
with the gates they cost 0.36 mW. The output stage's registers keep their
enables instead of 21 inferred gates and cost 0.03 mW more. The new
placement's clock tree takes 1.5 mW less, so the revision's total is lower
than release 2.0's.

Skew, reach and the rest
------------------------

=========================== ============ ============
Figure                      Release 2.1  Revision B
=========================== ============ ============
Clock skew (ns)             0.416        0.238
Port skew (ns)              0.115        0.172
Static IR drop              0.48%        0.40% (4.8 mV)
Farthest cell from a free   279.4 um     146.2 um
spare group
Spare groups                130 (3 used) 130 free
Gated flops                 99.42%       99.42%
Idle power                  2.15%        2.45%
Utilization                 66.7%        67.3% placed
=========================== ============ ============

The clock skew and port skew are the sign-off's ``clocks`` figures. The
skew falls from 0.416 to 0.238 ns, since the macros' clock pins now hang on
gates of their own above the tree's leaves rather than on buffers below
their pairs' gates, and the port skew rises from 0.115 to 0.172 ns with the
new tree. Both are within the limits.

What failed or went unchecked
-----------------------------

* Global routing ends 1 track over at the sliver that the column's east
  edge leaves in a gcell at the top of channel 2's east mouth; it is
  listed in ``signoff/pending`` with four attempts. Detailed routing ends
  with no marker.
* Two seabed macros sit within 13 ps of the window's upper end at the
  tree stage.
* The macro read class keeps +0.108 ns with the kit's edition, the least
  of any class.
* The early amount is held at the tree stage only. On the routed design
  with the hand-off's parasitics the seabed macros read up to 0.07 ns less
  than at the tree stage on trial layouts, and no check holds it there.
* The mutant draw's survivors 9, 14 and 91 are in code that the revision
  does not change; survivor 2, a macro gate's test enable stuck at 1,
  got an assertion that now kills it.
