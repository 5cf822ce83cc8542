Interface specification
=======================

This is what the tracker shows at its ports and registers. The function
behind it is in the Specification. A testbench that drives the ports as
given here and compares the records with the reference model needs nothing
else.

The page describes release 2.1. Release 1.1 adds the obstacle alarm to
release 1.0, release 2.0 is release 1.1 with a 170 MHz core clock, and
release 2.1 adds the ping number in record bits 127:125. The ports are the
same in every release. What releases 1.1 and 2.1 add is marked as such.

Release 2.2, revision B of the 170 MHz grade, is a new layout of release
2.1's function and changes nothing on this page. Its ports, pin shapes and order,
LEF abstract, timing budgets, record format, registers and behaviour at
every port are release 2.1's, and everything said here of release 2.1
holds for it.

Release 2.3, revision C of the 170 MHz grade, changes how each lane keeps
its window and nothing on this page either. Its ports, pin shapes and
order, LEF abstract, timing budgets, protocols, record format and
registers are release 2.2's. Its records equal release 2.2's bit for bit
for every input, and each reset does what it does in release 2.2, with
the same minimum lengths.

Ports
-----

Every output comes straight from a flop. Inputs and outputs are timed
against their own clock, with the budgets of the Specification's limits.

================== ===== ========= ======= ====================================================
Port               Dir   Width     Clock   Function
================== ===== ========= ======= ====================================================
``clk``            in    1                 Core clock, 155 MHz (170 MHz from release 2.0)
``rst_n``          in    1         async   Core reset, active low
``hclk``           in    1                 Fabric clock, 50 MHz
``hresetn``        in    1         hclk    Fabric reset, active low, released on an hclk edge
``bf_tdata``       in    128       clk     Eight samples, lane l in bits 16l+15 to 16l
``bf_tvalid``      in    1         clk     Beat valid
``bf_tlast``       in    1         clk     Last beat of the ping
``bf_tready``      out   1         clk     Beat accepted when valid and ready are high
``rec_tdata``      out   128       clk     Record
``rec_tvalid``     out   1         clk     Record valid
``rec_tlast``      out   1         clk     Record of beam 1,023
``rec_tready``     in    1         clk     Record accepted when valid and ready are high
``ahb_sel``        in    1         hclk    HSEL
``ahb_addr``       in    8         hclk    HADDR, byte address
``ahb_trans``      in    2         hclk    HTRANS
``ahb_write``      in    1         hclk    HWRITE
``ahb_size``       in    3         hclk    HSIZE
``ahb_wdata``      in    32        hclk    HWDATA
``ahb_ready``      in    1         hclk    HREADY, the bus's ready
``ahb_rdata``      out   32        hclk    HRDATA
``ahb_readyout``   out   1         hclk    HREADYOUT
``ahb_resp``       out   1         hclk    HRESP, always OKAY (0)
``irq``            out   1         hclk    Interrupt, high while an enabled status bit is set
``scan_en``        in    1                 Scan shift enable; also opens every clock gate
``scan_mode``      in    1                 Holds the core reset synchronizer released
``scan_in``        in    16                Chain inputs, 0 to 14 on clk, 15 on hclk
``scan_out``       out   16                Chain outputs
================== ===== ========= ======= ====================================================

Streams
-------

Both streams follow AXI4-Stream. ``bf_tready`` is low while the core is in
reset, and from the beat after a ping's last beat until that ping's last
record has been accepted. It is high again from the ``clk`` edge after the
one that accepts that record. ``rec_tvalid`` is low in reset. A record,
once valid, is held until accepted. Backpressure on ``rec_tready`` stalls
the whole vote. Beat framing and the dropping of beats after a ping
without ``bf_tlast`` are given in the Specification, Beam grid and ping.

Record format
~~~~~~~~~~~~~

Entry ``i`` of the record describes entry ``i`` of the beam's peak list
(i = 0 to 5; entries K and up are 0 when K is below 6).

=============== =====================================================
Bits            Field
=============== =====================================================
15i+11 : 15i    range of entry i, 0 for an invalid entry
15i+14 : 15i+12 class of entry i
105 : 90        seabed estimate after the update (12.4)
113 : 106       confidence after the update
123 : 114       beam index ``32 * e + a``
124             first-return flag of the beam's list
127 : 125       ping number modulo 8 (release 2.1, 0 before)
=============== =====================================================

