Design review
=============

The plan was reviewed before design work by reading it against the
requirements, following a ping cycle by cycle, working the limits, errors,
resets and mode changes, and recomputing the budgets from the kit's
Liberty, LEF and datasheets. A second reading of the plan added S1 to S3.
Each finding below held for the plan as it then stood. The last column
names the testbench run (``+test=NAME``) or the flow run that covers it,
and for an item covered by a run the figure that it measured.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``hresetn`` behind a synchronizer, a write in the first
       ``hclk`` cycle after the release is dropped while ``ahb_readyout``
       is already high.
     - Serious
     - ``hresetn`` is used as AHB-Lite defines it: fabric flops take it
       directly and its release is timed against ``hclk``.
     - ``resets``: write and read in the first cycle after the release,
       alone and with ``rst_n`` held
   * - R2
     - A reset of one side alone makes a toggle crossing show an event,
       so ``irq`` rises with no ping.
     - Serious
     - Four-phase event handshakes, raised only by a new event.
     - ``resets``: each reset alone in each cycle of an event transfer
   * - R3
     - A second APPLY during a handshake loads a set that never crosses,
       or the core captures a mix of two sets.
     - Serious
     - The copy loads only when no handshake is in flight and has no
       reset. APPLY while busy is ignored and flagged.
     - ``settings``: back-to-back APPLY; ``resets``: ``hresetn`` inside
       the capture window
   * - R4
     - An APPLY in mid-ping reaches the lanes and the vote at different
       pings, so records mix two sets.
     - Serious
     - The core takes the whole set at a ping's first beat, and
       ``bf_tready`` stays low until the last record is accepted.
     - ``settings``: APPLY in each phase; ``stalls``: long stall over the
       last records
   * - R5
     - A host seabed clear sweeps the single-port banks while the vote
       reads and writes them.
     - Serious
     - A host clear waits for the next ping's first beat and sweeps
       during detection. The vote waits for the sweep.
     - ``settings``: clear in mid-vote, then a ping with every beam cleared
   * - R6
     - After a clear, a gate around estimate 0 never contains the seabed,
       so the plain formula never acquires.
     - Serious
     - Confidence zero means no prior estimate: the gate is open and the
       estimate is loaded with ``bottom << 4``. Stated in the
       Specification and followed by the model.
     - ``seabed``: acquisition after a clear and after decay
   * - R7
     - With the input register ungated and the fabric domain free
       running, only 94.3% of flops were gated.
     - Serious
     - A gate on the input register (``bf_tvalid & bf_tready``), and the
       host registers and settings copy gated by their write strobes.
     - Own count of gated flops on the final netlist: 99.53% on route-8
       (``make checks``)
   * - R8
     - ``bf_tready`` rose when the last read was captured, eight records
       before the end of the vote.
     - Minor
     - Ready stays low until ``rec_tlast`` is accepted.
     - ``stalls``, ``workload``
   * - R9
     - At a row change the right-hand column already holds the next row's
       first column.
     - Minor
     - Columns are rotated at capture by the row they were read for.
       Off-grid neighbours are masked at the comparators from the centre's
       position.
     - ``edges``: peaks on the edges and corners
   * - R10
     - Six centre peaks need twelve bounds, and with slope 255 at range
       4,000 the upper bound wraps in 12 bits.
     - Minor
     - 13-bit bounds, clamped at 0 and saturated at 8,191, 156 flops.
     - ``lengths``: slope 255 and base 255 with ranges near 4,095
   * - R11
     - A late ``bf_tlast`` leaves every later ping one beat off.
     - Minor
     - An early ``bf_tlast`` ends the ping without a vote. A ping whose
       count ends without it is voted, then beats are dropped through the
       next ``bf_tlast``.
     - ``framing``: early, late and missing ``bf_tlast``
   * - R12
     - The macro read path has about 0.4 ns of slack, not 0.6 ns.
     - Minor
     - Read registers at the macro pins on their pair's gate. The macro
       clock may be scheduled early.
     - Slack of the read paths at the slow corner: +0.435 ns in the whole
       sign-off run on route-8 (runs/closure.rst)
   * - R13
     - Macro hold figures were misquoted (address 0.85 ns at slow, DIN
       0.41 ns at fast).
     - Minor
     - About two delay cells a pin in the channel.
     - Hold slack into the macros: +0.228 ns at fast and +0.635 ns at
       slow in the whole sign-off run on route-8 (runs/closure.rst)
   * - R14
     - The lane slice was packed at 100%, so an upsized flop pushes its
       neighbours past the 5 um limit.
     - Minor
     - Slot pitch of about 20 um, about 740 um per lane.
     - Slice placement check after routing: 5,438 slot registers, largest
       distance 0.000 um on route-8 (``make checks``)
   * - R15
     - The requirements give only the largest beam length.
     - Minor
     - None. BEAM_LENGTH accepts 64 to 4,096, because a shorter beam has
       at most 27 testable cells. Other values are refused and flagged.
     - ``lengths``: N = 64, N = 4,096 and a refused value
   * - S1
     - A beam with estimate 200, confidence 20 and gate 10 sees a wall at
       range 80 as its only consistent peak. With no bottom, the plan left
       obstacles undefined, and one reading reports open water.
     - Serious
     - An obstacle is a consistent peak below the gate, with or without
       a bottom. With a bottom this is the same as "short of the bottom".
     - Model check of the example; ``seabed``: a wall hiding the seabed
   * - S2
     - With ``scan_mode`` driving the clock gates' test enables, a gate
       whose enable is stuck off still clocks its flops in capture, so
       the enable logic of nearly every flop goes untested.
     - Serious
     - ``scan_en`` drives every test enable, so capture uses the
       functional enables. ``scan_mode`` only holds the reset
       synchronizer released.
     - ``capture``: a ping with ``scan_mode = 1`` and ``scan_en = 0``;
       own check that every gate's test pin is on ``scan_en``
   * - S3
     - ``hresetn`` falls after the fabric has set PING_DONE and raised the
       acknowledge, but before the core has seen it. The core keeps its
       request high, and after the release the fabric reports the event
       again.
     - Serious
     - After ``hresetn`` is released, a request already high in the first
       cycle is acknowledged without setting its status bit. The
       synchronizers have no reset, so they show the request as it is.
     - ``resets``: ``hresetn`` in each cycle of an event transfer

