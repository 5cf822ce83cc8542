route-9: route-8 with the column on the gcell grid (rejected)
=============================================================

The column shift of route-6 was tried again on top of route-8's wider
strap spacing, to see whether the freed tracks let it clear the last
track.

============================= ============ ============
Figure                        route-8      route-9
============================= ============ ============
Global-route overflow, first  1 track      3 tracks
Global-route overflow, after  1 track      9 tracks
repair
Setup WNS, slow (flow timer)  +0.356 ns    +0.204 ns
Hold WNS, fast (flow timer)   +0.069 ns    +0.048 ns
============================= ============ ============

Worse on every figure; the change was not kept. The remaining track is
listed in signoff/pending as ``global_route_overflow``.