======= ============================================================
Class   Meaning
======= ============================================================
0       no peak (invalid entry)
1       peak, not consistent
2       consistent, neither bottom nor obstacle
3       obstacle: consistent and below the gate
4       bottom: the first consistent peak inside the gate
======= ============================================================

Ping number
~~~~~~~~~~~

In release 2.1 bits 127:125 of each record carry the number of its ping,
modulo 8. Releases 1.0 to 2.0 send 0 there.

* After the core reset (``rst_n`` alone or both resets) the number is 0,
  and the first ping's records carry 0.
* The number advances by one, modulo 8, at the ``clk`` edge at which the
  record of beam 1,023 (with ``rec_tlast``) is accepted. All records of a
  ping carry one number and the next ping's records carry the next. While
  backpressure holds the last record at the port, that record and the
  number stay as they are.
* Only voted pings count. A ping ended by an early ``bf_tlast`` sends no
  record and leaves the number unchanged. A ping whose last beat by count
  lacks ``bf_tlast`` is voted and advances it once.
* CLEAR, APPLY, a framing error and ``hresetn`` alone leave the number
  unchanged.

For example, after both resets ten pings carry 0, 1, 2, 3, 4, 5, 6, 7, 0
and 1.

Since the DMA writes each ping's records over the previous ping's, a
stale record in the host's buffer is one ping old, and its number differs
from the current ping's. To find the current ping's records the host reads
the number in beam 0's record, which its DMA always writes first for a
ping, and then takes only the records that carry that number. The others
still hold the previous ping. The host must not predict the number from
the PING_DONE interrupts that it has counted, because a fabric reset alone
can lose a PING_DONE (Resets), and the count is then one ping behind.

After a core reset the host discards the records in its buffer. The
number restarts at 0, and the records of a ping that the reset cut short
can carry the number of the next ping. For example, if ``rst_n`` cuts
short the first ping after a reset, its records carry 0, and so do those
of the ping after it.

Software written for release 2.0 that ignores bits 127:125 sees no change.
Software that checks them for 0 must be changed.

Host bus
--------

The slave follows AHB-Lite. A transfer is taken in its address phase when
``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high. Every access is
treated as a 32-bit word access at ``ahb_addr[7:2]``, whatever
``ahb_size`` says. Transfers complete with no wait state, except a read
whose address phase meets the data phase of a write to this slave: that
read gets one wait state, so that it returns the value after the write,
whatever the two addresses. ``ahb_resp`` is always OKAY. Addresses that
are not in the table read as 0 and ignore writes.

Registers
~~~~~~~~~

========= ============= ====== ========== ===============================================
Offset    Name          Access Reset      Fields
========= ============= ====== ========== ===============================================
0x00      CONTROL       W      0          bit 0 APPLY, bit 1 CLEAR; reads as 0
0x04      STATUS        R      0          bit 0 BUSY: a settings handshake is in flight
0x08      IRQ_STATUS    R/W1C  0          bit 0 PING_DONE, bit 1 FRAMING_ERROR,
                                          bit 2 APPLY_IGNORED, bit 3 LENGTH_REFUSED,
                                          bit 4 OBSTACLE_ALARM (release 1.1)
0x0C      IRQ_ENABLE    RW     0          bits 4:0, one for each IRQ_STATUS bit
0x10      BEAM_LENGTH   RW     256        bits 12:0 N, 64 to 4,096
0x14      DETECTION     RW     0x00100030 bits 7:0 factor (unsigned 4.4),
                                          bits 31:16 hysteresis
0x18      VOTE          RW     0x00030804 bits 7:0 base, bits 15:8 slope,
                                          bits 21:16 vote minimum
0x1C      SEABED        RW     0x10202040 bits 11:0 gate half-width, bits 14:12 k,
                                          bits 23:16 rise, bits 31:24 decay
0x20      ALARM         RW     0x00070000 bits 11:0 alarm range R, bits 18:16 class
                                          select (release 1.1)
========= ============= ====== ========== ===============================================

Bits that the table does not name read as 0.