ECO 1
-----

The plan of ECO 1 (Specification, ECO 1) was reviewed the same way
against the requirements and the released Interface specification and
RTL. The review followed a normal ping with obstacles on both sides of the
alarm range, put each reset and handshake in each cycle, and recomputed the
budgets of the changed paths. The last column names the test or run that
covers each finding; the runs are recorded in runs/eco-1.rst and
runs/release-1.1.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The last record of a ping alarms, so the alarm occurrence and
       PING_DONE start in one ``clk`` cycle. Their requests cross in
       separate synchronizers that can resolve one ``hclk`` cycle apart,
       and IRQ_STATUS shows PING_DONE without OBSTACLE_ALARM. An earlier
       alarm that leaves the channel in its return phase does the same.
       Zero-delay simulation always resolves both at one edge.
     - Serious
     - PING_DONE is not sent while the alarm channel holds an occurrence
       or a held event, or has a request that the fabric has not yet
       acknowledged.
     - ``alarm_order``: the last record alarming, and an alarm two
       records before the end, with a random extra synchronizer cycle on
       each channel (in the simulator only, see Verification)
   * - E2
     - After a clear every gate is open, so a wall at range 200 in a
       forward beam is class 4, and the estimate follows it as it closes.
       An alarm on class 3 alone never fires, and a rock inside the gate
       in front of a tracked seabed is lost the same way.
     - Serious
     - ALARM gains a class select for classes 2, 3 and 4, all three
       selected at reset.
     - ``alarm``, its closing-wall phase: a wall after a clear, with
       classes 3 and 4 and with class 3 alone
   * - E3
     - ``make eco`` is already the release's timing repair. A second rule
       of that name would merge with it or override it, and a shared
       output name would overwrite its files.
     - Minor
     - The ECO stage is ``make alarm`` and writes into ``build/alarm/``.
     - ``make signoff``: its ``check-release-def`` step compares release
       1.0's rebuilt routed DEF with route-8's checksum, and passed in the
       run of release 1.1; the same comparison passed again after the ECO
       stage and both sign-off runs, so ``make alarm`` left release 1.0's
       database as it was. After the run, no file outside
       ``build/alarm/`` and the sign-off's own ``build/signoff/`` was newer
       than the ECO's first output (its patched sources)
   * - E4
     - The alarm arrives while the ping's later records are not yet
       written. The host's buffer still holds the previous ping's records
       there, and a record carries no ping number, so a routine that
       scans the whole buffer reports stale obstacles.
     - Minor
     - No hardware change. The Interface specification says that the
       alarm refers to the records accepted so far, and that the host
       looks only at the records its DMA has written for the current
       ping, or waits for PING_DONE.
     - The Interface specification, Obstacle alarm

