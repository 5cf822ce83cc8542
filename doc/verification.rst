Verification
============

Top-level testbench
-------------------

The testbench ``bottom_tracker_tb`` (``tb/bottom_tracker_tb.sv``) drives
the tracker only through its ports and compares every record bit for bit
with the reference model. It was written from the Specification and the
Interface specification, without the RTL's internals. The design stands
once, as ``dut``, with its default K.

The beat source and the record sink change their inputs and read the
outputs at the falling edge of ``clk``, so a handshake seen there completes
at the next rising edge and no check races the design's flops. The host
bus is an AHB-Lite master on ``hclk`` with a pipelined address and data
phase. It honours ``ahb_readyout``, inserts transfers to another slave with
their own wait states (so ``ahb_ready`` is sometimes low while our slave is
addressed), and uses random ``ahb_size`` values and low address bits.
``hclk`` starts 3.71 ns into the run, so its edges never meet those of
``clk`` at the default period.

The bench keeps its own view of the core's settings. A set counts as the
pending set once STATUS.BUSY has been read low after its APPLY, and it
becomes the active set at the first accepted beat of the next ping, which
is when the model's lists and vote are computed. The model's seabed state
carries over pings and is cleared at every core reset and at the first
beat after a carried host clear. A ping never starts while a handshake is
open, so every ping has exactly one expected set.

Checks
~~~~~~

Every run checks the following, on every cycle or every transfer:

* each record against the model's, with ``rec_tlast`` only on beam 1,023,
  records in raster order and none lost, repeated or sent without a ping;
* a record once valid stays unchanged until it is accepted;
* ``bf_tready`` high through a ping's detection, low from the beat after
  its last beat until ``rec_tlast`` has been accepted, and ``bf_tready``
  and ``rec_tvalid`` low while ``rst_n`` is low and in the first cycle
  after it rises;
* no unknown value on ``bf_tready``, ``rec_tvalid``, ``ahb_readyout``,
  ``ahb_resp`` and ``irq`` after the first reset;
* ``ahb_resp`` always OKAY, no wait state except exactly one on a read
  whose address phase meets a write's data phase, and ``ahb_readyout``
  high whenever our slave has no data phase;
* STATUS.BUSY set right after every APPLY and falling within 200 reads;
* IRQ_STATUS after each ping (exactly the events that occurred), ``irq``
  against IRQ_STATUS and IRQ_ENABLE, and the write-one-to-clear.

A watchdog fails a run after 200 us without a beat, a record or a bus
transfer, and a time limit of two million ``clk`` periods ends any run.
A run ends with ``BENCH PASS`` only when every check held. Each miss
prints ``BENCH FAIL`` and raises ``$error``.

Runs
~~~~

A run is selected by ``+test=NAME`` and ``+seed=N``, and ``+period_ns``
sets the ``clk`` period (6.45 ns by default). The stimulus puts random
clutter with bursts on every beam, a seabed whose range varies smoothly
over the grid, obstacle patches short of it, isolated spikes and weak
returns, so that lists fill and, at N = 256 and more, overflow K.