* CONTROL. A write with APPLY set loads the settings copy from BEAM_LENGTH,
  DETECTION, VOTE, SEABED and ALARM, together with the CLEAR bit of the same
  write, and starts the handshake. A write with CLEAR set and APPLY clear
  does nothing.
* APPLY while BUSY is ignored: the copy is unchanged, and APPLY_IGNORED is
  set.
* BEAM_LENGTH. Only bits 12:0 of a write are read. A value below 64 or
  above 4,096 there is refused: the register keeps its value, and
  LENGTH_REFUSED is set.
* IRQ_STATUS. Writing 1 clears a bit. When a clear and a new event meet in
  one cycle, the event wins and the bit stays set.
* ``irq`` is a flop that is high in the cycle after any bit of
  ``IRQ_STATUS & IRQ_ENABLE`` is set.
* The setting registers may be written at any time. A write during a
  handshake does not change the copy in flight.

Settings handshake
~~~~~~~~~~~~~~~~~~

The copy has no reset and never changes while the request is high. The
core captures it on the synchronized request, into its pending set, and
raises the acknowledge. BUSY is high from the APPLY until the fabric sees
the acknowledge fall. At the first beat of each ping the core copies the
pending set into its active set, and if a clear was carried since the last
ping, it starts the clear sweep then. Two sets that both arrive before a
ping's first beat leave the later one, and a clear carried by either still
acts. Each synchronizer passes a change at the second or third edge of
its clock, so at the rated clocks BUSY falls at most 9 ``hclk`` cycles
after the APPLY's data phase.

Events
~~~~~~

PING_DONE is raised when a ping's last record is accepted. FRAMING_ERROR
is raised at an early ``bf_tlast``, and at the last beat of a ping by
count when it lacks ``bf_tlast``. OBSTACLE_ALARM is raised when a record
with an alarming entry is accepted (see Obstacle alarm). An event that
occurs while its handshake is busy is held and sent once the handshake is
idle, so two events of a kind that meet are reported as one. At the rated
clocks an event sets its IRQ_STATUS bit at most 5 ``hclk`` cycles after
the ``clk`` edge that accepts its record or beat, or at most 15 when it
waits for a busy handshake. From release 1.1, PING_DONE also waits until
the fabric has taken every alarm of its ping, and is set at most 20
``hclk`` cycles after the ``clk`` edge that accepts the last record.

Obstacle alarm
~~~~~~~~~~~~~~

In release 1.1 the host can ask for an interrupt as soon as a record shows
a return nearer than a range ``R`` of its choice, instead of finding the
obstacle after the ping's last record. Release 1.0 has no alarm: offset
0x20 reads as 0 and ignores writes, and IRQ_STATUS and IRQ_ENABLE have bits
3:0 only. ``R`` is 0 at reset and ``R = 0`` turns the alarm off, so
software written for release 1.0 sees no change.

The ALARM register holds the range and the class select:

========= =====================================================
Bits      Field
========= =====================================================
11:0      ``R``, the alarm range in range samples
16        class 2 (consistent) selected
17        class 3 (obstacle) selected
18        class 4 (bottom) selected
========= =====================================================

An entry of a record is alarming when its class is selected and its range
is below ``R``. Classes 0 and 1 have no select bit and never alarm. The
bottom can be selected because a forward beam that meets a wall head-on
may take it for the bottom. After a clear the gate is open, so a wall at
range 200 is class 4, and the estimate then follows it as it closes. For
example ALARM = 0x0006012C alarms on obstacles and bottoms nearer than 300
samples.

``R`` and the class select are part of the settings set. They are loaded
into the copy by APPLY and used by the core from the next ping's first
beat, like the other settings.

The OBSTACLE_ALARM event occurs when a record that holds at least one
alarming entry is accepted at the record port (``rec_tvalid`` and
``rec_tready`` high). It sets IRQ_STATUS bit 4 like the other events. A
set bit says that at least one record accepted since the bit was last
cleared holds an alarming entry. At that time the ping's later records
have not been sent yet, and the host's buffer still holds the previous
ping's records at those beam indices. Up to release 2.0 a record carries
no ping number, and the host must look only at the records that its DMA
has written for the current ping, or wait for PING_DONE. In release 2.1
the host tells the current ping's records by their number (Ping number).

