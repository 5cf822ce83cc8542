ECO 2 on release 2.0
====================

ECO 2 puts the ping number into record bits 127:125, as a metal-only
scripted stage on release 2.0's routed database built from its spare cells
(Specification, ECO 2). Run eco-2 is the database that ``make ping-number``
builds from the scripts of commit ae4bfde. Its routed DEF has the SHA-256
of runs/eco-2.def.sha256 (8768e785...), and a second build gave the same.
The stage's own figures are from its logs, and the own checks,
equivalence, hand-off views and timing with the kit's Liberty edition from
the make targets run on that database. The sign-off figures are from the
whole run of ``bottom_tracker_ping_number`` on commit 81604b2
(``signoff run signoff/bottom_tracker_ping_number.toml``). That run took
33 minutes and ended in SIGNOFF PASS:

::

    PASS  frozen       4 of 4 items passed, 252 s
    PASS  drc          3 of 3 items passed, 1756 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       15 of 15 items passed, 47 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bottom_tracker_ping_number: 31 passed; not applicable: rebuilt, levels, record

What changed
------------

``make ping-number`` checks release 2.0's routed DEF against
runs/grade-4.def.sha256 and then runs three sessions in about a minute
(Specification, ECO 2, Holding the other wires). The first attempt chose
``spare_10_5`` for bit 0, whose multiplexer output the held wires shut in,
and the stage set that group aside. The second attempt used three groups
and 15 cells, and left 127 groups free:

============== ===== ========================================================
Group          Bit   Cells used
============== ===== ========================================================
``spare_10_4`` 0     flop, multiplexer, two NAND2, two inverters
``spare_10_3`` 1     flop, multiplexer, one NAND2, one NOR2, one inverter
``spare_9_4``  2     flop, multiplexer, one NOR2, one inverter
============== ===== ========================================================

