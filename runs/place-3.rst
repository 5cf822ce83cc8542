place-3: placement with own trees and fixed read registers
==========================================================

With the scan enable and reset trees built by the flow and the read
registers fixed at the macro pins, detailed placement met the slow corner
with ideal clocks.

=============================== ===========
Figure                          Value
=============================== ===========
Setup WNS, slow                 +0.381 ns
Setup TNS, slow                 0
Hold WNS, fast (ideal clocks)   -0.526 ns
Utilization                     64%
Chains                          15 x 686 to 687 on clk, 240 on hclk
Slice registers                 5,438, none moved
=============================== ===========

The worst setup path ran from ``u_settings.active_settings[39]`` into the
vote window's ``bound_low[58]``. The hold misses were at the SRAM data and
address inputs, left to the stage after the clock tree. The global-route
estimate showed about 5,200 overloaded edges, mostly in the gap between
banks 1 and 2 and in the vote area, with the clock net of 1,605 loads not
yet buffered.
