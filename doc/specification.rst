Bottom and obstacle tracker specification
=========================================

The tracker takes the beamformer's range samples for one ping, finds the
peaks of every beam with eight CFAR lanes, keeps each beam's strongest
peaks in the peak-list memory, and then votes over the 32 x 32 beam grid,
one beam per cycle. The vote decides which peaks agree with their
neighbours, picks the seabed return inside a gate around last ping's
estimate, reports the nearer consistent peaks as obstacles, updates the
seabed memory and sends one 128-bit record per beam. It is one flat block,
``bottom_tracker``, in IHP SG13G2 at 155 MHz (6.45 ns), with twelve kit
SRAMs.

This document is the plan: the function, the units, clocks and resets, the
floorplan and the budgets. What is seen at the ports and registers,
including the record format, is given in the Interface specification, and
the review of the plan in the Design review. Release 1.1 adds the obstacle
alarm and input buffers at six pins as an ECO on the routed database of
release 1.0 (ECO 1 below). Everything before that section is release 1.0.
Release 2.0 is the same function at 170 MHz on a new layout, and release
2.1 puts a ping number into every record as a metal-only ECO on release
2.0's routed database (ECO 2 below).

K, the number of peaks kept per beam, is a parameter of the top. It is 6
(see Sizes), and every figure below is for K = 6.

Beam grid and ping
------------------

A beam is identified by its elevation row ``e`` (0 to 31) and azimuth
``a`` (0 to 31). Its index is ``beam = 32 * e + a``. A beam has ``N``
range samples (``N`` from the BEAM_LENGTH register, 64 to 4,096), each an
unsigned 16-bit magnitude ``x[r]`` at range ``r`` = 0 to N - 1.

A ping is ``128 * N`` beats of the input stream. Each beat carries one
sample for each of eight lanes, lane ``l`` in ``bf_tdata[16*l+15:16*l]``.
Beat ``b`` of a ping (counted from 0) belongs to group ``g = b / N`` and
carries sample ``s = b % N``. Group ``g`` holds azimuth ``a = g / 4`` and
the rows ``e = 8 * (g % 4) + l`` for lanes ``l`` = 0 to 7.

A ping has two phases that never overlap.

1. Detection. The input accepts one beat per cycle with no bubble at group
   boundaries. The lanes test every cell, find peaks, and build each beam's
   list of peaks. The eight lists of a group are written into the
   peak-list memory shortly after the group's last beat.
2. Voting. After the last beat the lanes drain and the last group's lists
   are written. ``bf_tready`` stays low from the beat after the ping's last
   beat until the ping's last record (``rec_tlast``) has been accepted. The
   vote walks the grid in raster order (row, then azimuth), one beam per
   cycle, and each beam's record leaves on the record stream.

Framing. ``bf_tlast`` marks the last beat of a ping, and the input realigns
on it:

* A beat with ``bf_tlast`` before the count's end (an early ``bf_tlast``)
  ends the ping without a vote. No record is sent, and the next beat is
  the first of a new ping.
* A ping whose last beat by count (``b = 128 * N - 1``) has no ``bf_tlast``
  is voted as usual. After its vote, beats are accepted and dropped up to
  and including the next beat with ``bf_tlast``.

Both cases raise the framing-error event. The settings in force for a ping
are taken at its first beat (see Settings).

Detection
---------

Each lane handles one beam at a time and sees its samples in range order.

Window and sums
~~~~~~~~~~~~~~~

The cell under test at range ``r`` has 2 guard cells on each side, a
lagging window of the 16 cells ``x[r-18]`` to ``x[r-3]`` and a leading
window of the 16 cells ``x[r+3]`` to ``x[r+18]``. A cell is tested only
when both windows lie inside its beam, that is for ``18 <= r <= N - 19``.
The lane's window is a 37-stage shift register that runs straight across
group and ping boundaries, and never flushes, because an untested cell
never uses a sample of another beam.

``S_lag`` and ``S_lead`` are the exact sums of the two windows, 20 bits
each. The threshold is

``T = (max(S_lag, S_lead) * factor) >> 8``

with ``factor`` the unsigned 4.4 value of the DETECTION register. The
product has 28 bits and is truncated once. (Since the mean is ``S / 16``
and the factor has four fraction bits, this is the mean times the factor.)

Peaks
~~~~~

With the hysteresis ``H`` from the DETECTION register, a tested cell is

* above, when ``x[r] > T``;
* low, when ``x[r] + H < T`` (computed in 21 bits, so without wrap).

A cell that is neither continues whatever state the lane is in. The lane
keeps a run flag and the run's best sample and range, and takes the tested
cells of a beam in range order:

1. Outside a run, an above cell starts a run with itself as best.
2. Inside a run, a low cell ends the run and emits its best as a peak. A
   cell that is not low replaces the best if it is strictly larger, so the
   nearest of equal maxima is kept.
3. After the last tested cell (``r = N - 19``) has been taken, a run that
   is still open is ended and emits its best.

The run flag is cleared at the beam's first tested cell, so a beam never
inherits a run from the one before.

Log amplitude
~~~~~~~~~~~~~

A peak's amplitude ``v`` (its 16-bit sample) is kept as an 8-bit log2
value ``{exponent, mantissa}``. The exponent is the position of the
highest set bit of ``v`` (0 to 15). The mantissa is the four bits below
that bit, truncated, with zeros shifted in when fewer than four bits lie
below it: ``(v >> (exponent - 4)) & 15`` for exponents of 4 and more, and
``(v << (4 - exponent)) & 15`` below. ``v = 0`` and ``v = 1`` both give 0.
For example 1,000 (binary 11 1110 1000) gives exponent 9, mantissa 15,
log amplitude 0x9F.

Peak list
~~~~~~~~~

Each lane keeps up to K peaks of the current beam, in range order, as
entries ``{valid, log amplitude, range}``. The valid entries are always
entries 0 upwards, with no gap. A new peak always has the largest range so
far, and is placed as follows.

* With fewer than K entries, it is appended.
* With K entries, the weakest entry is the one with the smallest log
  amplitude, and among equal ones the one with the largest range. If the
  new peak's log amplitude is strictly larger than the weakest's, the
  weakest is removed, the entries after it move down by one, and the new
  peak is appended. Otherwise the new peak is dropped.

The first-return flag is set when the beam's first peak is placed, and is
cleared for the rest of the beam when entry 0 is removed. So it says that
entry 0 is the beam's first detection.

The log amplitude only chooses which K peaks a lane keeps. It is stored in
the peak-list entry, but neither the vote nor the record reads it, so
synthesis removes its bits from the vote window and from the banks' read
registers: 702 of the vote window's 1,134 bits and 79 of each bank's 128
read registers remain. The record format stands as it is for this
release.

Peak-list memory
~~~~~~~~~~~~~~~~

The list of a beam is one 128-bit word:

================ ============================================
Bits             Field
================ ============================================
21i+11 : 21i     range of entry i (i = 0 to 5)
21i+19 : 21i+12  log amplitude of entry i
21i+20           valid of entry i
126              first-return flag
127              0
================ ============================================

An invalid entry is all zeros, and so are the fields of entries K and up
when K is below 6. The word of row ``e`` and azimuth ``a`` is in bank
``e % 4`` at address ``(e / 4) * 32 + a``. A bank is two 256x64 macros,
the low half of the word (bits 63:0) in the first and the high half in the
second.

The eight lists of group ``g`` are written once the group's last tested
cell has passed the lane pipeline. Lanes 0 to 3 write banks 0 to 3 in one
cycle and lanes 4 to 7 write them in the next.

Voting
------

The vote takes the beams in raster order. For a centre beam ``(e, a)`` its
neighbours are the eight beams ``(e + de, a + da)`` with ``de`` and ``da``
in {-1, 0, 1}, not both zero. A neighbour outside the grid (a row or
azimuth below 0 or above 31) has no peaks. There is no wrap.

Tolerance and counts
~~~~~~~~~~~~~~~~~~~~

For each valid centre peak ``p`` at range ``r`` the tolerance is

``tol = base + ((r * slope) >> 8)``

with ``base`` and ``slope`` (8 bits each) from the VOTE register. The
bounds are ``lo = max(r - tol, 0)`` and ``hi = min(r + tol, 8191)``, both
13 bits. A neighbour peak at range ``q`` matches when it is valid and
``lo <= q <= hi``. The count of ``p`` is the number of matching peaks over
all eight neighbours (0 to 48, each neighbour peak counted once). ``p`` is
consistent when its count is at least the vote minimum (VOTE register), so
a vote minimum of 0 makes every valid peak consistent.

Gate, bottom and obstacles
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each beam has a seabed estimate ``s`` (unsigned 12.4 fixed point, 16
bits) and a confidence ``c`` (8 bits) in the seabed memory. The gate
half-width ``G`` (12 bits) is in the SEABED register. Let
``m = s >> 4``, the estimate's whole part.

* With ``c > 0`` a peak at range ``r`` is inside the gate when
  ``r + G >= m`` and ``r <= m + G``, and below the gate when
  ``r + G < m``. These sums are 13 bits wide and never wrap.
* With ``c = 0`` the beam has no prior estimate. The gate is then open:
  every peak is inside it and none is below it.

The bottom is the first consistent peak, in range order, that is inside
the gate. An obstacle is a consistent peak below the gate. This rule is
the same whether or not a bottom is found. When there is a bottom, every
consistent peak nearer than it lies below the gate, since the bottom is
the first consistent peak inside it. When there is none, because a wall
hides the seabed for example, the consistent peaks short of the gate are
still reported. Consistent peaks beyond the gate, or inside it after the
bottom, are neither.

For example, with ``s = 200 << 4``, ``c = 20`` and ``G = 10``, a beam whose
only consistent peak is at range 80 has no bottom, and the peak at 80 is
an obstacle.

Seabed update
~~~~~~~~~~~~~

With ``k`` (3 bits), ``rise`` and ``decay`` (8 bits each) from the SEABED
register, and the bottom at range ``r_b``:

* Bottom found and ``c > 0``:
  ``s' = s + (((r_b << 4) - s) >>> k)``, where the difference is signed
  and the shift is arithmetic, so the result is rounded toward minus
  infinity. ``c' = min(c + rise, 255)``.
* Bottom found and ``c = 0``: ``s' = r_b << 4``, ``c' = min(rise, 255)``.
* No bottom: ``s' = s``, ``c' = max(c - decay, 0)``.

The update never overflows, since ``s'`` lies between ``s`` and
``r_b << 4``. A beam whose confidence has decayed to zero has an open gate
again at the next ping, and is reacquired from its next bottom.

Seabed memory
~~~~~~~~~~~~~

