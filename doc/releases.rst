===================================================
Veranda-FKNS adaptive f-k noise suppressor
===================================================

-----------------------
Releases
-----------------------

1 Releases
==========

Veranda-FKNS is built in ASAP7 for 1.0625 GHz as a top level ``fkns`` with
four hardened partitions ``fkns_part`` and 26 SRAM macros. A release is the
content of one commit. It is made by one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of that commit, with an empty
HOME and a fresh build folder, which builds both levels to GDS, builds and
reads back the hand-off views, runs the whole sign-off of the partition and
then of the top under the release bars, and runs every own check. The
figures of a release are those of that run, and its run record gives them
with the sign-off lines.

The releases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 48

   * - Release
     - Commit
     - Run
     - Main figures
   * - 1.0
     - 7814cb9
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout (run
       record Release 1.0)
     - SIGNOFF PASS at both levels; 20,245 hold buffers in the block;
       partition logic power 16.66 mW, block logic 74.80 mW
   * - 1.1
     - e6e2a49
     - the same command (run record Release 1.1)
     - SIGNOFF PASS at both levels; 7,934 hold buffers in the block;
       partition logic power 16.52 mW, block logic 74.31 mW
   * - 1.2
     - ec837e0
     - the same command (run record Release 1.2)
     - SIGNOFF PASS at both levels; pins as release 1.1's; designed top
       clock at 802.1/584.0/462.0 ps; 6,706 hold buffers in the block; 2,610
       spare cells; partition logic power 16.51 mW, block logic
       74.59 mW
   * - 1.3
     - ae7e363
     - the same command (run record Release 1.3)
     - SIGNOFF PASS at both levels; designed partition clock at
       218.1/169.6/144.3 ps; top clock without delay line at
       410.6/315.1/263.1 ps; no wire of a non-default width; 2,207 hold
       buffers in the block; partition logic power 17.63 mW, block logic
       78.81 mW
   * - 1.4
     - 5f39583
     - the same command (run record Release 1.4)
     - SIGNOFF PASS for the partition and the frozen top, both release 1.3's
       byte for byte; the ECO of the handshake outputs (``fkns_eco``) not
       signed off, with ``rst_n`` to ``out_valid`` at -68.7 ps at SS and the
       resets' input budget; 12 spare cells reconnected; block power
       212.86 mW
   * - 1.5
     - ab91302
     - the same command (run record Release 1.5)
     - SIGNOFF PASS at both levels; reset gates in the top's RTL, ``rst_n`` to
       ``in_ready`` and ``out_valid`` within 281.4 and 290.4 ps at SS; top
       laid out again, its clock at 411.2/315.5/263.4 ps; 346 hold buffers
       at the top; partition release 1.3's

1.1 Rebuilding a release
------------------------

Releases 1.0 to 1.4 are rebuilt by ``make`` from their own commits: ``git
checkout 7814cb9`` (1.0), ``git checkout e6e2a49`` (1.1), ``git checkout
ec837e0`` (1.2), ``git checkout ae7e363`` (1.3) or ``git checkout 5f39583``
(1.4) in a fresh clone, then ``make signoff SIGNOFF_FLAGS=--release
THREADS=8``. The layouts repeat exactly at that thread count, and the
sign-off record of each commit holds its figures. Release 1.4's commit also
applies its ECO to a copy and signs it off with its own configuration, and
its run ends with the ECO's failed checks (run record Release 1.4).

The lock check of a rebuild compares the project with the locked limits of
today, so it differs for each of these releases. From release 1.5
the top's limits give ``rst_n`` and ``presetn`` entries of their own, and the
ECO's limits of release 1.4 are no longer locked. The die-area ceilings were
also set to the outline at 32 after release 1.0, so a rebuild of 1.0 differs
in the partition's limits as well.

2 Release 1.0
=============

2.1 Content
-----------

Release 1.0 is the content of commit 7814cb9, the first release, at a tile
edge of 32. Its release run took 58 minutes, gave SIGNOFF PASS at both
levels, and rebuilt the netlists and DEFs of both levels byte for byte from
those of the working build whose whole sign-off runs had given its figures
(run record Release 1.0). The figures are the same, apart from the
partition's coverage and mutants, which the release bars count by the
partition's own bench alone (27 of 30 and 17 of 20 mutants, 98.4% of lines
and 96.5% of branches).

The design was first closed at a tile edge of 64 (run record Whole sign-off,
both levels). Its synthesis counted 302,967 cells against about 124,000 in
the statement of work, which accepts a tile edge of 32 to 64, so the edge was
set to 32, the end of the range nearest that size (specification, section
2.3). This was an RTL change after the first RTL freeze, made for the review
of the size, and the change was reviewed before it was built (design review,
section 2). RTL freeze is declared again at commit 30f9df9, the RTL at 32. A
later change needs a reason from a report, a review or a failing test. The
die is fixed at 865.08 by 216.27 um, and each partition at its routed outline
of 182.41 by 187.11 um.

2.2 Left open
-------------

Release 1.0 left the following open:

* The block is 2.0 times the cell estimate of the statement of work at the
  smallest accepted tile edge (specification, section 2.3).
* The SRAMs have typical timing views only, so paths and power that touch
  them are estimates.
* Each bump is fed by sign-off at the middle of each of its seven M9
  fingers, in place of the plan's feed points where M9 straps cross the bump
  square (specification, section 10).
* ``in_ready`` can take beats in the first cycles after ``rst_n`` falls
  (specification, section 7).
* The top-level runs never start a gain pass at sweep word 1, and two
  saturation mutants of the engine are caught only by the partition-alone
  bench (design review, section 6).
* Sign-off's equivalence check of the partition rests 647 of 38,621 compare
  points, in the engine's twiddle multipliers, on 20,000 random cycles
  rather than a full proof (run record Whole sign-off at tile edge 32).
* The constraints set no clock-path slew limit, so no clock slew check of
  the project's own ran. Sign-off held clock slew to 60 ps at TT and passed
  at both levels. Release 1.2 sets the limit and the check.
* The hand-off readback timed setup from the router's extraction, which
  reads a few ps worse than sign-off's. From release 1.2 the partition's
  views and the hand-off's SPEF come from sign-off's own extraction.

3 Release 1.1
=============

3.1 Changes
-----------

