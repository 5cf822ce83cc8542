place-2: the layout run without its tool
========================================

A build of the equivalence target rebuilt the layout, and since the make
include did not yet name the place-and-route tool, the scripts ran in plain
OpenROAD. The run took about 25 minutes against 35 seconds, and ended at
-1.486 ns (TNS -198.8 ns). It also overwrote the databases of the run in
progress.

Fix: the make include names the tool, the layout fragment has no default
of its own, and the equivalence target no longer rebuilds the layout
unless asked. The figures of this run were not used.
