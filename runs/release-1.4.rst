============
Release 1.4
============

1. Runs on the working build
============================

The ECO of release 1.4 was judged in the working build, at 8 threads, on
release 1.3's partition and top as ``make`` rebuilds them:

* ``make eco-early`` on the synthesized patched RTL, before any routing
  (run record Constraints of the ECO): constrained and exceptions pass, and
  sdc fails only on the two resets' input budget, which the pending list
  holds as a misstatement of the limits.

* Four whole sign-off runs of ``fkns_eco``, one for each ECO layout that
  decided something (run record ECO layout): the first layout (setup
  -0.164 ns on ``rst_n`` to ``out_valid``, -0.094 ns to ``in_ready``, both
  edges timed), then the layout with the other wires held and the ECO nets
  at three times the spacing, then with only the resets' fall timed, and the
  layout kept, with the gate on the reset's side, with ``--record``::

    SIGNOFF FAIL fkns_eco (not signed off): 27 passed; failed: levels; open: slack, sdc
    figures: ... cell_area_um2=3557.3 wire_length_um=3.4999e+05
      setup_slack_ns=-0.068668 hold_slack_ns=0.008404 ...

  Its levels check failed because the working build's partition run was of
  an earlier layout; after a whole partition run on the final layout
  (SIGNOFF PASS, 31 passed), ``--only levels,power,ir --record`` passed and
  recorded the block's power, 212.862 mW.

* With ``ECO_CHECK=1``: ``make slvt`` (top 8.6% SLVT), ``make wire-widths``,
  ``make check-top-floorplan``, ``make xcheck`` on the patched RTL, ``make
  scan-top`` (20 of 20 chains), ``make clock-slew`` (18 runs) and the top's
  hand-off with its readback passed; ``make flat-timing`` failed on the two
  reset paths only (-0.127 ns), as listed. ``make eco-negative`` passed:
  the script refused the change with every spare buffer out of reach and
  the moved cell.

* CI (``.ci/run``) passed 26 of 26 steps with an empty HOME on fresh clones
  of commit 0c44108 (25.4 minutes, beside a sign-off run) and of the release
  commit 5f39583 (26.6 minutes, beside the release run).