A host that wants the alarm sets ``R`` and the classes, enables bit 4 in
IRQ_ENABLE and writes APPLY. On the interrupt it reads IRQ_STATUS, clears
bit 4, and scans the current ping's records that its DMA has written so
far for selected entries below ``R``. With release 2.1 those are the
records that carry beam 0's ping number.

To keep the order against PING_DONE (see Meeting requests), PING_DONE is
not sent while an alarm is still on its way to the fabric side. When the
last records of a ping alarm, PING_DONE can therefore be set later than in
release 1.0. With ``R = 0`` its timing is unchanged.

Meeting requests
----------------

Where two requests can meet on one resource, the outcome is fixed as
follows. The four alarm rows are of release 1.1, and the last two rows of
release 2.1.

=========================================== ===============================================
Case                                        Outcome
=========================================== ===============================================
Peak-list writes against vote reads         Never meet: the vote starts after the last
                                            group's writes, and ``bf_tready`` stays low
                                            until the vote ends
Lanes l and l + 4 writing one bank          Consecutive cycles, l first
Seabed read against seabed write            Never in one bank: the write of beam b is at
                                            the read of beam b + 5
Clear sweep against the vote                The sweep runs during detection; the vote
                                            waits for it
Host clear requested during a vote          Waits for the next ping's first beat
APPLY against a handshake in flight         APPLY ignored, APPLY_IGNORED set
Settings arriving during a ping             Used from the next ping's first beat
Two sets before one ping's first beat       The later set is used, and a clear carried by
                                            either acts at that beat
IRQ_STATUS clear against an event           Event wins
Read after a write to this slave            One wait state; the read sees the write
Event against a reset of either side        Can be lost, never created or repeated
Alarm against PING_DONE                     Every alarm of a ping that a reset did not
                                            lose is set in IRQ_STATUS no later than that
                                            ping's PING_DONE, whatever the synchronizers
                                            resolve
Alarm against the W1C clear of bit 4        The alarm wins and the bit stays set
Alarm against a reset of either side        The alarm in flight can be lost, never
                                            created or repeated
Two alarms meeting in the handshake         Reported once
Ping number against a stalled last record   Advances at the edge that accepts the record,
                                            not before
Ping number against a reset of either side  ``rst_n`` returns it to 0, and a cut-short
                                            ping's records can carry the next ping's
                                            number. ``hresetn`` leaves it unchanged
=========================================== ===============================================

Resets
------

Each reset must be held low for at least 100 ns (five ``hclk`` cycles),
with both clocks running. That covers the two synchronizer stages on each
side and the three-cycle turn of each handshake, so that every request and
acknowledge across the boundary is low, or settled, when the reset ends.

``rst_n`` alone:

* Clears the core: counters, lanes' control, the vote, the output stage
  and the pending and active settings (to the reset values of the
  registers). ``bf_tready`` and ``rec_tvalid`` are low until the reset
  synchronizer releases the core at the second rising edge of ``clk``
  after ``rst_n`` rises. ``bf_tready`` rises at the third.
* Starts the 256-cycle clear sweep of the seabed memory.
* In release 1.1 the core's ``R`` is then 0, so the alarm is off until the
  next APPLY reaches the core, although ALARM still reads the host's value.
* In release 2.1 the ping number returns to 0 (Ping number).
* An event in flight to the fabric can be lost. A settings handshake in
  flight completes after the reset. Its set becomes the pending set if the
  core had not yet captured it. Otherwise the reset values replace it, and
  the host must APPLY again. BUSY does not tell the two apart.
* The fabric side, its registers and ``irq`` are untouched.

``hresetn`` alone:

* Clears the registers to their reset values, IRQ_STATUS and ``irq``
  included. The settings copy keeps its value.
* An event request that is high in the first ``hclk`` cycle after the
  release is acknowledged without setting a status bit, so an event that
  was reported before the reset is never reported twice. An event can be
  lost this way, never created.
* A settings handshake in flight may or may not deliver the copy to the
  core. BUSY stays high after the release until the core's acknowledge has
  fallen. The core, its settings and the streams are untouched, and in
  release 2.1 so is the ping number.
* A transfer in the first cycle after the release is served.

Both together return the whole block to its reset state.
