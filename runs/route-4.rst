route-4: routing capacity close to the tracks
=============================================

Global routing is to end without overflow. route-2 and route-3
ended 4,518 to 6,301 tracks over the adjusted capacity (none over the
physical tracks), with 65% of Metal2, 50% of Metal3 and 15% above held
back; detailed routing then took 41 s, so that reserve bought no run time.

Trials at global route
----------------------

Global routing alone, on route-3's clock-tree database, without the
constraints read (so without clock nets set apart):

=============================== ==================
Held back (Metal2/Metal3/above) Overflow (tracks)
=============================== ==================
0.4 / 0.3 / 0.1                 77
0.2 / 0.15 / 0                  1
0.1 / 0.1 / 0                   0
=============================== ==================

Even near the physical tracks some overflow remained at the 0.2 figures,
at the west mouths of the channels of pairs 2 and 3 and beside the column's
east end: all traffic between the lanes and the vote unit passes there.

Run
---

The routing stages took 0.1 / 0.1 / 0; the placer kept its figures. The
stage then stopped on any overflow (the first form of the gate). It
stopped at 2 tracks on 2 gcell edges, both at x = 1,569.6 to 1,576.8 um
(y = 828 and 950 um): gcells that the column's east end shares with the
VDD strap at x = 1,572.4 um, whose via stacks at every row take the
vertical tracks under it.

::

  global routing left 2 gcell edges over the adjusted capacity, see
  build/l_b/congestion.rpt

Stage reached: global routing. This run was also the gate's failing input.
