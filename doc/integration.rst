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
``bottom_tracker.spef``                  Parasitics extracted from the routed design with the kit's
                                         nominal rules
``bottom_tracker.sdc``                   Constraints; ``::sdc_mode`` or ``SIGNOFF_MODE`` chooses
                                         ``func`` (default), ``shift`` or ``merged``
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

Each timing model is written in a session that loads only its own
corner, so that the fast model cannot take the slow corner's
clock-to-output delays. The models are of the ``func`` mode. They carry no
driver on the inputs, since the chip's cells drive the ports there, and
the constraints' 20 fF on the outputs. Path exceptions given with
``-through`` or ``-to`` are not carried into the models, so a model can
be stricter than the block on such paths; the block's own exceptions are
in the constraints with their reasons.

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
cells. The sign-off command reports 78.8 mW for the same layout from its
own power run, and that figure is not the one in the hand-off report.
