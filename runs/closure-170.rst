Timing closure of the 170 MHz grade
===================================

This record takes the worst endpoint of each path class from the whole
sign-off run of ``bottom_tracker_170`` on the grade's layout (run
``grade-4``, commit 8c71579 for the layout; the run itself on commit
77da219 with the hand-off scripts of 0916da1, recorded in
runs/signoff.csv), as runs/closure.rst does for release 1.0:
``runs/closure_classes.py`` sorts the lines of the run's endpoint tables
(``OUT/timing/MODE/CORNER/sta.tsv``) into classes and prints the worst of
each, and the lines quoted here are that table's. Two classes are new
against runs/closure.rst: setup into the macros' control pins and into
their address and data pins, and hold of the macro reads at fast, since
the early macro clock acts on them. Release 1.1's figures are those of its
sign-off at 6.45 ns (runs/eco-1.rst); "n/r" marks a class that its record
did not give.

Setup at slow, ``func``
-----------------------

One cycle is now 5.88 ns less 0.19 ns of uncertainty, and the port budgets
stay in ns (Specification, Release 2.0, Path budgets at 5.88 ns). The kit
column is the hand-off timer with the kit's Liberty edition on the
hand-off's slow parasitics, which equal the sign-off's (``make
grade-kit-classes``).

=========================================== ========= ========= ========= ===============================================
Class                                       1.1 at    2.0 at    2.0, kit  What fixed it
                                            6.45 ns   5.88 ns   edition
=========================================== ========= ========= ========= ===============================================
Macro read into the read registers          +0.434    +0.210    +0.180    early macro clock (below)
Lane window, sums and threshold             +0.619    +0.464    +0.276    threshold product over two stages
Lane compare, run rule and log amplitude    +1.098    +0.979    +0.787    none needed
Peak insertion                              +0.972    +0.700    +0.520    none needed
Vote window and tolerance bounds            +0.581    +0.163    +0.001    incoming column, bounds over two stages
Vote comparators and counts                 +0.341    +0.289    +0.137    bounds registered once per comparator half
Bottom picker and seabed update             +0.492    +0.112    +0.082    early macro clock of the seabed store
Record output and skid buffer               +0.419    +0.931    +0.787    alarm flag computed in the picker
Host registers                              +16.995   +16.725   +16.687   none needed
Macro control pins                          n/r       +0.996    +0.887    issue and stall copies in each channel
Macro address and data pins                 n/r       +1.110    +1.024    none needed (early clock takes from it)
Clock gate enables                          +0.761    +1.150    +1.082    issue and stall copies; gates not early
Input ports ``bf_*``                        +1.042    +0.191    +0.130    first cell beside each pin
Input port ``rec_tready``                   +0.354    +0.334    +0.210    skid control and ``popped`` only (G1)
Input ports ``ahb_*``, ``hresetn``          +5.675    +6.865    +6.775    none needed
Output port ``bf_tready``                   +1.793    +1.696    +1.472    none needed
Output ports ``rec_*``                      +1.462    +1.064    +0.831    none needed
Output ports ``ahb_*``, ``irq``             +9.703    +9.869    +9.730    none needed
Crossing bounds                             +3.794    +3.076    +3.072    none needed
Scan ports in ``func``                      +3.072    +2.206    +2.134    none needed
Reset recovery                              +0.563    +0.706    +0.627    core reset tree built for the grade
=========================================== ========= ========= ========= ===============================================