.. list-table::
   :header-rows: 1
   :widths: 12 60 14 14

   * - Run
     - What it checks
     - Simulated
     - Verilator
   * - ``workload``
     - Two back-to-back pings of N = 256 with the reset settings, the
       source never idle and the sink always ready. Prints
       ``FIGURE ping_cycles`` for the first ping (the limit of 34,000 is
       also checked), the busy interval, and a 4,000-cycle idle interval
       with quiet inputs for the power scripts.
     - 463 us
     - 1.4 s
   * - ``stalls``
     - Random source bubbles (25% and 40%) and sink backpressure, a
       3,000-cycle ``rec_tready`` stall over the last 12 records while the
       next ping presses on the input and a new set is applied, and fast
       and slow sink phases. N = 80 and 64.
     - 297 us
     - 0.6 s
   * - ``settings``
     - Register reset values, field masks, unmapped addresses, reads after
       writes, write-one-to-clear and ``irq``. New sets captured in
       mid-detection, around the last beats and the lane drain, at the
       vote start and in mid-vote, each used from the next ping only. Two
       APPLY writes in consecutive cycles (APPLY_IGNORED, copy unchanged).
       A clear requested in mid-vote and the next ping's records all
       cleared. CLEAR without APPLY doing nothing. Two sets before one
       ping, the first with CLEAR: the later set is used and the clear
       still acts. N = 64 and 70.
     - 496 us
     - 1.1 s
   * - ``framing``
     - Early ``bf_tlast`` in mid-ping, on a ping's first beat (carrying a
       clear) and on a group's last beat. Late ``bf_tlast`` three beats
       after the count. Missing ``bf_tlast``, after which the whole next
       ping is dropped. Each followed by a good ping, with FRAMING_ERROR
       and PING_DONE as expected.
     - 495 us
     - 1.3 s
   * - ``lengths``
     - Refused BEAM_LENGTH values (0, 63, 4,097, 8,191) keep the register
       and set LENGTH_REFUSED. One ping at N = 64, and one at N = 4,096
       with base and slope 255 and returns at and around the last tested
       cell (range 4,077), some still rising there.
     - 3.4 ms
     - 10 s
   * - ``edges``
     - A plane at one range on every beam with exact matching and a vote
       minimum of 4, so corner beams (three neighbours) must be
       inconsistent and edge beams consistent. Random returns near the
       four edges, where a neighbour taken across a row change or a wrap
       would change the counts, with a vote minimum of 1. N = 96.
     - 174 us
     - 0.5 s
   * - ``seabed``
     - Acquisition with an open gate after the reset's clear. A region
       with no seabed whose confidence decays to zero over two pings and
       is then reacquired at a range outside the old gate. A wall short
       of the gate hiding the seabed, reported as an obstacle with no
       bottom. Gain shifts 0, 2, 3 and 7. N = 96.
     - 348 us
     - 0.8 s
   * - ``resets``
     - Both resets at 100 ns from the simulator's initial state.
       ``rst_n`` alone in mid-detection, with bus reads during it, and the
       next ping's first beat in the first cycle ``bf_tready`` allows
       (reset settings, every beam cleared). ``rst_n`` alone while a
       record waits on ``rec_tready``. ``hresetn`` alone inside a read's
       wait state, then a write in the first ``hclk`` cycle after its
       release and a full register check, with the ping in flight still
       correct. A read in the first cycle after ``hresetn``. Both resets
       in mid-traffic, with a write and a read in the first cycle while
       ``rst_n`` is still low. Each reset alone at 36 steps of 4.7 ns
       across a framing error's handshake and at 20 steps of 9.3 ns across
       a settings handshake, and PING_DONE against each reset. No event
       may be created or reported twice, BUSY must return to 0, and an
       event after every step must be reported.
     - 915 us
     - 2.1 s
   * - ``capture``
     - One ping of N = 64 with ``scan_mode`` = 1, ``scan_en`` = 0 and
       random ``scan_in``, with bubbles, backpressure and bus noise,
       checked exactly as in functional mode.
     - 70 us
     - 0.2 s

The nine runs take 15 to 18 s one after another in Verilator with
``--binary --timing`` (about 970,000 ``clk`` cycles), against the
sign-off budget of 40 s. The N = 4,096 ping of ``lengths`` takes more than
half of that. The four-state simulator passes them too, also
from a random two-state start of the design.

Runs of release 1.1
~~~~~~~~~~~~~~~~~~~

The testbench of release 1.1 is the released one with the ECO's patch,
applied to a copy like the RTL's and the model's. The nine runs above stay
in it as they are. They leave ALARM at its reset value, so ``R = 0``, and
their records, IRQ_STATUS and ``irq`` must equal those of release 1.0. The
bench also checks in every run that bit 4 of IRQ_STATUS is set only after
the model has named an accepted record as alarming. Three runs are added.
The sign-off takes at most twelve bench runs, so the closing wall of E2 is
a phase of ``alarm``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``alarm``
     - ALARM's reset value, field masks and read-back. Every value of the
       class select, with entries at ``R - 1``, ``R`` and ``R + 1``, and
       entries of classes 0 and 1 below ``R``, which must not alarm.
       ``R = 0`` with every class selected, which must not alarm either. A set applied in
       mid-ping, used from the next ping's first beat only. An alarming
       record held on ``rec_tready``, which must not alarm before it is
       accepted. A run of alarming records in consecutive cycles, whose
       alarms merge in the handshake, bit 4 cleared and set again by a
       later alarm, IRQ_ENABLE bit 4 and ``irq``. A wall closing on forward
       beams after a clear, classed as the bottom while the gate is open,
       with classes 3 and 4 selected (it must alarm) and with class 3
       alone (only where the model classes it an obstacle).
   * - ``alarm_order``
     - The last record of a ping alarming, and an alarm two records before
       the end, with a random extra synchronizer cycle on each event
       channel. PING_DONE must never be set while an alarm of the same
       ping is missing from IRQ_STATUS.
   * - ``alarm_resets``
     - ``rst_n`` alone and ``hresetn`` alone in each cycle of an alarm's
       handshake, and against PING_DONE. No alarm may be created or
       reported twice. After ``rst_n`` the next ping must not alarm until
       a new APPLY has reached the core, although ALARM still reads its
       value. After ``hresetn`` ALARM reads its reset value and the core
       keeps alarming with the set it holds.

