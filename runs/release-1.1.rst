============
Release 1.1
============

1. Runs on the working build
============================

The layouts of release 1.1 were judged in the working build before the
release run, each level by a run of its own:

* The partition's whole sign-off run with ``--record`` on the final
  partition (content of commit e312e20; the partition is unchanged since)::

    SIGNOFF PASS fkns_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... cell_area_um2=9885.4 wire_length_um=4.4736e+05 power_mw=46.753
      setup_slack_ns=0.029989 hold_slack_ns=0.011986 ...

  Drop 0.164% on VDD at ``clkbuf_leaf_29_clk`` and 0.286% on VSS at
  ``clkbuf_2_3_0_clk``, against 0.5%; lines and branches 98.4% and 96.5% by
  the partition's own bench; mutants 28 of 30 and 17 of 20.

* The top's whole run on the layout whose skid registers were clocked one
  BUFx4 later (commit 02dc5b3) passed every check that had ended when it was
  stopped but one::

    FAIL  clocks       22 of 24 items passed, 571 s
      fail port_skew/func/SS/clk: 0.051407 ns (at most 0.04705),
        u_ingress.skid_entry[0][6]$_DFFE_PP_/CLK at 0.8601, mean 0.8086;
        29 of 273 port registers over

  The skid registers are port registers, which sign-off holds within 5% of
  the period of the mean arrival. They are now one BUFx2 later (about
  20 ps), and on that layout (commit 1f349e1) sign-off's parasitics, slack,
  clocks and electrical checks passed, and flat timing passed in every mode
  and corner (setup +0.0073 ns, hold +0.012 ns at ``out_ready`` to the
  egress and at an SRAM input of ``u_part1``). A run of the bench, size,
  placement, routing, power, slack, constrained and exceptions checks with
  ``--record`` then renewed the top's figures in ``runs/signoff.csv``, apart
  from its power, which that run counted without the partitions' runs.

2. Release run
==============

Release 1.1 is the content of commit e6e2a49. It was made from a clean
checkout of that commit, with an empty HOME and ``build/`` a fresh folder,
by one command::

  make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=10

The command synthesized and laid out both levels to GDS, built and read back
the hand-off views with the chain order of each level, ran the whole
sign-off of the partition and then of the top under the release bars, and
ran every own check. It took 61 minutes and ended with no failure. The ECO-stage DEFs
of both levels are identical byte for byte to those of the working build.
The sign-off lines were::

  SIGNOFF PASS fkns_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS fkns: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       19 of 19 items passed, 0 s      (fkns_part)
  PASS  record       21 of 21 items passed, 0 s      (fkns)
  PASS  drc          3 of 3 items passed, 1985 s     (fkns)

and the own checks ended with::

  scan flush PASS: 20 of 20 chains
  FLAT TIMING PASS
  PASS: worst 1.318 % at u_part1 VSS
  XCHECK PASS

Both manifests of the hand-off name commit e6e2a49 with a clean tree.

3. Figures against release 1.0
==============================

The release run's figures are compared with release 1.0's in the following
table (``runs/release-1.0.rst``). The logic power is sign-off's ``power_mw``
less its ``macro_power_mw``; the block's is four partitions' and the top's
own.

======================================  ==================  ==================
Figure                                  Release 1.0         Release 1.1
======================================  ==================  ==================
partition setup, hold (ns)              +0.037, +0.012      +0.030, +0.012
top setup, hold (ns)                    +0.007, +0.013      +0.007, +0.015
flat timing setup, hold (ns)            +0.013, +0.012      +0.007, +0.012
partition power, logic (mW)             46.89, 16.66        46.75, 16.52
partition clock, sequential, comb. (mW) 3.14, 8.01, 5.51    3.01, 8.03, 5.48
top's own logic (mW)                    8.17                8.23
top clock, sequential, comb. (mW)       2.26, 3.86, 2.05    2.31, 3.87, 2.05
block power, logic (mW)                 208.9, 74.80        208.4, 74.31
partition drop VDD, VSS                 0.129%, 0.144%      0.164%, 0.286%
top drop VDD, VSS                       1.234%, 1.195%      1.230%, 1.191%
worst drop per instance at 1.25 x       1.145% u_part1 VSS  1.318% u_part1 VSS
cells placed, partition and top         65,795, 25,209      62,750, 24,112
hold buffers, partition and top         4,058, 4,013        1,260, 2,894
SLVT share, partition and top           9.0%, 5.2%          9.3%, 6.1%
clock buffers, partition and top        766, 502            421, 681
top clk insertion SS, TT, FF (ps)       785.0, 566.1, 441.1 807.3, 579.9, 450.3
partition insertion SS, TT, FF (ps)     322.7, 226.4, 173.4 285.4, 200.5, 153.6
partition lines, branches, mutants      98.4%, 96.5%, 27/30 98.4%, 96.5%, 27/30
top lines, branches, mutants            98.7%, 97.3%, 26/30 98.7%, 97.3%, 26/30
DRC and router markers                  0                   0
======================================  ==================  ==================

The top's clock buffers include 153 that clock the profile stage and 11 that
clock the skid registers later. The partition's drop rose with its clock
tree of fewer, larger leaf buffers: the worst points are a leaf buffer on
VDD and a second-level buffer on VSS, within the partition's share of 0.5%.

4. Clock trees
==============

The trees of both levels by ``make clock-tree`` with sign-off's parasitics of
the release run are given in the following table, beside release 1.0's
(``runs/clock-tree-1.0.rst``). Insertion delays are the mean of the early and
late rising arrival at the flops, as sign-off's figures are.

=========  ======  ================  ================  ===============  ===============
Level      Corner  Depth 1.0 / 1.1   Buffers 1.0/1.1   Insertion (ps)   Skew (ps)
=========  ======  ================  ================  ===============  ===============
fkns_part  SS      2-8 / 1-6         766 / 421         322.6 / 285.4    26.9 / 19.8
fkns_part  TT                                          226.4 / 200.5    15.8 / 16.3
fkns_part  FF                                          173.4 / 153.6    13.6 / 16.4
fkns       SS      11-23 / 12-20     502 / 681         784.9 / 807.3    33.5 / 123.4
fkns       TT                                          566.1 / 579.9    30.6 / 88.4
fkns       FF                                          441.1 / 450.4    32.2 / 71.3
=========  ======  ================  ================  ===============  ===============

The top's skew includes the profile stage, clocked about 96 ps later at SS on
purpose; sign-off's skew at the top's port registers is 45.0 ps against its
limit of 47.05 ps. The partition pins lead the top's registers by 253.1 to
260.9 ps at SS against the partition's 285.4 ps, so the partitions'
registers follow the top's by 24.5 to 32.3 ps at SS and 13.4 to 17.6 ps at
FF, as in release 1.0.

5. Not met
==========

The top's insertion delay at SS is 22.3 ps later than release 1.0's against
15 ps allowed. Of the targets of release 1.1, the logic power of the
partition (16.52 against 16.48 mW) and of the block (74.31 against
74.05 mW), the top's total of hold buffers (2,894 against 2,608) and the
classes at SRAM inputs, partition pins, top port registers and parted
branches are missed; the attempts are in ``runs/release-1.1-layout.rst``.