The word of a beam is ``{8'b0, c[7:0], s[15:0]}`` in bank ``beam % 4`` at
address ``beam / 4``. A clear writes zero to every word of the four banks
in a 256-cycle sweep. It is started by the release of the core reset, and
by a host clear request, which waits for the next ping's first beat. The
vote never starts before a sweep has finished, which it always has, since
a ping that is voted has at least 8,192 beats.

Record
~~~~~~

Each beam gives one 128-bit record, in raster order, with ``rec_tlast`` on
beam 1,023. It carries the class and range of each list entry, the
updated estimate and confidence, the beam index and the first-return flag
(Interface specification, Record format).

Settings
--------

The host writes the settings on ``hclk`` and then sets APPLY. The settings
are loaded into a fabric-side copy, and a four-phase handshake carries the
copy into the core, where it becomes the pending set. At a ping's first
beat the core takes the pending set as the active set, which holds for the
whole ping and its vote. So every ping uses exactly one set, and a set
applied during a ping takes effect at the next one. A clear requested with
the APPLY is carried in the same handshake. Reset values and fields are in
the Interface specification, Registers.

Units
-----

One module per file. Storage is for K = 6.

===================== ======================================================= ======================
Module                Function                                                Main storage, planned
===================== ======================================================= ======================
``bottom_tracker``    Top: wiring, reset synchronizer, scan ports
``tracker_pkg``       Settings type and reset values
``stream_input``      Input register, sample, group and ping counters,        about 160 flops
                      framing, drain, ``bf_tready``
``cfar_lane`` (x8)    Window, sums, threshold, peaks, log amplitude, K-best   37 x 16 window, about
                      list                                                    880 flops each
``peak_writer``       Writes a group's eight lists into the four banks in
                      two cycles
``peak_bank`` (x4)    Two 256x64 macros, their read registers                 128 read flops
``vote_sequencer``    Raster order, bank rotation, read issue, stall, vote
                      start and end
``vote_window``       3 x 3 window of lists, tolerance bounds of the centre   1,134 + 156 flops
``vote_counter``      288 range comparisons, counts, consistency              288 + 48 flops
``bottom_picker``     Gate test, bottom, obstacles, seabed update, record
``seabed_store``      Four 256x32 banks, read, write, clear sweep             96 read flops
``record_output``     Output register and two-entry skid buffer, stall        384 flops
``host_registers``    AHB-Lite slave, registers, settings copy, interrupt     about 500 flops
``settings_crossing`` Settings handshake into ``clk``, pending and active
                      sets, clear request
``event_crossing``    Events into ``hclk`` by four-phase handshake
``sram_256x64``,      Wrappers of the kit's cells
``sram_256x32``,
``clock_gate``,
``sync_cell``,
``reset_sync``
===================== ======================================================= ======================

The storage column gives the registers as planned. Synthesis keeps fewer
in the vote window and the read registers, for the reason given under
Peak list. After synthesis (synth-2) the lanes have 942 flops each, and
the fabric domain 240.

Lane pipeline
~~~~~~~~~~~~~

The input register takes a beat when ``bf_tvalid`` and ``bf_tready`` are
high. The lanes then advance once for each beat in the input register, and
six more times after a ping's last beat (the drain), and hold otherwise.
After the window stage the lane pipeline is at most six stages deep: sums,
the greater sum, the product, the compare and run rule, the log amplitude,
and the list. A lane's list word stays valid from its ``list_ready`` pulse
until the next beam's first tested cell reaches the list, at least 30
cycles later, which covers the two write cycles.

Vote pipeline
~~~~~~~~~~~~~

T is the edge at which the banks sample the address of the right-hand
neighbour column ``a + 1`` of centre ``(e, a)``. Rows ``e - 1``, ``e`` and
``e + 1`` lie in three different banks, so one read per bank serves a
column. The read stream takes the columns of row 0, then of row 1 and so
on, and one more drain slot after the last: 1,025 issue cycles. For
``a = 31`` the right-hand column slot holds the next row's first column,
which is masked for the current centre. Each column is rotated into window
rows when it is captured, using the row it was read for. Neighbours off
the grid are masked at the comparators from the centre's own row and
azimuth, not at capture.

========= ==================================================================
Edge      Stage
========= ==================================================================
T         Read of column ``a + 1`` in rows ``e - 1``, ``e``, ``e + 1`` issued
T + 1     Read registers at the macro pins capture the three words
T + 2     Window holds columns ``a - 1``, ``a``, ``a + 1``, with the centre
          bounds computed while column ``a`` was on the right; seabed read of
          the centre issued
T + 3     288 match bits (6 centre peaks x 48 neighbour peaks); seabed word
          captured
T + 4     Counts and consistent flags; gate flags
T + 5     Bottom and obstacles chosen
T + 6     Estimate and confidence updated, record assembled
T + 7     Record in the output register; seabed write of the centre issued
T + 8     Record accepted
========= ==================================================================

The latency is 8 cycles against the limit of 10. The seabed write of beam
``b`` happens at the edge of the read of beam ``b + 5``, which is never in
the same bank, since 5 is not a multiple of 4. A record is pushed into
the output stage when the pipeline advances. The output stage has an
output register and a two-entry skid buffer, and drives a registered
stall when the skid buffer holds a record. The stall turns off the vote
pipeline's clock gates, so the whole pipeline, the macro accesses
included, stops together and the read-to-write distance is kept. An
assertion in the RTL checks the 10-cycle bound for every beam.

Throughput
~~~~~~~~~~

For the throughput case (N = 256, source and sink never stall):

======================================================= =======
Step                                                    Cycles
======================================================= =======
Input register                                          1
Detection, 128 groups of 256 beats                      32,768
Lane drain after the last beat                          6
Last group's peak-list writes                           2
Vote issue, 1,024 beams and one drain slot              1,025
Vote pipeline to the last record accepted               8
Total, first beat accepted to last record accepted      33,810
======================================================= =======

That leaves 190 cycles of the 34,000-cycle limit. A bubble at each group
or row would cost 128 or 32 cycles, so neither is allowed. The testbench
prints ``FIGURE ping_cycles N`` for this case.

Clocks, resets and modes
------------------------

========= ====== =========== =========== ==============================
Clock     Port   Functional  Scan shift  Setup and hold uncertainty
========= ====== =========== =========== ==============================
Core      clk    6.45 ns     40 ns       190 ps, 50 ps
Fabric    hclk   20 ns       40 ns       600 ps, 50 ps
========= ====== =========== =========== ==============================

The two clocks are asynchronous. The modes are ``func`` (``scan_en = 0``,
``scan_mode = 0``) and ``shift`` (both 1). Capture uses ``scan_en = 0`` and
``scan_mode = 1``.

``rst_n`` is asserted asynchronously and released through a
``reset_sync`` on ``clk``. ``hresetn`` is used as AHB-Lite defines it: it
may be asserted at any time and is released on an ``hclk`` edge, so the
fabric flops take it directly and its release is timed against ``hclk``
like any bus input. A transfer in the first cycle after the release is
served.

Crossings. The settings copy crosses by a four-phase request and
acknowledge. Each event (ping done, framing error) crosses by its own
four-phase handshake, raised only by a new event. Every synchronizer has
two stages and no reset, so it follows the other side during a reset of
its own. A side raises a new request only when it sees the acknowledge
low. After ``hresetn`` is released, an event request that is already high
in the first cycle is acknowledged without setting its status bit, since
its event was reported before the reset or arrived during it. What each
reset does alone, and its minimum length, is given in the Interface
specification, Resets.

Scan. Sixteen chains: fifteen on ``clk`` and one on ``hclk``, none over
1,000 flops, stitched by location after placement. In route-8 the
``clk`` chains hold 687 flops (thirteen) or 686 (two), and the ``hclk``
chain 240. ``scan_en`` drives the test enable of every clock gate, so
that capture uses the functional enables and a gate whose enable is stuck
off is seen. ``scan_mode`` only holds the reset synchronizer released. No
chain ends on a synchronizer's first stage.

Clock gating is architectural. The input register (enabled by
``bf_tvalid & bf_tready``), each lane, the vote pipeline, each macro pair
with its read registers, the seabed store and the output have their own
gate at the top of their subtree. The host registers and the settings copy
are gated by their write strobes. Synthesis adds gates below these for
other enabled registers. At least 95% of the flops sit behind a gate.
Between pings every gate is off, so only the trunk up to the gates and
the few free-running flops (synchronizers, reset flops, the bus address
phase and the sequencers) are clocked.

Ports
-----

The ports and their budgets are in the Interface specification, Ports.
Every output comes straight from a flop, except ``ahb_resp``, which is
tied to OKAY because the slave never answers with an error. Ports are
driven by ``sg13g2_buf_2`` and loaded with 20 fF.

Floorplan
---------

The die is a 4:3 rectangle whose core holds the cells and the macros at
62% utilization. Data flows from west to east.

::

                  north: scan ports
       +-------------------------------------------------------------------+
       | lane 0 |      | bank 0 pair: macro, channel, macro | seabed 0,1   |
     W | lane 4 |      |                                    |              | E
       | lane 1 | input| bank 1 pair                        |  vote window |
    bf | lane 5 |      |                                    |  comparators | rec
       | lane 2 |      | bank 2 pair                        |  picker,     |
       | lane 6 |      |                                    |  output      |
       | lane 3 |      | bank 3 pair                        | seabed 2,3   |
       | lane 7 |      |                                    |              |
       |        host registers, crossings (south)                          |
       +-------------------------------------------------------------------+
                  south: ahb_*, irq, clocks, resets

The peak-list macros form one column of four facing pairs in the middle of
the die. In each pair the lower macro is mirrored (MX), so that both pin
edges face a channel of 17 rows (64.3 um). The channel holds the bank's
read registers, its write drivers and the hold delay cells. Macros are
placed in R0 and MX only. The lane slices are stacked in bank order (0, 4,
1, 5, 2, 6, 3, 7), so each pair of lanes sits beside the bank it writes,
and each lane's sixteen input pins sit on the west edge at its slice. The
vote unit is east of the column at its middle, where the four channels'
read data meet. The seabed pairs sit in the north-east and south-east
corners, and the output register and skid buffer sit at the east edge.

The lane windows (37 stages x 16 bits, at a slot pitch of 19.2 um, about
710 x 60 um per lane) and the vote window are placed in slots by our own
script, which finds the registers by name and fixes them. Logic is placed
around them. After routing every slot register must lie within 5 um of its
slot, and the script writes the slice placement record.

Signals use Metal1 to Metal5. The macros block Metal1 to Metal4, so
signals cross them only on Metal5. The grid has Metal1 rails, TopMetal1
straps at a 75.6 um pitch (VDD and VSS alternating, so 151.2 um from one
VDD strap to the next) that carry the block's supply pins, and Metal5
straps only over the macros, where they cross the macros' Metal4 supply
pins. Each TopMetal1 strap reaches the rails through a via stack at every
row, which takes the vertical tracks under it; the straps therefore stay
at least 19 um from the macros' upright edges, where the routes between
the column and the vote unit run. Rows stay 2.2 um clear of the macros'
upper and lower edges, so that the NWell of a flipped row keeps 1.8 um
from the macros' bit-cell NWell (NW.b1). TopMetal2 is left to the chip. Static drop is judged with feed
points where the chip's TopMetal2 straps cross our pins, not along whole
pins.

Sizes
-----

K is set from the first full synthesis. At K = 6, the largest value the
architecture accepts, synthesis gives 52,756 cells (synth-2), half the
planned 100,000, so K stays at 6. The counts are in the run records.

The RTL was frozen on 2026-12-22, once the testbench runs covered 99.6% of
its lines and 99.1% of its branches. The outline was fixed with it. A later
change to the RTL needs a reason from a report, a review or a failing test.

The outline is derived from the synthesized cell area. With every flop
counted at its scan twin's size the cells take 1,088,078 um2, and the
twelve macros 943,398 um2. At 62% the core is 3,276,600 um2, which gives a
die of 2,116.80 x 1,587.60 um (4:3) with the core 10 um inside it. The
figures are written once into the frozen outline of the floorplan script.

Budgets
-------

=========================== ==============================================================
Item                        Budget
=========================== ==============================================================
Macro read path, slow       6.45 ns - 0.19 uncertainty - 5.47 access (5.21 ns + 5%)
                            - 0.33 scan flop setup - 0.05 clock derate leaves about
                            0.4 ns, so the read registers sit at the pins on their pair's
                            clock gate
Macro input hold            DIN 1.05 ns and address 0.85 ns at slow, DIN 0.41 ns at fast,
                            met by about two delay cells a pin in the channel
Input ports                 6.45 - 2.9 - 0.19 leaves 3.36 ns to the input register
Record ready                6.45 - 2.6 - 0.19 leaves 3.66 ns into the skid buffer control
Flops                       planned at about 10,300 on ``clk`` and 240 on ``hclk``;
                            route-8 has 10,303 (fifteen chains of 686 or 687) and 240
                            (one chain)
Static drop                 3% per rail
Idle power                  standard-cell power between pings at most 15% of the sustained
                            workload's
=========================== ==============================================================

Our own scripts measure what the sign-off command does not: slice
placement, the share of gated flops, idle power, chain count and length,
utilization, pin sides, macro orientation and routing layers. The vote
latency is held by an assertion in the RTL on every beam of every
testbench run. Since the block is one level, there is no flat timing
across a hierarchy to check.

ECO 1 (release 1.1)
-------------------

Release 1.0 reports obstacles only in the records, so the host learns of a
near obstacle only once it has read the ping's records. Release 1.1 adds an
interrupt for returns nearer than a host-set range (Interface
specification, Obstacle alarm), and moves the first cell of six input nets
next to its pin. Both go in as an ECO on release 1.0's routed database, so
the ports, the pins, the outline and the record format stay as released,
and the chip's floorplan, pin plan and record parser need no change.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

The released RTL, model, testbench and scripts stay as they are, so that
``make`` still rebuilds release 1.0's routed database byte for byte. The
changes to the RTL, the model and the testbench are patches in ``eco/``,
which make applies to a copy under ``build/alarm/``. The patched RTL is
synthesized with the release's synthesis script, and the sign-off's
equivalence check compares the ECO database with that netlist.

The ECO stage, ``make alarm``, starts from release 1.0's routed database
and writes into ``build/alarm/`` only. It adds and rewires the cells of the
difference between the two netlists, places the new cells legally near
their logic, hangs each new flop on the nearest leaf buffer of its clock
tree and stitches it into the nearest chain of its domain. It then moves
the six input cells, reroutes what changed, repairs timing and fill, and
writes the database, DEF, netlist and GDS. The released ``make eco`` is the
release's own timing repair on its routed database and keeps its name and
its files.

The ECO has its own sign-off configuration, ``bottom_tracker_alarm``. It
includes the same locked limits, and its ``[frozen]`` table takes release
1.0's routed database as the start and keeps the pins, the pin order and
the outline. Its own goals are on the change figures below. ``make
signoff`` runs release 1.0 and the ECO. Every target of this specification
must still hold on the ECO database, in both modes and at every corner.

Units
~~~~~

===================== ==================================================================
Module                Change
===================== ==================================================================
``host_registers``    ALARM register behind its write gate, IRQ_STATUS and IRQ_ENABLE
                      bit 4, read-data entry at 0x20
``settings_crossing`` ``settings_t`` (``tracker_pkg``) gains ``alarm_range`` (12 bits)
                      and ``alarm_classes`` (3 bits) in the copy and in the pending and
                      active sets, over the same handshake
``record_output``     Alarm flag of each record, computed at push and kept beside the
                      record in each skid entry and the output register. The popped
                      record's flag is registered as the alarm occurrence
``event_crossing``    A third four-phase channel for OBSTACLE_ALARM. PING_DONE is not
                      sent while the alarm channel holds an occurrence or a held event,
                      or has a request that the fabric has not yet acknowledged
``bottom_tracker``    Wiring only
===================== ==================================================================

The flag rides beside its record and adds no stage, so the vote latency
stays at 8 cycles. Holding PING_DONE back keeps the alarm ahead of it even
when both come from the last record and their synchronizers resolve one
``hclk`` cycle apart, a case that zero-delay simulation never produces
(Design review, E1).

Planned sizes
~~~~~~~~~~~~~

These were estimates before the ECO. The measured column is from the
``make signoff`` run of release 1.1 (runs/eco-1.rst).

================================ =============================== ==========================
Item                             Planned                         Measured
================================ =============================== ==========================
New flops                        about 74: 60 for the setting    73
                                 (register, copy, pending and
                                 active set), 7 for the alarm
                                 channel, 4 for the flag, 2 for
                                 status and enable, 1 for the
                                 occurrence
New logic cells                  150 to 200                      302 in the new cones, one
                                                                 clock gate, 13 clock leaf
                                                                 buffers, 85 from repair
Cell area                        about 6,000 um2                 8,254 um2
Placed utilization               +0.2 points (64.2% to about     +0.2 points on the routed
                                 64.4%)                          DEF (66.5% to 66.7%)
``hclk`` chain                   240 to about 272 flops          275
Longest ``clk`` chain            at most about 720 flops         707
Flops behind clock gates         above 99.4%                     99.44%
================================ =============================== ==========================

Every new flop is a scan flop. About nine of them run free, as the
handshake flops of the other channels do. Release 1.0 has about 50 free
flops of 10,543 (99.53% gated), so with 59 of 10,617 the share stays above
99.4%. The cell area over the core of 3.28 mm2 gives the 0.2 points.

Alarm compare path
~~~~~~~~~~~~~~~~~~

The flag is six 12-bit magnitude compares against ``R`` and a class decode
of the six entries, in the push cycle of the output stage, from the
picker's registers into the skid entries and the output register. At the
slow corner 6.45 ns less 0.19 ns of uncertainty, about 0.6 ns of clock to
output, 0.33 ns of scan flop setup and 0.05 ns of clock derate leaves about
5.3 ns. We estimated the compare at 3 to 4 ns. The +1.625 ns of the
output stage's class in the closure record (Timing closure by path class)
is the skid count path into the skid entries, not this one.

Measured on the ECO database (sign-off of release 1.1, runs/eco-1.rst):
the worst path of the compare, from ``u_picker.record_entry[3][1]`` into
``u_output.output_alarm``, has +0.419 ns of setup slack at slow, so the
compare takes about 4.9 ns of the 5.3 ns, 0.9 ns above the estimate's
upper end. It is now the output stage's worst path.

Input buffers at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the first cell of six inputs sits far inside the block, so
the block's own wire on the pin net already uses most of the kit's
cumulative antenna ratio of 200, and the chip's router would need a diode
at ``scan_mode`` and ``scan_in[13]`` (Integration notes, Antennas). The ECO
moves each of these cells next to its pin. The long wire then hangs on the
cell's output, whose driver diffusion protects it. The first cells of
the three ``scan_in`` pins are hold delay cells, so hold on those inputs
is judged again on the ECO database. The pins themselves do not move.

The target is a block-side cumulative ratio of at most 50 on every signal
input, a quarter of the kit's limit, as the hand-off antenna report gives
it. In release 1.0's report (layout of run ``route-8``) the six inputs
read as follows, and the next input is at 38.6:

================= ========================== =========
Pin               First cell                 Ratio
================= ========================== =========
``scan_mode``     ``sg13g2_buf_2``           195.7
``scan_in[13]``   ``sg13g2_dlygate4sd3_1``   194.4
``scan_in[12]``   ``sg13g2_dlygate4sd3_1``   166.2
``scan_in[14]``   ``sg13g2_dlygate4sd3_1``   141.8
``hresetn``       ``sg13g2_buf_1``           131.0
``rst_n``         ``sg13g2_buf_2``           114.7
================= ========================== =========

Change figures
~~~~~~~~~~~~~~

The frozen check of the sign-off counts what the ECO changed against
release 1.0's routed database. The ECO configuration holds each figure to
a bound derived from the planned estimate. The factors in the bounds were
chosen after the first whole sign-off run of the ECO database had measured
the figures (the ``bottom_tracker_alarm`` run recorded in
``runs/signoff.csv``), so they are margins on the plan, not a prediction
made before the run.

================= ================================== ================= ==========
Figure            Planned estimate                   Bound             Measured
================= ================================== ================= ==========
``cells_added``   224 to 274 new cells, before the   550               474
                  rewritten cones and repair
``cells_removed`` not estimated                      200               54
``cells_moved``   6                                  75                34
``nets_rerouted`` not estimated                      2,200             1,409
================= ================================== ================= ==========

* ``cells_added``. The new logic is about 74 flops and 150 to 200 logic
  cells, 274 cells at most. The ECO copies the whole fan-in cone of each
  changed register from the new netlist, and the timing repair inserts
  buffers, so the bound allows twice the plan's upper figure, 550. Of the
  474 measured, the ECO stage created 376 (73 flops, one clock gate and
  302 logic cells, the rewritten cones included) and 13 clock leaf
  buffers, and the repair the rest.
* ``cells_removed``. The old cones of the same registers are removed, with
  the buffers that the repair takes out. Those cones are smaller than the
  new logic that replaces them, so the bound is the plan's upper figure
  for the new logic cells, 200.
* ``cells_moved``. Six input cells are moved to their pins, and
  legalizing the new cells among the placed ones shifts others. The bound
  allows one shifted cell for every four new cells of the plan (69) on top
  of the six, 75.
* ``nets_rerouted``. Every net of an added, removed or moved cell is
  rerouted: the nets of the new and rewritten cones and of the repair's
  buffers, the six pin nets with the nets that the moved cells drive, and
  the clock and scan connections of the new flops. The bound allows four
  nets for each cell of the ``cells_added`` bound, 2,200.

Release 2.0, the 170 MHz grade
------------------------------

Release 2.0 is release 1.1's tracker, the obstacle alarm included, with a
core clock of 5.88 ns (170 MHz). Records, events, registers and the record
stream are bit for bit those of release 1.1, and only the latencies given
below change. The grade's RTL is release 1.1's sources with a retiming patch
from ``grade/`` applied on top, in a copy under ``build/grade/src``, and the
testbench and model are release 1.1's, unchanged.

Retiming
~~~~~~~~

Each change below either moves logic across a register or copies a
register. None of them is visible to the model.

*Lane threshold.* The threshold product (the 20-bit greater sum times the
8-bit factor, with the factor fanned out from the active settings to all
eight lanes) filled the stage after the greater-of. We now take it in two
stages. The first registers the products of the greater sum with the
factor's low and high nibbles (``threshold_low_part`` and
``threshold_high_part``), and the second adds them and shifts. The low
product's bottom four bits never reach bit 8 of the sum, so they are not
kept, and the threshold is still ``(greater_sum * factor) >> 8``. The
cell under test and its flags get one more delay stage to stay in line.
Counting the sums, the lane pipeline after the window is now seven stages
deep: sums, greater sum, partial products, threshold, compare and run rule,
log amplitude, and list. The drain stays at six advances. Because the sums
are updated on the last beat's own advance, six more advances still carry
the last cell into the list, now with none to spare. The ``list_ready`` pulse
comes one cycle later, which adds one cycle to the ping.

