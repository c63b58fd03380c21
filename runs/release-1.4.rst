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
  of commit 0c44108 (25.4 minutes, beside a sign-off run), of the release
  commit 5f39583 (26.6 minutes, beside the release run) and of commit
  9f45d57, whose later commits change documents only (23.8 minutes alone on
  the machine, above the 20 minutes that CI aims at; the ECO's steps take
  1.4 of them).

2. Release run
==============

A fresh clone of commit 5f39583 with ``build/`` linked to an empty folder ran,
with an empty HOME and only PATH, FLOW_HOME and PDK_ROOT set::

  make -j 3 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=10

It took 118.5 minutes, 26 of them beside the landing checks on another
clone. It built both levels from synthesis to GDS, the partition's views,
the hand-off of both levels, the ECO (patched copy, synthesis of the patched
top, the ECO script, GDS and extraction), ran the whole sign-off of each
level and of the ECO under the release bars, the own checks of the frozen
levels, the ECO's hand-off and the own checks on its layout, and exited 1
with ``signoff: failed: fkns_eco fkns_eco:flat-timing eco-compare``, the
three open items. The lines of the run::

  SIGNOFF PASS fkns_part: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS fkns: 31 passed; not applicable: antenna, rebuilt, faults
  scan flush PASS: 20 of 20 chains
  FLAT TIMING PASS
  PASS: clock slew within the limit at every clock tree pin of 18 runs
  PASS: every routed wire at its layer's default width in 2 layouts
  PASS: worst 1.176 % at u_part3 VDD
  every target met (both floorplan checks)
  XCHECK PASS
  PASS: fkns_part: pins, order on each edge and outline as in flow/fkns_part/pin_plan.tsv in 2 files
  PASS: fkns: pins, order on each edge and outline as in flow/fkns/pin_plan.tsv in 2 files
  HANDOFF AGAINST SIGNOFF PASS: fkns_part, no worst slack more optimistic than sign-off's by 0.5 ps or more, 3 below it
  HANDOFF AGAINST SIGNOFF PASS: fkns, no worst slack more optimistic than sign-off's by 0.5 ps or more, 6 below it

  SIGNOFF FAIL fkns_eco (not signed off): 29 passed; failed: slack, sdc; not applicable: antenna, rebuilt, faults
    FAIL  slack  output_setup/func/SS: -0.068668 ns (at least 0), rst_n to out_valid (and capture)
    FAIL  sdc    input_delay/func, shift, capture: presetn, rst_n: [0, 0] ns (max at least 4.5)
    PASS  frozen  placement, base_layers, pins, pin_order, outline, clock_tree: 0 changes
    PASS  equiv   4955 of 4955 registers, 120 of 120 outputs proved equal to the synthesized patched RTL
    PASS  rtl     4482 of 4955 registers proved, 0 differences in 64 random runs of 20000 cycles
    PASS  levels, record (21 of 21), drc, lvs, gatesim (24 of 24), bench (16 of 16), mutants, coverage
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28
      setup_slack_ns=-0.068668 hold_slack_ns=0.008404 power_mw=212.86 ...
  ECO_CHECK=1: scan flush PASS: 20 of 20 chains
  ECO_CHECK=1: FLAT TIMING FAIL, func SS and capture SS: setup slack -0.1273 ns, 2 endpoints failing
  ECO_CHECK=1: clock slew, wire widths, drop per instance (1.176 % at u_part3 VDD),
               floorplan, XCHECK, pin plan: PASS
  ECO_CHECK=1: HANDOFF AGAINST SIGNOFF PASS: fkns, no worst slack more optimistic than sign-off's by 0.5 ps or more
  ECO COMPARE FAIL: 42 endpoints worse than the frozen design's by more than 2 ps or missing
  the ECO script refused both, as it must

Under the release bars an item of the pending list fails the run, so the
ECO's two pending checks fail it here; every other check of ``fkns_eco``
passes.

The final DEFs of the partition and of the frozen top are byte-identical to
those of release 1.3's release run and of the working build, so the pin
plans' regenerated headers changed no layout, and the ECO's final DEF is
byte-identical to the working build's.

3. Figures
==========

Flat timing of the ECO layout with its partitions (ns):

========  ======  ========  ========  ========  ========
Mode      Corner  Setup     Crossing  Hold      Crossing
========  ======  ========  ========  ========  ========
func      SS      -0.1273   +0.1196   +0.0358   +0.0804
func      FF      +0.1545   +0.4360   +0.0090   +0.0446
shift     SS      +0.0483   +4.5457   +0.0358   +0.0804
shift     FF      +0.4289   +4.9402   +0.0090   +0.0446
capture   SS      -0.1273   +0.1196   +0.0358   +0.0804
capture   FF      +0.1545   +0.4360   +0.0090   +0.0446
========  ======  ========  ========  ========  ========

The two failing endpoints are ``out_valid`` and ``in_ready``, timed from
``rst_n``; flat timing takes on-chip variation on the reference register's
clock, which sign-off's slack check does not. ``make eco-compare``, against
the frozen top's run of the same release run, gives the gated outputs and
the synchronizers' first stages as allowed (``func`` at SS, slack before and
after, ps): ``in_ready`` +258.5 to +9.0, ``out_valid`` +289.7 to -68.7,
``pready`` +5267.2 to +5122.2, the core reset's first stage +513.9 to
+63.6; every other endpoint within 2 ps but 42 items (worst -4.78 ps setup,
-5.87 ps hold). The targets of the release with these figures are in the
releases document, section 6.2.
