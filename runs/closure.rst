Timing closure by path class
============================

This record takes the worst endpoint of each path class from the whole
sign-off run on the route-8 layout (commit 4f9f5fb, recorded in
runs/signoff.csv), not from the flow's own timer. The sign-off command
extracts the routed design afresh, with 12% more capacitance than nominal
at slow and 12% less at fast, applies 5% derates early and late, and times
each mode and corner in a session of its own. Its endpoint table
(``OUT/timing/MODE/CORNER/sta.tsv``) holds the worst slack of every
endpoint with its startpoint, and ``runs/closure_classes.py`` sorts those
lines into the classes below and prints the worst of each. The lines
quoted here are that table's, unchanged. The ``make signoff`` run of the
release commit ac37224 (runs/release-1.0.rst) rebuilt the same layout, and
the script printed exactly the same lines from its run.

Setup at slow, ``func``
-----------------------

=========================================== ============================================== ==========
Class                                       Budget (Specification, Budgets)                Slack (ns)
=========================================== ============================================== ==========
Macro read into the read registers (R12)    about 0.4 ns of slack                          +0.435
Lane window, sums and threshold             one cycle (no row of its own)                  +0.619
Lane compare, run rule and log amplitude    one cycle                                      +1.098
Peak insertion                              one cycle                                      +0.972
Vote window and tolerance bounds            one cycle                                      +0.360
Vote comparators and counts                 one cycle                                      +0.334
Bottom picker and seabed update             one cycle                                      +0.496
Record output and skid buffer               one cycle                                      +1.625
Host registers                              one ``hclk`` cycle                             +18.044
Clock gate enables                          one cycle                                      +0.912
Input ports ``bf_*``                        3.36 ns from the port to the input register    +1.044
Input port ``rec_tready``                   3.66 ns into the skid buffer control           +0.754
Input ports ``ahb_*``, ``hresetn``          20 - 9.0 - 0.6 = 10.4 ns                       +7.127
Output port ``bf_tready``                   6.45 - 2.9 - 0.19 = 3.36 ns                    +1.790
Output ports ``rec_*``                      6.45 - 2.6 - 0.19 = 3.66 ns                    +1.793
Output ports ``ahb_*``, ``irq``             20 - 8.0 - 0.6 = 11.4 ns                       +9.898
Crossing bounds                             6.45 ns from flop to flop                      +3.794
Scan ports in ``func``                      a quarter of the period                        +2.813
Reset recovery                              one cycle                                      +1.198
=========================================== ============================================== ==========

"One cycle" is 6.45 ns less 0.19 ns of setup uncertainty. The Budgets
table gives its own figure only for the macro read path and the two input
budgets. The other port rows derive theirs from the port budgets of the
specification's limits in the same way.

::

    slack  max  setup         0  0.434781  g_bank[3].u_bank.read_data[85]$_DFF_P_/D            g_bank[3].u_bank.g_half[1].u_sram.u_macro/A_DOUT[21]
    slack  max  setup         0  0.618824  g_lane[2].u_lane.greater_sum[7]$_DFF_P_/D           g_lane[2].u_lane.sum_lag[2]$_DFF_PP0_/Q
    slack  max  setup         0  1.098488  g_lane[3].u_lane.best_range[3]$_DFFE_PP_/D          g_lane[3].u_lane.cell_2[1]$_DFF_P_/Q
    slack  max  setup         0  0.971979  g_lane[4].u_lane.entry_range[0][11]$_DFFE_PP_/D     g_lane[4].u_lane.entry_amplitude[2][1]$_DFFE_PP_/Q
    slack  max  setup         0  0.359569  u_window.bound_low[33]$_DFF_P_/D                    u_window.window[441]$_DFF_P_/Q
    slack  max  setup         0  0.334187  u_counter.match[4][28]$_DFF_P_/D                    u_window.bound_low[17]$_DFF_P_/Q
    slack  max  setup         0  0.496351  u_seabed.bank_word[1][21]$_DFF_P_/D                 u_seabed.g_bank[1].u_sram.u_macro/A_DOUT[21]
    slack  max  setup         0  1.624986  u_output.skid[1][31]$_DFFE_PP_/D                    u_output.skid_count[1]$_DFFE_PP0P_/Q
    slack  max  setup         0  18.043851 u_host.settings_copy[37]$_DFF_P_/D                  u_host.tol_slope[0]$_DFF_PN0_/Q
    slack  max  setup         0  0.912254  g_bank[0].u_bank.u_gate.u_cell/GATE                 u_sequencer.issuing$_DFFE_PP0P_/Q
    slack  max  setup         0  1.044224  u_input.framing_error$_DFF_PP0_/D                   bf_tvalid
    slack  max  setup         0  0.753531  u_output.skid[0][91]$_DFFE_PP_/D                    rec_tready
    slack  max  setup         0  7.126984  u_host.ahb_rdata[7]$_DFF_PN0_/D                     ahb_addr[7]
    slack  max  output setup  1  1.790271  bf_tready                                           u_input.bf_tready$_DFF_PP0_/Q
    slack  max  output setup  1  1.792812  rec_tdata[111]                                      u_output.output_data[111]$_DFFE_PP_/Q
    slack  max  output setup  1  9.897615  ahb_readyout                                        u_host.ahb_readyout$_DFF_PN1_/Q
    slack  max  setup         0  3.794247  u_settings.pending_settings[47]$_DFF_PP1_/D         u_host.settings_copy[47]$_DFF_P_/Q
    slack  max  setup         0  2.812779  u_settings.active_settings[37]$_DFF_PP0_/SCD        scan_in[12]
    slack  max  recovery      0  1.197913  u_sequencer.vote_pending$_DFF_PP0_/RESET_B          u_core_reset.stage2$_DFF_PN0_/Q