*Tolerance bounds.* A centre peak's bounds were computed in one stage from
the window's right-hand column: a 12 x 8 product, the base, the low and
high sums and both clamps. We split them into the tolerance
``(range * slope + 256 * base) >> 8`` in one stage and the bounds with
their clamps in the next. Folding the base into the product's sum gives
the same truncated tolerance as adding it after the shift, since
``256 * base`` has no bits below bit 8. The first stage needs the centre's
ranges a cycle before the column reaches the window, so every column now
spends one cycle in an incoming column (three rows of lists and the
first-return flag) between the read registers and the window. The
tolerance is taken from the incoming column's centre row and the bounds
from the window's right-hand column, so both are ready when the window
holds columns ``a - 1``, ``a`` and ``a + 1``. The incoming column is not a
slice register, so placement is free to put it between the read registers
and the window.

*Comparator halves.* Each bound is registered twice. The first copy feeds
the comparators of neighbours 0 to 3 (row ``e - 1`` and the left-hand
neighbour), and the second those of neighbours 4 to 7 (the right-hand
neighbour and row ``e + 1``). Each bound register then drives 24
comparators instead of 48, and the two copies can sit beside their own
half of the window.

*Alarm flag.* In release 1.1 the flag was computed in the output stage
from the pushed record, the alarm range and the class select, in the push
cycle. It is now computed in the picker's record stage from the registered
classes and ranges of the stage before, and registered beside the record
(``record_alarm``). The output stage only carries it into the skid entries
and the output register. A record may wait behind a stall after its flag
is taken, but the active settings cannot change during a vote, so the flag
is the one that the push cycle would have given.

*Record ready and events.* ``rec_tready`` now reaches only the output
stage's control (the skid buffer, the output register's load and the skid
count) and one flop, ``popped``. An accepted record is registered once in
``popped``, beside the output register's alarm and last flags
(``popped_alarm`` and ``popped_last``, taken every cycle). The obstacle
alarm's occurrence is ``popped`` with ``popped_alarm``, and the end of the
vote (PING_DONE and the return of ``bf_tready``) is ``popped`` with
``popped_last``. Both events start in the same cycle as in release 1.1 and
from one register, so PING_DONE can never be sent ahead of the last
record's alarm, whatever the synchronizers resolve. The output stage's
clock gate is now enabled by a push or ``rec_tvalid`` rather than by a
push or a pop. While a record waits with ``rec_tready`` low every register
behind that gate holds, so the wider enable changes no state, and it keeps
the port off the gate's enable path. Between pings ``rec_tvalid`` is low,
so the idle clock power does not change.

*Bank issue and stall.* Each peak bank now holds its own copies of the
registers that decide its accesses: the write strobe (``write``), the read
request (``read_issue``), the capture that follows a read
(``capture_issue``) and the output stall (``stall``). They are loaded from
the next values of the writer's strobe, the sequencer's slot and the output
stage's skid count, so each equals its original in every cycle after a
reset. A read request implies that the vote is issuing, and then the
pipeline advances exactly when the stall is low. The pair's clock gate
enable and the macro pins ``A_MEN``, ``A_WEN`` and ``A_REN`` are therefore
driven by these four flops and a few gates in the bank's own channel. This
keeps those paths short where the macros are to be clocked early, so the
early amount is not taken from a path that crosses the die. Synthesis
keeps the copies, since it keeps equal registers. The seabed store's clock
gate and macro pins are not changed.

The retiming adds 992 flops, 10,616 to 11,608, and synthesis at 5.88 ns
gives 54,487 cells against 53,373 for release 1.1's RTL (``make
grade-synth`` and ``make grade-trial``). With the 130 spare flops
(Spare cells below) the fifteen ``clk`` chains hold 764 or 765 flops and
the ``hclk`` chain 275 (``make grade`` of commit 8c71579), under the 1,000
limit.

=============================================================== ===========
Change                                                          Flops added
=============================================================== ===========
Partial products and one more delay stage, eight lanes          504
Incoming column, less the amplitudes that synthesis drops       235
Tolerance registers                                             78
Second copy of the bounds                                       150
Sequencer stage, less the request registers moved to the banks  7
Issue and stall registers of the four banks                     16
Picker's alarm flag, three pop registers for two event flops    2
=============================================================== ===========

Vote pipeline
^^^^^^^^^^^^^

T is again the edge at which the banks sample the address of the
right-hand column ``a + 1`` of centre ``(e, a)``.

========= ==================================================================
Edge      Stage
========= ==================================================================
T         Read of column ``a + 1`` in rows ``e - 1``, ``e``, ``e + 1`` issued
T + 1     Read registers at the macro pins capture the three words
T + 2     Incoming column holds column ``a + 1``; tolerance of the centre
          peaks registered from column ``a``
T + 3     Window holds columns ``a - 1``, ``a``, ``a + 1``, with both copies of
          the centre bounds; seabed read of the centre issued
T + 4     288 match bits; seabed word captured
T + 5     Counts and consistent flags; gate flags
T + 6     Bottom and obstacles chosen
T + 7     Estimate and confidence updated, record and its alarm flag
          assembled
T + 8     Record in the output register; seabed write of the centre issued
T + 9     Record accepted
========= ==================================================================

The vote latency is 9 cycles against the limit of 10. The
``a_vote_latency`` assertion now checks 9 cycles for every beam. A copy of
it set to 8 cycles fails in the workload run on these sources, so the check
is live. The seabed read moves one cycle later with the match, and the
write is issued with the record's push one cycle later too, so the write
of beam ``b`` still meets the read of beam ``b + 5``. Five is not a
multiple of four, so a read and a write never meet in one bank, which the
seabed store's ``a_read_write_banks`` assertion checks in every run.

Throughput
^^^^^^^^^^

For the throughput case (N = 256, source and sink never stall):

======================================================= =======
Step                                                    Cycles
======================================================= =======
Input register                                          1
Detection, 128 groups of 256 beats                      32,768
Lane drain after the last beat                          7
Last group's peak-list writes                           2
Vote issue, 1,024 beams and one drain slot              1,025
Vote pipeline to the last record accepted               9
Total, first beat accepted to last record accepted      33,812
======================================================= =======

That leaves 188 cycles of the 34,000-cycle limit. The testbench counts
the clock edges from the first beat's acceptance to the last record's,
one fewer than the table. In the workload run of ``make grade-sim`` it
prints ``FIGURE ping_cycles 33811`` for the grade's sources. The same
target on release 1.1's sources, before the retiming patch was added,
printed 33,809.

Targets
~~~~~~~

Everything that release 1.1 meets still holds, with these changes. The
limits of the grade's sign-off level, ``bottom_tracker_170``, are in
``signoff/bottom_tracker_170.limits.toml``, which is locked.

========================================== ====================== ============================================
Item                                       Release 1.1            Release 2.0
========================================== ====================== ============================================
Core clock ``clk``, mode ``func``          6.45 ns                5.88 ns (170.07 MHz), uncertainty 190 ps
                                                                  setup and 50 ps hold as before
``hclk``, scan shift                       20 ns, 40 ns           unchanged
Port budgets ``bf_*``, ``rec_*``,          2.9, 2.6, 9 / 8,       unchanged: the chip's clock-to-output and
``ahb_*``, scan                            10 ns                  wire delays do not shrink with the period
Setup with the kit's own Liberty edition   +0.232 ns, not a       at least 0 at both corners and in both
(hand-off timer)                           target                 modes
Input antenna ratio, block side            55.17 (listed)         at most 50 at every input
Outline, pins, pin order                   release 1.0's          the same: the LEF's size and every pin's
                                                                  shapes equal release 1.0's
Spare cells                                none                   groups over the standard-cell area, one
                                                                  within about 150 um of any cell
========================================== ====================== ============================================

Ping throughput (34,000 cycles), vote latency (10 cycles), cells, sixteen
chains of at most 1,000 flops, gated flops at least 95%, idle power at
most 15% of the sustained workload, static drop at most 3%, slices within
5 um, DRC, LVS, antennas and timing models within 20 ps of the block stay
as for release 1.0. Power at the sustained workload rises with the clock
and is recorded.

