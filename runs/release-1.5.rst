============
Release 1.5
============

1. Runs on the working build
============================

Release 1.5 was judged in the working build, at 8 threads, before the
release run:

* ``signoff run signoff/fkns.toml --early`` on the synthesized top, before
  any layout (run record Early constraint run, release 1.5): sdc,
  constrained and exceptions pass with the corrected limits.

* The top's placement, global route and stages with the reset branches,
  and two whole sign-off runs of the top, the second with ``--record`` on the
  final layout (run record Reset branches of the top, release 1.5).

* The bench's runs on the gated RTL, with and without the bad inputs (run
  record Reset checks of the top-level bench, release 1.5).

* CI (``.ci/run``) passed 22 of 22 steps with an empty HOME on fresh clones
  of the release commit ab91302, in 24.6 minutes beside the release run,
  and of commit 40b69c3, whose later commits change documents and records
  only, in 20.8 minutes alone on the machine, just above the 20 minutes
  that CI aims at.

2. Release run
==============

A fresh clone of commit ab91302, with ``build/`` a new folder and an empty
HOME, ran::

  make -j 3 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=10

It took 98.9 minutes, 25 of them beside CI on another clone. It built both
levels from synthesis to GDS, the partition's views and the hand-off of both
levels, ran the whole sign-off of the partition and then of the top under
the release bars, then every own check, and exited 0. The lines of the
run::

  SIGNOFF PASS fkns_part: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS fkns: 30 passed; not applicable: lock, antenna, rebuilt, faults
  scan flush PASS: 4 of 4 chains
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
  HANDOFF AGAINST SIGNOFF PASS: fkns, no worst slack more optimistic than sign-off's by 0.5 ps or more, 0 below it

The lock check was not applicable in the release run, because the clean
clone has no copy of the locked limits beside it. On the same clone, with
the locked limits beside it, ``signoff run signoff/LEVEL.toml --only lock``
passed for both levels (2 of 2 items each).

The sign-off figures of the top: setup +64.9 ps and hold +7.5 ps in every
mode, clock network power 2.348 mW at SS, block power 212.77 mW, drop
1.259%, 18 exceptions over 617 endpoints, lines 98.7% and branches 97.3%,
26 of 30 and 17 of 20 mutants caught (the new survivor is equivalent,
design review, section 8). The partition's figures equal release 1.3's.
Flat timing, every mode at SS and FF::

  mode     corner  setup_ns  setup_failing  setup_crossing_ns  hold_ns  hold_failing  hold_crossing_ns
  func     SS      0.0251    0              0.1410             0.0358   0             0.0858
  func     FF      0.2555    0              0.4630             0.0075   0             0.0405
  shift    SS      0.3991    0              4.3151             0.0358   0             0.0858
  shift    FF      0.5967    0              4.8873             0.0075   0             0.0405
  capture  SS      0.0251    0              0.1410             0.0358   0             0.0858
  capture  FF      0.2555    0              0.4630             0.0075   0             0.0405

3. Against the working build
============================

The release run's final DEFs are byte-identical to the working build's, and
the partition's to release 1.3's, by MD5::

  842cffe1a20a...  build/fkns/final.def (release run and working build)
  de66ecedeecf...  build/fkns_part/final.def (release run, working build and release 1.3)

4. Targets
==========

The release's own targets are given with their figures in the releases
document, section 7.2, and the statement of work's in the README. The reset
paths of the final layout, timed in OpenROAD on its extraction in ``func``,
are given in the following table.

=================================  ========  ========  ========  =========
Path                               Budget    SS        FF        1.4 (SS)
=================================  ========  ========  ========  =========
``rst_n`` to ``in_ready``          533 ps    281.4 ps  193.4 ps  524 ps
``rst_n`` to ``out_valid``         493 ps    290.4 ps  198.9 ps  562 ps
``presetn`` to ``pready``          5.47 ns   187.6 ps  89.3 ps   297 ps
=================================  ========  ========  ========  =========

The top's hold buffers, by ``make hold-classes`` on the release run's
netlists, are given in the following table against release 1.3's.

=================================  ===========  ===========
Class                              1.3          1.5
=================================  ===========  ===========
scan-in link                       19           15
data input                         125          142
SRAM pin                           13           19
logic                              138          170
total                              295          346
=================================  ===========  ===========

By cause, 103 are on port registers' paths (1.3: 120), 215 on logic ahead
of a data input (1.3: 147), 19 at SRAM pins and 9 on scan-in links. 22 were
already in the clock stage's netlist, from its other repairs, and 324 came at
the ECO stage, after the clock trim (1.3: 127 at the clock stage, 29 at
routing and 139 at the ECO stage).

5. Left open
============

* Top hold buffers 346 against 295, after two attempts in the layout and a
  third on a trial that was not signed off (278 with a hold margin of 3 ps
  at the ECO stage; run record Reset branches of the top, release 1.5).
* The bench's weaknesses found in its record (seed 4 stops on the gain
  unit's broadcast-slot assertion, as with release 1.4's bench; the APB
  master holds ``psel`` and ``penable`` through one ``pclk`` edge only).
* Release 1.3's open items that the partition and the design carry
  (releases document, section 7.3).