The worst path of the block, from the run's setup report
(``timing/func/slow_1p08V_125C/setup.rpt``), is a tolerance bound of the
vote window into one of the 288 range comparators:

::

    Startpoint: u_window.bound_low[17]$_DFF_P_
    Endpoint: u_counter.match[4][28]$_DFF_P_
         3   84.5485    0.2435    0.5715    2.5096 v u_window.bound_low[17]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         4  100.2076    0.6313    0.6376    3.1472 ^ rebuffer6829/Y (sg13g2_inv_1)
         5   62.2126    0.4467    0.6314    3.7786 v _081821_/Y (sg13g2_inv_1)
         5   41.7337    0.3321    0.4581    4.2367 ^ rebuffer6831/Y (sg13g2_inv_1)
         6   42.0809    0.2742    0.3999    4.6367 ^ rebuffer6835/X (sg13g2_buf_1)
         6   69.3976    0.4441    0.5000    5.1367 ^ rebuffer6840/X (sg13g2_buf_1)
                                  ...
                        0.4253    0.0484    7.3832 ^ u_counter.match[4][28]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                 -0.4497    7.7174   library setup time
                                            0.3342   slack (MET)

Hold at fast and at slow, ``func``
----------------------------------

======================================= ============================================== ========== ==========
Class                                   Budget (Specification, Budgets)                Fast (ns)  Slow (ns)
======================================= ============================================== ========== ==========
Into the macros (R13)                   DIN 0.41 ns at fast, DIN 1.05 and address      +0.228     +0.635
                                        0.85 ns at slow, met by delay cells
Scan paths (scan data inputs)           no row; 0.05 ns of hold uncertainty            +0.099     +0.369
Input ports                             0.0 ns minimum input delay                     +0.083     +0.306
Output ports                            0.0 ns minimum output delay                    +0.197     +0.590
======================================= ============================================== ========== ==========

::

    fast  slack  min  hold         0  0.228163  g_bank[0].u_bank.g_half[0].u_sram.u_macro/A_DIN[61]  g_lane[4].u_lane.entry_amplitude[2][7]$_DFFE_PP_/Q
    fast  slack  min  hold         0  0.099402  u_output.skid[0][95]$_DFFE_PP_/SCD                   u_output.stall$_DFF_PP0_/Q
    fast  slack  min  hold         0  0.083102  u_host.data_address[4]$_DFFE_PP_/D                   ahb_addr[6]
    fast  slack  min  output hold  1  0.196632  ahb_rdata[21]                                        u_host.ahb_rdata[21]$_DFF_PN0_/Q
    slow  slack  min  hold         0  0.635040  g_bank[2].u_bank.g_half[1].u_sram.u_macro/A_DIN[17]  g_lane[6].u_lane.entry_amplitude[3][6]$_DFFE_PP_/Q
    slow  slack  min  hold         0  0.368980  u_settings.pending_settings[39]$_DFF_PP0_/SCD        u_sequencer.slot[6]$_DFFE_PP0P_/Q
    slow  slack  min  hold         0  0.306243  u_host.tol_slope[5]$_DFF_PN0_/D                      ahb_wdata[13]
    slow  slack  min  output hold  1  0.590440  ahb_rdata[21]                                        u_host.ahb_rdata[21]$_DFF_PN0_/Q