Early macro clock
~~~~~~~~~~~~~~~~~

The kit fixes the macros' access at 5.47 ns at slow with the late derate,
so at 5.88 ns the read path has 5.88 - 0.19 uncertainty - 5.47 - 0.33
scan flop setup - 0.05 clock derate, about -0.16 ns, and no RTL change
helps it. Each macro's clock pin is therefore reached earlier than the
registers of its pair's gated subtree, by an amount E. E adds to the
slack of the read paths (macro to read registers, and the seabed word
into the update), takes from the paths into the macros' address, data and
control pins at slow, adds to hold into those pins at fast, and takes
from hold of the read paths at fast.

The trial's global routing of release 1.1's netlist at 5.88 ns with
propagated clocks and no early clock (runs/trial-170.rst, run trial-grt)
gave these worst slacks. They set E:

============================================== ============ ====================================
Path, corner                                   Slack (ns)   Bound on E
============================================== ============ ====================================
Peak-list macro read, slow                     -0.145       E >= 0.145 + m
Seabed macro read into the update, slow        -0.127       E >= 0.127 + m
Address pins, slow                             +0.708       E <= 0.708 - m
Data pins (DIN), slow                          +0.817       E <= 0.817 - m
Control pins (``A_MEN``, ``A_WEN``,            +0.880       E <= 0.880 - m
``A_REN``), slow
Pair's clock gate enable, slow                 +0.758       none: the gate is not early
Hold into the macros, fast                     +0.242       none: an early clock adds to it
Hold of the read paths (DOUT), fast            +1.77        E <= 1.77 - m
============================================== ============ ====================================

m is a margin for the placement's scatter and for the kit's Liberty
edition, which reads 0.09 to 0.17 ns less than the open platform's on
logic paths (runs/closure.rst, Liberty editions); we take m = 0.15 ns.
E must then lie between 0.295 and 0.558 ns, and the target is 0.40 ns.

The gate enable is left out of the window because the early amount is
taken below the gate: the layout hook after the clock tree moves each
macro's clock pin onto a buffer of its own, driven from the ancestor of
its pair's leaf whose arrival is closest to 0.40 ns before the mean of the
registers on the same gate. The gate itself and its enable see the
ordinary tree. Since the issue and stall registers are copied into each
bank's channel (Retiming, Bank issue and stall), the control pins and the
gate enable are driven from registers beside the macros, and their logic
no longer crosses the die.

The tree offers the early amounts at its levels only, and the buffer
(``sg13g2_buf_2``, ``_4`` or ``_8``) is sized by the load. The achieved
amount of each macro is written to ``build/grade/layout/macro_clock.txt``
and given in runs/closure-170.rst with the read slack that it gave.

Path budgets at 5.88 ns
~~~~~~~~~~~~~~~~~~~~~~~

The budgets are set at slow with the kit's Liberty edition, since the
chip times the block with it, and the release 1.1 figures are its
sign-off's (runs/eco-1.rst).

============================================ ========== ================================ ===========================================
Path class                                   1.1 slack  Budget at 5.88 ns                How it is met
============================================ ========== ================================ ===========================================
Peak-list macro read into the read registers +0.434     5.88 - 0.19 - 5.47 - 0.33 - 0.05 early macro clock of about 0.40 ns
                                                        + E
Seabed macro read into the update            +0.492     as above, with the update logic  early macro clock
Vote window and tolerance bounds             +0.581     one product or one clamp a stage bounds over two stages (Retiming)
Vote comparators and counts                  +0.341     5.88 - 0.19 - setup, fanout 24   bounds registered once per comparator half
Record output (alarm compare)                +0.419     one stage from registered        alarm flag in the picker's record stage
                                                        classes
``rec_tready`` into the output stage         +0.354     5.88 - 2.6 - 0.19 = 3.09 ns      skid control and ``popped`` only
Lane window, sums and threshold              +0.619     one adder or one product a stage threshold product over two stages
Clock gate enables                           +0.761     5.88 - 0.19 - gate setup         issue and stall copies in each channel
Reset recovery                               +0.563     5.88 - 0.19 - recovery           the core reset tree built for the grade
Input ports ``bf_*``                         +1.042     5.88 - 2.9 - 0.19 = 2.79 ns      first cell beside each pin
Output ports ``rec_*``, ``bf_tready``        +0.9       5.88 - 2.6 (2.9) - 0.19          none
Host bus, crossings, scan ports              several ns unchanged (``hclk``, bounds)     none
============================================ ========== ================================ ===========================================

Spare cells
~~~~~~~~~~~

For a later metal-only change the layout places groups of spare cells,
after the macros are placed and before global placement, as fixed
``dont_touch`` instances (``grade/layout.tcl``):

* Each group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
  ``sg13g2_inv_2``, one ``sg13g2_mux2_1`` and one scan flop
  ``sg13g2_sdfrbpq_1``, with two tie-low cells and one tie-high cell: 11
  cells. Every logic input is tied low and every output is left open.
* The flop's data is tied low and its reset high. Its clock is the output
  of the nearest clock gate of ``clk``, so it toggles only with that gate's
  registers and draws no clock power between pings. Its test enable is on
  ``scan_en``, and the scan stitch puts it on the chain of its strip like
  any other flop, so the design stays fully scanned and the flop is shifted
  before anyone uses it.
* The groups sit on a grid of 200 um over the core. A grid point that
  falls on a macro or its halo moves to the nearer free row above or
  below. Every point of a 20 um grid over the standard-cell area that is
  then more than 130 um from all groups gets a group of its own, and so
  does every pin more than 130 um from all groups, since the strips
  between the pins and the macros can be thinner than the halo.

The layout writes each group's name, place and clock net to
``build/grade/layout/spares.txt``; runs/grade-4-spares.txt is that record
of the grade's layout. ``make grade-check-spares`` checks the
groups' make-up, ties, open outputs, clocks, chains and test enables, and
the distance from every placed cell to the nearest group, against 150 um.
The grade's layout has 130 groups (1,430 cells, 130 flops on 16 clock
gates), and the farthest cell is 140.0 um from a group (make grade of
commit 8c71579).

Input cells
~~~~~~~~~~~

Each input's first cell is placed beside its pin after the port buffers
are inserted and placed there again before each legalization, so that the
tree and repair stages can't carry it away; it is ``dont_touch`` except
for ``scan_en``'s, whose tree needs its size. The metal between the pin
and the first gate then stays short, and every input's block-side antenna
ratio is at most 50 in the hand-off's antenna report (``make
grade-antenna``).

What is measured where
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command measures timing of both modes at slow, typical and
fast with its own extraction, electrical rules, clocks, constraints
against the limits, port budgets, DRC, LVS, static drop, power, the
testbench and its coverage, mutants, equivalence of the netlist with the
RTL, the frozen outline and pins against the locked limits, and the
project's faults. The project's own checks measure what it does not: slice
placement, gated flops, idle power, the chains with the spare flops in
them (scan shift), the four-state reset, clock gate test enables, the
spare cells, every input's antenna ratio against 50, timing with the
kit's Liberty edition (``make grade-kit-timing``), the LEF against release
1.0's, the hand-off views against the block, the route gate, and the
checksums of releases 1.0 and 1.1, which ``make signoff`` rebuilds before
the grade.

ECO 2 (release 2.1), the ping number
------------------------------------

The host's DMA writes each ping's 1,024 records over those of the ping
before, and up to release 2.0 a record carries no ping number. On an
obstacle alarm the host must therefore know how far its DMA has come
before it can trust a record (Interface specification, Obstacle alarm).
Release 2.1 puts the ping's number, modulo 8, into record bits 127:125,
which were 0, so that a stale record can be told from a fresh one by
reading it.

The change goes in as a metal-only ECO on release 2.0's routed database,
and it is built only from the spare cells that release 2.0 placed for such
a change (Release 2.0, Spare cells). The base layers, the pins, the
outline and the other 125 bits of the record stay as released. Only the
metal and via masks change.

Function
~~~~~~~~

==================== =========================================================
Item                 Rule
==================== =========================================================
Field                Record bits 127:125 (``ping_number``) hold the ping's
                     number modulo 8. Bits 124:0 are those of release 2.0.
Start                The first ping after a core reset (``rst_n`` alone or
                     both resets) carries 0.
Advance              The number advances by one, modulo 8, at the clock edge
                     at which the record of beam 1,023 (with ``rec_tlast``)
                     is accepted. All records of a ping carry one number,
                     and the next ping's records carry the next. Only voted
                     pings count. A ping ended by an early ``bf_tlast``
                     sends no record and leaves the number as it is, while a
                     ping whose last beat by count lacks ``bf_tlast`` is
                     voted and advances it once.
Other events         CLEAR, APPLY, a framing error, backpressure and
                     ``hresetn`` alone leave the number unchanged. A last
                     record held by backpressure keeps the number until it
                     is accepted.
Reset                ``rst_n`` returns the number to 0. The records of a
                     ping that a core reset cut short can carry the number
                     that the next ping's records will carry. The host
                     therefore discards its buffer after a core reset.
Software             Software that ignores bits 127:125 sees no change.
                     Software that checks them for 0 must be changed
                     (Integration notes, Release 2.1).
Throughput, latency  Unchanged. The throughput case takes 33,812 cycles from
                     the first beat accepted to the last record accepted,
                     which the testbench prints as 33,811 clock edges, and
                     the vote latency stays at 9 cycles.
==================== =========================================================

How the host uses the number is given in the Interface specification,
Ping number.

In the patched RTL the number is a 3-bit register, ``ping_number``, in
``record_output``. It is clocked by the output stage's gated clock
``data_clk``, whose gate is enabled by ``push | rec_tvalid``, and reset by
the core reset. It advances when ``rec_tvalid``, ``rec_tready`` and
``rec_tlast`` are high in the same cycle, and ``rec_tdata`` is
``{ping_number, output_data}``. The register reads only the port's
handshake and adds no stage to the vote pipeline.

The increment must be taken in the cycle that accepts the last record. In
the cycle after it, ``rec_tvalid`` is low and the vote has drained. The
output stage's gate and the other gates of ``clk`` near the record pins
are then shut. A flop behind any of them would miss an increment taken from the
registered pop, and the number would stay 0 (Design review, P1).

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL, model, testbench and scripts stay as they are, so that
``make grade`` still rebuilds its routed database. A checksum of that
routed DEF (runs/grade-4.def.sha256) is compared before the ECO stage
reads the database and again in ``make signoff``, as the checksums of
route-8 and eco-1 are for the releases before it.

The changes to the RTL, the model and the testbench are patches in
``eco/``, applied on top of release 2.0's sources and its retiming patch.
Make applies them to a copy under ``build/ping_number/src``. The patched
RTL is synthesized with release 2.0's synthesis settings and constraints,
and the sign-off's equivalence compares the ECO's routed netlist with that
netlist.

=================== ==========================================================
Source              Change
=================== ==========================================================
``record_output``   The ``ping_number`` register on ``data_clk``, driven onto
                    ``rec_tdata[127:125]``
Model               The number of each ping in its records, advanced when the
                    ping's last record is accepted and cleared by the core
                    reset
Testbench           Seven runs for the rows of the Function table:
                    ``ping_wrap``, ``ping_stall``, ``ping_core_reset``,
                    ``ping_fabric_reset``, ``ping_clear``,
                    ``ping_early_tlast`` and ``ping_no_tlast``
=================== ==========================================================

Every other run of the testbench compares whole records with the model,
bits 127:125 included. The sign-off takes at most twelve bench runs, and
release 2.1 has nineteen tests. Release 2.0's ``edges`` and ``seabed``
therefore share one sign-off run (``+test=edges+seabed``), and the twelfth
run, ``+test=ping_number``, runs the seven new tests one after another,
each from its own resets (``eco/ping_number.json``). The simulator runs
all nineteen one by one (``make ping-number-sim``). What each new test
covers is given in the Verification specification, ECO 2.

The change is metal-only. No cell is added, removed, moved or resized,
fill included. The ECO stage, ``make ping-number``, reads release 2.0's
routed database and writes into ``build/ping_number/`` only. It finds the
record stage's port buffers and nets, chooses three spare groups, makes the
connections of the table below and routes the changed nets with the other
wires held (Holding the other wires, below). It then writes the database,
DEF, netlist, SPEF and GDS with their checks and extracted timing. Which
tool runs each step is given in tools/README.rst.

The ECO has its own sign-off configuration, ``bottom_tracker_ping_number``.
It includes release 2.0's locked limits,
``signoff/bottom_tracker_170.limits.toml``, and its ``[frozen]`` table
takes release 2.0's routed DEF as the start and keeps the base layers, the
pins, the pin order and the outline. The three record pins are no longer
listed as constant outputs. ``make signoff`` runs releases 1.0, 1.1 and
2.0 and then ECO 2. The ECO database's own checks, equivalence, hand-off
views and timing with the kit's Liberty edition are made by ``make
ping-number-checks``, ``make ping-number-equivalence``, ``make
ping-number-handoff`` and ``make ping-number-kit-timing``.

The counter in spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare group has two NAND2, two NOR2, two inverters, one 2-input
multiplexer and one scan flop. The flop holds one bit, and a multiplexer
whose data inputs are the bit and its inverse gives the bit's XOR with the
select. One group therefore holds one bit with its toggle, and the counter
takes three groups. We call them a, b and c, for bits 0, 1 and 2, and
their flops' outputs Q0, Q1 and Q2.

============ ===== ===================================== =========================
Signal       Group Cell and inputs                       Value
============ ===== ===================================== =========================
``pre_n``    a     NAND2 (``valid``, ``last``)           not (last record valid)
``pre``      a     inverter (``pre_n``)                  last record valid
``step_n``   a     NAND2 (``ready``, ``pre``)            low in the accepting
                                                         cycle
