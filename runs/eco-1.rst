ECO 1 on release 1.0
====================

ECO 1 adds the obstacle alarm and moves the first cell of six inputs to
their pins, as a scripted stage on release 1.0's routed database
(Specification, ECO 1). Every figure below is from the ``make signoff`` run
of commit de31de9 in a clean clone (runs/release-1.1.rst), unless a line
names another run. That run rebuilt the ECO database byte for byte as the
working build had it (the same SHA-256 for ``build/alarm/final.def`` and
``final.v``).

What changed
------------

``make alarm`` patches the released RTL, model and testbench in a copy
under ``build/alarm/src``, synthesizes the patched RTL with the release's
script (52,930 cells against 52,744), and edits release 1.0's routed
database in about a minute:

* the difference, found by comparing the function of every register's
  input cone in the two netlists: 73 new flops, one new clock gate and 302
  logic cells, with 18 pins of the release's cells rewired and 54 cells
  removed; nets that the database already computes are reused;
* 13 clock leaf buffers, one for each group of at most eight new flops,
  each on the tree net nearest its flops;
* the new flops stitched into the nearest chain of their domain (chain 11
  grows from 687 to 707 flops, chain 15 on ``hclk`` from 240 to 275);
* the first cell of ``scan_mode``, ``scan_in[12]``, ``scan_in[13]``,
  ``scan_in[14]``, ``hresetn`` and ``rst_n`` moved next to its pin and
  swapped for ``sg13g2_buf_16``;
* an incremental global and detailed route of what changed, extraction,
  one repair on the extracted routes with a setup margin of 0.45 ns (85
  cells added, 95 resized or removed), a second detailed route and fill.

The stage's own timer read +0.429 ns of setup at slow and +0.072 ns of hold
at fast on nominal parasitics. Its incremental global route overflowed 19
tracks (11 after the repair), and detailed routing ended with no marker.

Change figures
--------------

From the frozen check of the sign-off (start: release 1.0's routed DEF,
kept: pins, pin order and outline; all three equal):

================= ========== =======
Figure            Measured   Bound
================= ========== =======
``cells_added``   474        550
``cells_removed`` 54         200
``cells_moved``   34         75
``cells_resized`` 91         (none)
``nets_rerouted`` 1,409      2,200
================= ========== =======

The bounds are derived in the Specification (ECO 1, Change figures); they
were set after this database had first been measured.

Slack per class, before and after
---------------------------------

``runs/closure_classes.py`` on the timing folders of the two sign-off runs
of the ``make signoff`` run, release 1.0 (``bottom_tracker``) against the
ECO (``bottom_tracker_alarm``), in ns. The release's figures equal those of
runs/closure.rst. Rows marked "touched" belong to logic, nets or clock
branches that the ECO changed; the two untouched classes that moved by more
than 20 ps are explained below the table.

=============================================== ======= ======= ======== =========
Class                                           1.0     1.1     Change   ECO
=============================================== ======= ======= ======== =========
Setup at slow: macro read into read registers   +0.435  +0.434  -1 ps
Lane window, sums and threshold                 +0.619  +0.619  0
Lane compare, run rule and log amplitude        +1.098  +1.098  0
Peak insertion                                  +0.972  +0.972  0
Vote window and tolerance bounds                +0.360  +0.581  +221 ps  untouched
Vote comparators and counts                     +0.334  +0.341  +7 ps
Bottom picker and seabed update                 +0.496  +0.492  -4 ps
Record output and skid buffer                   +1.625  +0.419  -1,206   touched
Host registers                                  +18.044 +16.995 -1,049   touched
Clock gate enables                              +0.912  +0.761  -151 ps  untouched
Input ports ``bf_*``                            +1.044  +1.042  -2 ps
Input port ``rec_tready``                       +0.754  +0.354  -400 ps  touched
Input ports ``ahb_*``, ``hresetn``              +7.127  +5.675  -1,452   touched
Output port ``bf_tready``                       +1.790  +1.793  +3 ps
Output ports ``rec_*``                          +1.793  +1.462  -331 ps  touched
Output ports ``ahb_*``, ``irq``                 +9.898  +9.703  -195 ps  touched
Crossing bounds                                 +3.794  +3.794  0
Scan ports in ``func``                          +2.813  +3.072  +259 ps  touched
Reset recovery                                  +1.198  +0.563  -635 ps  touched
Hold at fast: into the macros                   +0.228  +0.238  +10 ps
Hold at fast: scan paths                        +0.099  +0.103  +4 ps
Hold at fast: input ports (worst of all)        +0.083  +0.085  +2 ps
Hold at fast: output ports                      +0.197  +0.218  +21 ps   touched
Hold at slow: scan paths                        +0.369  +0.312  -57 ps   touched
Hold at slow: output ports                      +0.590  +0.656  +66 ps   touched
``shift``: worst setup at slow                  +3.794  +3.794  0
``shift``: worst hold at fast                   +0.083  +0.085  +2 ps
=============================================== ======= ======= ======== =========

The touched classes:

* Record output: the alarm compare, from the picker's entries into
  ``u_output.output_alarm``, is now the class's worst path (+0.419 ns; the
  Specification's alarm compare budget). The skid paths of release 1.0 are
  unchanged.