::

    slack  max  setup         0  0.210274   g_bank[3].u_bank.read_data[107]$_DFF_P_/D                     g_bank[3].u_bank.g_half[1].u_sram.u_macro/A_DOUT[43]
    slack  max  setup         0  0.463583   g_lane[5].u_lane.threshold[19]$_DFF_P_/D                      g_lane[5].u_lane.threshold_high_part[0]$_DFF_P_/Q
    slack  max  setup         0  0.978974   g_lane[3].u_lane.best_sample[1]$_DFFE_PP_/D                   u_settings.active_settings[55]$_DFF_PP0_/Q
    slack  max  setup         0  0.699600   g_lane[2].u_lane.entry_amplitude[1][0]$_DFFE_PP_/D            g_lane[2].u_lane.entry_amplitude[2][1]$_DFFE_PP_/Q
    slack  max  setup         0  0.163233   u_window.incoming[1][23]$_DFF_P_/D                            u_sequencer.read_rotation[1][1]$_DFF_P_/Q
    slack  max  setup         0  0.289500   u_counter.match[4][5]$_DFF_P_/D                               u_window.bound_high[94]$_DFF_P_/Q
    slack  max  setup         0  0.111514   u_seabed.bank_word[2][17]$_DFF_P_/D                           u_seabed.g_bank[2].u_sram.u_macro/A_DOUT[17]
    slack  max  setup         0  0.931330   u_output.output_data[8]$_DFFE_PP_/D                           u_output.skid_count[1]$_DFFE_PP0P_/Q
    slack  max  setup         0  16.725089  u_host.settings_copy[29]$_DFF_P_/D                            u_host.gate[10]$_DFF_PN0_/Q
    slack  max  setup         0  0.996331   u_seabed.g_bank[2].u_sram.u_macro/A_WEN                       u_writer.lists_done$_DFF_PP0_/Q
    slack  max  setup         0  1.110334   g_bank[1].u_bank.g_half[1].u_sram.u_macro/A_DIN[38]           u_writer.upper_half$_DFF_PP0_/Q
    slack  max  setup         0  1.149568   u_sequencer.u_gate.u_cell/GATE                                u_seabed.sweep_busy$_DFFE_PP1P_/Q
    slack  max  setup         0  0.191320   u_input.framing_error$_DFF_PP0_/D                             bf_tvalid
    slack  max  setup         0  0.333944   u_output.skid[0][107]$_DFFE_PP_/D                             rec_tready
    slack  max  setup         0  6.865053   u_host.ahb_rdata[19]$_DFF_PN0_/D                              ahb_addr[6]
    slack  max  output setup  1  1.695691   bf_tready                                                     u_input.bf_tready$_DFF_PP0_/Q
    slack  max  output setup  1  1.064016   rec_tdata[109]                                                u_output.output_data[109]$_DFFE_PP_/Q
    slack  max  output setup  1  9.868936   ahb_rdata[1]                                                  u_host.ahb_rdata[1]$_DFF_PN0_/Q
    slack  max  setup         0  3.076431   u_settings.pending_settings[30]$_DFF_PP0_/D                   u_host.settings_copy[30]$_DFF_P_/Q
    slack  max  setup         0  2.205664   spare_140_0_flop/SCD                                          scan_in[14]
    slack  max  recovery      0  0.706335   u_settings.pending_settings[22]$_DFF_PP0_/RESET_B             u_core_reset.stage2$_DFF_PN0_/Q

The design's worst setup path is the seabed read of bank 2 (+0.112 ns),
whose macro got the smallest early amount (0.126 ns, below). With the
kit's edition the vote window is the worst class, at +0.001 ns: the
incoming column's rotation select from ``u_sequencer.read_rotation``, the
same nets that crowd the west mouths of the bank channels in global
routing. It meets the target of at least 0 with no margin.

``rec_tready`` (G1) now reaches the output stage's control and one flop:
its worst path, into ``u_output.skid[0][107]``, has +0.334 ns of its 3.09
ns inside the block with the sign-off's edition and +0.210 ns with the
kit's.

Hold at fast, ``func``
----------------------

=========================================== ========= ========= =========
Class                                       1.1       2.0       2.0, kit
                                                                edition
=========================================== ========= ========= =========
Into the macros                             +0.238    +0.184    +0.170
Macro reads into the read registers         n/r       +1.602    +1.584
Scan paths                                  +0.103    +0.119    +0.085
Input ports (worst of all)                  +0.085    +0.086    +0.045
Output ports                                +0.218    +0.186    +0.147
=========================================== ========= ========= =========