The worst hold of the block is the AHB address into the data-phase
address register at fast (+0.083 ns, the run's ``hold_slack_ns``).

Shift mode
----------

Both clocks run at 40 ns. The worst setup path is the same crossing bound
as in ``func``, since the bound does not follow the period, and the worst
hold paths are the AHB inputs again.

======== =========== ==========
Corner   Setup (ns)  Hold (ns)
======== =========== ==========
Slow     +3.794      +0.306
Fast     +5.547      +0.083
======== =========== ==========

::

    slow  slack  max  setup  0  3.794196  u_settings.pending_settings[47]$_DFF_PP1_/D  u_host.settings_copy[47]$_DFF_P_/Q
    slow  slack  min  hold   0  0.306243  u_host.tol_slope[5]$_DFF_PN0_/D              ahb_wdata[13]
    fast  slack  max  setup  0  5.547062  u_settings.pending_settings[47]$_DFF_PP1_/D  u_host.settings_copy[47]$_DFF_P_/Q
    fast  slack  min  hold   0  0.083102  u_host.data_address[4]$_DFFE_PP_/D           ahb_addr[6]

Liberty editions
----------------

The sign-off command times with the open flow platform's edition of the
kit's Liberty (revision 0.1.3 of the standard cells, and its own copy of
the 256x64 SRAM view), while synthesis, the layout flow and the hand-off
models read the kit's own edition in ``$PDK_ROOT`` (revision 0.1.4). On the
same layout and the sign-off run's slow parasitics, an OpenROAD session
with each edition gave these worst setup slacks at slow, in ns:

=================================== ============ ============
Class                               Flow edition Kit edition
=================================== ============ ============
Whole design                        +0.334       +0.194
Vote window and tolerance bounds    +0.360       +0.194
Vote comparators and counts         +0.334       +0.243
Macro read into the read registers  +0.435       +0.425
Seabed update                       +0.496       +0.491
=================================== ============ ============

The first column equals the sign-off run, so the difference is the
library's alone. With the kit's edition the block still meets setup, and
the hand-off timing of the flow's timer gives +0.061 ns of hold at fast
(Integration notes, Constraints). The chip will time the block with the
kit's edition, so the second column is the margin that it sees.

A 5% shorter period
-------------------

Cutting the ``clk`` period by 5% (6.45 to 6.13 ns) takes 0.32 ns from
every ``clk`` setup slack above, since the port budgets are fixed in ns
and the derates act on delays. Every class would still pass, but only
just: the vote comparators would keep +0.012 ns and the vote window +0.037
ns, and the macro read path +0.113 ns. So the vote comparators would fail
first under any further cut or a slightly worse extraction. With the
kit's Liberty edition the cut does fail: the vote window would end at
-0.128 ns and the comparators at -0.080 ns, while the macro read path keeps
+0.103 ns.

The worst comparator path spends 2.6 ns in a chain of single-strength
inverters and buffers that the repair put on the bound's fanout of 288
comparators (slews up to 0.63 ns, which also lengthens the scan flop's
setup time to 0.45 ns). The first step would be a sizing ECO on that tree
(``sg13g2_inv_1`` and ``buf_1`` to strength 4), since slews of 0.3 to 0.6
ns on it show that those cells are too weak for their loads; the gain has
not been measured. If that were not enough, the vote window would
register each bound once for each of the two comparator halves, which
halves the fanout at the cost of 156 flops and an RTL change. The vote
window's own worst path (a window register into a tolerance bound) is the
bound's product and clamp in one cycle; the vote latency of 8 cycles
leaves two cycles under the limit of 10, so that product could be
registered halfway at the cost of one more pipeline stage. The macro
read path has no such reserve, since the SRAM access takes 5.47 ns of it;
a faster period would need the read registers' data taken one cycle later.
