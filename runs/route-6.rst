route-6: column's east edge on the gcell grid (rejected)
========================================================

From route-5, the peak-list column was moved 1.92 um east so that its
east edge lies on a gcell boundary, with no sliver beside the macros.

Result: the stage stopped at 2 tracks on 2 gcell edges, now in whole
gcells at y = 1,281.6 to 1,288.8 um, one just east of the column and one
beside seabed macro 1 (x = 1,684.8 um): the corridor between the column
and the seabed pair is full there, and moving the column only moved the
last track. The change was taken back.

Stage reached: global routing.
