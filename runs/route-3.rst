route-3: row halo against NW.b1
===============================

The first whole sign-off run (on route-1) failed DRC with 1,304 markers of
NW.b1 (PWell between NWells of different nets under 1.8 um), all along the
edges without pins of six macros: the tops of the upper peak-list macros
of pairs 0 and 1, the bottoms of the lower ones of pairs 2 and 3, and the
facing edges of seabed macros 1 and 2:

::

  FAIL  drc     rule/NW.b1: 1304 markers
  (1447.81,1532.5;1447.621,1534.29;1449.149,1534.29;1448.96,1532.5) ...

Diagnosis
---------

A GDS probe (NWell of the macro instances against the NWell of every
other cell, KLayout's separation check at 1.8 um) on the route-2 GDS
found the bit-cell NWell strips of the SRAMs running up to the macro's
outline, e.g. at y = 1,532.50 um, and the NWell of the flipped row above,
whose edge is 2.18 um above the macro, starting at y = 1,534.29 um: 1.79
um apart. A flipped row's NWell reaches 0.39 um past the row. The other
six macros' non-pin edges have either no row next to them or a row whose
NWell is on its far side, which is why only six showed markers.

Fix and result
--------------

The row halo above and below the macros went from 1.0 to 2.2 um
(1.8 + 0.39), which takes out the rows 2.18 um from those edges (commit
e6e8aee; this run ran on the script before it landed).

============================= ============ ============
Figure                        route-2      route-3
============================= ============ ============
Macro-to-row NWell gaps       found, 1.79  none under
(GDS probe)                   um           1.8 um
Setup WNS, slow (flow timer)  +0.216 ns    +0.219 ns
Hold WNS, fast (flow timer)   +0.080 ns    +0.055 ns
Global-route overflow         5,654        4,518 (5,220
(first route)                              after repair)
Router DRC markers            0            0
============================= ============ ============

The probe is a diagnosis, not a DRC: the rule itself is judged by the
sign-off run on route-8.