In the simulator, ``alarm_order`` also binds ``tb/synchronizer_jitter.sv``,
which holds a synchronizer's output for one more cycle at random by forcing
signals inside the design. The sign-off runs the bench in Verilator on the
RTL and on netlists that have no such hierarchy, so its ``alarm_order``
runs without the jitter, and a fault that shows only with a late
synchronizer (the request term dropped from PING_DONE's block) passes
there. The twelve runs took 24.9 s in Verilator against the budget of
40 s, and the new ones 4.0, 1.5 and 5.5 s.

Not checked
~~~~~~~~~~~

* An IRQ_STATUS clear in the same ``hclk`` cycle as a new event (event
  wins), OBSTACLE_ALARM included. Events cross asynchronously, so the bench cannot place one in a
  chosen cycle.
* Which set the core holds after ``hresetn`` or ``rst_n`` inside a
  settings handshake. The bench checks that BUSY returns to 0, then
  re-applies a known set before the next ping, so a capture that mixed
  two sets would go unseen. The Interface specification says that a set
  in flight at ``rst_n`` becomes the pending set. The Interface specification now says that
  such a set is lost when the core had already captured it, which the
  bench does not separate from the other case. Only the case where APPLY
  is written while ``rst_n`` is low is checked.
* ``rst_n`` with ``scan_mode`` = 1, and scan shift, which other checks
  cover.
* After ``hresetn`` falls in the cycle where a status bit is set but
  before ``irq`` has risen, the bench accepts the bit being set again,
  since it cannot tell that the event was already reported.

Coverage and mutants
--------------------

The sign-off command measures both from the nine runs. In the run of
2026-12-22 (``signoff run ... --only mutants,coverage``) the runs reached
99.6% of lines and 99.1% of branches, and caught 28 of 30 mutants over all
modules and 17 of 20 in control logic, against bars of 26 and 14.

Every survivor was read. One, the lost reset of the core reset
synchronizer's first stage, made ``bf_tready`` rise one cycle early after
``rst_n``, and the testbench now checks the exact edge, which fails on that
mutant. The others change no output that the Interface specification
defines, so no test can catch them:

=============================== ==================================================================
Survivor                        Why no output changes
=============================== ==================================================================
A log-amplitude bit of a lane's A stored log amplitude is never read by the vote, and the record
list word stuck in the peak     carries only ranges and classes. The lane itself uses the
writer                          amplitude to choose the weakest entry, which the runs do check.
Read enable of a peak-list      A read during a write only updates the macro's output register,
macro stuck high                and the vote never captures it then.
Seabed clock gate enable stuck  The clock then runs while nothing is read or written, which
high                            costs power only.
The sequencer's slot register   The slot register is zero whenever the sequencer is idle, so the
held at zero in bit 6 while     held value is the same.
idle
=============================== ==================================================================

On the patched RTL of release 1.1, with its twelve runs, the sign-off
command's run in ``make signoff`` of de31de9 (runs/release-1.1.rst)
reached 100.0% of lines and 99.5% of branches, and caught 29 of 30
mutants over all modules and 17 of 20 in control logic. The four survivors
are the four of the table above, in the peak writer, the sequencer, the
SRAM wrapper and the seabed store; none lies in a unit that ECO 1 changes
(host registers, settings crossing, record output, event crossing), so no
survivor called for a new test there. Release 1.0's run in the same
``make signoff`` gave the same mutant figures.

Second draw of mutants
~~~~~~~~~~~~~~~~~~~~~~

Another draw, ``signoff run signoff/bottom_tracker.toml --only mutants
--seed 2`` (sign-off 1.6d, on d496149), stops before any mutant, because
with no mutant on, the ``settings`` run fails on the mutant step's copy of
the RTL::

   BENCH FAIL at 563.710 ns: VOTE reads 00030004, expected 00030804

The option ``--seed`` changes only the draw. The bench's own seed stays at
1 (the run is named ``test=settings,seed=1``), and the step builds the
bench with the same Verilator options and plusargs as the sign-off's bench
group. The two builds differ only in the design. The step uses a flat copy
of the RTL as Yosys reads it, in which every drawn mutant sits behind a
select that is off in this run.

The second draw contains a lost reset of TOL_SLOPE in the host registers.
For it the copy takes that register's reset from a new net,
``hresetn | select[10]``, instead of from ``hresetn``, and the net is
there whether the mutant is on or not. The bench drives ``hresetn`` low at
time zero, over its declared start value of 1, and releases it at
123.71 ns with no edge in between. Verilator sees that fall on ``hresetn``
itself, so TOL_BASE and VOTE_MIN, which share the register's clock, take
their reset values. The new net starts at 0 in Verilator, and its first
computed value already has ``hresetn`` low, so it never falls. The
VOTE clock gate stays closed during the reset, so no clock edge applies
the reset either, and TOL_SLOPE keeps Verilator's start value of 0. Bit 11
of VOTE is bit 3 of TOL_SLOPE's reset value of 8. A copy of the bench with
a probe on the net shows it::

   PROBE 0.500 hresetn 0 reset_net 0 tol_slope 00 tol_base 04
   PROBE 123.710 hresetn -> 1

A small case of the same form behaves alike in Verilator 5.046. A flop
whose reset is ``rst_n | select[10]``, with the select taken from a
plusarg, misses a fall of ``rst_n`` at time zero, and is reset when the
fall comes at 1 ns or when the OR's other input is a constant.

The copy was rebuilt from the step's own command file and run with no
mutant on, changing one thing at a time.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - ``settings`` run on the second draw's copy
     - Result
   * - Built as the mutant step builds it
     - Fails at 563.710 ns, as above
   * - Same build, every variable starting at 1 (``+verilator+rand+reset+1``)
     - Passes
   * - The register's reset taken from ``hresetn`` again (one line of the copy)
     - Passes
   * - The project's simulator, four states
     - Passes, and fails with the mutant on (VOTE reads ``0003xx04``)
   * - Bench that raises ``hresetn`` at 1 ns with ``rst_n`` and lowers it at
       the next ``hclk`` falling edge
     - All nine runs pass, and the mutant on fails at 583.710 ns

The other eight runs pass on the copy as built. Only the ``settings`` run
reads VOTE's reset value after the first reset, and the ``resets`` run
reads it only after later falls of ``hresetn``. The default draw
passes because its lost resets all lie on the core reset. The bench raises
``rst_n`` at 1 ns and lowers it again at each run's own reset, so every net
derived from it has a real fall.

The RTL has no construct that the two readers take differently. The
register is reset by the RTL's own ``negedge hresetn``, and both
Verilator and the project's simulator reset it. The miss is a fault of the
sign-off command, whose copy with no mutant on does not behave as the RTL
does at time zero. Release 1.0, release 1.1 and the 170 MHz grade need no
RTL change for it. The bench exposes the fault because ``hresetn`` falls
only once, at time zero. It already raises ``rst_n`` for 1 ns for a
similar reason, and the same treatment of ``hresetn`` lets the draw run.
The bench is locked, so that change stays a proposal for its next
revision, and the second draw's mutants remain unrun. The fault is not
listed in signoff/pending, because the configured draw passes and no
failing check would stand under the row.
It stays an open item, listed in the README with the reason "tool: the
mutant step's copy with no mutant on resets TOL_SLOPE from a net that
Verilator never sees fall at time zero, so the second draw cannot run on
the locked bench".
The draw was tried again on 2026-12-24 with the same sign-off version
(1.6d) on the sources of commit 77da219, and stopped the same way, at
563.710 ns of the ``settings`` run with VOTE reading 00030004.
It was tried once more on 2026-12-25, again with sign-off 1.6d, as
``signoff run signoff/bottom_tracker_170c.toml --only mutants --seed 2``
on revision C's sources (commit 6b007db), and stopped after
123 s at the same point, 563.710 ns of the ``settings`` run with VOTE
reading 00030004. A later try the same day, with ``-j 2`` on the working
tree of c9e729f (the same sources as release 2.3, 93c2dbf), stopped after
164 s at the same point. The error now adds that Yosys drops delays and
that a module which needs them goes under ``[[mutants.keep]]``; no module
of the design has delays, and keeping a module out of the draw would take
its mutants away, so the configuration was not changed. The last try,
on 2026-12-25 with ``-j 4`` on the working tree of a830146, stopped after
173 s at the same point with the same message.

The 170 MHz grade
-----------------

The grade runs release 1.1's testbench unchanged on its retimed sources
(``make grade-sim``, the twelve runs of release 1.1, all passing). The
first mutant run of the sign-off command on those sources left a survivor
in a unit that the retiming changed: bit 4 of a lane's low partial product
(``threshold_low_part``) stuck at 0, which lowers that lane's threshold by
one whenever the bit is set. The testbench's scenes seldom put a cell
exactly at its threshold, so a threshold that is one off passes them. With
the bit forced to 0 in every lane, the workload and settings runs still
pass.

``tests/threshold_tb.sv`` is a second testbench of the same top for this
case. It sends four pings of N = 64 with hysteresis 0. In every beam, two
test cells at ranges 20 and 43 have windows of background alone (a level
between 64 and 3,600 with up to one eighth of noise), and each test cell
is set either to its threshold or to one above it. Any change of a
threshold by one then adds or removes a peak, and with it changes the
record. The bench checks that the model's records hold exactly one entry
for each cell above its threshold, and compares every record with the
model's while ``rec_tready`` drops at random in one cycle of ten. The
factors are 0x35, 0xCA, 0x9F and 0xF3 with ``+seed=1``, and random from
0x18 up after the first ping with other seeds. The grade's sign-off
configuration runs it as an extra bench with seeds 1 and 2, so it counts
for coverage and mutants but not for the bench check or a release. With
the bit forced to 0 in every lane, seed 1 fails on 3,186 records.

In the sign-off command's run of the grade's sources with that bench
(``--only lock,design,bench,coverage,mutants``), the runs reached 100.0%
of lines and branches, and 29 of 30 mutants over all modules and 18 of 20
in control logic were caught (28 and 18 by release 1.1's testbench alone).
The lane mutant is now caught by the new bench. A mutant of the
sequencer's last-slot compare was replaced as proved equivalent, since the
slot never passes 1,024. The three survivors are those of the table
above: the log-amplitude bit in the peak writer, the read enable of a
peak-list macro stuck high, and the seabed clock gate's enable stuck high.

The grade's whole sign-off run on its layout (runs/closure-170.rst) ran
the bench (16 of 16 items, the twelve runs and the threshold bench's two
seeds), coverage (100.0% of lines and branches by the grade's own bench),
mutants (93.3% over all modules and 90.0% in control logic by the own
bench, the same three survivors as above) and the gate-level simulation of
the routed netlist (24 of 24 items), all passing.

Equivalence of the grade's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-equivalence`` proves the grade's synthesized netlist equal
to its RTL as for the releases, and its routed netlist equal to the
synthesized one. The routed netlist holds 130 spare flops (Specification,
Release 2.0, Spare cells) that have no partner in the synthesized netlist,
so the releases' job, which pairs registers one to one, ends with no
answer (exit 2, registers without partner), and that step fails. The
grade's step therefore lets registers pair freely and asks that both
netlists agree after their first ticks (mode ``settled``), which says less
than a pairing from the first frame. The check's key for registers that
nothing reads needs every register to have a reset and can't be used
here (tools/README.rst).


ECO 2, the ping number
----------------------

The testbench of release 2.1 is release 2.0's with ECO 2's patch, applied
to a copy like the RTL's and the model's (Specification, ECO 2). The model
gives each record its ping's number, so every run compares bits 127:125
with the rest of the record, and the runs of release 2.0 check the number
as well. The bench also keeps the number of each ping's first record, and
seven new tests compare those numbers with the list that the Function
table gives. Each test starts from both resets and a random set for
N = 64.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Test
     - What it checks
     - Numbers expected
   * - ``ping_wrap``
     - Ten pings back to back, each pressing on the input during the vote
       of the one before, with source gaps and the sink ready 80% of the
       time, then an eleventh ping. The number wraps from 7 to 0.
     - 0 to 7, 0, 1, then 2
   * - ``ping_stall``
     - The last record held by ``rec_tready`` for 500 cycles with the next
       ping waiting at the input. The held record must carry its own
       ping's number. Stalls of one, two and three cycles on the last
       record, and a ping with the sink ready 40% of the time.
     - 0 to 6
   * - ``ping_core_reset``
     - ``rst_n`` alone in mid-detection, in the record stream with a
       record waiting, with the last record held, and two cycles after the
       last record with the next ping at the reset settings pressing from
       the release. The number restarts at 0 after each reset.
     - 0, 1, 0, 1, then 2, 0, then 1, 0, then 1, 0, 1
   * - ``ping_fabric_reset``
     - ``hresetn`` alone in mid-detection, in the record stream and with
       the last record held, then at nine points 12.5 ns apart across
       PING_DONE's handshake. The number advances once a ping even where
       PING_DONE is lost.
     - 0 to 3, then 4 to 7, 0 to 5
   * - ``ping_clear``
     - CLEAR with APPLY between pings and in mid-vote, CLEAR without APPLY,
       APPLY in mid-detection, and an APPLY in mid-vote that is ignored
       (APPLY_IGNORED). None of them changes the number.
     - 0 to 6
   * - ``ping_early_tlast``
     - Pings ended by ``bf_tlast`` after 5,001 beats, on the first beat and
       one beat short, three framing errors in all. They send no record
       and leave the number unchanged.
     - 0, 1, 2
   * - ``ping_no_tlast``
     - A ping whose last beat by count lacks ``bf_tlast``, which is voted,
       and the next ping, which is dropped up to its ``bf_tlast``. A
       ``bf_tlast`` three beats late, voted at the count.
     - 0 to 4

Every test was seen to fail on a wrong number. Nine faults were each put
into a copy of the patched RTL, and the seven tests were run on each
copy. The copies were not kept. The faults and the tests that
failed:

=================================================== ==========================================
Fault in the patched RTL                            Tests that failed
=================================================== ==========================================
Increment taken from the registered pop, a cycle    all seven
late (Design review, P1)
No reset on the number                              ``ping_core_reset``
Advance without ``rec_tready``                      ``ping_wrap``, ``ping_stall``,
                                                    ``ping_core_reset``, ``ping_fabric_reset``
CLEAR resets the number                             ``ping_clear``
``hresetn`` resets the number                       ``ping_fabric_reset``
A framing error advances the number                 ``ping_early_tlast``, ``ping_no_tlast``
Increment by 3                                      all seven
``rec_tlast`` ignored                               all seven
Bit 126 stuck at 0                                  all seven
=================================================== ==========================================

The sign-off takes at most twelve bench runs, and release 2.1 has
nineteen tests. The ECO's configuration therefore runs release 2.0's
``edges`` and ``seabed`` as one run (``+test=edges+seabed``) and the seven
new tests one after another as a twelfth run (``+test=ping_number``). The
bench accepts a list of tests joined by ``+`` and starts each from its own
resets. The simulator runs all nineteen one by one (``make
ping-number-sim``), and all nineteen pass.

In the sign-off command's run of the patched sources (``--only
lock,design,bench,coverage,mutants``) the twelve runs passed in 27.9 s of
Verilator time against the budget of 40 s, 6.7 s of it in
``ping_number``. With the threshold bench beside them, the runs reached
632 of 632 lines and 228 of 228 branches, and caught 28 of 30 mutants over
all modules (93.3%) and 18 of 20 in control logic (90.0%). The survivors
are the three of release 2.0 (the log-amplitude bit in the peak writer,
the read enable of a peak-list macro stuck high and the seabed clock
gate's enable stuck high) and mutant 8, bit 8 of the sequencer's slot
register stuck at 0 in its last-slot compare (``vote_sequencer.sv``, line
73). The slot never passes 1,024, so that bit never changes the
behaviour. Release 2.0's run proved this mutant equivalent, while this
run's proof of it ran out of its time limit, so it counts as a survivor.
No mutant of the draw lies on the lines that the patch changes in
``record_output``.

The whole sign-off run of the ECO database (runs/eco-2.rst) ran the twelve
runs again (15.5 s), gave the same coverage, mutant figures and
survivors, and ran the twelve runs on the synthesized and the routed
netlists from four start states each (24 of 24 items). All passed.

Revision B (release 2.2)
------------------------

Release 2.1's testbench and model run unchanged on the revision's RTL:
``make grade-b-sim`` passes all nineteen simulator runs, and the
sign-off's bench (twelve runs and the threshold-edge bench) passes on the
RTL and on the routed netlist. Every run compares whole records, bits
127:125 included. The revision adds two assertions to its RTL.

================================= ============================================================
Assertion                         What it holds
================================= ============================================================
``a_rotation_copy``               Each select copy equals ``read_rotation[1]`` at every
                                  pipeline clock after the first, through every reset. Both
                                  hold power-up values before the first, which the pipeline
                                  never uses (Specification, Rotation select copies).
``a_macro_clock_gated``           Each macro's clock rises only in cycles that its pair's or
                                  the store's enable or ``scan_en`` opens.
================================= ============================================================

The RTL is proved equal to release 2.1's by ``make grade-b-rtl-equivalence``
(Specification, Revision B, Equivalence), so the copies, the macro gates
and the new ``bf_tvalid`` terms change no output.

Coverage of lines and branches is 100% with the design's own bench. The
sign-off's mutant draw catches 27 of 30 over all modules (90%) and 19 of
20 in control logic (95%), above its bars. Its survivors:

* Survivor 2, a macro gate's test enable stuck at 1, is in the revision's
  code. The macro is then clocked in idle cycles, which changes no output.
  ``a_macro_clock_gated`` catches it: a copy of the revision's RTL with
  bank 0's first macro gate's test enable tied high fails the workload run
  in the simulator at 9,675 ns. The sign-off reads its mutants from the
  RTL without assertions, so the draw still counts it as a survivor.
* Survivors 9 (``u_sequencer.slot[8]``), 14 (a lane's list word into the
  bank write data) and 91 (``~write`` of a 256x64 macro wrapper, which
  shows only while the macro is idle) lie in code that the revision does
  not change, as in release 2.1's runs.

Revision C (release 2.3)
------------------------

Release 2.1's model and testbench run on the revision's RTL, with one run
added by ``grade_c/tb.patch``. ``make grade-c-sim`` passes all twenty
simulator runs. The revision adds one assertion to its RTL and starts
``a_rotation_copy`` at the second pipeline clock (Revision B, above).

========================== ============================================================
Assertion                  What it holds
========================== ============================================================
``a_line_index_one_hot``   Exactly one bit of a lane's ``line_index`` is set at every
                           ``clk`` edge outside reset and scan shift, so that exactly
                           one entry of each line is read and written at an advance.
========================== ============================================================

The whole sign-off run of ``bottom_tracker_170c`` on layout ``grade-c-6``
(commit cf5557e, runs/closure-170c.rst) gives these figures for the
sources:

============ ================ ===============================================
Step         Result           Figures
============ ================ ===============================================
bench        16 of 16         twelve runs, ping of 33,811 cycles
coverage     pass             every line and branch of the design's own bench
mutants      pass             27 of 30 caught over all modules (90%, bar 85%),
                              19 of 20 in control logic (95%, bar 70%)
rtl          7 of 7           the RTL against the sign-off's own synthesis
============ ================ ===============================================

The survivors are those of release 2.2, and none lies in changed code:

* Survivor 3, a macro gate's test enable stuck at 1 (``clock_gate.sv``,
  line 8). The macro is then clocked in idle cycles, which changes no
  output (Revision B, above).
* Survivors 9 (``u_sequencer.slot[8]``), 14 (``list_word[38]`` in the peak
  writer) and 91 (``~write`` of a 256x64 macro wrapper).

Two mutants of the draw lie in the lines' read selects (mutants 25 and 29,
a bit of ``lead_line`` stuck at 1 and at 0), and both were caught. None
was drawn in the index or the entry gates, which the lane proof covers
(below), and by eight hand-placed mutants (``make grade-c-line-mutants``,
listed in ``grade_c/line_mutants.txt``): the index held or reset to two
bits, a gate's enable without its index bit or stuck low, a gate's test
enable stuck high, the read select of the next index or with a bit stuck,
and the lagging line written from cell 19. Release 2.1's bench fails on
each in the workload run, by its record compare. The assertion stops the
two-bit reset first, and with the assertion taken out the compare caught it
as well (run once by hand). ``make grade-c-line-mutants-fault`` shows the
target failing on a mutant of a comment, which survives. With the lines declared as unpacked arrays, on commit 81d672d,
the sign-off's reader took them as a memory, its RTL check could not read
the sources, and its mutant step no longer tried the survivors for
equivalence; the packed lines removed both. A second draw (``--seed 2``)
still stops before any mutant, as in release 2.2 (Second draw of mutants,
above).

The early run on the synthesized netlist (``signoff run --early``) passes
lock, constrained (19 of 19), exceptions (3 of 3) and sdc (21 of 21), with
26,933 timed endpoints.

Select copies from a power-up state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run ``select_copies`` deposits values into the six select copies and
``read_rotation[1]`` before its resets, each copy unequal to the original
(1, 2, 3, 1, 2 and 3 against 0), as a power-up state can leave them. It
then applies N = 64 with every other register at its reset value and
votes one ping with the assertions on, comparing all 1,024 records with
the model. The bench fails the run if the first pipeline clock no longer
finds the deposited values. The deposit names RTL registers, so the run
is compiled only with ``RTL_DEPOSITS`` defined and is not among the
sign-off's runs, which also run on netlists.

``make grade-c-select-copies`` runs it three times. It passes on the
revision's sources. On release 2.2's sources it fails, because all six
``a_rotation_copy`` instances compare the deposited values at the first
pipeline clock, while every record still matches. With one copy loaded
with its two bits swapped (row 2, upper half) it fails at that copy's
assertion.

A random two-state start of the window and the sequencer alone, in the
simulator's trial mode (tools/README.rst), gave the same split over 32
start states of the ``stalls`` run: all 32 passed on the revision's
sources, and all 32 failed at ``a_rotation_copy`` on release 2.2's with
every record right. A random two-state start of the whole design is not
a usable test of the lanes. There the simulator applies an asynchronous
reset only at an edge, so where the reset synchronizer starts at 0 the
core reset never falls and the lanes' index keeps its drawn value.
``a_line_index_one_hot`` then fires at 9,675 ns, the ``clk`` edge at
which the bench's opening pulse releases the core (the ``workload`` run
from start state 2). A real reset holds the index at entry 0 by level, so
this is a limit of that simulation, and it is left as it is.