Release 1.1 is the content of commit e6e2a49. It changes only the layout of
release 1.0. The scan chains are stitched again on the built clock tree
before hold repair, the partition's minimum input delays carry the top's
measured launch, and the clock trees aim at 50 ps of slew. The RTL, the
testbench and the outline are those of release 1.0. The top's pins are
placed on its synthesized netlist, which follows the partitions' new views,
so the input stream's pins stand 6.05 um further east, the output stream's
0.29 um east and the west group 0.96 um north of release 1.0's, and ``clk``
did not move (integration notes, section 1.2). The flops within each chain
take a new order (integration notes, section 6.1). The release run took 61
minutes and gave SIGNOFF PASS at both levels (run record Release 1.1).

3.2 Targets
-----------

Release 1.1 has targets of its own, against release 1.0 at each level, given
in the following table. The classes are those of ``make hold-classes`` by
cause, and the logic power is sign-off's ``power_mw`` less its
``macro_power_mw`` (run records Hold buffers after the clock tree and
Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Figure
     - Partition 1.0
     - Partition 1.1 (target)
     - Top 1.0
     - Top 1.1 (target)
     - State
   * - hold buffers on scan-in links
     - 2,713
     - 12 (<= 543)
     - 1,938
     - 92 (<= 387)
     - met
   * - hold buffers of port registers
     - 774
     - 554 (<= 774)
     - 372
     - 465 (<= 372)
     - partition met, top open
   * - hold buffers at partition pins
     - -
     - -
     - 270
     - 816 (<= 270)
     - open
   * - hold buffers between flops on parted branches
     - 16
     - 29 (<= 16)
     - 0
     - 2 (<= 0)
     - open
   * - hold buffers on chains at logic gates
     - 443
     - 421 (<= 443)
     - 1,355
     - 1,147 (<= 1,355)
     - met
   * - hold buffers at SRAM inputs
     - 112
     - 244 (<= 112)
     - 78
     - 372 (<= 78)
     - open
   * - all hold buffers
     - 4,058
     - 1,260 (<= 2,029)
     - 4,013
     - 2,894 (<= 2,608)
     - partition met, top open
   * - cell area of hold buffers (um2)
     - 256.78
     - 75.54 (lower)
     - 260.22
     - 191.14 (lower)
     - met
   * - logic power of the workload at SS (mW)
     - 16.66
     - 16.52 (<= 16.48)
     - 74.80 (block)
     - 74.31 (<= 74.05)
     - open
   * - top's insertion delay at SS, TT, FF (ps)
     - -
     - -
     - 785.0, 566.1, 441.1
     - 807.3, 579.9, 450.3 (within 15)
     - open at SS (+22.3 ps), met at TT (+13.8) and FF (+9.2)

In the block the hold buffers fall from 20,245 to 7,934.

3.3 Left open
-------------

The targets of release 1.1 that were missed are given below with what
limits them (run record Hold buffers after the clock tree, sections 4 to 8).

* Logic power. The partition draws 16.52 mW against 16.48 mW and the block
  74.31 mW against 74.05 mW. Three changes were tried: the scan order on the
  tree (16.61 mW), giving back 882 lower-threshold flops (16.75 to 17.09 mW,
  since the repair then sized logic up) and the clock trees' slew aim
  (16.52 mW at 50 ps, 17.08 mW at 60 ps). The clock network follows the tree
  that the builder draws, and a tree of 662 larger buffers in one layout
  drew 3.38 mW against 3.01 mW.
* Hold buffers at SRAM inputs (partition 244 against 112, top 372 against
  78). The SRAMs hold their inputs 50 ps, and the class follows whether the
  tree builder clocks each SRAM before or after the registers that write it.
  Moving each SRAM clock one buffer up the tree, and a latency set on the
  SRAM pins for the builder to build as skew, were tried and made the whole
  worse.
* Hold buffers at the top's partition pins (816 against 270) and in all at
  the top (2,894 against 2,608). The partitions' minimum input delays move
  the profile data's padding out of each partition, and the top's timing
  against the partitions' views takes part of it back without the credit
  for the common clock path (629 buffers on ``prof_in_data``). The top's
  port registers (465 against 372) and parted branches (2 against 0) rose
  with the 20 ps setup margin of its ECO stage, which its port paths need.
* Hold buffers between flops on branches that part near the root in the
  partition (29 against 16).
* The top's insertion delay at SS is 807.3 ps against release 1.0's 785.0,
  22.3 ps later where 15 ps is allowed. The profile stage clocked later for
  the partitions' budget adds about 10 ps to the mean over the top's
  registers, and the tree that the builder drew on the final placement the
  rest. A root stage only adds delay, and the trees of the layouts tried
  came out between 28 ps early and 45 ps late.

A designed trunk along the strips was not built in release 1.1, and the
top's hand-off readback read setup 13.3 ps where sign-off read 6.8 ps, so it
was not on the safe side of sign-off (integration notes, section 8.3).
Release 1.2 takes up both.

4 Release 1.2
=============

4.1 Changes
-----------

Release 1.2 is the content of commit ec837e0. It changes only the layout and
the hand-off of release 1.1. Every pin of both levels is placed from a
committed pin plan taken from release 1.1. The top's ``clk`` is a designed
distribution of a delay line, a matched trunk to the four partition pins,
risers up the channels and a designed stage for each register group (run
record Designed clock distribution, release 1.2). The constraints hold clock
paths to 60 ps, and an own check reads every tree pin against that limit
(run record Clock slew, release 1.2). Both levels carry spare cells for a fix
in metal, and the partition's timing views and the hand-off's SPEF come from
sign-off's own extraction, with constraints for each mode and corner. The
RTL, the testbench and the outline are those of release 1.0. The partition's
tree was rebuilt for the slew limit, and the chain order of both levels
changed with the new trees (integration notes, section 6.1). The release run
took 61 minutes and gave SIGNOFF PASS at both levels (run record Release
1.2).

Release 1.2 was later timed as drawn, with its three M7 risers at the
router's extraction, and it holds: no endpoint fails in any mode at SS or
FF, top or flat (run record Release 1.2 timed as drawn). The release plan
said that its worst top path was captured in the north strip. The worst is
``in_data[22]`` to the input stream (+8.3 ps), and the riser ends read 89.5
to 95.5 ps with sign-off's parasitics, not the 100 to 107 ps of the release
1.2 records.

4.2 Targets
-----------

Release 1.2 has targets of its own, against release 1.1, given in the
following table. The figures are those of the release run's layouts (run
record Release 1.2). The clock figures come from ``make clock-tree`` with
sign-off's parasitics, and the hold buffers from ``make hold-classes``.