The review also corrected three figures of the ECO plan, which now reads
as follows:

* The alarm compare path has not been timed. The +1.625 ns that the plan
  gave it belongs to the skid count path, and the compare is estimated at
  3 to 4 ns of the 5.3 ns available at slow.
* The plan's flop count was low. The ECO adds about 74 flops and 150 to
  200 logic cells.
* About nine of the new flops are not behind a clock gate.

Release 2.0, the 170 MHz grade
------------------------------

The plan of the 170 MHz grade (Specification, Release 2.0) was reviewed
the same way against the requirements, the released Specification,
Interface specification and RTL, ECO 1's patch, release 1.1's slack by
class and the Liberty of the SRAMs and clock gates. The review followed a
normal ping, the alarm's order, the early macro clock at slow and fast,
scan, and the budgets. The last column names the test or run that covers
each finding; the runs are recorded in runs/trial-170.rst,
runs/closure-170.rst and runs/release-2.0.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A first draft scaled the port budgets with the period (2.64 and
       2.37 ns outside the block), while the requirements give 2.9 and
       2.6 ns of clock-to-output and chip wire, which do not shrink. The
       sign-off checks the constraints against the same limits, so nothing
       would have caught it. With 2.6 ns, ``rec_tready`` has 3.09 ns inside
       the block, and release 1.1's path (3.31 ns) fails by about 0.22 ns.
     - Serious
     - The limits keep 2.9 and 2.6 ns. ``rec_tready`` drives only the
       output stage's control and the ``popped`` flop (Specification,
       Release 2.0, Retiming).
     - The sign-off's ``sdc`` check of the port budgets at 5.88 ns, and
       ``rec_tready``'s worst path in runs/closure-170.rst: +0.334 ns of its 3.09 ns with the sign-off's Liberty edition, +0.210 ns with the kit's
   * - G2
     - Registering the alarm occurrence alone leaves a cycle in which
       PING_DONE's request goes first; with an ``hclk`` edge between the
       two requests, IRQ_STATUS shows PING_DONE without OBSTACLE_ALARM.
     - Serious
     - The pop is registered once, beside the popped record's alarm and
       last flags, and both events come from that register.
     - ``alarm_order`` on the grade's RTL in the simulator with its random
       synchronizer cycle (``make grade-sim``: 12 of 12 runs pass, ``alarm_order`` among them), and in the sign-off's
       bench
   * - G3
     - With the macros clocked about 0.4 ns early, the control pins
       ``A_MEN``, ``A_WEN`` and ``A_REN`` (+0.3 to +0.45 ns of setup) and
       the pair's clock gate enable (+0.761 ns in release 1.1, about -0.21
       ns with the cut and an early gate) would fail, since they share
       their logic and the gate sits above the macros in the tree.
     - Serious
     - The issue and stall registers are copied into each bank's channel,
       the early amount is taken below the pair's gate, and it is derived
       from the read path, the control pins and the gate enable at slow
       and from hold at fast (Specification, Release 2.0, Early macro
       clock).
     - runs/closure-170.rst, classes at both corners and with both Liberty
       editions: at slow the control pins +0.996 ns, address and data +1.110 ns and the clock gate enables +1.150 ns (kit's edition +0.887, +1.024 and +1.082); at fast hold into the macros +0.184 ns (+0.170)
   * - G4
     - The plan's budgets used the open platform's Liberty edition, which
       reads 0.09 to 0.17 ns more on logic paths than the kit's, with which
       the chip times the block. The lane window class, about +0.05 ns
       after the cut, then ends at -0.04 to -0.12 ns.
     - Serious
     - The budgets are set with the kit's edition, and the lane's
       greater-of and threshold product move one stage later (one cycle
       more on the ping, 33,811 cycles).
     - ``make grade-kit-timing`` and ``make grade-kit-classes``, the
       hand-off timer with the kit's edition by class: setup +0.0011 ns at slow and hold +0.0616 ns at fast in ``func``; the lane window class +0.276 ns
   * - G5
     - A spare flop with tied inputs and no scan connection escapes test
       until a later change uses it, and the placed-design check requires
       every scan flop on one of the sixteen chains.
     - Serious
     - Each spare flop is a scan flop on the nearest chain of its domain,
       clocked from a clock gate's output, with data and reset tied.
     - ``make grade-checks``: the scan shift through all sixteen chains
       with the 130 spare flops in them, the placed-design check, and the
       spare check (every spare flop on a chain of ``clk``, on a gate's
       output, with ``scan_en`` at its test enable)

ECO 2
-----

The plan of ECO 2, the ping number (Specification, ECO 2), was reviewed
the same way against the requirements, release 2.0's Specification and
Interface specification, the output stage's RTL with both patches, release
2.0's spare record, layout script, constraints and slack by class, and
ECO 1's record. The review followed the last record of a ping, each reset
alone, the spares near the record pins, and the budgets. The last column
names the test or run that covers each finding. The testbench runs are
those of the patched testbench, and the runs are recorded in
runs/eco-2.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A first draft took the increment from the output stage's registered
       pop of the last record. In the cycle after that record is accepted,
       ``rec_tvalid`` is low and the vote has drained, so the output
       stage's gate (enable ``push | rec_tvalid``) and the other gates of
       ``clk`` near the record pins are shut. The spare flops, which hang
       on those gates, get no edge, and the number stays 0.
     - Serious
     - The increment is ``rec_tvalid & rec_tready & rec_tlast`` in the
       accepting cycle, and only spare flops clocked from the output
       stage's gate are candidates, since that gate is open in that cycle
       (Specification, ECO 2, Choice of groups).
     - ``ping_wrap`` on the patched RTL: ten pings after both resets carry
       0 to 7, 0 and 1, and an eleventh 2. The sign-off's equivalence of
       the ECO's routed netlist with the patched RTL's netlist (run
       eco-2)
   * - P2
     - A host rule that predicted the number from PING_DONE fell one ping
       behind when ``hresetn`` alone lost a PING_DONE. After ``rst_n`` the
       count restarts at 0, and the records of the ping that the reset cut
       short can carry the next ping's number.
     - Serious
     - The host takes the number from beam 0's record, which its DMA
       writes first, and discards its buffer after a core reset. The
       Interface specification, Ping number, says both.
     - ``ping_fabric_reset``: ``hresetn`` at nine points across PING_DONE's
       handshake, the number advancing once a ping. ``ping_core_reset``:
       ``rst_n`` in mid-detection, in the record stream, with the last
       record held and after it, the number 0 after each reset
   * - P3
     - A first draft drove each record pin from its flop's Q. The
       sign-off's electrical check wants a buffer at each port that
       switches, and the change may add no cell.
     - Serious
     - The layout already puts a buffer on every output, constant ones
       included. The ECO moves each buffer's tied input to its flop's Q,
       as the scan stitch does for ``scan_out``. Release 2.0's routed
       netlist has these buffers (``_086332_``, ``_086333_``,
       ``_086334_``), and the stage finds them by query first.
     - The stage's query of the port buffers, which stops when a record
       pin has none or its input is not held low by a tie. The sign-off's
       electrical and port budget checks on the ECO database (run
       eco-2)
   * - P4
     - A band of 5 ps on the classes that the ECO does not touch admits a
       miss of the kit edition's bar. Release 2.0's vote window has
       +0.0011 ns with the kit's edition, and ECO 1 moved an untouched
       class by 151 ps through coupling to its new wires. A move of 2 ps
       there fails, and no cell may be resized to recover it.
     - Serious
     - The bar of at least 0 with the kit's edition holds for every class.
       Only the ECO's nets are routed, all other wires are held as they
       are, and the new wires keep 0.5 um from every net near its limits,
       the vote window's among them (Specification, ECO 2, Holding the
       other wires).
     - The scratch route, which holds all other wires and put no new wire
       nearer than 0.76 um to a net near its limits. The sign-off's
       frozen check: 29 nets rerouted against the bound of
       31. ``make ping-number-kit-timing`` and ``make
       ping-number-kit-classes``, the hand-off timer with the kit's
       edition by class beside release 2.0's: vote window
       +0.001 ns (+0.001 ns in release 2.0)
   * - P5
     - Each group has one flop and one multiplexer, so the counter takes
       three groups. Once the groups nearest the output stage are used, an
       output-stage cell is 272 to 296 um from an unused group, against
       release 2.0's 140 um.
     - Serious
     - The groups are chosen so that every cell stays within 300 um of a
       group whose flop and multiplexer are free, and the spare check
       measures that reach. A miss is listed in signoff/pending.
     - ``make ping-number-check-spares`` on the ECO database: farthest
       cell 279.4 um from a free group, against 300 um