``q0_n``     a     inverter (Q0)                         not Q0
D0           a     MUX2, S ``step_n``, A0 ``q0_n``,      Q0, toggled in the
                   A1 Q0                                 accepting cycle
``carry1``   b     NOR2 (``step_n``, ``q0_n``)           step and Q0
``q1_n``     b     inverter (Q1)                         not Q1
``both_n``   b     NAND2 (Q0, Q1)                        not (Q0 and Q1)
D1           b     MUX2, S ``carry1``, A0 Q1, A1         Q1, toggled on
                   ``q1_n``                              ``carry1``
``carry2``   c     NOR2 (``step_n``, ``both_n``)         step and Q0 and Q1
``q2_n``     c     inverter (Q2)                         not Q2
D2           c     MUX2, S ``carry2``, A0 Q2, A1         Q2, toggled on
                   ``q2_n``                              ``carry2``
============ ===== ===================================== =========================

``valid``, ``last`` and ``ready`` are ``rec_tvalid``, ``rec_tlast`` and
``rec_tready`` as the record stage sees them, and a step is the acceptance
of the last record. For example, with the number at 3 (Q0 and Q1 high,
Q2 low) a step raises both carries, all three bits toggle, and the number
becomes 4.

``rec_tready`` arrives last. It comes from the pin, with 5.88 - 2.6 -
0.19 = 3.09 ns of the cycle left inside the block (Release 2.0, Path
budgets at 5.88 ns). The other terms come from registers and are combined
first: ``valid`` and ``last`` in ``pre``, and the lower bits in ``q0_n``
and ``both_n``. ``rec_tready`` then reaches a flop through one NAND2, at
most one NOR2 and the multiplexer's select.

Group a uses two NAND2, two inverters, the multiplexer and the flop. Group
b uses one NAND2, one NOR2, one inverter, the multiplexer and the flop,
and group c one NOR2, one inverter, the multiplexer and the flop. That
makes 3 NAND2, 2 NOR2, 4 inverters, 3 multiplexers and 3 flops, 15 cells,
of which 12 are logic cells. The other cells of the three groups (two
NOR2 in a, one NAND2, one NOR2 and one inverter in b, two NAND2, one NOR2
and one inverter in c) stay tied, and can serve a timing repair.

The three flops keep their places, their clocks and their scan
connections. The chains keep their order and lengths, and the shift test
of each chain still applies. In capture the three flops now take the
counter's next value instead of 0. Equivalence (below) compares this
logic with the patched RTL's netlist, in which ``ping_number`` is a
register with an enable on the same gated clock.

Connections
~~~~~~~~~~~

The stage makes the connections below. The first 26 are the table in
``eco/ping_number_connections.tcl``, and the stage makes the last six
itself. Each row is a load pin and the signal that it takes. A spare cell
is named by its group, its kind and its index among the cells of that kind
in the group, in name order.

==================================== ======================
Load pin                             Signal
==================================== ======================
``a_nand2_0/A``                      ``valid``
``a_nand2_0/B``                      ``last``
``a_inv_0/A``                        ``a_nand2_0/Y``
``a_nand2_1/A``                      ``ready``
``a_nand2_1/B``                      ``a_inv_0/Y``
``a_inv_1/A``                        ``a_flop/Q``
``a_mux2/S``                         ``a_nand2_1/Y``
``a_mux2/A0``                        ``a_inv_1/Y``
``a_mux2/A1``                        ``a_flop/Q``
``a_flop/D``                         ``a_mux2/X``
``b_nand2_0/A``                      ``a_flop/Q``
``b_nand2_0/B``                      ``b_flop/Q``
``b_nor2_0/A``                       ``a_nand2_1/Y``
``b_nor2_0/B``                       ``a_inv_1/Y``
``b_inv_0/A``                        ``b_flop/Q``
``b_mux2/S``                         ``b_nor2_0/Y``
``b_mux2/A0``                        ``b_flop/Q``
``b_mux2/A1``                        ``b_inv_0/Y``
``b_flop/D``                         ``b_mux2/X``
``c_nor2_0/A``                       ``a_nand2_1/Y``
``c_nor2_0/B``                       ``b_nand2_0/Y``
``c_inv_0/A``                        ``c_flop/Q``
``c_mux2/S``                         ``c_nor2_0/Y``
``c_mux2/A0``                        ``c_flop/Q``
``c_mux2/A1``                        ``c_inv_0/Y``
``c_flop/D``                         ``c_mux2/X``
Port buffer of ``rec_tdata[125]``, A ``a_flop/Q``
Port buffer of ``rec_tdata[126]``, A ``b_flop/Q``
Port buffer of ``rec_tdata[127]``, A ``c_flop/Q``
``a_flop/RESET_B``                   nearest core reset net
``b_flop/RESET_B``                   nearest core reset net
``c_flop/RESET_B``                   nearest core reset net
==================================== ======================

Each flop's RESET_B moves from its group's tie-high cell to the nearest
net of the core reset tree that has the record stage's reset polarity and
fewer than 8 loads. ``valid``, ``last`` and ``ready`` are each taken from
the net of their buffer tree nearest to group a that carries the signal
uninverted and has fewer than 8 loads. The port net itself is not taken.
The stage stops if a net that gains a load ends with more than 8 loads,
the fanout limit.

In run eco-2 ``valid`` is taken from ``net15095``, the input of the
``rec_tvalid`` port buffer, two inverters after the register. ``last``
is taken from ``net15094`` and ``ready`` from ``net14917``, the output of
the ``rec_tready`` input buffer. All three resets go to ``net25703``, the
output of ``load_slew27937``.

Every net whose pins change is routed again, and the count of those nets
is the bound on ``nets_rerouted`` in the ECO's sign-off goals:

=============================================================== ==========
Nets                                                            Count
=============================================================== ==========
Outputs of the 12 logic cells (new nets)                        12
Q of the three flops, which gain loads                          3
``valid``, ``last`` and ``ready``, which gain a load each       3
Core reset nets that gain a flop's RESET_B                      at most 3
Net that held the three port buffers low, which loses them      1
Tie nets of the three groups, three each, which lose loads      at most 9
Total                                                           at most 31
=============================================================== ==========

The flops' Q nets already drive the next flop of their scan chain.

The first estimate of about 20 nets left out the tie nets and the
net of the port buffers, which lose loads and are therefore routed again
as well. Run eco-2 changed 29 nets, two fewer than the bound, because one
reset net took all three flops.

Choice of groups
~~~~~~~~~~~~~~~~

The groups are found by query, not from a list of names. Candidates are
the groups whose flop is clocked through the tree of the output stage's
gate, ``u_output.u_gate``: 15 of the 130 groups of release 2.0. Their
flops get an edge in the cycle that accepts the last record (Design
review, P1), and their clock arrival stays with the other port registers
on that gate's tree.

Of the candidates, the stage takes the eight nearest to the port buffer of
``rec_tdata[125]``, and scores each assignment of three of them to a, b
and c by a wiring estimate. The estimate adds the Manhattan distances from
each group's centre to the nearest pin of each net that it joins
(``valid``, ``last``, ``ready`` and the port buffer of bit 0 for a, the
port buffer of its own bit for b and c) and the distances between the
groups. The distance from a to b counts three times, since three nets run
between them. An assignment is kept only if all standard cells then
stay within 300 um of a group whose flop and multiplexer are both
unused, measured as the spare check measures it, from the cell's centre to
the group's centre in a straight line. The kept assignment with the
lowest estimate is chosen. If none is kept, the one with the shortest
reach is taken and its reach is listed as a miss in signoff/pending.

The 300 um follow from release 2.0's spare grid. Once the groups nearest
the output stage are used, an output-stage cell is 272 to 296 um from a
free group (Design review, P5), about one and a half pitches of the
200 um grid. Release 2.0 held each cell within 150 um of a group, and
the farthest was 140.0 um. For release 2.1 that target is replaced by
300 um to a free group, because three groups near the record pins are no
longer free.

The detailed route can find a pin of a spare cell shut in by the wires
that it must hold. Such a group is set aside and the choice is made again,
up to three attempts in all.

In run eco-2 the first choice was ``spare_10_5``, ``spare_10_6`` and
``spare_10_4``, with a wiring estimate of 2,102 um. The route found the
output X of ``spare_10_5``'s multiplexer shut in by a held Metal2 wire of
``net15018``, which runs over the cell at x = 2033.76 um, so the group was
set aside. The second attempt chose the groups below (points from the
spare record), and the route succeeded.

===== ============== ====================
Bit   Group          Point (um)
===== ============== ====================
0 (a) ``spare_10_4`` (2011.2, 892.1)
1 (b) ``spare_10_3`` (2011.2, 695.5)
2 (c) ``spare_9_4``  (1820.6, 892.1)
===== ============== ====================

The wiring estimate is 2,549 um. The farthest cell from a free group is
then ``output15062`` at (2105.8, 825.9) um, 279.4 um from ``spare_10_5``,
which is still free.

Clock, reset and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Clock.* The flops keep the clock that release 2.0 gave them, a leaf of
the output stage's gate. No clock net gains or loses a load, and the
share of gated flops does not change. The three flops now drive record
pins and are therefore port registers. Their clock arrival must stay
within the clocks check's band around the mean of the port registers. The port
skew of release 2.0 was 0.115 ns in the sign-off run on grade-4.

*Reset.* Each flop's RESET_B moves to the core reset tree, as described
under Connections. ``rst_n`` then clears the number with the rest of the
output stage and its release comes through ``reset_sync``. The recovery
and removal of the three flops are timed with the other reset pins of the
core. Reset recovery had +0.706 ns in the sign-off run on grade-4.

*Port buffers.* The layout puts a buffer on every output, constant ones
included. In release 2.0's routed netlist the buffers of
``rec_tdata[125]`` to ``rec_tdata[127]`` are ``_086332_``, ``_086333_``
and ``_086334_`` (``sg13g2_buf_1``). Their inputs share one net, driven by
an ``sg13g2_buf_2`` whose input is an ``sg13g2_tielo``. The stage finds the
buffers by query from the pins, and stops if a pin has no buffer or its
buffer's input is not held low by a tie cell, since a missing buffer would
need a new cell. Each buffer's input then moves to its flop's Q, as the
scan stitch does for ``scan_out``. Each output still comes from a flop
through its port buffer, and the pin nets and their antenna figures stay as
in release 2.0. The ``sg13g2_buf_2`` stays in place with its output open,
and its tie cell with it, because removing them would change the base
layers (Design review, P3).

Holding the other wires
~~~~~~~~~~~~~~~~~~~~~~~

With the kit's Liberty edition release 2.0's vote window class has
+0.0011 ns of setup. A loss of 2 ps there fails the bar, and no cell may
be resized to recover it. ECO 1 moved a class that it did not touch by
151 ps through coupling to its new wires. The router moves wires of nets
near new ones, and neither fixed wires nor ``dont_touch`` stop it. The
stage therefore routes only the changed nets and holds every other wire
as it is, in three sessions:

1. On release 2.0's routed database an incremental global route is started,
   the spares are connected, the wires of the changed nets are removed,
   and the incremental route is ended. Its overflow is recorded, and the
   route guides are written. This session also lists the nets near their
   limits (below).
2. A scratch session reads the connected DEF and makes all other routed
   nets special, with their wires as special wires, which the detailed router
   keeps as they are. It routes only the changed nets, cures antenna
   violations by metal alone, and stops on any router violation.
3. The changed nets' routes are spliced into the connected DEF, and a last
   session writes the database, DEF, netlist and SPEF with their checks and
   timing.

The stage has no step that repairs timing, and no repair command that
could add, resize or move a cell runs. A miss would be repaired by routing
and with the spares left in the groups.

Held wires stay where they are, but a new wire can still run beside them
and load them through coupling. The new wires therefore keep 0.5 um from
every net near its limits, on the same layer:

* The connection session times release 2.0's database with the kit's
  Liberty edition and its extracted parasitics, and lists every net whose
  driver has less than 0.5 ns of setup slack or less than 0.15 ns of hold
  slack (``critical_nets.txt``).
* Before the scratch route, the wires of the listed nets within 20 um of
  the changed nets' pins get obstructions that reach 0.5 um beyond them.
* After the route the distance from every new wire to every listed wire
  on its layer is measured. A new wire that lies inside a cell that its
  net reaches is the way into that cell's pin, which has no room to move,
  and is left out.
* Listed wires that a new wire still comes closer to than 0.5 um get
  obstructions as well, and the changed nets are routed again. After the
  third route the stage stops if one is still closer.

Release 2.0 has 5,630 such nets of 71,920, 147 of them the vote window's.
We list every net near its limits, not the vote window's alone, because
the first database of the stage listed only the vote window's nets and
kept its new wires 0.76 um from them, and still the comparator path from
``u_window.bound_high[94]`` to ``u_counter.match[4][5]`` lost 6.6 ps with
the kit's edition. Two of that path's nets, the outputs of
``rebuffer7125`` and ``_051863_``, are not the vote window's, and they had
gained about 0.3 fF of coupling from a new wire (Design review, P4). In
run eco-2 one route sufficed. The 4,556 listed wire shapes near the
changed nets' pins were kept clear, and the nearest new wire is 0.76 um
from ``u_counter.match[0][22]`` on Metal4. The 0.5 um is a rule of the
project, not the result of a coupling analysis, so the timing with the
kit's edition by class (runs/eco-2.rst) judges what the new wires cost.

Equivalence
~~~~~~~~~~~