.. list-table::
   :header-rows: 1
   :widths: 34 20 30 16

   * - Figure
     - Release 1.1
     - Release 1.2 (target)
     - State
   * - top clock network power at SS (sign-off's power by group)
     - 2.31 mW
     - 2.57 mW (<= 1.85)
     - open
   * - block logic power at SS (power_mw less macro_power_mw)
     - 74.31 mW
     - 74.59 mW (<= 74.05)
     - open
   * - top hold buffers, and by class
     - 2,894 (scan-in 92, port registers 465, partition ports 816,
       logic 1,147, SRAM pins 372, parted 2)
     - 2,486 (<= 2,608): scan-in 123, port registers 244, partition ports
       555, logic 1,071, SRAM pins 493, parted 0
     - total met; scan-in and SRAM classes open
   * - partition hold buffers
     - 1,260
     - 1,055 (no more)
     - met
   * - top insertion delay at SS, TT, FF
     - 807.3, 579.9, 450.3 ps
     - 802.1, 584.0, 462.0 ps (within 15 ps)
     - met
   * - partition registers after the top's strip registers, SS
     - +24.5 to +32.3 ps
     - -11.8 to +31.6 ps (-15 to +35)
     - met
   * - partition registers after the top's strip registers, FF
     - +13.4 to +17.6 ps
     - -26.6 to +11.3 ps (<= 17.6)
     - met
   * - non-common clock delay at SS, each partition to the strips beside it
     - 801 to 1,304 ps
     - 684 to 742 ps (<= 720)
     - open for two of seven (739 and 742 ps)
   * - non-common clock delay at SS to the ingress and the egress
     - 1,296 to 1,332 ps
     - 901 to 938 ps (<= 800)
     - open
   * - pins, pin order, outline
     - release 1.1
     - identical (sign-off's frozen check, ``make pin-plan-check``)
     - met
   * - clock-path slew
     - no limit
     - 60 ps in every mode's constraints; worst 57.1 ps at SS
       (``make clock-slew``)
     - met
   * - spare cells
     - none
     - 600 in each partition (0.94%), 210 at the top (0.87%), listed in the
       hand-off
     - met
   * - hand-off readback against sign-off, SS and FF
     - top 6.5 ps optimistic in setup
     - setup pessimistic at both levels (partition 6.55 against 33.48 ps at
       SS); optimistic by at most 0.2 ps in ``func`` and ``capture``, and in
       ``shift`` by 2.21 ps (partition hold at SS) and 3.8 ps (a scan-input
       setup path under the worst slack)
     - open (small)

4.3 Left open
-------------

The targets of release 1.2 that were missed are given below with their
causes (run records Designed clock distribution, release 1.2, and Release
1.2).

* The top's clock network power (2.57 mW against 1.85 mW). The designed
  trunk and stages replace about 1 mm of trunk wire, but the builder's local
  trees of the groups, the stages sized at SS and FF and the SLVT trunk and
  risers draw more than they save. Three distributions were built (a trunk of
  RVT cells with risers at the branch cells, two levels with wide wires, and
  an SLVT trunk with a riser per partition), and none came under 1.85 mW.
* The non-common clock delay to the input and output streams (901 to 938 ps
  against 800 ps) and to two strip groups (739 ps under the second
  partition, 742 ps over the first, against 720 ps). Both sides of a pair
  carry the partition's own insertion delay, 344 ps since its tree was
  rebuilt for the slew limit, and the streams part from the outer partitions
  at the root, about 105 ps before the pins.
* Hold buffers of two classes at the top above release 1.1's: scan-in links
  (123 against 92) and SRAM pins (493 against 372). The top's total (2,486)
  is within its target.
* Logic power of the block at SS (74.59 mW against 74.05 mW). The
  partition's logic power is 16.51 mW and its clock network 2.78 mW (3.01 in
  release 1.1). The top's own rose from 8.23 to 8.57 mW with its clock
  network (2.57 mW against 2.31).

Release 1.2 also left the following open:

* The partition's insertion delay rose from 285.4 to 344.2 ps at SS (244.7
  and 189.2 ps at TT and FF). Its placement moved once its pins came from the
  plan, and the tree rebuilt to meet the 60 ps limit bounds the wire between
  tree cells at 80 um.
* ``pclk``'s insertion delay rose from 89.9 to 169.8 ps at SS, since the APB
  slave's registers spread over the west column in the new placement
  (integration notes, section 2.1).
* Sign-off's extractor reads a wire of a non-default rule at the layer's own
  width, so it takes the top's risers (0.16 um on M7 in the GDS) for
  minimum-width wires of 2.75 kohm where the layout draws 0.70 kohm (run
  record Clock slew, release 1.2).
* The hand-off readback is more optimistic than sign-off by at most 0.2 ps
  in ``func`` and ``capture``, and in ``shift`` by 2.21 ps in the partition's
  hold at SS and by 3.8 ps on its scan-input setup under the worst slack,
  where the hand-off constraints named another reference register than
  sign-off, since the kit's clock gate Liberty drops the gates' clock arc
  under that mode's case analysis (integration notes, section 8.3).
* The hand-off readback's acceptance of the spare flip-flops as the only
  unclocked registers had no bad-input case of its own.

Release 1.3 meets the non-common delays and the top's hold classes, and
takes up the partition's insertion delay, ``pclk``, the risers, the
hand-off's shift constraints and the spare cases. The top's clock power and
the block's logic power stay open.

5 Release 1.3
=============

5.1 Changes
-----------

Release 1.3 is the content of commit ae7e363. It changes only the clock
distributions of release 1.2, with their scan order and hold repair. The
partition's ``clk`` is a designed distribution, an H-tree from the pin to
regional taps with its clock gates cloned at every tap (run record Partition
clock distribution, release 1.3). The top's delay line is gone, and its
risers are drawn at the layers' own width with repeaters in rows kept in the
channels, so that sign-off extracts every wire as drawn (run records Top
clock distribution, release 1.3, and Clock slew, release 1.3). The
hand-off's shift constraints see the gated clocks as sign-off does (run
record Hand-off shift constraints beside the clock gates, readback, 1.2
data). The RTL, the testbench, the outline, the pins and the port budgets
are those of release 1.2. The two distributions are drawn in the
specification, sections 9.1 and 9.4.

Release 1.3 changes the insertion delays of both levels, the partition pins'
lead and the chain order of both levels, and the chip must balance to the
new figures (integration notes, sections 2.1 and 6.1).

The release run on a fresh clone of commit ae7e363, with an empty HOME,
took 75 minutes, gave SIGNOFF PASS at both levels under the release bars,
passed every own check and rebuilt the final DEFs of both levels byte for
byte from the working build's (run record Release 1.3).

5.2 Targets
-----------