::

    slack  min  hold          0  0.183690   g_bank[2].u_bank.g_half[0].u_sram.u_macro/A_MEN               g_bank[2].u_bank.stall$_DFF_PP0_/Q
    slack  min  hold          0  1.601841   g_bank[0].u_bank.read_data[83]$_DFF_P_/D                      g_bank[0].u_bank.g_half[1].u_sram.u_macro/A_DOUT[19]
    slack  min  hold          0  0.118753   u_host.ahb_rdata[11]$_DFF_PN0_/SCD                            u_host.gate[6]$_DFF_PN1_/Q
    slack  min  hold          0  0.085973   u_host.decay[6]$_DFF_PN0_/D                                   ahb_wdata[30]
    slack  min  output hold   1  0.185661   ahb_rdata[27]                                                 u_host.ahb_rdata[27]$_DFF_PN0_/Q
    slack  min  hold          0  0.085973   u_host.decay[6]$_DFF_PN0_/D                                   ahb_wdata[30]

Hold at slow is +0.315 ns or more, and ``shift`` has +3.077 ns of setup at
slow and +0.086 ns of hold at fast. The kit column of this table comes
from the layout's class session (``flow/path_classes.tcl`` with the
project's constraints), which gives +0.045 ns at the worst input port,
while the hand-off check's session with the same edition and constraints
gives +0.0616 ns for ``func`` at fast (``make grade-kit-timing``). The two
sessions differ in how they read the constraints and parasitics, and the
17 ps between them were not traced; both are positive.

Early macro clock
-----------------

Each macro's clock pin hangs on a buffer of its own below its pair's
clock gate, driven from the tree level whose arrival is closest to 0.40 ns
before the mean of the gate's registers (Specification, Release 2.0, Early
macro clock). E is the achieved amount from the layout's record
(``macro_clock.txt``), and the slacks are each macro's worst of the
sign-off run (``runs/closure_classes.py --macros``): setup of its reads,
of its control pins and of its address and data pins at slow, and hold
into its pins and of its reads at fast, in ns.

=============================================== ====== ======== ========= ========= ========= =========
Macro                                           E (ns) Read     Control   Address,  Hold      Read
                                                       setup    setup     data      into      hold
=============================================== ====== ======== ========= ========= ========= =========
``g_bank[0].u_bank.g_half[0].u_sram.u_macro``   0.361  +0.302   +2.395    +2.028    +0.218    +1.611
``g_bank[0].u_bank.g_half[1].u_sram.u_macro``   0.396  +0.301   +2.398    +2.007    +0.263    +1.602
``g_bank[1].u_bank.g_half[0].u_sram.u_macro``   0.323  +0.245   +2.212    +1.575    +0.252    +1.624
``g_bank[1].u_bank.g_half[1].u_sram.u_macro``   0.326  +0.236   +2.214    +1.110    +0.237    +1.619
``g_bank[2].u_bank.g_half[0].u_sram.u_macro``   0.260  +0.250   +2.275    +1.631    +0.184    +1.608
``g_bank[2].u_bank.g_half[1].u_sram.u_macro``   0.385  +0.256   +2.264    +1.520    +0.188    +1.607
``g_bank[3].u_bank.g_half[0].u_sram.u_macro``   0.266  +0.217   +1.652    +1.301    +0.223    +1.611
``g_bank[3].u_bank.g_half[1].u_sram.u_macro``   0.349  +0.210   +1.653    +1.374    +0.229    +1.612
``u_seabed.g_bank[0].u_sram.u_macro``           0.341  +0.287   +1.710    +1.280    +0.233    +1.635
``u_seabed.g_bank[1].u_sram.u_macro``           0.363  +0.285   +1.519    +1.233    +0.233    +1.636
``u_seabed.g_bank[2].u_sram.u_macro``           0.126  +0.112   +0.996    +1.262    +0.247    +1.689
``u_seabed.g_bank[3].u_sram.u_macro``           0.241  +0.113   +1.551    +1.265    +0.246    +1.693
=============================================== ====== ======== ========= ========= ========= =========