``make ping-number-equivalence`` compares in two steps. The patched RTL
is compared with its synthesized netlist, and that netlist with the ECO's
routed netlist. The second step pairs registers freely and compares after
the first ticks (mode ``settled``), as for release 2.0's layout, since the
127 unused spare flops have no partner (Verification specification,
Equivalence of the grade's layout).

With the three used spare flops under their own names the second step
gives no answer (exit 2), because no relation between them and the
synthesized ``ping_number`` registers is found. The final session
therefore records which flop holds each bit, found by query from each
record pin through its port buffer (``ping_number_registers.txt``), and
``eco/ping_number_registers.py`` writes a copy of the routed netlist in
which those three flops carry the synthesized registers' names. The copy
is compared, and the routed netlist itself is not changed. A copy with the
inputs of bit 1's multiplexer swapped gives no answer and names the data of
``u_output.ping_number[1]`` as a point that differs, so the step fails on
a wrong netlist. In run eco-2 both steps end EQUIVALENT. tools/README.rst
names the tool and its job.

Targets
~~~~~~~

Apart from the spare cells' reach (below), every target of release 2.0
still holds on the ECO database: setup and hold of at least 0 in both
modes at both corners, with the sign-off's Liberty edition and with the
kit's (for every path class), static drop, DRC, LVS, antennas, the sixteen
chains, gated flops, idle power, slices within 5 um, every input's
block-side antenna ratio at most 50, timing models within 20 ps of the
block, ping throughput and vote latency. The limits are release 2.0's
locked ones. The ECO changes or adds these targets:

================================= ==================================== ==========================================
Item                              Release 2.0                          Release 2.1
================================= ==================================== ==========================================
Record bits 127:125               0                                    the ping number (Function)
Spare cells                       a group within 150 um of any cell    a group with a free flop and multiplexer
                                                                       within 300 um of any cell
Cells, places and fill            release 2.0's layout                 unchanged: ``cells_added``,
                                                                       ``cells_removed``, ``cells_moved`` and
                                                                       ``cells_resized`` all 0
Nets routed again                                                      at most 31 (``nets_rerouted``)
Timing with the kit's edition     at least 0                           at least 0 in every class, each class's
                                                                       worst slack given beside release 2.0's
================================= ==================================== ==========================================

A class that the ECO does not touch and whose worst slack moves by more
than 5 ps against release 2.0 is explained in the ECO's run record.

Change figures
~~~~~~~~~~~~~~

The frozen check of the sign-off counts what the ECO changed against
release 2.0's routed database, and the ECO's goals hold each figure to its
bound. The cell figures are 0 because the change is metal-only, and the
bound on rerouted nets is the count of the Connections table. The measured
column is from the whole sign-off run of ``bottom_tracker_ping_number`` on
run eco-2, which ended in SIGNOFF PASS, and the reach from the spare check
on the same database (runs/eco-2.rst).

============================================ =========== ======= ===================
Figure                                       Planned     Bound   Measured
============================================ =========== ======= ===================
``cells_added``                              0           0       0
``cells_removed``                            0           0       0
``cells_moved``                              0           0       0
``cells_resized``                            0           0       0
``nets_rerouted``                            about 20    31      29
Farthest cell from a free spare group (um)   below 300   300     279.4
============================================ =========== ======= ===================

Revision B (release 2.2)
------------------------

Release 2.1 meets every limit, but the chip times the block with the
kit's own Liberty edition, and with that edition the block keeps almost
no margin. Revision B lays the grade out afresh with the causes of the
small margins removed. It drops in where release 2.1 sits, with the same
function, pins and outline, and is released as 2.2.

Function and interface
~~~~~~~~~~~~~~~~~~~~~~

==================== =========================================================
Item                 Rule
==================== =========================================================
Function             Release 2.1's, bit for bit, record bits 127:125
                     included. The model and the testbench are release
                     2.1's, unchanged.
Latency, throughput  Unchanged. The vote latency stays 9 cycles and the
                     throughput case 33,811 clock edges, since the RTL is
                     proved equal to release 2.1's (Equivalence, below).
Pins, outline        Release 2.0's outline, pin shapes, layers and order, so
                     the LEF abstract equals release 2.1's pin for pin.
Budgets              Release 2.0's clocks, uncertainty, port budgets and
                     scan modes.
Spares               Release 2.0's plan, made afresh on the new placement,
                     with 130 free groups and every cell within about
                     150 um of one.
==================== =========================================================

How the revision is made
~~~~~~~~~~~~~~~~~~~~~~~~

The revision's RTL change is ``grade_b/rtl.patch``, applied on top of
release 2.1's patched sources in a copy under ``build/grade_b/src``.
Releases 1.0 to 2.1 keep their sources, so ``make signoff`` still
rebuilds each of them to its checksum (route-8, eco-1, grade-4 and eco-2)
before it builds the revision. The patched RTL is synthesized with the
grade's settings and constraints, and the output stage's registers get
no inferred clock gate (Record ready, below). Synthesis gives 54,558
cells, 11,623 flops (11,611 in release 2.1, plus the twelve bits of the
select copies) and 40 clock gates (49 in release 2.1, less the 21
inferred gates of the skid buffer, plus the twelve macro gates).

The layout takes release 2.0's floorplan, settings and flow stages, and
``grade_b/layout.tcl`` changes only what the sections below need. A
closure stage then repairs the routed design on the hand-off's
parasitics (Port references and closure, below). ``make grade-b`` builds
the whole database into ``build/grade_b/``.

The sign-off level is ``bottom_tracker_170b``. Its locked limits are the
grade's, with two goals added, setup of at least +0.100 ns at slow in
``func`` and power of at most 92.5 mW. Its ``[frozen]`` table starts from
release 2.1's routed DEF and keeps the pins, the pin order and the
outline. The base layers change, since every cell is placed again.

Changes
~~~~~~~

Each change answers a figure in the run records of release 2.0 (the
grade's closure record, runs/closure-170.rst) or release 2.1 (ECO 2's
record, runs/eco-2.rst). Slacks are setup at slow with the kit's edition
unless another is named.

================================ ================================================== ====================
Change                           Figure that calls for it                           Record
================================ ================================================== ====================
Rotation select copies           vote window +0.0011 ns, from                       releases 2.0 and 2.1
                                 ``u_sequencer.read_rotation[1][1]`` into
                                 ``u_window.incoming[1][23]``
Ping number at the record pins   release 2.1's counter flops drive                  release 2.1
                                 ``rec_tdata[127:125]`` (Design review, B1)
Macro clock gates                early clock 0.126 to 0.396 ns against 0.295 to     release 2.0
                                 0.558 ns, four of twelve below
Channel mouths and corridors     global route 39 tracks over, 48 after repair, at   release 2.0
                                 the west mouths of banks 1 to 3
Port references and closure      a port reference register 17.7 ps from its         release 2.1
                                 clock's mean at fast, chosen before parasitics
Beat valid                       ``bf_tvalid`` into ``u_input.framing_error``       release 2.1
                                 +0.1025 ns, against the bar of +0.100 ns
Record ready                     ``rec_tready`` +0.057 ns (+0.183 ns in 2.0)        release 2.1
================================ ================================================== ====================

Rotation select copies
^^^^^^^^^^^^^^^^^^^^^^

The 2-bit select ``u_sequencer.read_rotation[1]`` drives the 4:1
multiplexers of all three rows of the incoming column, about 235 after
synthesis. In release 2.0 its buffer tree was the worst path with the
kit's edition, and its nets pulled the incoming registers west into the
mouths of the bank channels.

The window now keeps six exact 2-bit copies, ``u_window.rotation_copy[row][half]``,
one for each row and each half of the row's list word (bits 62:0 and
125:63). Each is loaded from ``read_rotation[0]`` on the pipeline clock
with no enable and no reset, exactly as the original is, and the stall
stops that clock for the sequencer and the window alike. Every copy
therefore equals the original from the first pipeline clock after
power-up on, and the multiplexers of each row half read their own copy,
about a sixth of the load each. The original still drives the centre's
first-return flag. A decode, if one is ever wanted, is logic after a copy
and never the copy itself (Design review, B2). No cycle is added.

The pipeline clock first runs at the first vote, so until then the copies
and the original hold power-up values of their own. This does no harm.
The one column that they select before that clock is loaded at it, ahead
of the vote's first read, and no centre that the pipeline marks valid
takes that column, so the records do not depend on those values. A scan
shift loads them independently as well, and they agree again from the
next pipeline clock. The assertion ``a_rotation_copy`` checks in every
simulation that each copy equals the original at every pipeline clock
after the first, through every reset. It compares with ``===``, since a
four-state simulation can load both with the same unknown value.

Ping number at the record pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The counter of release 2.1 stays as it is. Its three flops are the output
registers of ``rec_tdata[127:125]`` and drive those pins directly, between
records and after ``rst_n`` too. A second register behind the counter
would hold the old number after the last record is accepted and after a
reset, and the pins would then differ from release 2.1's in those cycles
(Design review, B1). The flops belong to the output stage, which sits at
the east edge beside the record pins.

Macro clock gates
^^^^^^^^^^^^^^^^^

Release 2.0 hung each macro's clock on a buffer below its pair's clock
gate (Release 2.0, Early macro clock). A buffer below the gate can never
arrive before the gate's output, and the gated subtree is only 0.13 to
0.40 ns deep, so the window could not be reached that way (Design review,
B3).

Each of the twelve macros now has a clock gate of its own in the RTL,
``u_macro_gate``, with its pair's enable (the store's, for the seabed
macros) and ``scan_en`` on its test enable. It opens in the same cycles as
the pair's gate, so each macro is clocked in the same cycles as before.
After the clock tree is built the layout does the following for each
macro:

* The gate drives the macro's clock pin directly. The buffer that the tree
  builder puts below the gate is removed, and the gate is placed at the
  macro's clock pin.
* The gate takes its clock through a buffer of its own (``sg13g2_buf_4``,
  ``_8`` or ``_16``), placed at the driver of a net of the ``clk`` tree
  above the clock gates. The nets tried are those whose driver lies within
  400 um of the gate, and those above the gate's own leaf.
* The net and size are chosen so that the macro's clock pin arrives
  0.45 ns before the mean arrival at the pair's read registers. Each choice
  loads the tree a little for the others, so the macro farthest from the
  amount then chooses again, until all twelve lie within 0.05 ns of it or
  no choice brings the farthest closer.

The amount is 0.45 ns rather than release 2.0's 0.40 ns, because the
macro reads need it for 0.1 ns of margin with the kit's edition. The
seabed macros aim at 0.50 ns, because the store's subtree spans both east
corners and its registers arrived 0.067 ns earlier after routing than the
placement's parasitics foretold on a trial layout. The band of 0.05 ns
keeps every macro inside release 2.0's window of 0.295 to 0.558 ns. The smallest buffer is left out,
because with it the long wires to the seabed macros came out up to
0.15 ns later after routing than the placement's parasitics foretold.
Spare flops never take their clock from a macro gate, whose output must
reach its macro alone.

The gate's enable and the macro's control pins now lose about the early
amount. With the kit's edition release 2.0 had +1.082 ns on the clock
gate enables and +0.887 ns on the control pins, which leaves room for
0.45 ns. The layout writes each macro's amount, tree net and buffer to
``macro_clock.txt``, and ``make grade-b-check-macro-clock`` checks the
amounts on the clock tree's database against release 2.0's window
(checks/README.rst). On release 2.0's own database that check finds two
macros below the window (0.242 and 0.241 ns), where release 2.0's record
counts four, since the record took each mean before the macro's buffer
loaded the gate.

Channel mouths and corridors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

All traffic between the lanes and the vote unit passes the west mouths of
the bank channels. On release 2.0's database the worst mouth is that of
bank channel 2, 46 tracks over after global routing, and the macro inputs
are the largest group of the 278 nets that cross it (118). Release 2.0's
three attempts at the incoming registers moved that overflow without
clearing it. With the select local to the column its nets leave the
mouths, and two more settings keep the rest clear.

*Incoming column.* The incoming registers and the select copies are held
(``FIRM``) east of the peak-list column during global placement and
released after it. Each register takes the free site nearest the window
register that it feeds, in a box that starts 24 um east of the column, is
160 um wide and spans the two middle banks. The 24 um leave the east
mouths room for the bank data to turn, and soft blockages keep cells out
of that strip across each east mouth, 20 um beyond the channel on either
side. Each copy takes the middle of
the registers that it selects for. Left free, the placer drew rows 0 and
2 of the column west of the macros, and their data crossed the column
twice. A placement region was tried and does not serve, because the placer
keeps every other cell out of a region, the multiplexers included.

*Corridors.* The data of banks 0 and 3 climb to the incoming column
through the corridors between the column and the seabed pairs. Soft
blockages keep the placer's cells out of those corridors, from the core's
edge to 20 um past each seabed pair, so that their Metal2 and Metal4
tracks stay for the routes. Repair may still put buffers there.

*Channel widths.* Each peak-list channel grows by a row at either side, to
19 rows, and the gaps between the pairs, which global placement leaves
empty, give the rows. Even with the read data gone the west mouths carry
the macros' inputs (about 140 nets), the read registers' scan links and
the lanes' traffic on Metal3 and Metal5 alone, and with 17 rows the mouth
of channel 1 still ended 20 tracks over on Metal3. With 19 rows each
mouth has 189 Metal3 tracks across it instead of 172.

The west mouths no longer overflow. The revision's global route ends
1 track over, at its first route and after repair, against 39 and 48 in
release 2.0. That track lies in the 1.8 um sliver that the column's east
edge leaves in a gcell at the top of channel 2's east mouth, where release
1.0's listed track lay too, and is listed in ``signoff/pending``.

Port references and closure
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The layout stages choose the port budgets' reference registers before
they read parasitics, with both corners loaded, and so put port figures
up to 17.7 ps away from the hand-off check's (runs/eco-2.rst, The 17 ps
between the two kit-edition sessions). The flow's stages and their
defaults stay as they are, since releases 1.0 and 2.0 run them. The
revision instead adds a closure stage on its routed design:

1. The routed design is extracted as the hand-off extracts it. The
   extraction is made again whenever the routed design changes, so that
   the closure never times another netlist's parasitics.
2. One session for each corner reads that corner's parasitics and then
   the constraints, and records the register that each port delay names
   (``grade_b/references.tcl``). The ``-max`` delays take the slow
   corner's choice and the ``-min`` delays the fast corner's, as the
   hand-off constraints do.