* Host registers, ``ahb_*`` inputs and outputs: the ALARM register, its
  read-data entry and bit 4 of IRQ_STATUS and IRQ_ENABLE. The
  ``ahb_readyout`` output also starts 132 ps later, since two buffers on
  its flop's branch of the ``hclk`` tree (``clkbuf_leaf_1_hclk`` and
  ``clkbuf_1_0__f_hclk``) each drive one new leaf buffer.
* ``rec_tready`` and ``rec_*`` outputs: the alarm occurrence is taken from
  the accepted record, so ``rec_tready`` and ``rec_tvalid`` gained loads.
  The repair split the ``rec_tvalid`` net with a ``sg13g2_buf_1``, which
  put 0.61 ns more on the output path (+1.455 ns with the kit's Liberty
  edition).
* Scan ports: the chains were stitched again.
* Reset recovery: the new flops' reset pins hang on the core reset tree's
  branch into the output stage, whose last four buffers now drive eight
  loads each (two to six before), and the repair made one of them a
  ``sg13g2_buf_2``. The worst endpoint moved from ``u_sequencer`` to
  ``u_output.skid_count[1]``.
* Hold: the new flops of the output stage's alarm flags (scan paths at
  slow) and the read-data mux (output ports).

The two untouched classes that moved:

* Vote window, +221 ps: the ECO's repair works on every endpoint below its
  setup margin of 0.45 ns, not only the ECO's, and it resized cells on
  these paths (65 resized in its setup step, 48 up and 17 down).
* Clock gate enables, -151 ps: the path from ``u_sequencer.issuing`` to
  the gate of bank 0 has the same cells and the same wires as in release
  1.0, but the net ``_000952_`` on it reads 0.125 pF against 0.105 pF,
  because new wires of the ECO (a bit of the settings copy and repair
  buffers' nets) run beside it and add about 20 fF of coupling. The class
  keeps +0.761 ns.

The lane window class, which an earlier database of this stage had moved
to +0.583 ns, is back at +0.619 ns on the final database; that database
differed in its repair margin and pin cells, and its paths were not read.

Clock skew in the sign-off's figures rose from 0.246 to 0.394 ns and port
skew from 0.103 to 0.320 ns, with the ``hclk`` arrival from 0.980 to 1.050
ns at slow: the new leaf buffers hang one level above the nearest leaf of
release 1.0's trees, so their flops are clocked earlier or later than
their neighbours. Both stay within the limits, which the sign-off checks.

Antennas of the six inputs
--------------------------

``make alarm-antenna``, from the hand-off antenna reports of the two
databases (block-side metal in um2 and cumulative area ratio):

=============== ============ =========== ========= ======= ==================
Pin             1.0 metal    1.0 CAR     1.1 metal 1.1 CAR 1.1 first cell
=============== ============ =========== ========= ======= ==================
``scan_mode``   42.905       195.72      0.962     2.62    ``sg13g2_buf_16``
``scan_in[12]`` 15.266       166.16      16.994    14.25   ``sg13g2_buf_16``
``scan_in[13]`` 41.721       194.39      84.441    55.17   ``sg13g2_buf_16``
``scan_in[14]`` 43.432       141.80      44.056    31.30   ``sg13g2_buf_16``
``hresetn``     25.487       130.98      4.390     1.00    ``sg13g2_buf_16``
``rst_n``       26.599       114.73      1.058     2.69    ``sg13g2_buf_16``
=============== ============ =========== ========= ======= ==================

Of the ECO's 195 inputs with a figure, one is above the target of 50:
``scan_in[13]``, whose pin lies over the seabed macro, so that the nearest
row for its cell is 130 um away and the wire goes round the macro. It
stands in signoff/pending. Not tried: a second gate on the net or a diode
beside the cell, either of which would lower the ratio further.

Own checks on the ECO database
------------------------------

``make alarm-checks`` in the same run: scan shift through all sixteen
chains (10,616 flops, longest 707), four-state reset, gated flops 99.44%,
idle power 1.70% of the sustained workload (85.455 mW busy, 1.451 mW
idle), slices 0.000 um from their slots, clock gate test enables, and the
placed-design check on the routed DEF (utilization 66.7%; the same check
on release 1.0's routed DEF reads 66.5%, so the ECO adds 0.2 points as
planned; release 1.0's 64.2% is that of its placed DEF). All passed.

Failed, listed or not checked
-----------------------------

* Listed in signoff/pending: ``scan_in[13]`` at a CAR of 55.17; the ECO's
  global route 19 tracks over (11 after repair) near the host registers,
  where the alarm range's new nets cross the channel west of bank 3, with
  no attempt yet to spread them; the hand-off constraints 2.3 ps
  pessimistic on hold at fast.
* The sign-off bench's ``alarm_order`` runs without the synchronizer
  jitter, which only the simulator's runs bind in (Verification
  specification, Runs of release 1.1).
* The mutants of the patched RTL: 29 of 30 over all modules and 17 of 20
  in control logic were caught. The four survivors are those of release
  1.0, in units that the ECO does not change (peak writer, sequencer, SRAM
  wrapper, seabed store).
* The sign-off times with the open flow platform's Liberty edition, as for
  release 1.0; the hand-off timer with the kit's edition is the second
  opinion.
