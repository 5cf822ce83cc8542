synth-1: first full synthesis, and the choice of K
==================================================

The whole RTL at K = 6 was synthesized at the slow corner with the
functional constraints and every register kept by name.

==================== ==========
Figure               Value
==================== ==========
Cells                52,639
Flops                10,627
Clock gates          48
Standard-cell area   938,877 um2
Slack, ideal clocks  -1.034 ns
==================== ==========

The plan expected about 100,000 cells at K = 6. The architecture accepts K
from 3 to 6, and the cell count falls with K, so the value nearest the plan
is K = 6, which stays. No logic was added to come closer to the planned
size. The limit's ceiling of 200,000 cells is far away.

The worst paths ran from the active settings through the lane threshold
product and into the lane sums. They were left to placement, since the
estimate with wires (synth-2) came out positive.