Early macro clock on the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/macro_clock_routed.tcl`` measures each macro's early clock as the
tree stage does, on the final database with the hand-off's parasitics,
one corner a session, and fails on a macro outside 0.295 to 0.558 ns at
slow. Release 2.2 fails it (``make grade-b-check-macro-clock-routed``).
``u_seabed.g_bank[3]`` arrives 0.562 ns early at slow, against 0.545 ns
at the tree stage, while the other eleven lie inside.
``make grade-b-check-macro-clock-routed-fault`` loads one macro's clock
net with 0.05 pF in a copy of the slow parasitics, and the check names
that macro. ``make grade-c-check-macro-clock-routed`` runs the check on
the revision's final design, where every macro lies at 0.445 to
0.500 ns at slow (runs/closure-170c.rst).

Lane equivalence
~~~~~~~~~~~~~~~~

Release 2.2's lane and the revision's are proved equal as the
Specification, Revision C, Equivalence gives. Both lanes stand side by
side behind one ``stream_input`` and take the same inputs, and their
outputs (``list_word``, ``list_ending`` and ``list_ready``) are compared
in every cycle, with ``scan_en`` held low and reset free to come at any
time. The invariant relates each window cell of release 2.2 to the
revision's line entry, output register or shifting cell once
``fill_count`` has passed that cell, holds the index one-hot, and relates
the registers without a reset only where their valid and tested flags are
set. It also bounds the input stage's sample count by ``fill_count``, so
that a tested cell enters only once the window is full: the cell under
test has no mask of its own (Design review, C1).

The proof runs in SymbiYosys with k-induction at depth 2 and must end in
"successful proof by k-induction" (``make grade-c-lane-proof``, about
10 minutes); a bounded, undecided or timed-out run fails. A Yosys
simulation of the same model on a fixed stream shows peaks reaching both
lists, so the proof is not vacuous. ``make grade-c-lane-proof-fault``
shortens the revision's lines to 14 entries, and the same model then
breaks its invariant (``lead_out`` against cell 15) at cycle 38 of that
stream; the solver's own search from reset slowed to minutes a step
before that depth, so the fault is shown by simulation. Every other unit
is proved register by register (``make grade-c-rtl-equivalence``): each
RTL against its synthesized netlist, and the two netlists against each
other with each lane's window cut at the four cells that the lane reads
(6,927 registers paired, none unpaired). ``make grade-c-window-fault``
trades two of the cut cells in one lane, and that proof then fails. On
commit 95c40ed every part passed.
