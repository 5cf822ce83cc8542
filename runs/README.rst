Runs
====

One line for each run of the flow that decided something. Slack is at the
slow corner for setup and at the fast corner for hold, from the flow's own
timer: estimated wires up to global routing, extracted parasitics after
detailed routing. Area is the standard-cell area with the macros' 943,398
um2 left out. A record of each run is beside this file.

============ ============ ================== ======== ========= ========= ========== ===== ===========
Run          Commit       Stage reached      WNS (ns) TNS (ns)  Hold (ns) Overflow   DRC   Cell area
                                                                                            (um2)
============ ============ ================== ======== ========= ========= ========== ===== ===========
synth-1      uncommitted  synthesis          -1.034   n/a       n/a       n/a        n/a   938,877
synth-2      9d536d5      synthesis          +0.053   0         n/a       n/a        n/a   934,876
place-1      uncommitted  detailed placement -2.596   -2,061    n/a       n/a        n/a   1,163,310
place-2      uncommitted  detailed placement -1.486   -198.8    n/a       n/a        n/a   not kept
place-3      16a4cbd      detailed placement +0.381   0         -0.526    n/a        n/a   not kept
route-1      uncommitted  detailed routing   +0.026   0         +0.004    n/r        0     1,217,034
route-2      6c5282b      detailed routing   +0.216   0         +0.080    5,654      0     1,262,329
route-3      uncommitted  detailed routing   +0.219   0         +0.055    4,518      0     1,242,253
route-4      uncommitted  global routing     n/a      n/a       n/a       2          n/a   n/a
route-5      uncommitted  global routing     n/a      n/a       n/a       1          n/a   n/a
route-6      uncommitted  global routing     n/a      n/a       n/a       2          n/a   n/a
route-7      uncommitted  detailed routing   +0.308   0         +0.084    1          0     1,231,245
route-8      a5fb639      detailed routing   +0.356   0         +0.069    1          0     1,237,445
route-9      uncommitted  detailed routing   +0.204   0         +0.048    3          0     1,263,744
eco-1        de31de9      ECO, routed        +0.429   0         +0.072    19         0     1,245,698
trial-place  af1067a      detailed placement -0.122   n/r       n/a       n/a        n/a   n/r
trial-grt    af1067a      global routing     -0.145   n/r       +0.068    n/r        n/a   n/r
settings-grt fb43395      global routing     +0.095   n/r       +0.060    9          n/a   n/r
grade-1      0b295a5      detailed routing   +0.185   0         +0.055    47         0     n/r
grade-2      uncommitted  detailed routing   +0.225   0         +0.051    37         0     not kept
grade-3      uncommitted  detailed routing   +0.201   0         +0.055    64         0     1,347,065
grade-4      8c71579      detailed routing   +0.068   0         +0.050    39         0     1,330,454
eco-2-win    9916886      ECO, routed        +0.068   0         +0.050    0          0     1,330,454
eco-2        ae4bfde      ECO, routed        +0.068   0         +0.050    0          0     1,330,454
============ ============ ================== ======== ========= ========= ========== ===== ===========

Overflow is that of the first global route, in tracks over the adjusted
capacity; route-4 to route-6 stopped there, since the stage then stopped on
any overflow. Setup and hold of place-1 to place-3 are with ideal clocks. ``n/a`` marks a
figure that the stage does not give, ``not kept`` one whose log was
overwritten before it was read, and ``n/r`` one that was not recorded. Runs marked ``uncommitted`` ran on the RTL
and scripts before they landed in 9d536d5 and 16a4cbd (synth-1, place-1,
place-2, route-1), or on flow scripts that landed later or were taken back
(route-3 to route-7 and route-9; see each record).

``signoff.csv`` holds the main figures of the whole sign-off run that the
sign-off command compares against (its ``record`` check), and
``closure.rst`` the worst slack of each path class in that run, sorted by
``closure_classes.py`` from the run's endpoint table.
``release-1.0.rst`` records the two runs of release 1.0.

``eco-1`` is ECO 1's stage (``make alarm``) on route-8's routed database:
its slack and hold are the stage's own timer on extracted nominal
parasitics, its overflow that of its incremental global route (11 tracks
after its repair), and its cell area the sign-off's. ``eco-1.rst`` records
it, and ``release-1.1.rst`` the two runs of release 1.1.

