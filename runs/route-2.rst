route-2: first routed design at full size
=========================================

The flow ran from the placed design through the clock tree, global and
detailed routing, fill and the GDS merge (commit 6c5282b). The flow's own
timer, with parasitics extracted by OpenROAD from the routed design, gave:

=========================== ============
Figure                      Value
=========================== ============
Setup WNS, slow             +0.216 ns
Setup TNS, slow             0
Hold WNS, fast              +0.080 ns
Router DRC markers          0
Utilization                 67%
Global-route overflow       5,654 (Metal2 2,400, Metal3 1,810)
=========================== ============

Global routing did not end free of overflow. The tightest area is at
(1,613, 1,267) um, north of the vote unit next to the seabed pair, where
2.3% of the die is above 100% of what detailed routing can fill. Detailed
routing still finished with no marker, so the overflow was not fixed
before this run, and it stays listed as open.

An earlier run of the same stages (route-1, scripts not yet landed) was
the one that the first whole sign-off run read. Sign-off then reported:

::

  FAIL  slack   setup/func/slow_1p08V_125C: -0.11309 ns, u_window.bound_low[25]
                to u_counter.match[3][16]; 2 of 21868 endpoints miss
  FAIL  electrical port_buffers: 180 ports meet logic with no buffer or pad between
  FAIL  drc     rule/NW.b1: 1304 markers
  ERROR equiv, rtl, structure, crossings, power, gatesim: the netlist named a
        reset tree buffer and its net alike (reset_0_tree_0_0), which Yosys refuses
  PASS  lvs, routing, antenna, grid, macros, placement, clocks, constrained

The tree scripts now name each buffer's net apart from the buffer. Port
buffers, the NW.b1 markers and the overflow are the next work.

Sign-off on route-2
-------------------

A partial sign-off run on this layout (``--only size, equiv, rtl,
structure, crossings, parasitics, slack, electrical, sdc, clocks, power,
ir``) gave:

::

  PASS  equiv, crossings, parasitics, electrical, clocks, sdc, power, ir
  PASS  slack   setup +0.047 ns (func, slow), hold +0.098 ns (fast)
  FAIL  structure  rec_tdata[127:125] constant, ahb_addr[1:0], ahb_size,
                   ahb_trans[0] unread (now listed with their reasons)
  FAIL  rtl     sync/hresetn: the design description called hresetn
                synchronous (now corrected)
  figures: power_mw=79.23 ir_drop_pct=0.163 clock_skew_ns=0.281

The drop was fed where assumed chip TopMetal2 straps at a 100 um pitch
cross the block's TopMetal1 straps (``signoff/power_sources.toml``).
A separate run of gatesim on the same layout passed: every testbench run
on the synthesized and the final netlist, from three random starts and
from all ones. DRC and LVS were not rerun on this layout.
