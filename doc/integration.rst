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
``bottom_tracker.lef``                   Abstract: outline, pins, and every layer that the block
                                         uses blocked over the whole die
``bottom_tracker.v``                     Routed netlist, with the scan chains and the clock trees
``bottom_tracker.spef``                  Parasitics extracted from the routed design with the kit's
                                         nominal rules
``bottom_tracker.sdc``                   Constraints; ``::sdc_mode`` or ``SIGNOFF_MODE`` chooses
                                         ``func`` (default), ``shift`` or ``merged``
``bottom_tracker_slow.lib``              Timing model at the slow corner (1.08 V, 125 C)
``bottom_tracker_fast.lib``              Timing model at the fast corner (1.32 V, -40 C cells,
                                         -55 C SRAMs, the kit's only fast views)
``bottom_tracker_power.txt``             Power of the sustained workload at the typical corner, from
                                         the final netlist with extracted parasitics
``bottom_tracker_slice_placement.csv``   Each lane and vote window register against its slot
======================================== ===========================================================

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

The LEF abstract carries no antenna figures for the pins. Nets of the chip
that end on a block input, or that the block's outputs drive, can then
break the antenna rules in the merged GDS although the chip's router saw
none. Put an antenna diode (``sg13g2_antennanp``) beside each of the
block's inputs and beside each gate that a block output drives, and check
the merged GDS with the kit's antenna deck.