It changed 29 nets, and its incremental global route ended with no
overflow. The scratch session held 71,870 nets as special wires and routed
the 29 in one route, with 4,556 wire shapes of nets near their limits kept
clear. It drew 5,062 um of wire and 345 vias, and the router's check
found no violation. The last session found no antenna violation, slices
0.000 um from their slots and every net routed, and its own timer (kit's
edition, the flow's extraction) read the same as release 2.0's:

::

    ping number: route 1, 4556 wires near their limits kept clear, 0 closer than 0.5 um, nearest 0.76 um (u_counter.match\[0\]\[22\] Metal4 at (1713.02, 1008.32))
    ping number: 0 router violations
    ping number: routes of 29 nets spliced into build/ping_number/spliced.def
    final: setup_wns_ns slow 0.068, setup_tns_ns slow 0.000, hold_wns_ns fast 0.050, hold_tns_ns fast 0.000

Change figures
--------------

From the frozen check and the goals of the sign-off run (start: release
2.0's routed DEF, kept: base layers, pins, pin order and outline, all four
unchanged):

================= ========== =======
Figure            Measured   Bound
================= ========== =======
``cells_added``   0          0
``cells_removed`` 0          0
``cells_moved``   0          0
``cells_resized`` 0          0
``nets_rerouted`` 29         31
================= ========== =======

Slack per class, before and after
---------------------------------

The hand-off timer with the kit's Liberty edition on each database's
hand-off parasitics, one corner a session (``make grade-kit-classes`` for
release 2.0, ``make ping-number-kit-classes`` for eco-2), in ns. Release
2.0's column was made again with the class timing of de06f37 (below), so
it differs from runs/closure-170.rst on the port classes. "Touched" marks
a class whose worst paths run through a net that the ECO changed.

=========================================== ======== ======== ========= =========
Class                                       2.0, kit eco-2,   Change    ECO
                                                     kit
=========================================== ======== ======== ========= =========
Setup at slow: macro read into registers    +0.180   +0.180   0
Lane window, sums and threshold             +0.276   +0.276   0
Lane compare, run rule and log amplitude    +0.787   +0.787   0
Peak insertion                              +0.520   +0.520   0
Vote window                                 +0.001   +0.001   0
Vote comparators and counts                 +0.137   +0.136   -0.8 ps
Bottom picker and seabed update             +0.082   +0.082   0
Record output and skid buffer               +0.787   +0.786   -0.9 ps
Host registers                              +16.687  +16.686  -0.3 ps
Macro control pins                          +0.887   +0.887   0
Macro address and data pins                 +1.024   +1.024   0
Clock gate enables                          +1.082   +1.082   0
Input ports ``bf_*``                        +0.103   +0.104   +1.6 ps
Input port ``rec_tready``                   +0.183   +0.057   -126 ps   touched
Input ports ``ahb_*``, ``hresetn``          +6.753   +6.753   0
Output port ``bf_tready``                   +1.483   +1.485   +1.5 ps
Output ports ``rec_*``                      +0.843   +0.844   +1.4 ps   touched
Output ports ``ahb_*``, ``irq``             +9.731   +9.731   0
Crossing bounds                             +3.072   +3.072   0
Scan ports                                  +2.107   +2.109   +1.6 ps
Reset recovery                              +0.627   +0.627   0
Hold at fast: into the macros               +0.170   +0.170   0
Macro reads into the read registers         +1.584   +1.584   0
Scan paths                                  +0.085   +0.085   0
Input ports (worst of all)                  +0.062   +0.062   0
Output ports                                +0.163   +0.163   0
=========================================== ======== ======== ========= =========

Every class keeps at least 0, and every class that the ECO does not touch
stays within 2 ps. The vote window reads +0.0011 ns in both, and the
comparator path from ``u_window.bound_high[94]`` to
``u_counter.match[4][5]`` lost 0.8 ps, against 6.6 ps on the stage's first
database, which kept clear of the vote window's nets alone.

``rec_tready`` is the touched class that moved. Its worst endpoint is
still ``u_output.skid[0][107]``, but every path from the pin starts at the
input buffer ``input14917``, whose output net ``net14917`` now also runs
about 200 um to the counter's first NAND2 in ``spare_10_4``. The flow's
extraction puts 31.7 fF on that net against 17.4 fF in release 2.0, and
the ``sg13g2_buf_1`` is correspondingly slower. The class keeps +0.057 ns,
which is now the least setup margin of any port. The sign-off's edition
shows the same loss, +0.334 to +0.209 ns. The ``rec_*`` outputs now hold
the three new paths from the spare flops, whose worst is +1.581 ns, and
the class's worst path is unchanged.

With the sign-off's edition the record output class reads +0.963 against
+0.931 ns. That rise is bookkeeping only. The worst path into
``u_output.output_data[8]`` now starts at ``rec_tready`` (+0.920 ns), so
that endpoint falls into the ``rec_tready`` class, and
``u_output.output_data[58]`` becomes the record class's worst.

New paths
---------

The paths that the ECO made, from the report sections at the end of the
last session's log (the stage's timer, kit's edition, the flow's
extraction) and from the sign-off run's endpoint tables (sign-off's
edition, its own extraction), in ns:

=============================================================== ======== ========
Path                                                            Stage    Sign-off
=============================================================== ======== ========
``rec_tready`` to ``spare_9_4_flop/D``, setup at slow           +0.641   +0.598
``rec_tready`` to ``spare_10_4_flop/D``, hold at fast           +0.331   +0.362
``spare_10_3_flop`` to ``rec_tdata[126]``, setup at slow        +1.642   +1.802
``spare_10_4_flop`` to ``rec_tdata[125]``, hold at fast         +0.248   +0.327
Reset recovery of ``spare_10_4_flop`` at slow                   +0.880   +0.858
Reset removal of ``spare_9_4_flop`` at fast                     +1.589   +1.562
=============================================================== ======== ========

The setup path to bit 2 runs through the NAND2 that forms ``step_n`` and
the NOR2 of the carry::

     2    0.043    0.281    0.280    4.890 ^ input14917/X (sg13g2_buf_1)
     3    0.092    0.864    0.847    5.738 v spare_10_4_nand2_1/Y (sg13g2_nand2_1)
     1    0.014    0.322    0.435    6.172 ^ spare_9_4_nor2_2/Y (sg13g2_nor2_1)
     1    0.009    0.095    0.385    6.558 v spare_9_4_mux_6/X (sg13g2_mux2_1)
                                     0.641   slack (MET)

