============
Release 1.3
============

1. Runs on the working build
============================

The layouts of release 1.3 were judged in the working build, at 8 threads,
before the release run:

* The partition's whole sign-off run on its final layout (commit 4713528),
  first plain, which failed only its record check against release 1.2's
  power (48.07 against 46.73 mW, before the local trees were aimed at 55 ps),
  then with ``--record`` on the final layout::

    SIGNOFF PASS fkns_part: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... cell_area_um2=9972.3 wire_length_um=4.7656e+05 power_mw=47.852
      period_ns=0.941 setup_slack_ns=0.032906 hold_slack_ns=0.013532 ...

  The equivalence check passed with the 18 gate clones, the frozen check on
  pins, pin order and outline, and sign-off's clock checks (port skew among
  them) with the regional trees.

* The top's whole sign-off run on its layout matched to the new partition
  (commit 0f9d6c8), with ``--record``::

    SIGNOFF PASS fkns: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3557.3 wire_length_um=3.488e+05 power_mw=212.86
      setup_slack_ns=0.037819 hold_slack_ns=0.008404 ...

* ``make flat-timing`` on the two sign-off runs passed in every mode at SS
  and FF (setup +0.0237 ns, hold +0.0090 ns; across the partitions' edges
  +0.1195 and +0.0445 ns), and every budgeted partition input kept at least
  10.7 ps over its minimum input delay at FF. ``make scan`` failed at first
  on the partition's SLVT gate clones, for which the flush had no model;
  with the x1 gate's function as their model all 20 chains flushed. ``make
  clock-slew`` (worst 57.3 ps), ``make wire-widths``, ``make pin-plan-check``,
  both floorplan checks, ``make slvt`` (11.5% and 8.6%) and ``make
  handoff-negative`` passed; ``make handoff-compare`` passed for the
  partition and failed for the top's hold at FF by 0.574 ps (an open item).

2. Release run
==============

A fresh clone of commit ae7e363 with ``build/`` linked to an empty folder ran,
with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set::

  make -j 3 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=10

It took 75 minutes, beside the landing checks on another clone. It built
both levels from synthesis to GDS, the partition's views, the hand-off of
both levels with its readback, ran the whole sign-off of each level under
the release bars and every own check, and exited 0::

  SIGNOFF PASS fkns_part: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS fkns: 31 passed; not applicable: antenna, rebuilt, faults
  scan flush PASS: 20 of 20 chains
  FLAT TIMING PASS
  PASS: clock slew within the limit at every clock tree pin of 18 runs
  PASS: every routed wire at its layer's default width in 2 layouts
  PASS: worst 1.176 % at u_part3 VDD
  XCHECK PASS
  PASS: fkns_part: pins, order on each edge and outline as in flow/fkns_part/pin_plan.tsv in 2 files
  PASS: fkns: pins, order on each edge and outline as in flow/fkns/pin_plan.tsv in 2 files

Both record checks passed against the working build's figures, both frozen
checks, DRC and LVS passed, and the final DEFs of both levels are byte for
byte those of the working build. The floorplan checks and the SLVT shares
(11.5% and 8.6%) passed. The landing checks (``.ci/run``) passed 22 of 22
steps on a fresh clone of the same commit with an empty HOME in 22.3
minutes.

3. Figures against release 1.2
==============================

The release run's figures are compared with release 1.2's in the following
table (``runs/release-1.2.rst``). The logic power is sign-off's ``power_mw``
less its ``macro_power_mw``; the block's is four partitions' and the top's
own. The clock figures are from ``make clock-tree`` with sign-off's
parasitics.

==========================================  =====================  =====================
Figure                                      Release 1.2            Release 1.3
==========================================  =====================  =====================
partition setup, hold (ns)                  +0.033, +0.010         +0.033, +0.013
top setup, hold (ns)                        +0.008, +0.014         +0.038, +0.008
flat setup, hold (ns)                       +0.0065, +0.0070       +0.0237, +0.0090
flat across the partition edges (ns)        +0.090, +0.044         +0.120, +0.045
partition power, logic (mW)                 46.73, 16.51           47.85, 17.63
partition clock network (mW)                2.78                   3.79
top's own logic, clock network (mW)         8.57, 2.57             8.29, 2.45
block logic (mW)                            74.59                  78.81
block power (mW)                            208.6                  212.9
hold buffers, partition and top             1,055, 2,486           478, 295
cells after layout, partition and top       63,804, 24,110         63,427, 21,836
spare cells, partition and top              600, 210               600, 210
SLVT share, partition and top               10.3%, 8.3%            11.5%, 8.6%
top insertion delay SS, TT, FF (ps)         802.1, 584.0, 462.0    410.6, 315.1, 263.1
partition insertion delay SS, TT, FF (ps)   344.2, 244.7, 189.2    218.1, 169.6, 144.3
pclk insertion delay at SS (ps)             169.8                  64.0
worst clock-tree slew at SS (ps)            89.5 to 95.5 (risers)  57.3
worst drop per instance at 1.25 x           1.190% (u_part3 VDD)   1.176% (u_part3 VDD)
coverage, partition lines and branches      98.4%, 96.5%           98.4%, 96.5%
coverage, top lines and branches            98.7%, 97.3%           98.7%, 97.3%
mutants, partition and top                  27/30, 26/30           27/30, 26/30
==========================================  =====================  =====================

The release 1.2 slew is that of sign-off's parasitics (run record Release
1.2 timed as drawn); its own check had read 57.1 ps on the router's
extraction.

4. Hand-off readback
====================

The release run's readback gives the same worst slacks as the working
build's (run record Hand-off readback, 1.3): setup at SS 25.06 ps in the
partition and 37.32 ps at the top, hold at FF 13.54 and 8.98 ps. Against the
two sign-off runs of the working build, whose layouts are the same, the
partition's readback is nowhere more optimistic by 0.07 ps or more and the
top's hold at FF is more optimistic by 0.574 ps.

5. Left open
============

The targets of release 1.3 that stay open are the partition's clock network
power (3.79 against 2.60 mW) and with it the block's logic power (78.81
against 74.05 mW), the top's clock network power (2.446 against 2.40 mW),
three hold classes of the partition (scan-in links 19, port registers 67,
data inputs on parted branches 168, against 11, 24 and 20), and the top's
readback hold at FF (0.574 ps optimistic). The README lists them with their
causes and the attempts made.
