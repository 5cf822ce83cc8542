route-7: overflow recorded and gated, routed through
====================================================

The global-routing stage now writes each route's overflow to
global_route_overflow.txt instead of stopping, and the routed-design gate
(make check-route) fails on overflow that signoff/pending does not name.
Scripts as in commit 6a8467e, with the strap offset of route-5.

============================= ==============
Figure                        route-7
============================= ==============
Global-route overflow         1 track, first
                              route and after
                              repair
Detailed routing              16.5 s, 0
                              markers
Setup WNS, slow (flow timer)  +0.308 ns
Hold WNS, fast (flow timer)   +0.084 ns
Cell area                     1,231,245 um2
============================= ==============

The gate, with no pending row for the overflow yet, failed as it should:

::

  FAIL: first global route 1 tracks over the adjusted capacity and no
  pending row global_route_overflow
  FAIL: repaired global route 1 tracks over the adjusted capacity and no
  pending row global_route_overflow
  FAIL routed design