The runs from ``trial-place`` on are the 170 MHz grade's, at 5.88 ns,
with eight layout threads. ``trial-place`` and ``trial-grt`` laid out
release 1.1's RTL with the release's settings, and ``settings-grt`` the
same netlist with the grade's settings (runs/trial-170.rst, which gives
each class). ``grade-1`` to ``grade-4`` are the grade's RTL with the
grade's settings, and differ only in the spare groups: ``grade-1`` has the
200 um grid alone (the farthest cell 193.8 um from a group, in a run of
that grid at four threads), ``grade-2`` adds a group wherever a 20 um grid
point is more than 130 um from all groups (126 groups, the farthest cell
166.0 um, in
the port cells of the north-east corner), ``grade-3`` the same at 110 um
(173 groups, 168.3 um, and more overflow), and ``grade-4`` the 130 um fill
with a group beside each pin farther than 130 um too (130 groups, 140.0
um). ``grade-4`` is the grade's layout; runs/closure-170.rst gives its
sign-off by class and runs/release-2.0.rst its release runs. Their
overflow is after the first global route; after the repair it was 66,
35, 73 and 48 tracks. ``grade-1``'s figures are those of CI's run of
0b295a5, and its cell area was not recorded; ``grade-2``'s folder was
overwritten by ``grade-4``. Cell areas of the grade's runs are the
router's design area less the macros.

``eco-2-win`` and ``eco-2`` are ECO 2's stage (``make ping-number``) on
``grade-4``'s routed database. Their slack and hold are the stage's own
timer on the flow's extraction, their overflow that of the incremental
global route, their DRC count that of the scratch route's check, and their
cell area ``grade-4``'s, since no cell changes. ``eco-2-win`` kept its new
wires 0.5 um from the vote window's 147 nets near their limits alone, and
the comparator class lost 6.6 ps with the kit's edition there.
``eco-2`` keeps them clear of all 5,630 nets near their limits, and
``eco-2.rst`` records it. Trials of the scratch route on the same
connections that stopped before a database, none committed: a check of
2.0 um after the route alone (a new wire 0.21 um from
``u_window.bound_low[92]``), two trials that ended with 329,209 and 13
router violations, the whole vote window listed with no
obstructions before the first route (a new wire 0.22 um from
``u_window.window[1019]`` after three routes), and the list of all nets
near their limits before wire inside a reached cell was left out (0.41 um
from ``net31966``, near a pin). In every run the first attempt set aside
``spare_10_5``, whose multiplexer output the held wires shut in.


``grade-b-16`` is revision B's layout (``make grade-b`` of 9db3e9a, the
same database in 9d5f4f0): the flow's stages in ``build/grade_b/route``
and the closure stage in ``build/grade_b/layout``. Global routing ends
1 track over, first and after repair; the closure's final timing on the
flow's extraction reads +0.117 ns of setup and +0.112 ns of hold.
runs/closure-170b.rst gives its sign-off by class, runs/release-2.2.rst
its release runs, and runs/grade-b-16.def.sha256 its routed DEF's
checksum. The trial layouts before it (the incoming column left free,
held in a placement region, channels of 17 and 21 rows, the column moved
west) were judged at global route and by the kit-edition classes, and
their folders were overwritten; the Specification, Revision B, and the
pending row of the revision's overflow give their figures.

Revision C's layouts are ``make grade-c`` runs, the flow's stages in
``build/grade_c/route`` and the closure stage in ``build/grade_c/layout``.
Slack and hold are the closure's final figures on the flow's extraction,
or the flow's own after detailed routing where a trial stopped there, and
the overflow is that of the first global route and after repair.
Each run overwrote the one before, so only ``grade-c-6`` is kept.

============ ============ ================== ======== ========= ========== ===========================================
Run          Commit       Stage reached      WNS (ns) Hold (ns) Overflow   What it tried
============ ============ ================== ======== ========= ========== ===========================================
grade-c-1    8548cfe      closure            +0.153   +0.115    1 / 1      first netlist; seabed macros 0.58 to 0.60 ns
                                                                           early routed
grade-c-2    a149cd6      closure            +0.119   +0.114    1 / 1      seabed macros aim at 0.42 ns
trial-a1     uncommitted  detailed routing   +0.007   +0.060    3 / 3      strips free of cells at the west mouths
trial-a2     uncommitted  detailed routing   +0.145   +0.068    4 / 3      column 1.44 um east, on the gcell grid
trial-a3     uncommitted  closure            +0.054   +0.088    0 / 0      channel 2 one row wider on each side
grade-c-3    c49a7ef      closure            -0.359   +0.098    73 / 90    index on clk; tolerance registers west
grade-c-4    81d672d      closure            +0.079   +0.116    0 / 0      index on the lane clock, bit 0 inverted
trial-e1     uncommitted  detailed routing   -0.010   +0.088    0 / 0      the router's high effort (route stage)
trial-t1     uncommitted  closure            +0.129   +0.104    0 / 0      peak macros aim at 0.47 ns (0.565 routed)
grade-c-5    6ea72a0      closure            +0.127   +0.117    0 / 0      the closure's early-clock correction
grade-c-6    cf5557e      closure            +0.164   +0.113    0 / 0      packed lines; signed off
============ ============ ================== ======== ========= ========== ===========================================

``grade-c-6`` has a cell area of 1,389,947 um2, no router DRC marker, and
its routed DEF's checksum is runs/grade-c-6.def.sha256.
runs/closure-170c.rst gives its sign-off by class, its early macro clock,
clock arrival and power, and runs/release-2.3.rst its release runs.
