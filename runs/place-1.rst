place-1: scan enable and resets strung into buffer chains
=========================================================

The first placement of the full netlist ended at -2.596 ns (TNS -2,061 ns)
at the slow corner with ideal clocks.

The worst paths did not start in the datapath. Placement and the design
repair had buffered ``scan_en`` and the two resets as ordinary high-fanout
nets, and left chains of up to 50 buffers between the port and the far
flops. The chains alone cost about 2 ns. A second cause was one peak-list
read path that missed by 0.52 ns because its read register had been pulled
away from the macro's output pin toward its loads.

Fix for the next run (place-3): the flow removes the buffers that
placement put on ``scan_en`` and the resets and builds their trees itself,
and every peak-list and seabed read register is placed and fixed under
its macro pin, as the macro read budget asks.

=========== =========== ===========
Run         WNS (ns)    TNS (ns)
=========== =========== ===========
place-1     -2.596      -2,061
place-3     +0.381      0
=========== =========== ===========