The review could not show a failing case for two more checks and asked
for them: the fanout of the reset and clock leaf nets that gain a load,
and the clock band at the port registers for the three new port
registers. The stage stops if a net that gains a load has more than 8
loads. In this ECO no clock net gains one, because the flops keep their
clocks. The reset net that takes the three flops has 4 loads, and the
nets of ``valid``, ``last`` and ``ready`` have 2, 3 and 2. The sign-off's
electrical and clocks checks cover both on the ECO database (run eco-2).

Revision B
----------

The plan of revision B of the grade, released as 2.2 (Specification,
Revision B), was reviewed the same way against the requirements, the
plans of releases 2.0 and 2.1, the grade's closure record, ECO 2's
record, the pending list, the grade's constraints, the sequencer's and
window's RTL with both patches, and the grade's layout script. The review
followed a normal ping, a stall, the last record of a ping, reset, and
the budgets. The last column names the test or run that covers each
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - A first draft put a second register behind the ping number, loaded
       with the record. Release 2.1 drives N + 1 on bits 127:125 once the
       last record is accepted, while the draft kept N for the 33,000
       cycles until the next record, and kept the old number after
       ``rst_n``. The testbench samples accepted records only and would
       pass.
     - Serious
     - The counter flops stay the output registers of
       ``rec_tdata[127:125]``, as in release 2.1 (Specification, Revision
       B, Ping number at the record pins).
     - ``make grade-b-rtl-equivalence``: release 2.1's netlist and the
       revision's compared register by register from the first frame
       (all three proofs pass, the last EQUIVALENT in mode strict)
   * - B2
     - One-hot copies of the rotation select (4 bits) have no one-to-one
       partner in the 2-bit ``read_rotation[1]``, and the register-paired
       equivalence already gave no answer on release 2.0's spares and ECO
       2's used spare flops.
     - Serious
     - Every copy is an exact 2-bit copy loaded like the original, any
       decode is logic after it, and the copies are merged into the
       original by a script that refuses one whose cell, clock, data or
       reset differs. Free pairing gave no answer and is not used, and an
       undecided proof fails.
     - ``make grade-b-rtl-equivalence``, and ``make
       grade-b-merge-copies-fault``, which refuses a copy loaded from
       ``read_rotation[0][1]``. The vote window class at slow with the
       sign-off's edition (+0.287 ns) and the kit's (+0.115 ns, against +0.001 ns in release 2.1)
   * - B3
     - A buffer below the pair's gate can't reach the early-clock window.
       Release 2.0's hook tried every net from the leaf up to the gate's
       output with three sizes, and the gated subtree is only 0.13 to
       0.40 ns deep, so all twelve macros ended at 0.126 to 0.396 ns.
     - Serious
     - Each macro has a clock gate of its own with its pair's enable and
       ``scan_en`` on its test enable, clocked from the tree level that
       gives 0.45 ns, and its enable and the control pins are budgeted
       for the early amount.
     - ``make grade-b-check-macro-clock`` on the clock tree's database
       (0.413 to 0.549 ns), with its fault
       ``macro_clock_late``. The clock gate enable and macro control pin
       classes with both editions (+0.911 and +0.926 ns with the sign-off's, +0.853 and +0.791 ns with the kit's)
   * - B4
     - A first draft ran each layout session at one corner, so that the
       port references are chosen after the parasitics. Hold repair at
       fast would then no longer see setup at slow, and with only
       +0.1025 ns on ``bf_tvalid`` (kit's edition) a fast-only repair can
       push it under the bar. The reading order also lives in the flow
       stages that releases 1.0 and 2.0 run, and a change there alters
       the route-8 and grade-4 checksums that ECO 2's stage needs.
     - Serious
     - The references are chosen in one-corner sessions after the routed
       design's parasitics and handed to the revision's closure through
       its own settings. Repair stays in two-corner sessions, the flow's
       defaults stay, and ``bf_tvalid``'s logic is shortened.
     - The four release checksums (route-8, eco-1, grade-4, eco-2) in
       ``make signoff``. The port classes in the layout's closure
       session, the hand-off check and the class session (``bf_*``
       +0.402 ns and ``rec_tready`` +0.173 ns with the kit's edition)
   * - B5
     - The first power goal locked release 2.1's 91.6 mW against a
       measured 91.5775 mW, leaving 22 uW for a new placement, twelve
       macro gates and the select copies. ECO 1's smaller change cost
       0.12 mW.
     - Serious
     - The locked goal is 92.5 mW, release 2.1's figure and about 1%, and
       the Specification gives each change's cost from a breakdown
       measured at placement.
     - The sign-off's power goal (90.078 mW against 92.5 mW), and
       the project's power report by group beside release 2.0's (``make
       grade-b-measure-power``)

The review could not show, and left to measurement, the capacity of the
west mouths against the nets that cross them (``make
grade-b-measure-mouths``), the kit-edition slack of the bank data into
the incoming column (``make grade-b-measure-column``), whether synthesis
puts the ping counter behind a clock gate with ``rec_tready`` on its
enable, and the power of the macros' clock pins while ``A_MEN`` is low
(``make grade-b-measure-power``). In release 2.1's netlist ``rec_tready``
was on the enables of 21 inferred gates of the skid buffer's second
entry, and the revision's synthesis gives the output stage no inferred
gate (Specification, Revision B, Record ready). The review also counted
four macros below the window, not five as the grade's closure record
said, and the record now reads four.

Revision C
----------

The plan of revision C of the grade, released as 2.3 (Specification,
Revision C), was reviewed the same way against the requirements and the
plan, with revision B's plan and review, the lane's RTL, the input stage,
revision B's closure record, the flow's slice and clock tree scripts and
the typical Liberty. The review followed a normal ping with stalls and the
drain, a reset in mid-beam, scan shift followed by function, the first 37
advances after reset, and the budgets. The taps and the masking of the
lines were found exact in each of these cases. The last column names the
test or run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Cell 18 has no mask of its own. In a lane alone, the first advance
       after reset can carry sample index 36 with a beam length of 37, so
       ``cell_1`` takes the old window's stale cell 18 in one lane and the
       line's in the other, both without reset, and the list words differ
       seven advances later. An invariant of cells equal to entries is
       also false at reset, and ``advance`` can stay low for any time.
     - Serious
     - The two lanes are proved side by side behind one ``stream_input``,
       with the invariant conditioned on ``fill_count`` for the window
       cells and on the valid and tested flags for the registers without
       reset. The proof must close by induction, and a bounded or
       undecided proof fails.
     - ``make grade-c-lane-proof``, and ``make
       grade-c-lane-proof-fault``, which must fail on a line of 14
       entries. ``make grade-c-rtl-equivalence`` for every other unit.
       All passed on commit 95c40ed (proof by k-induction; the 14-entry
       lines break the invariant at cycle 38)
   * - C2
     - The first estimate counted clock edges, not energy. A flop's data
       pin draws power while its clock is held, and each entry still sees
       every new value, so an entry keeps about a fifth of a shifting
       cell's energy, and a binary read select switches the selects of
       every multiplexer at each advance. The draft's saving and bar were
       not assured, and its baseline came from the idle check's activity,
       which sums to 98.1 mW.
     - Serious
     - A one-hot read select. The lane's power is measured alone with the
       workload's activity before layout, release 2.2's routed design is
       broken down by group, and the locked goal is 80.0 mW.
     - ``make grade-c-measure-lanes`` (29.5 mW less for eight lanes),
       ``make grade-c-measure-power`` (release 2.2 read as 90.41 mW
       against the sign-off's 90.078 mW), and the sign-off's power goal
       (66.759 mW on ``grade-c-6``)
   * - C3
     - The flow's slice geometry fixes 37 stages of 16 bits, the slice
       script stops unless a lane has 592 window registers, and every
       release's layout reads them. Left as they are, they place a
       leading entry 403 um from the lagging entry of the same index.
       Changed, they alter every release's layout.
     - Serious
     - The revision has its own geometry, slice script and power script
       in ``grade_c/``, and ``flow/`` and ``grade_b/`` stay untouched.
     - The five release checksums in ``make signoff``
       (``check-release-def``, ``check-alarm-def``, ``check-grade-def``,
       ``check-ping-number-def``, ``check-grade-b-def``), all held by one
       ``make signoff`` command in a clean clone of release 2.3, which
       also rebuilt the revision to grade-c-6's checksum
       (runs/release-2.3.rst)
   * - C4
     - Gates below the lane's gated clock add a gate delay in front of
       3,840 entries, a third of the core's flops. The port budgets count
       from the mean clock arrival of all registers, which moves later,
       and ``rec_tready`` (+0.173 ns with the kit's edition) falls below
       the bar of +0.100 ns.
     - Serious
     - The 15 gates of a lane take the lane gate's tree level, with enable
       ``advance & line_index[i]``, and the mean arrival is recorded at
       the tree stage beside release 2.2's.
     - ``make grade-c-measure-clock``: the entries arrive with the lanes'
       other registers, while the whole tree's mean moved -0.026 ns on
       ``grade-c-4`` and +0.177 ns on ``grade-c-6`` at slow. The port
       classes with the kit's edition (``make grade-c-kit-classes``,
       ``rec_tready`` +0.235 ns) and the idle check for the gates' cost
       between pings (5.31% of busy)
   * - C5
     - The draft's cell ceiling was looser than the grade's: it locked
       118,000 cells, while the grade's locked files hold 112,000.
     - Serious
     - The grade's 112,000 stands in the revision's limits. The planned
       58,500 cells fit well under it.
     - The sign-off's cell count (58,295 cells in its synthesis)

The review could not show whether the tree builder balances across a
second gate level, which would trade C4's port loss for clock power. The
gates stay at the lane gate's level, so the question no longer arises.
Its energy figures were estimates from the Liberty tables, and they are
now measured with the workload's activity (C2). Release 2.2's early macro
clock on the routed design had not been measured. It is now, and it fails
by 4 ps at ``u_seabed.g_bank[3]`` (0.562 ns against the window's top of
0.558 ns, ``make grade-b-check-macro-clock-routed``), which the revision
answers with its routed correction (Specification, Revision C, Early macro
clock).
