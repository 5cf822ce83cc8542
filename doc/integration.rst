Integration notes
=================

What the chip needs to place, supply, clock and time the tracker as one
hard block. Ports, registers and resets are in the Interface
specification; the clocks, modes and floorplan in the Specification. The
figures below come from the routed design of run ``route-8`` (see runs/)
and its whole sign-off run.

Hand-off views
--------------

``make handoff`` writes them into ``build/handoff`` from the routed design
(``make layout``) and the own checks (``make checks``):

======================================== ===========================================================
File                                     Content
======================================== ===========================================================
``bottom_tracker.gds``                   Layout, with the SRAMs' and cells' layouts merged in
``bottom_tracker.lef``                   Abstract: outline, pins with their antenna figures, and
                                         every layer that the block uses blocked over the whole die
``bottom_tracker.v``                     Routed netlist, with the scan chains and the clock trees
``bottom_tracker.spef``                  Parasitics at the typical corner, as the sign-off extracts them
``bottom_tracker_slow.spef``             Parasitics at the slow corner (max RC)
``bottom_tracker_fast.spef``             Parasitics at the fast corner (min RC)
``bottom_tracker_func.sdc``              Stand-alone constraints of the ``func`` mode, after the clock
                                         tree
``bottom_tracker_shift.sdc``             Stand-alone constraints of the ``shift`` mode, after the clock
                                         tree
``bottom_tracker.sdc``                   The project's own constraints; ``::sdc_mode`` or
                                         ``SIGNOFF_MODE`` chooses ``func`` (default), ``shift`` or
                                         ``merged``, and they source the sign-off command's budget helper