3. The closure session (``grade_b/closure.tcl``) reads the routed
   database, the constraints with those registers, and the parasitics of
   both corners. It repairs setup and hold at both corners, so that hold
   repair at fast still sees setup at slow (Design review, B4), with a
   hold margin of 0.07 ns, the hand-off's bar of 0.05 ns and 0.02 ns for
   the routes that the repair changes. It routes again what changed and
   writes the final views.

The layout settings put each recorded register into the port delay of
the same constraints line. A port delay without a recorded register stops
the session.

Beat valid
^^^^^^^^^^

With the kit's edition ``bf_tvalid`` into ``u_input.framing_error`` had
+0.1025 ns in release 2.1. The input stage now forms every term that
``bf_tvalid`` qualifies (the taken beat, the count end, the ping start and
the framing error) from its registers and ``bf_tlast`` first, so that
``bf_tvalid`` meets one gate before each flop. The function does not
change.

Record ready
^^^^^^^^^^^^

In the netlists of releases 2.0 and 2.1 synthesis put ``rec_tready``,
inverted, on the enables of 21 inferred clock gates of the skid buffer's
second entry (126 bits). A gate's enable is timed at the gate, ahead of
its subtree, and ECO 2 loaded the port's input buffer further, so the
port kept +0.057 ns. The revision's synthesis gives the output stage's
registers (``u_output.*``) no inferred gate. They stay behind the stage's
own gate ``u_output.u_gate`` and hold by their enables. ``rec_tready``
then has two loads, the OR that frees the output register and the AND of
the pop, which feeds ``popped`` and the ping number.

Equivalence
~~~~~~~~~~~

``make grade-b-rtl-equivalence`` proves the revision's RTL equal to
release 2.1's patched RTL by a chain of three proofs. Release 2.1's RTL is
compared with its synthesized netlist, and the revision's RTL with its
own, both as for the releases. The two netlists are then compared
register by register from the first frame, so that every pin, bits
127:125 included, must equal release 2.1's in every cycle after reset
(Design review, B1).

The six select copies have no partner in release 2.1's netlist. Before
the last proof ``grade_b/merge_copies.py`` therefore writes a copy of the
revision's netlist in which the twelve copy bits are merged into the
original. It moves every load of a copy to the original's output and
removes the copy. It refuses a copy whose cell, clock, data or reset pin
differs from the original's, so only registers that equal the original
from the first pipeline clock on are merged. The merged netlist differs
from the revision only before that clock and in the column loaded at it,
which no valid centre takes (Rotation select copies, above). A copy loaded from ``read_rotation[0][1]`` instead
of ``read_rotation[0][0]`` is refused (``make
grade-b-merge-copies-fault``). Each macro gate is taken as a copy of its
pair's gate, and release 2.1's inferred gates of the output stage as
enables of their flops (tools/README.rst). Pairing registers freely gave
no answer in each mode tried, so it is not used (Design review, B2). Each
of the three proofs must end in a pass, and an undecided one fails.

``make grade-b-equivalence`` compares the revision's netlist after
closure with its synthesized netlist as for the grade's layout, with
registers paired freely because of the spare flops (Verification
specification, Equivalence of the grade's layout). Release 2.1's nineteen
simulator runs pass on the revision's sources (``make grade-b-sim``).

Targets
~~~~~~~

Every limit of the 170 MHz grade still holds. On top of those the
revision has these targets. The revision's figures are from its layout
of commit 9db3e9a, its own checks, hand-off and kit timing, and its whole
sign-off run (runs/closure-170b.rst, runs/release-2.2.rst).

================================== ============================== =========================== ===========================
Target                             Bar                            Release 2.1                 Revision B
================================== ============================== =========================== ===========================
Setup at slow, ``func``,           at least +0.100 ns (locked     +0.112 ns                   +0.144 ns
sign-off's edition                 goal)
Setup at slow, both modes, kit's   at least +0.100 ns             +0.0011 ns (vote window)    +0.1081 ns (macro reads),
edition, every path class                                                                     +4.108 ns in ``shift``
Hold at fast, both modes, kit's    at least +0.050 ns             +0.0616 ns                  +0.1134 ns, +0.1135 ns
edition                                                                                       in ``shift``
Power, sustained workload,         at most 92.5 mW (locked goal)  91.6 mW                     90.078 mW
typical corner
Early clock of each macro          inside 0.295 to 0.558 ns       4 of 12 below               0.413 to 0.549 ns
Global-route overflow after        none                           48 tracks, listed           1 track, listed
repair
Router DRC markers, DRC, LVS,      none                           none                        none
antennas
Block-side antenna ratio of each   at most 50                     27.16                       38.80 (``bf_tdata[70]``)
input
Scan chains                        16, none over 1,000, shift     765 on ``clk``              766 on ``clk``, 275 on
                                   test passing                                               ``hclk``, shift passing
Flops behind gates, idle power     at least 95%, at most 15% of   99.42%, 2.15%               99.42%, 2.45%
                                   busy
Slices after routing               within 5 um of their slots     0.000 um                    0.000 um
Spare reach                        every cell within about        279.4 um to a free group    146.2 um, 130 free groups
                                   150 um of a free group
Utilization                        at most 75% placed             66.7%                       67.3%
================================== ============================== =========================== ===========================

Release 2.1's early clock is that of release 2.0's record. The power bar
is release 2.1's 91.578 mW plus about 1% for the twelve macro gates, the
select copies and a new placement.

Cost in power
~~~~~~~~~~~~~

The revision's power is measured by group after routing, beside release
2.0's (``make grade-b-measure-power``, typical corner, the activity of the
own idle-power check's busy run), so that margin is not bought with power
unseen (Design review, B5). That measurement counts the standard cells
6 to 8 mW above the sign-off's power check, which is the goal's. The macro
gates open with their pair's enable, so the macros are clocked in the same
cycles as before.

============================== ================== ================== ==================
Group                          Release 2.0 (mW)   Revision B (mW)    Change (mW)
============================== ================== ================== ==================
Registers                      73.112             73.001             -0.111
Logic                          4.681              4.668              -0.013
Clock network                  21.829             20.295             -1.534
Macros                         0.167              0.167              0
Standard cells                 99.622             97.965             -1.657
============================== ================== ================== ==================

=============================================== ================ ================
Change                                          Group            Cost (mW)
=============================================== ================ ================
Select copies, 12 flops                         registers        +0.003
Macro clock gates (0.033) and their buffers     clock network    +0.361
(0.330, against 0.002 for release 2.0's)
Output stage without inferred gates, 126 bits   registers        +0.030
clocked with the stage's gate
Input stage terms of ``bf_tvalid``              logic            not separable
New placement and clock tree                    all              about -2.0
Total, the sign-off's power check               against 92.5 mW  90.078 mW
=============================================== ================ ================

The macro clock buffers hang above every gate and run every cycle, which
makes them the costliest change. The new placement's clock tree takes
1.5 mW less than release 2.0's, more than the changes add.

Revision C (release 2.3)
------------------------

Release 2.2 meets every limit with margin and draws 90.078 mW in the
sign-off's power check of the sustained workload. The sonar rides on
battery-powered vehicles, so the next work is power. Each lane's window is
a 37-stage shift register of 16 bits, and all 592 of its flops are
clocked and shift on every advance, although the lane reads only four of
its cells. The eight windows hold 4,736 of the 11,623 flops of release
2.2's synthesis, and they are the largest group in its power (Measured
power, below). Revision C leaves each sample in one register from the
advance that writes it to the advance that reads it. It keeps release
2.2's function, pins, outline, clocks and margins, and is released as
2.3.

Function and interface
~~~~~~~~~~~~~~~~~~~~~~

==================== =========================================================
Item                 Rule
==================== =========================================================
Function             Release 2.2's, bit for bit. The model and the testbench
                     are release 2.1's patched model and testbench,
                     unchanged.
Latency, throughput  Unchanged. The vote latency stays 9 cycles and the
                     throughput case 33,811 clock edges, since the lanes
                     are proved equal to release 2.2's (Equivalence,
                     below).
Pins, outline        Release 2.0's outline (2,116.8 x 1,587.6 um), pin
                     shapes, layers and order, so the LEF abstract equals
                     release 2.2's pin for pin.
Budgets              The locked limits of the 170 MHz grade: clocks,
                     uncertainty, port budgets and scan modes.
Spares               Revision B's plan, made afresh on the new placement,
                     with 130 free groups and every cell within about
                     150 um of one.
==================== =========================================================

How the revision is made
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is ``grade_c/rtl.patch``. It changes ``cfar_lane.sv``
alone and is applied on top of release 2.2's patched sources in a copy
under ``build/grade_c/src`` (``make grade-c-sources``). Releases 1.0 to
2.2 keep their sources, the flow's files and their own settings, and
``make signoff`` still rebuilds each of them to its checksum (route-8,
eco-1, grade-4, eco-2 and grade-b-16) before it builds the revision. The
patched RTL is synthesized with revision B's settings, the output stage's
registers again without inferred gates. Synthesis gives 58,307 cells,
11,743 flops and 160 clock gates (``make grade-c-synth``), against 54,558
cells, 11,623 flops and 40 clock gates for release 2.2. The 120 flops
added are the eight lanes' indexes and the 120 gates added their entry
gates.

The layout takes revision B's floorplan, settings, stages and closure.
``grade_c/layout.tcl`` changes only the early macro clock, and the lanes'
slices have a geometry and slice stage of their own (Early macro clock and
Slice plan, below). ``make grade-c`` builds the database into
``build/grade_c/``.

The sign-off level is ``bottom_tracker_170c``. Its locked limits are the
grade's, with two goals added: setup of at least +0.100 ns at slow in
``func`` and power of at most 80.0 mW. Its ``[frozen]`` table starts from
release 2.2's routed DEF and keeps the pins, the pin order and the
outline.

Measured power
~~~~~~~~~~~~~~

The change was sized from measurements made before its layout.
``make grade-c-measure-power`` breaks a layout stage's power down by group
at the typical corner, with the typical Liberty that the sign-off reads.
Its activity comes from a gate-level simulation of that stage's own
netlist over the whole workload run, from 0 to 422.56 us (reset, both
pings and the idle tail), which is how the sign-off's power step averages
its figure, and every pin is annotated. On release 2.2's routed design it
reads 90.41 mW, 0.36% above the sign-off's 90.078 mW. By group, in mW
(``build/grade_c/measure/summary.txt``):

=========================================== ======== ========= ======= ======
Group                                       Internal Switching Leakage Total
=========================================== ======== ========= ======= ======
Lane window cells                           40.435   1.737     0.0033  42.175
Lanes' other registers                      22.016   0.767     0.0023  22.785
Lane logic                                  1.229    2.119     0.0031  3.350
Clock below the lane gates, gates included  3.590    11.803    0.0004  15.393
Vote side                                   0.956    0.615     0.0053  1.576
Macros with their gates                     0.183    0.001     0.0020  0.186
The rest (upper clock tree 1.862)           3.341    1.598     0.0024  4.941
Design                                                                 90.406
=========================================== ======== ========= ======= ======

Of the window cells' internal power, 30.154 mW is at their clock pins,
6.348 mW at their data pins and 3.932 mW at their scan data pins. The
lanes' other registers are the lane pipeline's, which every advance
needs. No other group of registers is clocked without a need, so the
change stays in the lanes' windows.

The project's earlier breakdown (Revision B, Cost in power) could not
size the change. It took the activity of the idle check's busy window
with ideal clocks and came to 98.1 mW in all, not the sign-off's 90.1 mW.
About 5.3 mW of the difference comes from the busy window, about 1 mW
from the ideal clocks and the rest from the Liberty edition. It also
counts every register in one group, so it could not tell the windows'
share.

``make grade-c-measure-lanes`` synthesizes release 2.2's lane and the
revision's alone with the grade's script and options and times them at
slow. It powers each with lane 0's activity from a workload run in which
every lane is that netlist, with the flops swapped for scan flops as in
the layout. The clock tree below the lane gate is estimated from release
2.2's routed energy per clock pin transition. Per lane:

============================================== =========== ==========
Figure                                         Release 2.2 Revision C
============================================== =========== ==========
Cells                                          3,379       3,881
Flops                                          1,005       1,020
Clock gates                                    37          52
Setup at slow, synthesis estimate (ns)         +0.094      +0.059
Window or line registers (mW)                  5.241       2.070
Index registers (mW)                           0           0.121
Other registers (mW)                           2.042       2.039
Clock gates (mW)                               0.282       0.389
Logic (mW)                                     0.302       0.375
Lane (mW)                                      7.866       4.992
Clock tree below the lane gate, estimate (mW)  1.467       0.649
Lane with its tree (mW)                        9.333       5.642
============================================== =========== ==========

``make grade-c-measure-fault`` drops one record from the activity and
shows that both measurements stop.

The window as two delay lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane reads its window at four cells: cell 15 leaves the leading sum,
cell 18 is the cell under test, cell 20 enters the lagging sum and cell 36
leaves it (Window and sums). The window is split at those cells:

========= ================================================ =========
Cells     Kept as                                          Registers
========= ================================================ =========
0 to 15   Leading line, 15 entries ``lead_line[0]`` to     256
          ``lead_line[14]`` and the output register
          ``lead_out``, which is cell 15
16 to 20  Five shifting cells, ``middle[16]`` to           80
          ``middle[20]``
21 to 36  Lagging line, 15 entries ``lag_line[0]`` to      256
          ``lag_line[14]`` and the output register
          ``lag_out``, which is cell 36
========= ================================================ =========

The lines are packed arrays (``logic [14:0][15:0]``), so entry e's bit b
is bit 16e + b of its line. Each entry is written by a clock of its own,
and an unpacked array of such entries reads as a memory in the sign-off's
RTL reader, which then could not compare the RTL with the netlist.

At each advance the entry at the index is read into its line's output
register, and the same entry takes the new value: the sample in the
leading line, ``middle[20]`` in the lagging line. The index then steps to
the next entry. An entry is written once in 15 advances and read 15
advances later into the output register, which therefore holds exactly the
value of release 2.2's cell 15 (or cell 36). The sums read ``lead_out``,
``middle[20]`` and ``lag_out``, and ``cell_1`` takes ``middle[18]``, so
the adders start from a register as before, with no multiplexer in front
of them.

For example, let s1, s2 and so on be the samples of the advances after a
reset, which leaves the index at entry 0. Advance 1 moves entry 0's old
content into ``lead_out`` and writes s1 into entry 0. Advance 2 does the
same with entry 1 and s2, and advance 15 writes s15 into entry 14, after
which the index is back at entry 0. Advance 16 reads s1 from entry 0 into
``lead_out`` and writes s16 there. ``lead_out`` then holds s1, as release
2.2's cell 15 does after 16 advances, and from then on the two agree after
every advance. Before advance 16 ``lead_out`` holds values from before
the reset, as cell 15 does in release 2.2, though not the same ones. In
those advances ``fill_count`` is below 16, and both releases leave cell 15
out of the leading sum. Cells 20 and 36 agree in the same way from
``fill_count`` 21 and 37 on. The window keeps no reset, and ``fill_count``
and the masking of cells 15, 20 and 36 are unchanged, so they mask exactly
the advances that they masked before.

Index and read select
^^^^^^^^^^^^^^^^^^^^^

The index ``line_index`` is one-hot, 15 bits wide, reset to entry 0 by
``rst_n`` and rotated by one place at each advance on the lane's gated
clock. Both lines read through an AND-OR select: each entry is ANDed with
its index bit and the 15 products are ORed. Only two select lines switch
at an advance, the bit that falls and the bit that rises, where a binary
index would switch select inputs of every multiplexer. A state with no bit
or several bits set can come only from power-up or scan shift, and the
next reset returns it to entry 0. The masking by ``fill_count`` covers the advances
after that reset. The assertion ``a_line_index_one_hot`` checks at every
``clk`` edge outside reset and scan shift that exactly one bit is set.

The register ``index_state`` holds the index with bit 0 inverted
(``line_index`` is ``index_state`` with bit 0 flipped), so that it resets
to all zeros. A two-state simulation applies an asynchronous reset only
at an edge of it. With a reset held from time zero, the lane gate keeps
the lane clock stopped through the reset, so a reset value of 1 would
never be loaded and the index would start empty. A register that resets
to zero starts right without that edge in a simulation that starts every
register at zero, such as the sign-off's bench. From a random two-state
start it holds its drawn value until the reset's first edge. A first version clocked the index on ``clk`` with ``advance`` as its
enable instead. On the layout of that version (commit c49a7ef) the placer
put the vote window's tolerance registers west of the peak-list column,
with setup at -0.36 ns and 90 tracks of global-route overflow, so it was
dropped.

Entry clock gates
^^^^^^^^^^^^^^^^^

The two lines share the index and 15 clock gates, ``g_entry[i].u_gate``,
one for each index, each through the clock gate wrapper
(``sg13g2_slgcp_1``). Gate i has the enable ``advance & line_index[i]``
and ``scan_en`` on its test enable, and clocks entry i of both lines. Its
clock input is ``clk``, the net that feeds the lane's own gate
``u_lane_gate``, so the entry gates sit at the lane gate's level of the
tree and the entries' clock arrives with the lane's other registers. A
second gate level below the lane gate would put the 3,840 entries a gate
delay later than the other registers and move the mean clock arrival that
the port budgets count from (Design review, C4). The output registers,
the shifting cells and the index stay on the lane's gated clock.

At an advance 144 window flops of a lane are clocked, where 592 were: two
entries, the two output registers and the five shifting cells, each of
16 bits. The entry gates' clock pins run between pings as well, at a
small cost that the idle check measures.

``make grade-c-measure-clock`` gives the mean clock arrival of the core's
``clk`` registers beside release 2.2's, in ns. The released layout is
``grade-c-6`` (commit cf5557e). Layout ``grade-c-4`` (commit 81d672d), whose
netlist differs only in the lines' names, is given beside it:

======================================== ====== =========== ========== ========== ======
Stage                                    Corner Release 2.2 grade-c-4  grade-c-6  Change
======================================== ====== =========== ========== ========== ======
Clock tree, placement's parasitics       slow   2.1840      2.1581     2.3609     +0.177
Clock tree, placement's parasitics       fast   1.0683      1.0520     1.1829     +0.115
Routed, the hand-off's parasitics        slow   2.1499      2.1119     2.3357     +0.186
Routed, the hand-off's parasitics        fast   0.9451      0.9076     1.0268     +0.082
======================================== ====== =========== ========== ========== ======

The change is that of ``grade-c-6`` against release 2.2. In both layouts
the entries arrive with the lanes' other registers (2.368 against
2.363 ns at slow on ``grade-c-6``), so the entry gates add no gate delay.
The whole tree of ``grade-c-6`` is deeper, however, while that of
``grade-c-4`` was shallower than release 2.2's: the tree builder's depth
moves with the placement and is not held by the revision's scripts. The
port classes keep at least +0.235 ns of setup with the kit's edition
(runs/closure-170c.rst).

