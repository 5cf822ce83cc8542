route-5: straps moved off the column's edges
============================================

From route-4, the TopMetal1 straps (still 37.8 um apart) were moved to an
offset that keeps each 14 um or more from the macros' upright edges.

Result: the stage stopped at 1 track on 1 gcell edge, (1,569.6 to
1,576.8, 950.4 to 957.6) um. No strap runs there any more; the gcell is the
one that the east end of peak-list pair 1 splits, leaving a free sliver of
1.76 um beside the macro, and read data of pairs 0 and 1 run south through
it to the vote unit.

Stage reached: global routing. The offset went on into route-7.