``bottom_tracker_slow.lib``              Timing model at the slow corner (1.08 V, 125 C)
``bottom_tracker_fast.lib``              Timing model at the fast corner (1.32 V, -40 C cells,
                                         -55 C SRAMs, the kit's only fast views)
``bottom_tracker_power.txt``             Power of the sustained workload and of the idle interval at
                                         the typical corner, by group, with its activity source
``bottom_tracker_antenna.txt``           Antenna figures of every signal pin, with the cell pin that
                                         its net reaches
``bottom_tracker_slice_placement.csv``   Each lane and vote window register against its slot
``manifest.csv``                         Size, SHA-256, layout folder, make target and commit of
                                         each file above
======================================== ===========================================================

The manifest is written last and the target fails if a view is missing or
empty. Its commit carries ``+modified`` when the work tree differed from
that commit, so such views must not be taken for the commit's.

Apart from ``bottom_tracker.sdc``, the chip needs only these files to
place, time and route the block. ``make handoff`` also runs ``make handoff-check``, which times the
hand-off views against each other in sessions of their own (see Timing
models and Constraints below).

Release 1.1 (ECO 1)
-------------------

Release 1.1 is release 1.0 with ECO 1 (Specification, ECO 1). ``make
alarm-handoff`` writes the same set of views from the ECO database
(``build/alarm``) into ``build/alarm/handoff``, through the release's own
hand-off rules, with the same checks: timing models against the block,
stand-alone constraints against the project's, parasitics against the
ECO's sign-off run, the power report and the antenna report. The chip takes
the views of one release as a whole; no view of release 1.0 may be mixed
with one of release 1.1.

For the chip's floorplan nothing changes. ``make alarm-lef-check``
compares the ECO's LEF abstract with release 1.0's: the same size, and all
385 pins equal in direction, use and shapes (``make signoff`` of de31de9).
The ports, the record format and the supply straps are those of release
1.0.

What changes for the chip:

* Timing models. Setup and hold at the ports are those of the new
  database; the models are again within 0.1 ps of the block, optimistic
  at worst. The sign-off's ``hclk`` arrival figure at slow rises from
  0.980 to 1.050 ns with the ECO's new clock leaves (Clocks, resets and
  modes gives release 1.0's insertion delays), and the
  hand-off timer reads +0.232 ns of setup at slow and +0.062 ns of hold at
  fast with the kit's Liberty.
* Constraints. The stand-alone constraints time hold at fast 2.3 ps below
  the project's constraints (pessimistic), because they keep the
  reference registers that the slow corner chooses; release 1.0 had no
  such difference. This stands in signoff/pending.
* Power. The sustained workload takes 85.455 mW of standard-cell power at
  the typical corner (85.326 mW in release 1.0), and idle 1.451 mW, 1.70%
  (1.57%).
* Antennas. The first cell of six inputs now sits at its pin, so the
  block-side ratios of those inputs fall as follows (hand-off antenna
  reports of the two releases, ``make alarm-antenna``):

  =============== =========== =========== ==================
  Pin             Release 1.0 Release 1.1 First cell in 1.1
  =============== =========== =========== ==================
  ``scan_mode``   195.72      2.62        ``sg13g2_buf_16``
  ``scan_in[12]`` 166.16      14.25       ``sg13g2_buf_16``
  ``scan_in[13]`` 194.39      55.17       ``sg13g2_buf_16``
  ``scan_in[14]`` 141.80      31.30       ``sg13g2_buf_16``
  ``hresetn``     130.98      1.00        ``sg13g2_buf_16``
  ``rst_n``       114.73      2.69        ``sg13g2_buf_16``
  =============== =========== =========== ==================

  Every other input of release 1.1 is at or below 50 (195 inputs with a
  figure).
  ``scan_in[13]`` stays above the target of 50, since its pin lies over
  the seabed macro and the buffer sits at the nearest row 130 um away.
  With 55.17 of the kit's 200 used, the chip's own wire has about 72% of
  the limit left, so no diode at that pin is expected; the chip's repair
  still decides.

Release 2.0 (the 170 MHz grade)
-------------------------------

Release 2.0 is a new layout of release 1.1's function for a core clock of
5.88 ns (Specification, Release 2.0). ``make grade-handoff`` writes the
same set of views from the grade's routed design (``build/grade/layout``)
into ``build/grade/handoff``, through the release's hand-off rules, with
the same checks: timing models against the block, stand-alone constraints
against the project's, parasitics against the grade's sign-off run
(``make grade-handoff-spef-check``), the power report and the antenna
report. As for release 1.1, the chip takes one release's views as a whole.

For the chip's floorplan nothing changes. ``make grade-lef-check``
compares the grade's LEF abstract with release 1.0's: the same size,
2,116.8 x 1,587.6 um, and all 385 pins equal in direction, use and shapes.
The ports, the record format and the supply straps are those of release
1.0.

What changes for the chip:

* Clock. ``clk`` is 5.88 ns in mode ``func``; ``hclk`` and the shift
  clock are unchanged, and so are the port budgets (2.9 ns at ``bf_*``,
  2.6 ns at ``rec_*``, 9 and 8 ns at the host bus). The project's
  constraints for the grade are ``bottom_tracker_170.sdc``, which sets the
  period and reads the block's file; the hand-off copies it as
  ``bottom_tracker.sdc``.
* Constraints. In the grade's stand-alone constraints each ``-min`` port
  delay names the register that the project's constraints choose at the
  fast corner, and each ``-max`` delay the one that they choose at slow.
  Hold at fast and setup at slow then equal the project's in both modes
  (``constraints.rst`` in the hand-off's ``check`` folder; 0.0 ps in every
  row). Releases 1.0 and 1.1 keep the slow corner's registers throughout.
* Timing with the kit's Liberty edition. The hand-off timer reads the
  block with the kit's edition at both corners and in both modes, and
  ``make grade-kit-timing`` requires setup and hold of at least 0 in
  each: +0.0011 ns of setup at slow and +0.0616 ns of hold at fast in
  ``func`` (make grade-handoff of commit 0916da1). The setup margin with
  that edition is small; runs/closure-170.rst gives it by class.
* Power. The sustained workload takes 99.622 mW of standard-cell power at
  the typical corner (85.455 mW in release 1.1), and idle 2.141 mW,
  2.15% of it.
* Antennas. The first cell of every input sits beside its pin, and every
  input's block-side ratio is at most 50; the largest is 27.16 at
  ``bf_tdata[122]``. The nine inputs that releases 1.0 and 1.1 listed
  read (``make grade-antenna``):

  =============== =========== ===========
  Pin             Release 1.0 Release 2.0
  =============== =========== ===========
  ``scan_mode``   195.72      13.00
  ``scan_in[12]`` 166.16      14.87
  ``scan_in[13]`` 194.39      15.71
  ``scan_in[14]`` 141.80      15.71
  ``hresetn``     130.98      13.90
  ``rst_n``       114.73      4.49
  ``scan_en``     3.31        4.49
  ``rec_tready``  38.30       13.01
  ``bf_tvalid``   14.12       14.12
  =============== =========== ===========

* Spare cells. 130 groups of spare cells (Specification, Release 2.0,
  Spare cells) lie in the block for a later metal-only change. Their
  names start with ``spare_``, their places and clock nets are in
  ``build/grade/layout/spares.txt`` (a copy is runs/grade-4-spares.txt),
  and each spare flop is on a scan
  chain: the fifteen ``clk`` chains hold 764 or 765 flops, the 130 spare
  flops among them, and the ``hclk`` chain 275.
* Macros. The north-east seabed pair sits four rows (15.12 um) lower than
  in release 1.0. In release 1.0 its upper macro ran up to the core's
  north edge under ``scan_in[13]`` and ``scan_in[14]``; three rows now lie
  between its halo and the edge, where those inputs' first cells sit. The
  chip sees no difference, since the abstract blocks every layer that the
  block uses over the whole die.

Release 2.1 (ECO 2)
-------------------

Release 2.1 is release 2.0 with ECO 2 (Specification, ECO 2), a
metal-only change of release 2.0's routed database that puts the ping
number into record bits 127:125. ``make ping-number-handoff`` writes the
same set of views as release 2.0 from the ECO database
(``build/ping_number``) into ``build/ping_number/handoff``, through release
2.0's hand-off rules and with its checks:

* the GDS, and the LEF abstract, which ``make ping-number-lef-check``
  compares with release 2.0's,
* the timing models at slow and fast, compared with the block,
* the routed netlist and the parasitics at the three corners, which
  ``make ping-number-handoff-spef-check`` compares with the ECO's sign-off
  run,
* the stand-alone constraints of each mode, compared with the project's,
  and the project's own constraints,
* the power report, the antenna report and the slice placement record,
* the manifest.

As for the releases before it, the chip takes one release's views as a
whole and mixes none of release 2.1's with release 2.0's.

On run eco-2 the stand-alone constraints time every check as the
project's do (slack differences of 0.0 ps in both modes at both corners).
The timer writes a port's ``-min`` and ``-max`` delays in an order that
follows their reference pins, so the comparison takes the written lines as
a set (runs/eco-2.rst, Hand-off views).

For the chip's floorplan and masks nothing changes. The LEF abstract, the
pins, the outline and the base layers are release 2.0's, and the sign-off's
frozen check holds the ECO database to them. Only the metal and via masks
change, and release 2.0's masks of the base layers can be used for release
2.1. The supply straps are those of release 2.0.

What changes for the chip:

* Record bits. ``rec_tdata[127:125]`` now switch, where they were constant
  0, and carry the ping number (Interface specification, Ping number).
  Software that ignores them sees no change. Software that checks them for
  0 must be changed.
* Timing models. The slow and fast models gain clock-to-output arcs on
  ``rec_tdata[127:125]``, which had none, and the chip must time those
  outputs like the other record bits. Their paths start at three spare
  flops (Specification, ECO 2, Choice of groups) and pass through the same
  port buffers as before. The models are compared with the block on these
  bits too. The late clock-to-output of ``rec_tdata[127]`` at slow is
  3.215 ns in the model and 3.214 ns in the block (``make
  ping-number-handoff`` on run eco-2).
* Timing with the kit's Liberty edition. ``make ping-number-kit-timing``
  requires setup and hold of at least 0 at both corners and in both modes,
  and ``make ping-number-kit-classes`` gives each path class beside release
  2.0's. In ``func`` the ECO database has +0.0011 ns of setup at slow and
  +0.0616 ns of hold at fast, as release 2.0 has. The input port
  ``rec_tready`` has the least margin of the ports, +0.057 ns of setup at
  slow against +0.183 ns in release 2.0, because its input buffer now
  also drives the counter (runs/eco-2.rst).
* Power. The sustained workload takes 99.622 mW of standard-cell power at
  the typical corner and idle 2.141 mW, 2.15% of it, the same figures as
  release 2.0's to the last digit given.
* Scan. The three flops of the counter were spare flops on the chains
  already, and the chains keep their order and lengths (764 or 765 flops on
  ``clk``, 275 on ``hclk``). In capture those flops now take the counter's
  next value instead of 0. Test patterns generated from release 2.0's
  netlist must therefore be generated again from release 2.1's.
* Spare cells. Three of the 130 groups are used. Their connections are in
  ``build/ping_number/spares_used.txt``. The farthest cell lies
  279.4 um from a group whose flop and multiplexer are free.

The pin nets of the record port are not touched. The antenna figures of
``rec_tdata[127:125]`` stay as in release 2.0, and every input's block-side
ratio stays at most 50 (``make ping-number-antenna``).

Release 2.2 (revision B)
------------------------

Release 2.2 is revision B of the 170 MHz grade (Specification, Revision
B), a new layout of release 2.1's function. ``make grade-b-handoff``
writes the same set of views as release 2.1 from the revision's final
design (``build/grade_b/layout``) into ``build/grade_b/handoff``, through
the grade's hand-off rules and with the same checks. As for the releases
before it, the chip takes one release's views as a whole.

Release 2.2 drops in where release 2.1 sits. ``make grade-b-lef-check``
compares its LEF abstract with release 2.1's: the same size, 2,116.8 x
1,587.6 um, and all 385 pins equal in direction, use and shapes. The
ports, the record format, the registers, the clocks and the port budgets
are those of release 2.1, and software sees no change (Interface
specification).

What the chip gains is margin with the kit's Liberty edition, with which
it times the block. ``make grade-b-kit-timing`` requires at least
+0.100 ns of setup at slow and at least +0.050 ns of hold at fast in both
modes, where releases 2.0 and 2.1 required 0. The hand-off timer with
that edition reads, by class (``make grade-b-kit-classes``, release
2.1's column from runs/eco-2.rst), in ns:

=========================================== =========== ===========
Class                                       Release 2.1 Release 2.2
=========================================== =========== ===========
Setup at slow, ``func``, worst of all       +0.0011     +0.1081
Vote window                                 +0.001      +0.115
Macro read into the read registers          +0.180      +0.108
Bottom picker and seabed update             +0.082      +0.195
Clock gate enables                          +1.082      +0.853
Macro control pins                          +0.887      +0.791
Input ports ``bf_*``                        +0.104      +0.402
Input port ``rec_tready``                   +0.057      +0.173
Hold at fast, ``func``, worst of all        +0.0616     +0.1134
Hold into the macros                        +0.170      +0.244
=========================================== =========== ===========

What changes for the chip:

* Masks. Every cell is placed again, so every mask layer changes, the
  base layers included, and none of release 2.1's masks can be reused.
* Timing models. New models at slow and fast, compared with the block as
  before (at most 0.1 ps optimistic over 1,356 port checks).
* Power. The sustained workload takes 90.078 mW in the sign-off's
  power check (91.578 mW in release 2.1), and the project's power report
  gives 97.965 mW busy and 2.396 mW idle at the typical corner.
* Scan. The chains are stitched again on the new placement
  (15 chains of 765 or 766 flops on ``clk``, one of 275 on ``hclk``),
  so test patterns must be
  generated from release 2.2's netlist.
* Spare cells. 130 free groups are placed afresh, and the farthest cell is
  146.2 um from one. Their places are in
  ``build/grade_b/layout/spares.txt``.
* Antennas. Every input's block-side ratio is at most 50, the largest
  38.80 at ``bf_tdata[70]`` (``make grade-b-antenna``, beside release
  2.1's figures).

Release 2.3 (revision C)
------------------------

Release 2.3 is revision C of the 170 MHz grade (Specification, Revision
C), a new layout of release 2.2's function in which each lane keeps its
window as two delay lines, for power. ``make grade-c-handoff`` writes the
same set of views as release 2.2 from the revision's final design
(``build/grade_c/layout``) into ``build/grade_c/handoff``, through the
grade's hand-off rules and with the same checks. As for the releases
before it, the chip takes one release's views as a whole.

Release 2.3 drops in where release 2.2 sits. ``make grade-c-lef-check``
compares its LEF abstract with release 2.2's, which must match in size and
in every pin. The ports, the record format, the registers, the clocks,
the port budgets and the behaviour at every port after each reset are
those of release 2.2, and software sees no change (Interface
specification).

What the chip gains is sustained power. Release 2.2 takes 90.078 mW in
the sign-off's power check and release 2.3 takes 66.759 mW, about a
quarter less (runs/closure-170c.rst). Measured before the layout, the
revision's lanes alone foretold 29.5 mW less (``make
grade-c-measure-lanes``, Specification, Revision C, Cost in power); the
read selects' wires and a deeper clock tree take back about 6 mW. The
margins with the kit's Liberty edition keep release 2.2's bars and widen
them: +0.1692 ns of setup at slow (release 2.2: +0.1081 ns), least in the
macro reads, and +0.1137 ns of hold at fast in both modes (``make
grade-c-kit-timing``, by class with ``make grade-c-kit-classes``).

What changes for the chip:

* Masks. Every cell is placed again, so every mask layer changes and none
  of release 2.2's masks can be reused.
* Timing models. New models at slow and fast, compared with the block as
  before.
* Idle power. The 120 entry clock gates take their clock from above the
  lanes' gates, so their clock pins run between pings too, and idle power
  rises from 2.45 to 5.31% of the sustained figure (3.83 mW in the own
  check's idle window), still well under the 15% bar.
* Clock insertion. The tree is about 0.18 ns deeper at slow than release
  2.2's (mean arrival at the ``clk`` registers 2.34 ns routed, against
  2.15 ns), which the new timing models carry.
* Scan. The chains are stitched again on the new placement, so test
  patterns must be generated from release 2.3's netlist.
* Spare cells. 130 free groups are placed afresh, in
  ``build/grade_c/layout/spares.txt``.

Parasitics
----------

The parasitics come from one extraction of the routed design with the
kit's rules (``IHP_rcx_patterns.rules``) and the via and contact
resistances of the kit's technology LEF, exactly as in the sign-off run.
The typical file is written first. The slow and fast files hold the same
values and differ only in the header's capacitance unit: 1.12 pF for max
RC at slow and 0.88 pF for min RC at fast, against 1 pF at typical.

The extraction reads the open flow's edition of the technology LEF
(``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``, the make variable
``HANDOFF_TECH_LEF``), because the sign-off reads that one. It gives Metal2
a wire extension of 0.1 um that the kit's own edition lacks. With the
kit's edition, 733,212 coupling capacitances came out instead of 733,475,
and half of the nets' lines in the files changed.

``make handoff-spef-check`` compares the three files with those of the last
sign-off run (``build/signoff/bottom_tracker/parasitics``, or
``SIGNOFF_PARASITICS``), line by line apart from ``*DATE``, and fails when
they are missing. ``make signoff`` runs it after the sign-off command. On
the route-8 sign-off run all three were equal (3,290,478 lines each).
``make alarm-handoff-spef-check`` does the same for the ECO's hand-off
against its own sign-off run (``build/signoff/bottom_tracker_alarm``).

Timing models
-------------

Each timing model is written in a session that loads only its own
corner and that corner's parasitics, so that the fast model cannot take the
slow corner's clock-to-output delays. The models are of the ``func`` mode.
They carry no driver on the inputs, since the chip's cells drive the ports
there, and the constraints' 20 fF on the outputs. Path exceptions given
with ``-through`` or ``-to`` are not carried into the models, so a model can
be stricter than the block on such paths. The block's own exceptions are in
the constraints with their reasons.

The setup and hold arcs of a model already contain the block's 5% derates.
Its clock-to-output arcs are plain cell delays and do not. The chip must
therefore derate the block's instance with ``-cell_delay`` (early 0.95, late
1.05), as it derates its own cells, and must not apply a ``-cell_check``
derate to it. Without the cell-delay derate the clock-to-output delays come
out 5% short, which at slow is up to 173 ps on ``rec_tdata``.

We compare each model with the block's own timing at its corner on every
port of the beamformer, record and host interfaces. The block is timed flat
on the hand-off netlist with the corner's parasitics and the kit's cell and
SRAM views of that corner. The model is timed through a wrapper with the
block's ports. Both sessions take the clocks, uncertainties, case analysis,
loads and derates of ``bottom_tracker_func.sdc`` and time each port against
the clock at its own port with no external delay, so that both count the
clock insertion alike. The figures below are in ns from the clock edge at
the port, without the uncertainty: setup is the least time from the data's
arrival to the edge (negative where the clock insertion lets data arrive
after the edge), hold is the least time from the edge to the data's change.
A model arc that is more than 20 ps optimistic against the block (earlier
setup or hold, a shorter late or a longer early clock-to-output), or an arc
that the model lacks, fails the check. Over all 1,344 checks of run route-8
the models were at most 0.1 ps optimistic. The ports without a path in
either view (``ahb_addr[1:0]``, ``ahb_size``, ``ahb_trans[0]``,
``ahb_resp`` and the record's constant top bits) are left out.

====== ============= ====================== ========== ========== ===============
Corner Port          Check                  Block (ns) Model (ns) Difference (ps)
====== ============= ====================== ========== ========== ===============
slow   bf_tdata[0]   hold                   0.939      0.939      +0
slow   bf_tdata[0]   setup                  -0.561     -0.561     +0
slow   bf_tdata[127] hold                   0.942      0.942      +0
slow   bf_tdata[127] setup                  -0.565     -0.565     +0
slow   bf_tvalid     hold                   0.759      0.759      +0
slow   bf_tvalid     setup                  0.586      0.586      +0
slow   rec_tready    hold                   0.781      0.781      +0
slow   rec_tready    setup                  1.226      1.226      +0
slow   ahb_wdata[0]  hold                   0.398      0.398      +0
slow   ahb_wdata[0]  setup                  1.996      1.996      +0
slow   ahb_wdata[31] hold                   0.463      0.463      +0
slow   ahb_wdata[31] setup                  -0.145     -0.145     +0
slow   ahb_addr[2]   hold                   0.454      0.454      +0
slow   ahb_addr[2]   setup                  2.238      2.238      +0
slow   hresetn       hold                   0.394      0.394      +0
slow   hresetn       setup                  0.987      0.987      +0
slow   bf_tready     clock to output, early 2.863      2.862      -1
slow   bf_tready     clock to output, late  3.333      3.336      +2
slow   rec_tdata[0]  clock to output, early 2.432      2.432      +0
slow   rec_tdata[0]  clock to output, late  2.804      2.805      +1
slow   rec_tvalid    clock to output, early 2.886      2.886      +0
slow   rec_tvalid    clock to output, late  3.365      3.365      +1
slow   ahb_rdata[0]  clock to output, early 1.754      1.754      +0
slow   ahb_rdata[0]  clock to output, late  2.051      2.052      +0
slow   ahb_rdata[31] clock to output, early 1.722      1.722      +0
slow   ahb_rdata[31] clock to output, late  2.009      2.009      +0
slow   ahb_readyout  clock to output, early 2.126      2.126      +0
slow   ahb_readyout  clock to output, late  2.517      2.518      +0
slow   irq           clock to output, early 1.707      1.707      +0
slow   irq           clock to output, late  1.989      1.990      +0
fast   bf_tdata[0]   hold                   0.410      0.410      +0
fast   bf_tdata[0]   setup                  -0.257     -0.257     -0
fast   bf_tdata[127] hold                   0.411      0.411      +0
fast   bf_tdata[127] setup                  -0.258     -0.258     -0
fast   bf_tvalid     hold                   0.367      0.367      +0
fast   bf_tvalid     setup                  0.125      0.127      +2
fast   rec_tready    hold                   0.395      0.395      +0
fast   rec_tready    setup                  0.441      0.441      +0
fast   ahb_wdata[0]  hold                   0.205      0.205      +0
fast   ahb_wdata[0]  setup                  0.692      0.692      +0
fast   ahb_wdata[31] hold                   0.226      0.226      +0
fast   ahb_wdata[31] setup                  -0.100     -0.100     +0
fast   ahb_addr[2]   hold                   0.214      0.214      +0
fast   ahb_addr[2]   setup                  0.825      0.825      +0
fast   hresetn       hold                   0.184      0.184      +0
fast   hresetn       setup                  0.339      0.339      +0
fast   bf_tready     clock to output, early 1.125      1.125      -0
fast   bf_tready     clock to output, late  1.314      1.315      +0
fast   rec_tdata[0]  clock to output, early 1.008      1.008      +0
fast   rec_tdata[0]  clock to output, late  1.171      1.172      +1
fast   rec_tvalid    clock to output, early 1.137      1.137      +0
fast   rec_tvalid    clock to output, late  1.330      1.330      +1
fast   ahb_rdata[0]  clock to output, early 0.690      0.690      +0
fast   ahb_rdata[0]  clock to output, late  0.809      0.810      +0
fast   ahb_rdata[31] clock to output, early 0.679      0.679      +0
fast   ahb_rdata[31] clock to output, late  0.796      0.797      +0
fast   ahb_readyout  clock to output, early 0.840      0.840      +0
fast   ahb_readyout  clock to output, late  1.006      1.006      +0
fast   irq           clock to output, early 0.674      0.674      +0
fast   irq           clock to output, late  0.790      0.791      +0
====== ============= ====================== ========== ========== ===============

``make handoff-check-fault`` takes 100 ps off the clock-to-output arc of
``rec_tvalid`` in a copy of the slow model and shows that the check fails
on it ("optimistic by 104 ps").

Constraints
-----------

``bottom_tracker_func.sdc`` and ``bottom_tracker_shift.sdc`` stand alone.
They source no file and read no mode variable, and they hold the clocks,
uncertainties, case analysis, drivers and loads, the fanout limit, the
derates, the port budgets and the crossing and reset exceptions, each
exception with its reason above it. The files are generated, say so in their
first line, and are written after the clock tree from the routed design with
the project's constraints read as the sign-off reads them. Each port budget
counts from the mean clock arrival at the registers and names as
``-reference_pin`` a register that is at the mean arrival of its clock at
the slow corner (for example ``g_lane[5].u_lane.entry_range[0][4]$_DFFE_PP_/CLK``
for ``clk``).

``make handoff-check`` reads each file into a fresh session on the hand-off
netlist and parasitics, next to a session with the project's constraints at
the same corner, and fails on a worst-slack difference over 1 ps, on a
warning while the file is read, on a ``check_setup`` finding that the
project's constraints do not give too, or where the constraints as the
timer holds them differ. At slow they are equal line for line. At fast the
project's constraints choose the register at that corner's mean arrival,
so only the reference pins differ. Run route-8:

===== ====== ===== ===== ============ ============= ===============
Mode  Corner Check Paths Project (ns) Hand-off (ns) Difference (ps)
===== ====== ===== ===== ============ ============= ===============
func  slow   setup all   0.1937       0.1937        +0.0
func  slow   setup port  0.6254       0.6254        +0.0
func  fast   hold  all   0.0605       0.0605        +0.0
func  fast   hold  port  0.0605       0.0605        +0.0
shift slow   setup all   3.7874       3.7874        +0.0
shift slow   setup port  4.8455       4.8455        +0.0
shift fast   hold  all   0.0605       0.0605        +0.0
shift fast   hold  port  0.0605       0.0605        +0.0
===== ====== ===== ===== ============ ============= ===============

The port rows cover only paths from inputs and to outputs. With both sets of
constraints ``check_setup`` names ``rst_n``, which has no input delay
because it is asynchronous and bounded by its own exception, and six bus
inputs that reach no register (``ahb_addr[1:0]``, ``ahb_size``,
``ahb_trans[0]``). ``make handoff-check-constraints-fault`` takes 10 ps off the
setup uncertainty of ``clk`` in a copy of the func file and shows that the
check fails on it.

One file per mode can name only one reference register per clock. The
sign-off chooses one at each corner, and at fast its choice for ``clk``
arrives up to 6 ps (early arrival) after the slow corner's. Port budgets on
``clk`` at fast can therefore be up to 6 ps apart from the sign-off's, while
those on ``hclk`` agree within 0.3 ps.

These slacks are not the sign-off's, which reported +0.334 ns setup
(func, slow) and +0.083 ns hold (fast) on the same netlist, parasitics and
constraints. The difference is the Liberty edition and not the timer. The
sign-off command reads the open flow platform's edition of the kit's views
(standard cells at revision 0.1.3), while the hand-off views and these
checks read the kit's own edition in ``$PDK_ROOT`` (revision 0.1.4). An
OpenROAD session on the sign-off run's slow parasitics gave +0.334 ns with
the platform's edition and +0.194 ns with the kit's. The chip should time
the block with the kit's edition, as the models are written, and so sees
the smaller margin (runs/closure.rst, Liberty editions).

Outline, pins and layers
------------------------

The die is 2,116.80 x 1,587.60 um, the core 10.08 um and 11.34 um inside
it. Pins are 0.8 um deep from the die edge:

====== ======== ===========================================================
Edge   Layer    Ports
====== ======== ===========================================================
West   Metal3   ``bf_tdata`` (each lane's sixteen bits at its slice),
                ``bf_tvalid``, ``bf_tlast``, ``bf_tready``
East   Metal3   ``rec_tdata``, ``rec_tvalid``, ``rec_tlast``, ``rec_tready``
South  Metal2   ``ahb_*``, ``irq``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
North  Metal2   ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
====== ======== ===========================================================

Signals use Metal1 to Metal5 only. The supply straps are on TopMetal1.
TopMetal2 is left free for the chip.

Supply
------

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running
the full height of the die, VDD and VSS alternating 75.6 um apart: VSS
centred at x = 82.76 + 151.2 k um (k = 0 to 13) and VDD at x = 158.36 +
151.2 k um (k = 0 to 12). The chip's TopMetal2 straps are meant to cross
them and meet each strap of their own net.

The static drop was judged with one feed point wherever an assumed chip
TopMetal2 strap crosses a block strap of the same net, with chip straps
every 100 um, alternating VDD and VSS (``signoff/power_sources.toml``,
written by ``checks/feed_points.py``). Under that assumption the block
drops 0.39% (4.7 mV). The chip's own drop down to those points comes on
top of this, and the two must share the 3% per rail.

Clocks, resets and modes
------------------------

``clk`` (6.45 ns) and ``hclk`` (20 ns) are asynchronous; in the
``shift`` mode both run at 40 ns. The clock trees' insertion delay from
the ports to the registers, from the whole sign-off run:

====== ======= ======== =======
Clock  Slow    Typical  Fast
====== ======= ======== =======
clk    1.75 ns 1.11 ns  0.75 ns
hclk   0.98 ns 0.62 ns  0.41 ns
====== ======= ======== =======

Inputs and outputs are timed against the clock of their port, from the
budgets of the Specification's limits, counted from the mean arrival of
the clock at the registers. Resets and their minimum lengths are in the
Interface specification, Resets.

In function ``scan_en`` and ``scan_mode`` must be held low. Scan has
sixteen chains: fifteen on ``clk`` (686 or 687 flops) and one on ``hclk``
(240), each from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` also
opens every clock gate.

Antennas
--------

The LEF abstract gives each signal pin the antenna figures of the block's
side of the net, so that the chip's router can check and repair the chip
nets to and from the block like any other net. Every pin net inside the
block reaches exactly one cell, a buffer or a delay cell beside the pin:

* An input carries the gate area of that cell (``ANTENNAGATEAREA``), the
  block's own metal on the net by layer (``ANTENNAPARTIALMETALAREA``, with
  side and cut areas), and the cumulative ratio that this metal already
  puts on the gate (``ANTENNAMAXAREACAR``, ``ANTENNAMAXCUTCAR``).
* An output carries the diffusion area of its driving buffer
  (``ANTENNADIFFAREA``) and the block's metal on the net.

The layer of a gate figure is the lowest layer at which the pin's metal
reaches the gate inside the block. For ``clk`` that is Metal5, because the
route from the pin climbs to Metal5 before it comes down to the root
buffer. We keep the block's metal and ratios in the abstract because the
kit's metal rules are cumulative (an area ratio of 200 on Metal1 to Metal5,
higher where a diffusion is connected), so the block's wire counts against
the same limit as the chip's. OpenROAD's antenna checker adds a pin's
partial metal area on the layer where the chip's wire meets it and carries
the block's ratio up through the layers above. Without these figures the
chip's check would see only its own wire.

Some figures of the routed design of run ``route-8``, in um2 (every pin is
in ``bottom_tracker_antenna.txt``):

================= ============================ ====== ========= ===== ==========
Pin               Cell reached                 Gate   Diffusion Metal Block CAR
================= ============================ ====== ========= ===== ==========
``bf_tdata[0]``   ``sg13g2_dlygate4sd3_1``     0.1092           2.109 24.5
``clk``           ``sg13g2_buf_16``            1.4508           10.72 5.5
``rst_n``         ``sg13g2_buf_2``             0.2132           26.60 114.7
``scan_mode``     ``sg13g2_buf_2``             0.2132           42.91 195.7
``scan_in[13]``   ``sg13g2_dlygate4sd3_1``     0.1092           41.72 194.4
``irq``           ``sg13g2_buf_1``                    0.7086    2.457
``rec_tdata[0]``  ``sg13g2_buf_1``                    0.7086    2.075
================= ============================ ====== ========= ===== ==========

The chip's router must load these figures, run its antenna check on the
chip nets that end on a block input or that a block output drives, and
repair what it finds (with ``repair_antennas`` after global routing in
OpenROAD, then check again after detailed routing). No diode at every pin
is needed. Most inputs leave ample room: 162 of the 195 inputs with a
figure are below a ratio of 25. A few already use most of the limit,
because their wire inside the block is long: ``scan_mode`` (195.7),
``scan_in[13]`` (194.4), ``scan_in[12]`` (166.2), ``scan_in[14]``
(141.8), ``hresetn`` (131.0) and ``rst_n`` (114.7). For ``scan_mode`` only
about 0.9 um2 of chip metal fits under the limit, so the chip's repair will
place a diode at that pin, and at ``scan_in[13]`` likewise.

The six inputs that a word-only slave does not read (``ahb_addr[1:0]``,
``ahb_size``, ``ahb_trans[0]``) reach no cell and carry no figure. A chip
wire to them can charge no gate.

The figures are written by the router's abstract writer from the routed
design. ``flow/antenna_lef.py`` then checks each pin's gate and diffusion
area against the cells that its net reaches in the routed DEF, with the
figures read from the kit's cell and SRAM LEFs at run time. It fails if a
pin's net reaches no cell with a figure (unless it is listed as unread), if
a cell pin has no figure in the kit's LEF, or if the abstract disagrees
with the kit, and it adds figures from the kit where the abstract has
none. ``flow/antenna_read.py`` reads the LEF back into OpenROAD, fails on
any warning of the reader, and compares the figures on the master's pins
with the file. ``make handoff-antenna-fault`` shows both failing on a kit
LEF without gate areas, on an empty list of unread pins and on a figure
placed on an unknown layer. The partial metal areas and the block's ratios
are taken from the abstract as they stand and are not checked against an
independent extraction, and no chip-level antenna check with the block in
place has been run.

Power
-----

``bottom_tracker_power.txt`` is assembled by ``flow/power_report.py`` from
the outputs of the idle power check (``check-idle-power``) and fails if
that check has not passed. It names the corner (typical, 1.2 V, 25 C, the
kit's ``typ_1p20V_25C`` views of cells and SRAMs), the netlist, the
parasitics and the two windows of the testbench's sustained workload run
on the final netlist. The busy window runs from the first input beat of the
first of two pings (1,024 beams x 256 samples each) to the last record. The
idle window is the 4,000 core cycles after it, with both clocks running
and no traffic. Activity is recorded by the simulator and annotated on
every pin.

For the routed design of run ``route-8``, in mW:

=============== ========= ===== ==============
Group           Sustained Idle  Idle/sustained
=============== ========= ===== ==============
Sequential      62.253    0.268 0.43%
Combinational   4.320     0.007 0.16%
Clock tree      18.753    1.063 5.67%
Standard cells  85.326    1.339 1.57%
SRAMs           0.152     0.002
=============== ========= ===== ==============

The SRAM figures rest on the kit's Liberty power tables of the macros and
are estimates. The specification's idle limit applies to the standard
cells. The sign-off command reports 78.8 mW for the same layout. It
averages the whole workload run (463 us, with the start and the idle
interval, 36.5 uJ), while the sustained figure above covers only the busy
window (436 us). Averaged over 463 us, the busy window's energy alone
gives 80.3 mW, so the two sources agree within 2%.