All twelve macros hang four levels above their gate's leaves on a
``sg13g2_buf_2``. The tree's levels give 0.126 to 0.396 ns, against the
derived window of 0.295 to 0.558 ns: four macros got less than its lower
end, and the seabed macros of banks 2 and 3 least of all, so their reads
are the design's two worst setup paths. Every read still meets setup, and
hold of the reads at fast keeps more than 1.6 ns, so a larger amount would
have been safe; the hook offers only the levels of the built tree.

The project's early-clock check, which measures the database as built,
later found two macros below the window (0.242 and 0.241 ns), because
this record took each register mean before that macro's buffer loaded the
gate.

Skew
----

The sign-off run's clock figures (its ``clocks`` check) beside release
1.0's (runs/route-8.rst) and release 1.1's (runs/eco-1.rst):

=========================== =========== =========== ===========
Figure                      Release 1.0 Release 1.1 Release 2.0
=========================== =========== =========== ===========
Clock skew (ns)             0.246       0.394       0.416
Port skew (ns)              0.103       0.320       0.115
=========================== =========== =========== ===========

The ``clk`` insertion delay at slow is 1.944 ns. The clock skew counts
every sink of a clock, and the macros' clock pins now arrive 0.13 to 0.40
ns before their gate's registers by design, so part of the rise is the
early clock. Port skew falls back near release 1.0's, since the grade's
tree has no leaf buffers added after the fact as the ECO's had.

Liberty editions
----------------

The sign-off command times with the open flow platform's edition of the
kit's Liberty; the chip times the block with the kit's own edition. On the
grade's layout the hand-off timer with the kit's edition reads (``make
grade-kit-timing``, hand-off constraints, hand-off parasitics):

===== ====== ========== ==========
Mode  Corner Setup (ns) Hold (ns)
===== ====== ========== ==========
func  slow   +0.0011    +0.2665
func  fast   +1.6442    +0.0616
shift slow   +3.0719    +0.2667
shift fast   +4.8709    +0.0616
===== ====== ========== ==========

All are at least 0, as the grade requires. By class (the tables above),
the kit's edition reads 0.004 to 0.233 ns less than the sign-off's on
setup: most on the output ports ``rec_*`` and ``bf_tready`` (0.22 to 0.23
ns), the lane classes (0.18 to 0.19 ns) and the vote window (0.162 ns),
and 0.03 ns on the macro reads.

Power
-----

The sign-off's power check reads 91.577 mW at the typical corner for the
sustained workload, against 79.0 mW for release 1.1 at 6.45 ns; the rise
of 16% is about the 10% of the faster clock plus the grade's 992 added
flops and 130 spare flops, whose clock pins toggle with their gates. The
project's power report (``make grade-handoff``, typical corner, the
flow's extracted parasitics) gives 99.622 mW of standard-cell power
busy and 2.141 mW idle, 2.15%, against a limit of 15%.

What failed or went unchecked
-----------------------------

* Global routing ends 39 tracks over the adjusted capacity (48 after its
  repair) at the west mouths of the channels of banks 1 to 3; detailed
  routing ends with no marker. Listed in signoff/pending with its three
  attempts.
* The vote window's setup with the kit's edition is +0.001 ns, which
  meets the target with no margin.
* Four macros got less early clock than the derived window's lower end;
  their paths meet.
* The two kit-edition sessions differ by 17 ps on hold at fast; not
  traced.
* The sign-off's rtl check leaves 84 of 37,747 compare points
  (``u_counter.voted``) to 20,000 random cycles.
* The equivalence of the routed netlist with the synthesized one pairs
  registers freely (mode ``settled``), since the spare flops have no
  partner.