Release 1.3 has targets of its own, against release 1.2, given in the
following table. The figures are those of the release run's layouts (run
record Release 1.3). The clock figures come from ``make clock-tree`` with
sign-off's parasitics, the hold buffers from ``make hold-classes``, and the
launches from flat timing at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 20 30 16

   * - Figure
     - Release 1.2
     - Release 1.3 (target)
     - State
   * - partition insertion delay at SS
     - 344.2 ps
     - 218.1 ps (<= 260)
     - met
   * - partition clock network power at SS (sign-off's power by group)
     - 2.78 mW
     - 3.79 mW (<= 2.60)
     - open
   * - top clock network power at SS
     - 2.57 mW
     - 2.45 mW (<= 2.40; 1.85 the open aim)
     - open
   * - block logic power at SS (power_mw less macro_power_mw)
     - 74.59 mW
     - 78.81 mW (<= 74.05)
     - open
   * - ``pclk`` insertion delay at SS
     - 169.8 ps
     - 64.0 ps (<= 100)
     - met
   * - non-common clock delay at SS, each partition to the strips beside it
     - 684 to 742 ps
     - 494 to 526 ps (<= 600)
     - met
   * - non-common clock delay at SS to the ingress and the egress
     - 901 to 938 ps
     - 682 to 705 ps (<= 800)
     - met
   * - partition registers after the top's strip registers, SS
     - -11.8 to +31.6 ps
     - -14.8 to +4.0 ps (-15 to +35)
     - met
   * - partition registers after the top's strip registers, FF
     - at most +11.3 ps
     - -5.0 to +15.8 ps (<= 17.6)
     - met
   * - earliest launch at FF above each partition minimum input delay
     - 4.9 to 6.9 ps
     - 10.7 to 73.7 ps (>= 4)
     - met
   * - partition hold buffers, and by class
     - 1,055 (scan-in 11, port registers 24, parted 20, logic 754, SRAM
       pins 246)
     - 478: scan-in 19, port registers 67, parted 168, logic 220, SRAM
       pins 4 (no more)
     - total met; scan-in, port-register and parted classes open
   * - top hold buffers, and by class
     - 2,486 (scan-in 123, port registers 244, partition ports 555, logic
       1,071, SRAM pins 493)
     - 295: scan-in 10, port registers 120, partition ports 5, logic 147,
       SRAM pins 13 (no more)
     - met
   * - wires of a non-default width
     - three risers
     - none (``make wire-widths``)
     - met
   * - clock-path slew with sign-off's parasitics
     - 89.5 to 95.5 ps at the riser ends
     - at most 57.3 ps at every pin, corner and mode (``make clock-slew``)
     - met
   * - hand-off readback against sign-off, SS and FF
     - up to 3.8 ps optimistic in ``shift``
     - partition nowhere optimistic by 0.07 ps or more; top's hold at FF
       0.574 ps optimistic (``make handoff-compare``)
     - open at the top
   * - pins, pin order, outline
     - release 1.1
     - identical (sign-off's frozen check, ``make pin-plan-check``)
     - met
   * - spare cells
     - 600 and 210
     - 600 (0.95%) and 210 (0.96%), listed in the hand-off
     - met
   * - top insertion delay at SS, TT, FF
     - 802.1, 584.0, 462.0 ps
     - 410.6, 315.1, 263.1 ps, published as an interface change
     - met

5.3 Drop at each instance
-------------------------

The worst static drop of each partition instance and of the top, per rail, at
1.25 times the power of the workload run (full-scale broadband noise on all
eight fibers at the full tile rate) is given in the following table, from
``make ir-instances`` in the release run of commit ae7e363. For each
instance the figure adds the top grid's worst point over that instance's
supply connections to the partition's own worst point, which makes it an
upper bound. Locations are in the top's frame (specification, section 10).
The power behind it counts each SRAM at its kit Liberty's power plus the
specification's figure, so the drop is pessimistic by the Liberty's share.
The limit is 3% of 0.63 V.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 24 24

   * - Instance
     - Rail
     - Drop at 1.25 x
     - Share of supply
     - Top's worst point (um)
     - Partition's worst point (um)
   * - ``u_part0``
     - VDD
     - 7.255 mV
     - 1.152%
     - (223.708, 176.436)
     - (239.310, 91.002)
   * - ``u_part0``
     - VSS
     - 7.065 mV
     - 1.121%
     - (178.214, 180.372)
     - (197.136, 199.812)
   * - ``u_part1``
     - VDD
     - 7.159 mV
     - 1.136%
     - (427.804, 193.716)
     - (429.966, 91.002)
   * - ``u_part1``
     - VSS
     - 7.274 mV
     - 1.155%
     - (384.284, 197.652)
     - (387.792, 199.812)
   * - ``u_part2``
     - VDD
     - 7.186 mV
     - 1.141%
     - (542.940, 176.436)
     - (620.622, 91.002)
   * - ``u_part2``
     - VSS
     - 7.167 mV
     - 1.138%
     - (588.246, 184.692)
     - (578.448, 199.812)
   * - ``u_part3``
     - VDD
     - 7.406 mV
     - 1.176%
     - (827.414, 193.716)
     - (811.278, 91.002)
   * - ``u_part3``
     - VSS
     - 7.210 mV
     - 1.144%
     - (781.596, 180.372)
     - (769.104, 199.812)
   * - ``fkns`` alone
     - VDD
     - 6.339 mV
     - 1.006%
     - (436.590, 211.410)
     - -
   * - ``fkns`` alone
     - VSS
     - 6.291 mV
     - 0.999%
     - (385.398, 205.740)
     - -

5.4 Left open
-------------

The targets of release 1.3 that were missed are given below with their
causes and the attempts made (run records Partition clock distribution,
release 1.3, Top clock distribution, release 1.3, and Release 1.3).

* The partition's clock network power (3.79 mW against 2.60 mW) and with it
  the block's logic power (78.81 mW against 74.05 mW). The designed
  distribution's own cells (H-tree and taps 0.37 mW, SRAM feeds 0.17,
  balance cells 0.10, gate clones 0.04) and the builder's root and upper
  cells of 31 regional roots (0.67 against 0.45 mW) come on top of the
  leaves, which are LVT for the insertion delay (2.45 against 2.33 mW).
  Local trees aimed at 60 ps, regions merged up to 100 flip-flops, smaller
  H-tree cells and RVT local trees were tried. The layout keeps the first
  three at 55 ps, and none came near 2.60 mW.
* The top's clock network power (2.446 mW against 2.40 mW). The delayed
  roots, the trunk, the shorter stages and the delay line's removal saved
  0.225 mW. The LVT trees that meeting the new partition at both corners
  needs, the SLVT trees of the west column and of the north strip over
  ``u_part1``, and the four partition pins' delay cells took about 0.1 mW of
  it back. 1.85 mW stays the open aim.
* Hold buffers of three partition classes above release 1.2's: scan-in links
  (19 against 11), port registers (67 against 24, the profile data along the
  west edge in five regions) and data inputs on parted branches (168 against
  20, the engine's delay lines across region borders, where the 5% derates
  act on about 140 ps of unshared clock path at FF). The partition's total
  (478 against 1,055) and every top class are within.
* The top's hand-off readback reads hold at FF 0.574 ps more optimistic than
  sign-off, at the input pins of the west column's profile SRAMs, over the
  0.5 ps that ``make handoff-compare`` allows. The cause was not traced. The
  partition's readback is nowhere optimistic by 0.07 ps or more.

The following also stay open in release 1.3:

* The partitions' registers come 14.8 ps before the strip under ``u_part0``
  at SS, 0.2 ps inside the release's bound of -15 ps. The ECO stage's trim
  reads the strips within 4 ps of the clock report.
* Size. The block is 2.0 times the cell estimate of the statement of work at
  the smallest accepted tile edge (specification, section 2.3). It is neither
  padded nor cut to meet the estimate.
* The SRAMs have typical timing views only, so paths and power that touch
  them are estimates, as sign-off notes.
* Each bump is fed by sign-off at the middle of each of its seven M9
  fingers, in place of the plan's feed points where M9 straps cross the bump
  square. M9 straps cannot cross a column of alternating bumps
  (specification, section 10).
* A core reset reaches the ingress through its synchronizer, so ``in_ready``
  can take beats in the first cycles after ``rst_n`` falls. Those beats are
  discarded with their tile (specification, section 7). Release 1.4 takes
  this up.
* The top-level runs never start a gain pass at sweep word 1, whose output is
  the same from any start. The partition-alone gain_start run and the unit
  tests cover it (design review, section 6).
* Two saturation mutants of the engine are caught only by the partition-alone
  bench. The other survivors are argued equivalent at the ports (design
  review, section 6).
* Sign-off's equivalence check of the partition rests some compare points, in
  the engine's twiddle multipliers, on random cycles rather than a full
  proof, as it notes.

6 Release 1.4
=============

6.1 Changes
-----------

Release 1.4 is the content of commit 5f39583. It is a metal-only ECO of
release 1.3's top: ``in_ready`` and ``out_valid`` become their registers AND
``rst_n``, and ``pready`` its register AND ``presetn``, at the top level, so
that no transfer completes while the logic behind a port is in reset
(specification, sections 7.2 and 12; interface, section 7.3). Release 1.3's
RTL, bench, constraints and scripts are unchanged, and ``make`` rebuilds both
of its levels. The RTL, constraint, design-file and bench changes are the
patches in ``eco/``, applied to a copy in ``build/eco``. The ECO script
reconnects twelve spare cells on the frozen top's final database and routes
only the nets it touches, with every other wire held (run record ECO layout).
The ECO has its own sign-off configuration, ``fkns_eco``, with the top's
limits and a ``[frozen]`` table. The partition's layout and views are
release 1.3's.

Release 1.4 changes the interface at the resets: the three handshake outputs
fall with their reset pins, the only combinational paths from an input to an
output, and the neighbours' stream logic and the APB master must be reset by
the same assertion (integration notes, section 3). The hand-off readback
times the views in OpenROAD, sign-off's timer, in which the top's hold at FF
is no longer optimistic (run record Hand-off readback trace). The README is
back to the short form, and the records and generated files name no build
folder's absolute path.

6.2 Targets
-----------

Release 1.4 has targets of its own, against release 1.3, given in the
following table. The figures are those of the release run (run record
Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 30 20 34 16

   * - Figure
     - Release 1.3
     - Release 1.4 (target)
     - State
   * - ``in_ready`` and ``out_valid`` after ``rst_n`` falls
     - high for up to four to five ``clk`` cycles
     - low within 524 ps (``in_ready``) and 562 ps (``out_valid``) at SS;
       ``in_ready`` meets its 533 ps budget (+9.0 ps), ``out_valid`` misses
       its 493 ps by 68.7 ps in ``func`` and ``capture``; over 5 ns to spare
       in ``shift`` (timed to each output's budget in every mode)
     - ``in_ready`` met, ``out_valid`` open
   * - ``pready`` after ``presetn`` falls
     - can complete an access for up to two ``pclk`` cycles
     - low within 297 ps at SS, against 5.47 ns
     - met
   * - cells added, removed, resized or moved at the top (sign-off's frozen
       check)
     - none
     - 0, 0, 0 and 0; 12 spares reconnected, 28 nets routed again (none)
     - met
   * - base layers, pins, pin order, outline, clock tree of the top
     - release 1.3
     - unchanged: frozen check 6 of 6 (unchanged)
     - met
   * - partition layouts and the frozen top
     - release 1.3
     - the release run's final DEFs of both equal release 1.3's release run's
       byte for byte (identical)
     - met
   * - setup and hold, every mode at SS and FF, top and flat
     - top +38/+8 ps, flat +24/+9 ps
     - ECO setup -68.7 ps (``out_valid``), +39.0 ps elsewhere, hold +8.4 ps;
       flat -127.3 ps on ``rst_n`` to ``out_valid`` and ``in_ready``, every
       other path met; 42 endpoint items of release 1.3 more than 2 ps
       worse (up to -4.8 ps setup, -5.9 ps hold), the synchronizers' first
       stages +63.6 ps at SS (every slack at least 0; no other endpoint more
       than 2 ps worse)
     - open
   * - equivalence of the ECO netlist
     - none
     - equal to the synthesized patched RTL (4,955 registers, 120 outputs
       proved) and to the patched RTL (4,482 registers proved, 473 on
       20,000 random cycles, as in release 1.3)
     - met
   * - testbench
     - release 1.3's checks
     - every check kept; seven new checks in every run fail in four runs on
       release 1.3's RTL and pass on the patched RTL and the ECO netlist
     - met
   * - hand-off readback against sign-off, SS and FF
     - top hold at FF 0.574 ps optimistic
     - nowhere optimistic by 0.5 ps or more at either level; every worst
       slack within 0.0005 ps (``make handoff-compare``)
     - met
   * - README
     - 30 kB, three pictures, four target tables
     - 11.3 kB, one picture, the statement of work's table
     - met

6.3 Left open
-------------

* ``rst_n`` to ``out_valid`` misses its budget by 68.7 ps at SS in ``func``
  and ``capture`` (flat timing 127.3 ps with on-chip variation on the
  reference register's clock). Six layouts of the branches were tried: the
  615 um from the west-edge pin need three spare BUFx3 stages and the gates,
  562 ps at SS against 493 ps, and the spares hold no stronger buffer (run
  record ECO layout).
* Sign-off's sdc check holds the two reset pins to the limits' 4.5 ns input
  budget once their assertion reaches an output. The resets are asynchronous
  and have no clock-relative budget in the specification; held to it, no
  constraint could time their paths (run record Constraints of the ECO). The
  item stands in the pending list as a misstatement of the limits, so
  ``fkns_eco`` is not signed off under the release bars.
* 42 endpoint items of release 1.3 are more than 2 ps worse in the ECO's
  sign-off run (up to -4.8 ps of setup and -5.9 ps of hold, every slack
  positive), from the coupling of the new wires and of the nets routed again.
* The bench's ``reset_both`` run gives ``presetn`` pulses of 10 ns, shorter
  than the specification's minimum, in 72 of its 146 APB resets; the new
  check at the reset's rise judges only resets of the minimum length (run
  record Reset-gated handshake checks).
* Release 1.3's open items stay: partition clock network power 3.79 mW
  against 2.60 mW and block logic power 78.81 mW against 74.05 mW, top clock
  power 2.446 mW against 2.40 mW, three partition hold classes above release
  1.2's, the partitions' registers 14.8 ps before the strip under
  ``u_part0`` at SS, and the older items of section 5.4 (``in_ready`` after
  ``rst_n`` aside, which this release takes up).

Release 1.5 takes up the ``out_valid`` bound, the resets' input budget, the
bench's short APB resets and the partitions' lead at ``u_part0``, and its top
carries the gates in its own RTL and layout, with no ECO beside a frozen top.

7 Release 1.5
=============

7.1 Changes
-----------

Release 1.5 is the content of commit ab91302. It takes release 1.4's
gates of ``in_ready``, ``out_valid`` and ``pready`` into the top's RTL,
constraints and testbench, and lays the top out again from its committed
scripts with the reset paths designed in (specification, sections 7.2 and
12). The partition is release 1.3's, byte for byte. The top's pins, pin order
and outline are release 1.3's, placed from the pin plan. The ECO
configuration ``fkns_eco``, its patches, its locked limits, its make targets
and its CI steps have left the project. RTL freeze stands, and the gates are
its one functional change, with the reset fault of release 1.3 (section 5.4)
and the ECO's miss (section 6.3) as their reasons. The plan of the release
was reviewed by reading (design review, section 8).

The locked limits now give ``rst_n`` and ``presetn`` an entry of their own,
ahead of the top's catch-all, with an input delay of at least 0 from the mean
clock arrival, in place of the 4.5 ns input budget that held back release
1.4's ECO. Sign-off also wants a budget against the mean arrival to lie above
it, so each reset's maximum input delay is 1 ps and its minimum 0. The reset
bounds reach only the synchronizers' first stages, each reset's fall is
timed to its gated outputs in each mode's period, and its rise is a false
path that the bench's rise checks prove. On the synthesized top, sign-off's
early run passes sdc (33 of 33), constrained (26 of 26) and exceptions (3 of
3), with 18 exceptions over 601 endpoints and no maximum delay above
0.941 ns (run record Early constraint run, release 1.5).

In the placement stage each gate stands beside its port buffer, ``rst_n``'s
input buffer and ``u_core_reset_sync`` stand in the APB fence at the pin,
and the synchronizer's first stage has its own buffer. Two branches of
BUFx12f repeaters run from the input buffer, 6 to ``in_ready`` over 539 um
along the south strip and 7 to ``out_valid`` over 613 um up the west edge
and along the north strip. Every one of these cells is held from the repair.
The clock stage takes out a lone buffer that the tree builder puts under a
strip group's root, the ECO stage's trim may take out the first cells of a
stage that is late at either corner, and hold is repaired at the ECO stage
alone (run record Reset branches of the top, release 1.5).

The bench keeps every check of releases 1.3 and 1.4. In ``reset_both`` none
of the 292 APB resets is shorter than 4 ``pclk``, and 146 last exactly 4
(40 ns). The rise checks judge every reset. In ``reset_apb`` the master
keeps ``psel`` and ``penable`` through the first ``pclk`` edge of each APB
reset, so that the ``pclk``-edge check meets an access at 110 edges. All 12
runs pass on the release 1.5 RTL in both simulators, and each new check
fails on its bad input (run record Reset checks of the top-level bench,
release 1.5).

Release 1.5 changes the interface in the following (integration notes,
sections 3, 6.1 and 8.1):

* the bounds from each reset's fall to its gated outputs,
* the order of the top's scan chains, which are stitched again on the new
  tree, so test patterns must be generated again,
* the top's spare cell file, since its spare clusters are placed again.

The condition of use at the resets is kept. The neighbours' stream logic and
the APB master are reset by the same assertion, and the outputs rise only at
a clock edge after the reset ends (interface, section 7.3).

The release run on a fresh clone of commit ab91302 gave SIGNOFF PASS for
``fkns_part`` and ``fkns`` under the release bars, and every own check
passed (run record Release 1.5).

7.2 Targets
-----------

Release 1.5 has targets of its own, against release 1.4, given in the
following table. The figures are those of run record Release 1.5. The reset
paths are timed in OpenROAD on the final layout's extraction in ``func``,
the clock figures come from ``make clock-tree`` and the hold buffers from
``make hold-classes``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 32 16

   * - Figure
     - Release 1.4
     - Release 1.5 (target)
     - State
   * - ``rst_n`` falls to ``out_valid`` falls, SS, ``func`` and
       ``capture``
     - 562 ps; sign-off -68.7 ps, flat timing -127.3 ps
     - 290.4 ps; slack +142.3 ps with flat timing's variation on the
       reference register's clock, about +201 ps without it (flat timing at
       least 0; sign-off aim at least +60 ps)
     - aim met; flat timing passes
   * - ``rst_n`` falls to ``in_ready`` falls, SS
     - 524 ps; sign-off +9.0 ps, flat timing failed
     - 281.4 ps; slack +191.3 ps with the same variation, about +250 ps
       without it (flat timing at least 0; sign-off aim at least +60 ps)
     - aim met; flat timing passes
   * - ``rst_n`` to the core synchronizer's first stage, SS
     - +63.6 ps
     - +413.0 ps in sign-off at SS and +610.6 ps at FF in every mode;
       synchronizer in the APB fence at the pin (at least 0 in sign-off and
       flat timing)
     - met; flat timing passes
   * - ``presetn`` falls to ``pready`` falls
     - slack +5.12 ns
     - 187.6 ps at SS against 5.47 ns (slack at least 0)
     - met
   * - sign-off's early checks on the synthesized top
     - sdc 30 of 33 (the resets' input budget)
     - sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3 (all pass)
     - met
   * - sign-off of the top
     - ``fkns`` (frozen release 1.3) PASS; ``fkns_eco`` not signed off
     - SIGNOFF PASS under the release bars, with the corrected limits
       (SIGNOFF PASS under the release bars)
     - met
   * - flat timing, every mode, SS and FF
     - fails on the two reset paths
     - passes in every mode at SS and FF: setup +25.1 ps, hold +7.5 ps;
       across the partitions' edges +141.0 and +40.5 ps (passes)
     - met
   * - partition
     - release 1.3
     - release 1.3's layouts byte for byte (identical)
     - met
   * - top pins, pin order, outline
     - release 1.3
     - placed from the pin plan; the pin plan check passes (identical)
     - met
   * - top insertion delay at SS, TT, FF
     - 410.6, 315.1, 263.1 ps
     - 411.2, 315.5, 263.4 ps (each within 15 ps)
     - met
   * - partition registers after the top's strip registers
     - SS -14.8 to +4.0 ps, FF at most +15.8 ps
     - SS -9.0 to +14.5 ps, FF at most +16.6 ps at ``south3`` (SS -15 to
       +35 ps, FF at most +17.6 ps)
     - met
   * - earliest launch at FF above each partition minimum input delay
     - at least 10.7 ps
     - at least 8.5 ps, at ``cfg_power_shift`` into ``u_part3`` (at least
       4 ps)
     - met
   * - top setup and hold in sign-off
     - +38/+8 ps (frozen top)
     - +64.9/+7.5 ps, against release 1.3's +38/+8 ps (at least 0,
       reported against release 1.3)
     - met
   * - top hold buffers, and by class
     - 295
     - 346: scan-in links 15, data inputs 142, SRAM pins 19, logic 170
       (at most 295)
     - missed (open)
   * - top clock network power at SS
     - 2.446 mW (target 2.40 mW open)
     - 2.348 mW, below the 2.40 mW target of release 1.3 as well (at most
       2.446 mW)
     - met
   * - testbench
     - release 1.3's checks and release 1.4's patch
     - every check kept in the bench; 292 APB resets in ``reset_both``, none
       below 4 ``pclk`` and 146 at exactly 4; rise checks on every reset;
       110 ``pclk`` edges met an access in ``reset_apb``; bad-input runs
       recorded; 12 of 12 runs pass in both simulators
     - met
   * - hand-off readback against sign-off
     - within 0.5 ps at both levels
     - no worst slack of the readback 0.5 ps or more above sign-off's at
       either level; the top's all equal to sign-off's (the same, on the
       release 1.5 top)
     - met
   * - chain order and spare cell file of the top
     - release 1.3's
     - new, listed as interface changes; 4 chains of 4,955 flops and 210
       spares in 21 clusters, which the hand-off files check
     - met

Of the own checks on the final layout, the scan flush (20 of 20 chains), the
wire widths, both floorplan checks, XCHECK and the hand-off files pass, and
the top's SLVT share is 7.7% (run record Release 1.5).

7.3 Left open
-------------

Release 1.5 misses one target of its own, with the attempts made (run
record Reset branches of the top, release 1.5).

* Top hold buffers (346 against 295). The new placement moved the clock
  groups' sinks, and the tree builder gave two groups a level more than
  release 1.3's. The clock stage's hold repair padded paths into groups that
  the ECO stage's trim then moved 25 to 40 ps earlier (454 buffers). Hold
  repaired at the ECO stage alone, after the trim, gave 392. The tree of
  ``west_regs`` then stayed 11.8 ps late at FF in its fastest flavours and
  padded 93 paths into it, and the trim that takes out the first cells of
  such a stage gave 346. The rest above release 1.3's is on paths into the
  register unit's later set (71 against 14), which still comes 4.7 ps after
  its aim at FF, and into the profile unit (43 against 28). A third
  attempt, on a trial of the same routed database after the release run,
  took the ECO stage's hold margin from 6 to 3 ps, since the partitions'
  views now read back within 0.5 ps of sign-off, and gave 278. It was not
  signed off, and it is left for the next layout of the top.

Sign-off's mutant draw has one survivor more than release 1.4's, the gain
unit's run state held on in its ``done`` register, which is equivalent
(design review, section 8).

The following weaknesses of the bench were found in its record (run record
Reset checks of the top-level bench, release 1.5):

* ``reset_core`` and ``reset_both`` with seed 4 stop on the design's
  assertion ``part_gain: broadcast slot 6 seen where 6 was due`` in
  ``u_part0`` at 68,266 ns, during a core reset in traffic. Release 1.4's
  bench stops there in the same way. The cause has not been diagnosed.
* The master of ``reset_apb`` keeps ``psel`` and ``penable`` through one
  ``pclk`` edge of the reset. A master with a two-flop reset synchronizer
  would keep them through two or three edges, which no run gives.
* A core reset at step 0 of the sweeps falls between ``clk`` edges and
  lasts 59.4 ns, less than 64 full periods, although 64 edges sample it low.
* The runs at a tile edge of 64 were not repeated with this bench, and its
  record ran neither gate simulation, coverage nor mutants, which are left
  to sign-off's release run.

Release 1.3's open items that the partition and the design carry stay:

* The partition's clock network power (3.79 mW against 2.60 mW). The
  block's logic power (78.73 mW against 74.05 mW) stays
  open with it, since the four partitions alone draw 70.52 mW of logic.
* Three partition hold classes above release 1.2's (scan-in links, port
  registers and data inputs on parted branches).
* The block is 2.0 times the cell estimate of the statement of work at the
  smallest accepted tile edge (specification, section 2.3).
* The SRAMs have typical timing views only, so paths and power that touch
  them are estimates.
* Each bump is fed by sign-off at the middle of each of its seven M9
  fingers, in place of the plan's feed points where M9 straps cross the bump
  square (specification, section 10).
* The top-level runs never start a gain pass at sweep word 1, and two
  saturation mutants of the engine are caught only by the partition-alone
  bench (design review, section 6).
* Sign-off's equivalence check of the partition rests some compare points,
  in the engine's twiddle multipliers, on random cycles rather than a full
  proof.

8 Release 1.6
=============

8.1 Changes
-----------

Release 1.6 is commit 76b0844. It mends a fault of the reset
order, takes power and static drop at peak load, and times ``scan_en`` from
its port. Both levels are laid out again from their committed scripts, since
the layout's free mode now times the hold of ``scan_en``. The pins, pin order
and outline of both levels are release 1.3's, placed from the pin plan. The
plan of the release was reviewed by reading (design review, section 9).

The profile unit enters reset two cycles after the other regions of the top
and leaves reset with them (specification, sections 5.1 and 7.2). Before,
the broadcast into ``u_part0`` stopped four cycles before that partition's
gain unit entered reset, and a core reset in the first steps of a gain pass
fired the gain unit's broadcast-order assertion on legal input. The top
gains two flip-flops and an OR, and no netlist of the partition changes. The
bench's ``reset_core`` run now sweeps 48 core resets, one a cycle, over the
start of partition 0's gain pass at either tile edge. Before the mend 14 of
the 48 fire the assertion at 32 and 13 at 64, in both simulators, and with
it every run of both benches passes, with seed 4 too (run record Core reset
over the start of a gain pass, release 1.6).

Power and static drop are taken over the workload run's steady window at
both levels, from 41,148 to 66,201 ns of the run, in which all eight fibers
carry full-scale broadband noise at the full tile rate (specification,
section 10). Before, both levels averaged over the whole run, about 35% of
which is that window.

``scan_en`` is timed in ``shift`` from its port with its 4.5 ns budget
(5 ns at the partition's pin) to the SE pin of every scan flip-flop and
clock gate of the ``clk`` domain at both levels, and flat timing times the
90 scan enables of the ``pclk`` chain against ``pclk`` (integration notes,
section 5). The paths from ``scan_en`` through the gates of the scan outputs
have two shift cycles, since the tester raises ``scan_en`` one shift cycle
before the first strobe (integration notes, section 6.1). On release 1.5's
layouts the new shift constraints read hold misses of up to 47.9 ps at SS
at ``scan_en``'s SE pins. The layout's free mode now times ``scan_en``'s
hold, and the repair mended them with 2 buffers in the partition and 3 at
the top.

The top's ECO stage repairs hold with a margin of 3 ps in place of 6 ps.
With 6 ps the new top took 442 hold buffers, and with 3 ps 246, at the same
hold slack in the hand-off readback.

The documents close six points of the memory-test procedure, the framing
rules, the ``FIBER_KIND`` and ``STATUS`` rows and the memory test's length
(run record Memory test length). Release 1.4's ECO files are kept in the
tree, outside the build and CI, and run at commit 5f39583.

Release 1.6 changes the interface in the following (integration notes,
sections 5, 6.1 and 8.1):

* ``scan_en`` is timed in ``shift``, with the window of section 5, and each
  unload must start with ``scan_en`` high for one shift cycle before the
  first strobe of ``scan_out``,
* the chain order files and spare cell files of both levels, which are
  written again from the release 1.6 layouts, so test patterns must be
  generated again from them,
* the broadcast into a partition must run for two cycles after its
  ``rst_n`` falls (interface, section 5).

On a clean clone of commit afaa20a with an empty HOME, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12`` wrote the record of
sign-off's figures, gave SIGNOFF PASS for ``fkns_part``, and failed ``fkns``
on one check of 30, crossings in ``shift``, where the held words of the APB
request are links of the ``pclk`` chain. Commit b59f755 lists those words
for ``shift`` with scheme other. On a clean clone of commit 76b0844, with
the locked limits beside it and an empty HOME, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=12`` built both levels again,
to the same final DEFs, and gave SIGNOFF PASS for ``fkns_part`` and for
``fkns`` under the release bars, each with 31 checks passed, and every own
check passed (run record Release 1.6).

8.2 Targets
-----------

The figures of release 1.6 against release 1.5 are given in the following
table, from run record Release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 30 22 32 16

   * - Figure
     - Release 1.5
     - Release 1.6 (target)
     - State
   * - profile broadcast at a core reset
     - assertion fires in 14 of 48 swept resets (13 at 64)
     - none fires at either edge, in both simulators (none)
     - met
   * - ``scan_en`` in ``shift``, flat, SS setup and FF hold
     - held, not timed
     - ``clk`` domain +2.285 / +0.093 ns, ``pclk`` chain +4.622 / +0.198 ns
       (at least 0)
     - met
   * - power and drop over the steady window
     - whole run: partition 47.85 mW, block 212.8 mW, top 1.259%
     - partition 56.68 mW, block 250.15 mW; partition 0.183%, top 1.491%,
       worst instance 1.291% at 1.25 x (shares 0.5%, 1.9%, limit 3%)
     - met
   * - sign-off of both levels
     - SIGNOFF PASS under the release bars
     - SIGNOFF PASS at both levels under the release bars (PASS)
     - met
   * - top setup and hold in sign-off
     - +64.9/+7.5 ps
     - +14.6/+11.5 ps (at least 0)
     - met
   * - top hold buffers
     - 346
     - 246 (at most release 1.3's 295)
     - met
   * - partition hold buffers
     - 478 (release 1.3's layout)
     - 419: scan-in 16, scan enable 2, port registers 8, parted 168, logic
       221, SRAM pins 4
     - reported
   * - reset bounds at SS, ``rst_n`` to ``in_ready`` and ``out_valid``,
       ``presetn`` to ``pready``
     - 281.4, 290.4, 187.6 ps
     - 296.7, 291.4, 145.0 ps against 533, 493 ps and 5.47 ns
     - met
   * - top clock network power at SS
     - 2.348 mW (whole run)
     - 2.494 mW over the steady window
     - reported
   * - CI
     - 20.8 minutes
     - 24.9 minutes at the landing of commit 76b0844, 28.7 alone on a
       clone of 897df16, 34.2 beside a sign-off run (aim 20)
     - open

8.3 Left open
-------------

* Sign-off's shift mode holds the 90 scan enables of the ``pclk`` chain. It
  bounds every path from ``clk`` to ``pclk`` to one core period, which
  ``scan_en``'s 4.5 ns budget cannot meet, and the locked limits allow no
  longer maximum delay. Flat timing times them against ``pclk``, and the
  path from ``scan_en`` to ``scan_out[19]`` is not timed.
* The profile reset's mend leaves no spare cycle at ``u_part0``, and the
  bench's sweep covers ``u_part0`` and the first 31 steps of its pass only.
* The profile run's writes are timed from an estimate of the gain pass's
  start that is 85 to 87 cycles late (run record Core reset over the start
  of a gain pass, release 1.6).
* The open items of sections 5.4 and 7.3 that the design carries stay, with
  the partition's clock network power at 4.81 mW over the steady window.
