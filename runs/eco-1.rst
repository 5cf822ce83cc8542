ECO 1 on release 1.0: first database
====================================

``make alarm`` (commit of this record) patches the released sources, synthesizes them with the
release's script, and edits release 1.0's routed database in about a minute: 73 new flops, one
clock gate, 302 logic cells from the new cones (nets that the database already computes are
reused), 13 clock leaf buffers, six pin cells moved and swapped for ``sg13g2_buf_16``, then an
incremental route, one repair on extracted routes (setup margin 0.45 ns) and fill. Its netlist was
proved equal to the patched synthesis. CI (``make test`` in a clean clone) passed 15 of 15 steps in
18 minutes.

A whole sign-off run of ``bottom_tracker_alarm`` on an earlier database of this stage (before the
last repair margin and the pin cell changes) failed only on the bench, whose patch had not landed
then, and on the missing record. Its worst setup was +0.173 ns (the new compare into
``u_output.output_alarm``) and hold +0.099 ns. The untouched classes held within 20 ps of
runs/closure.rst, but for the lane window (+0.619 to +0.583 ns); not yet explained.

Left open at the end of this session:

* The whole run with ``--record`` on the final database (build/signoff/bottom_tracker_alarm) ended
  in ``SIGNOFF PASS bottom_tracker_alarm: 31 passed; not applicable: rebuilt, levels, record``, and
  runs/signoff.csv now holds its figures. The change figures still have no bounds.
* ``make alarm-checks`` on the final database failed ``check-idle-power`` ("the netlist run never
  reached the busy window"); it passed on the earlier database. Not diagnosed.
* ``scan_in[13]`` keeps a CAR of 55.2 against the target of 50, the hand-off hold at fast is 2.3 ps
  pessimistic, and the ECO's global route overflows 19 tracks; each stands in signoff/pending.
* ``make signoff`` from a clean checkout and the release run of ``bottom_tracker_alarm`` were not
  run, so release 1.1 is not signed off.