Slice plan
~~~~~~~~~~

The flow's slice geometry and slice script place 37 stages of 16 bits,
stop on any other count and are read by every release. The revision
therefore has a geometry and slice script of its own
(``grade_c/geometry.tcl``, ``grade_c/slices.tcl``), and ``flow/`` and
``grade_b/`` stay as they are (Design review, C3). Each lane's slice
keeps release 2.2's 37 slots of 16 rows and its origin. Bit b of every
slot sits in row b, so the stream pins still face the bits that they
write.

=========================================== ==================================
Place                                       Cell
=========================================== ==================================
Slot 2i, for i = 0 to 14                    ``lead_line[i]``
Slot 2i + 1, for i = 0 to 14                ``lag_line[i]``
Slot 30                                     ``lead_out``
Slots 31 to 35                              ``middle[16]`` to ``middle[20]``
Slot 36                                     ``lag_out``
Row below bit 0, under slots 2i and 2i + 1  Entry gate i, centred
=========================================== ==================================

The two entries of one index thus sit side by side above their gate, and
the output registers and cells 16 to 20 lie next to the sums. The slice
stage stops unless every lane has 592 line registers and 15 entry gates.
The vote window's slices are release 2.2's.

Equivalence
~~~~~~~~~~~

``make grade-c-rtl-equivalence`` proves the revision's RTL equal to
release 2.2's. As for revision B, each RTL is compared with its
synthesized netlist, and every unit but the lanes is proved register by
register.

The lanes' windows have no register partners, so the lanes are proved by
a sequential proof (``make grade-c-lane-proof``). Release 2.2's lane and
the revision's run side by side behind one ``stream_input`` with the same
inputs, and their outputs must be equal in every cycle. A lane proved
alone would fail at the cell under test. Cell 18 has no mask of its own,
and in a lane alone the first advance after reset
could carry sample index 36 with a beam length of 37. ``cell_1`` would
then take release 2.2's stale cell 18 in one lane and the line's stale
value in the other, and the list words would differ seven advances later.
The input stage restarts the sample count at reset, so behind it no cell
is tested before the window holds samples from after the reset (Design
review, C1).

The invariant relates each of release 2.2's window cells to its line
entry, output register or shifting cell once ``fill_count`` has passed
that cell, and holds the index one-hot. The registers without a reset
(``cell_1`` to ``cell_3``, the best sample and range, and the peak
sample) are related only where their valid and tested flags are set.
Since ``advance`` can stay low for any number of cycles, the proof must
close by induction. A bounded or undecided proof fails and never counts
as a pass. ``make grade-c-lane-proof-fault`` gives the revision's lane a
line of 14 entries and must see the proof fail. The results are in the
Verification specification, Revision C, Lane equivalence.

``make grade-c-equivalence`` compares the closure's netlist with the
synthesized netlist as for revision B. Release 2.1's nineteen simulator
runs pass on the revision's sources, and so does a run that starts the
select copies unequal to their original (``make grade-c-sim``,
Verification specification, Revision C).

Early macro clock
~~~~~~~~~~~~~~~~~

Revision B puts each macro's clock pin 0.45 ns (the seabed macros
0.50 ns) ahead of its pair's registers at the clock tree stage, inside
release 2.0's window of 0.295 to 0.558 ns (Release 2.0, Early macro
clock). The tree stage times that amount on the placement's parasitics.
On release 2.2's routed design with the hand-off's parasitics,
``u_seabed.g_bank[3]`` arrives 0.562 ns early at slow, over the window,
against 0.545 ns at the tree stage, and the other eleven lie inside
(``make grade-b-check-macro-clock-routed``). On the revision's routed
design the seabed macros came out earlier still. The revision therefore
changes two things.

* The seabed macros aim at 0.42 ns at the tree stage. The peak-list
  macros keep 0.45 ns.
* The closure corrects each macro on the routed design. Once it has
  loaded the hand-off's parasitics and opened its routes for change, each
  macro whose early clock at slow lies outside 0.45 to 0.53 ns gets the
  size of its clock buffer (``sg13g2_buf_2`` to ``_16``), alone or with a
  small buffer (``sg13g2_buf_1``, ``_2`` or ``_4``) in front of its gate,
  that brings it nearest 0.49 ns. Only choices that keep it 15 ps inside
  the window, at 0.310 to 0.543 ns, are taken. A new size keeps the
  wires, so the loaded parasitics still hold for the rest of the net, and
  the closure's repair routes what changed.

``make grade-c-check-macro-clock`` checks the tree stage and ``make
grade-c-check-macro-clock-routed`` the final design at slow with the
hand-off's parasitics, both against release 2.0's window. On layout
``grade-c-6`` the macros lie at 0.399 to 0.483 ns at the tree stage and
0.445 to 0.500 ns routed, and the closure changed three of them
(runs/closure-170c.rst).

Targets
~~~~~~~

Every limit of the 170 MHz grade and every target of revision B still
holds. On top of those the revision has these targets. Release 2.2's
figures are those of Revision B, Targets, apart from the mean clock
arrival (``make grade-c-measure-clock``) and the routed early clock
(``make grade-b-check-macro-clock-routed``). The revision's figures are
those of layout ``grade-c-6`` and its sign-off, which the closure record
of revision C (runs/closure-170c.rst) gives in full.

========================================================== ================================ ============================== ==============================
Target                                                     Bar                              Release 2.2                    Revision C
========================================================== ================================ ============================== ==============================
Power, sustained workload, typical corner                  at most 80.0 mW (locked goal)    90.078 mW                      66.759 mW
Setup at slow, ``func``, sign-off's edition                at least +0.100 ns (locked goal) +0.144 ns                      +0.199 ns
Setup at slow, both modes, kit's edition, every path class at least +0.100 ns               +0.1081 ns                     +0.1692 ns (macro reads)
Hold at fast, both modes, kit's edition                    at least +0.050 ns               +0.1134 ns                     +0.1137 ns
Mean clock arrival of the core's ``clk`` registers         recorded at the tree stage       2.184 ns at slow, 1.068 ns at  2.361 ns at slow, 1.183 ns at
                                                           beside release 2.2's at each     fast                           fast; port classes at least
                                                           corner, the port classes                                        +0.235 ns with the kit's
                                                           keeping their bars
Early clock of each macro                                  inside 0.295 to 0.558 ns at the  0.413 to 0.549 ns at the tree  0.399 to 0.483 ns at the tree
                                                           tree stage, and on the routed    stage, 0.562 ns routed at      stage, 0.445 to 0.500 ns
                                                           design with the hand-off's       ``u_seabed.g_bank[3]``         routed
                                                           parasitics
Global-route overflow after repair                         none                             1 track, listed                none
Router DRC markers, DRC, LVS, antennas                     none                             none                           none
Block-side antenna ratio of each input                     at most 50                       38.80                          46.15 (``clk``)
Scan chains                                                16, none over 1,000, shift test  766 on ``clk``                 774 on ``clk``, shift test
                                                           passing                                                         passing
Flops behind gates, idle power                             at least 95%, at most 15% of     99.42%, 2.45%                  99.43%, 5.31%
                                                           busy
Slices after routing                                       within 5 um of their slots       0.000 um                       0.000 um
Utilization                                                at most 75% placed               67.3%                          68.5%
Cells                                                      at most 112,000 (the grade's     54,546                         58,307
                                                           ceiling), planned about 58,500
========================================================== ================================ ============================== ==============================

Cost in power
~~~~~~~~~~~~~

Each part of the change is costed from the lane measurement (Measured
power, above), as the difference per lane times eight lanes:

============================================ ========================= ================
Part                                         Group                     Eight lanes (mW)
============================================ ========================= ================
Lines in place of 32 shifting cells          window or line registers  -25.37
Clock tree below the lane gates, estimate    clock network             -6.54
One-hot index, 120 flops                     index registers           +0.96
Entry clock gates, 120                       clock gates               +0.86
Read select and gate enables                 logic                     +0.58
Other registers of the lanes                 registers                 -0.02
Total                                                                  -29.53
============================================ ========================= ================

The lines' figure holds a cost too. An entry's clock is held, but its data
pin still sees every new value, and the entries' data pins take 1.36 mW
over the eight lanes (Design review, C2). The entry gates' clock pins draw
0.28 mW, and up to 2.3 mW counted with the upper tree that drives them.

From these figures the sustained workload would take about 61 mW (90.1
less 29.5 mW) before the layout's own effects, against the locked goal of
80.0 mW. The routed revision takes 66.759 mW in the sign-off (layout
``grade-c-6``). Broken down by group on the routed designs, the lines take
25.1 mW less, the clock below the lane gates 3.2 mW less, while the read
selects' logic with its wires costs 3.1 mW more, the index 1.0 mW and the
rest 0.9 mW, most of it the deeper upper tree (runs/closure-170c.rst,
Power).