The reset of the three flops comes from ``load_slew27937`` of the core
reset tree, which now drives 4 loads. Their clocks are those of release
2.0. In the sign-off run their arrival at slow is 2.012 to 2.056 ns,
against a mean of 1.944 ns for the port registers of ``clk``.

Skew
----

The sign-off run's clock figures beside release 2.0's
(runs/closure-170.rst):

=========================== =========== ===========
Figure                      Release 2.0 eco-2
=========================== =========== ===========
Clock skew (ns)             0.416       0.416
Port skew (ns)              0.115       0.115
=========================== =========== ===========

Both are unchanged. The clocks check now counts 448 port registers on
``clk`` against 445, the three spare flops among them, their mean arrival
at slow stays 1.944 ns, and the register farthest from it is still
``u_output.skid[0][26]`` at 2.059 ns.

Timing with the kit's edition
-----------------------------

``make ping-number-kit-timing``, the hand-off check's timing with the
hand-off views, the hand-off constraints and the kit's edition, the way
the chip will time the block:

===== ====== ============ ============ ============ ============
Mode  Corner Setup, 2.0   Setup, eco-2 Hold, 2.0    Hold, eco-2
===== ====== ============ ============ ============ ============
func  slow   +0.0011      +0.0011      +0.2665      +0.2665
func  fast   +1.6442      +1.6941      +0.0616      +0.0616
shift slow   +3.0719      +3.0719      +0.2667      +0.2666
shift fast   +4.8709      +4.8709      +0.0616      +0.0616
===== ====== ============ ============ ============ ============

All are at least 0. The port setup at slow in ``func`` is +0.0570 ns
(``rec_tready``) against +0.1025 ns (``bf_tvalid``). Setup at fast in
``func`` rose by 50 ps on the same path (``bf_tvalid`` into
``u_input.framing_error``) with the same delays, because its launch
reference arrives at 0.900 instead of 0.950 ns. The hand-off constraints
of eco-2 name another reference register for the ``-max`` delays on
``clk`` (``g_lane[4].u_lane.window[17][0]`` instead of
``u_window.bound_high[113]``). Release 2.0's hand-off views date from
before commit de06f37 and were not made again, so the cause was not
traced. The path has more than 1.6 ns to spare.

Hand-off views
--------------

``make ping-number-handoff`` wrote every view and checked them:

* The timing models agree with the block in 1,356 port checks, the model
  at most 0.1 ps optimistic (PASS).
* The stand-alone constraints give the same slack as the project's in all
  eight figures, 0.0 ps apart. The first comparison failed, because the
  files write the ``-min`` and ``-max`` delays of 294 ports on ``clk`` in
  another order and it read them line by line. The timer orders those
  lines by their reference pins, so commit a009e43 compares the lines as a
  set. A copy with one port's delay changed still fails. The comparison
  then passes, apart from the reference pins, which it lets differ.
* The antenna figures give 195 inputs with a figure, the largest ratio
  27.16 (``bf_tdata[122]``) and none above 50, and the nine inputs of the
  table equal release 2.0's (``make ping-number-antenna``, PASS).
* The LEF abstract has release 2.0's size and 385 of 385 pins equal in
  direction, use and shapes, and the manifest lists every view.

::

    handoff_compare: 1356 port checks compared, the model at most 0.1 ps optimistic (slow rec_tdata[100] output_early)
    handoff_compare: models PASS
    MISS build/ping_number/handoff/check/slack-func-slow-handoff.sdc and build/ping_number/handoff/check/slack-func-slow-project.sdc differ from line 10: ...
    handoff_compare: FAIL (4 differences or warnings)                    (before a009e43)
    pins: 385 in release 2.0, 385 in ECO 2, 385 equal in direction, use and shapes
    PASS: every input of the ECO at or below a CAR of 50

Own checks and equivalence
--------------------------

``make ping-number-checks`` on eco-2 passed every check: scan shift
through all sixteen chains (764 or 765 flops on ``clk``, 275 on ``hclk``,
as in release 2.0), four-state reset, gate test enables (49 gates), gated
flops 99.42% (11,670 of 11,738), idle power 2.15% (99.622 mW busy, 2.141
mW idle), slices 0.000 um from their slots, the placed-design check on the
routed DEF (utilization 69.3%), and the spare check:

::

    spare groups used 3, cells used 15, free groups 127
    spare distance: 70761 cells, farthest 279.4 um from group spare_10_5, at output15062 (2105.8, 825.9), 0 cells beyond 300 um
    ping-number-check-spares: PASS (build/ping_number/final.def, report build/ping_number/checks/spares.txt)

``make ping-number-equivalence`` ended EQUIVALENT in both steps, the
patched RTL against its netlist and that netlist against the routed
netlist with the three flops renamed (Specification, ECO 2, Equivalence).

Power and IR drop
-----------------

The sign-off's power check reads 91.578 mW at the typical corner for the
sustained workload, against 91.577 mW for release 2.0, and its static
drop 0.475% on VDD (5.7 mV) and 0.294% on VSS, as in release 2.0. The
project's power report (typical corner, the flow's extraction) gives
99.622 mW busy and 2.141 mW idle, 2.15%, the same as release 2.0's. The
counter toggles once a ping, and its flops were clocked by their gate
before the ECO as well.

The 17 ps between the two kit-edition sessions
----------------------------------------------

On release 2.0 the layout's class session gave +0.045 ns at the worst
input port at fast, and the hand-off check +0.0616 ns, with the same
edition and constraints (runs/closure-170.rst left this untraced). Both
time the same path, ``ahb_wdata[30]`` into ``u_host.decay[6]``, with the
same delays. Only the launch reference differs. The class session chose
the port budgets' reference register for ``hclk`` before it read the
parasitics, with both corners loaded, and took ``u_host.gate[10]``. Once
the parasitics are in, that register's clock arrives 17.7 ps before the
mean at fast, while the hand-off check's ``u_host.ahb_rdata[8]`` sits at
the mean:

::

                 0.0183    0.0012    0.5326 ^ u_host.gate[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                     0.0446   slack (MET)

                 0.0172    0.0016    0.5495 ^ u_host.ahb_rdata[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                     0.0616   slack (MET)

Commit de06f37 makes the class session (``flow/path_classes.tcl`` and
``make grade-kit-classes``) time one corner a session and read the
parasitics before the constraints, as the hand-off check does. Both now
give +0.0616 ns on release 2.0, and the chip should read +0.0616 ns, the
hand-off check's, which times the hand-off views with the hand-off
constraints as the chip will. The layout stages still read the
constraints before the parasitics with both corners loaded, and were not
traced.

Failed, listed or not checked
-----------------------------

* The first whole sign-off run, on ``eco-2-win``'s database, failed two
  checks: the record check, since runs/signoff.csv had no row for the
  ECO, and the antenna fault, whose expected message named the table's
  label wrongly. Commit b3066b9 mended the fault's message, and this run
  wrote the ECO's rows into runs/signoff.csv (record not applicable).
* As for release 2.0, the rtl check leaves 84 of 37,756 compare points
  (``u_counter.voted``) to 20,000 random cycles, the equivalence and rtl
  checks compare with ``scan_en = 0`` and leave the scan outputs out, the
  SRAMs are black boxes to DRC and LVS, and density was not checked.
* Equivalence of the routed netlist needs the three used flops renamed in
  a copy. With their own names the step gave no answer.
* The layout stages choose the port budgets' reference registers from
  constraints read before the parasitics. Their port slacks may differ
  from the hand-off check's by some picoseconds, as the class session's
  did. Not traced.
* The sign-off's second mutant draw still cannot run on the locked bench,
  as for release 2.0 (Verification specification, Second draw of
  mutants). The default draw's survivor 8 is the sequencer mutant that
  release 2.0's run proved equivalent and that this run's proof left
  undecided within its time limit.
* The clearance of 0.5 um from nets near their limits is a rule of the
  project, not a coupling analysis. The timing by class above is the
  check of what the new wires cost.
* With the kit's edition ``rec_tready`` keeps +0.057 ns of setup, the
  least margin of any port, down from +0.183 ns.
* The farthest cell's nearest free group, ``spare_10_5``, is the group
  whose multiplexer output the held wires shut in. A later ECO that
  routes with the other wires held could not use that output without
  moving the wire of ``net15018``.
