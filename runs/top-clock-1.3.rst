========================================
Top clock distribution, release 1.3
========================================

1. Result
=========

The top's ``clk`` runs from its pin straight to the root at the mean x of
the four partition clock pins; the delay line of ten BUFx4 is gone. The
matched trunk (root, repeaters, branch cells and pin cells, SLVT BUFx16f) is
as in release 1.2, and each pin cell feeds its partition's pin through one
SLVT BUFx2. Each pin cell also drives the stage of the south strip under its
partition and a riser driver beside it. A riser runs along the upper third
of the south strip to the foot of the channel at its partition's end nearer
the die's centre, and up that channel to the north strip, cut by SLVT
BUFx12f at the channel's foot and at a row that each channel between two
partitions now keeps at mid-height. Every riser wire is drawn at the
default width with twice the spacing. Each group's stage is sized from the
partition's insertion delay and trimmed on the extracted layout by the ECO
stage. The profile stage, the skid registers and the register unit are
clocked from delayed roots of their own instead of buffers at their leaves,
and the APB slave is fenced beside its pins. The script is
``flow/fkns/cts.tcl``, with the trim in ``flow/fkns/eco.tcl``; the picture
``doc/images/fkns_clock.png`` is drawn from the final layout by ``make
clock-picture``.

The figures below are from the working build of commit 0f9d6c8 at 8
threads, with the signed-off partition of commit 4713528: ``make
clock-tree`` with ``CLOCK_PARASITICS=signoff``, the top's sign-off run of the
same layout (SIGNOFF PASS, recorded), ``make hold-classes``, ``make
clock-slew`` and ``make wire-widths``. The following table sets them
against release 1.2.

=======================================================  =====================  =====================  ==================
Figure                                                   Release 1.2            Release 1.3            Target
=======================================================  =====================  =====================  ==================
top insertion delay at SS, TT, FF (ps)                   802.1, 584.0, 462.0    410.6, 315.1, 263.1    published anew
``pclk`` insertion delay at SS, TT, FF (ps)              169.8, 121.8, 94.9     64.0, 46.6, 37.1       at most 100 at SS
top clock network power at SS (sign-off, mW)             2.567                  2.446                  at most 2.40
partition registers after strip registers, SS (ps)       -11.8 to +31.6         -14.8 to +4.0          -15 to +35
partition registers after strip registers, FF (ps)       at most +11.3          -5.0 to +15.8          at most +17.6
non-common delay at SS, partition to strips (ps)         684 to 742             494 to 526             at most 600
non-common delay at SS, to ingress and egress (ps)       901 to 938             682 to 705             at most 800
top hold buffers                                         2,486                  295                    no more, by class
sign-off setup and hold slack (ns)                       +0.008, +0.014         +0.038, +0.008         met
worst clock-path slew, sign-off's parasitics (ps)        89.5 to 95.5 (risers)  at most 49.5           at most 60
wires of a non-default width                             three risers           none                   none
=======================================================  =====================  =====================  ==================

The clock power misses its target by 0.046 mW (section 6). The partitions'
registers come 14.8 ps before the strip under ``u_part0`` at SS, 0.2 ps
inside the bound.

2. North feed
=============

``flow/fkns/floorplan.tcl`` keeps the row at the partitions' mid-height
(y 108.00 um) in each channel between two partitions, 6.16 um long between the
partitions' 1 um halos, and splits that channel's placement blockage below
and above it. The power grid draws the top's M1 and M2 rails over it, with
vias to the channel's M5 straps, and the placed layout holds only the row's
end caps there until the clock stage places its repeaters, which stand
FIRM (FIXED in the DEF). The channels, halos and M7 straps are unchanged.

Each riser half is about 97 um on M7, and the run along the strip about
93 um on M6. Sign-off's extractor reads each half at about 1.4 kohm and
12 to 13 fF. At SS the slew is at most 43 ps at the channel feet, 37.8 ps at
the channel repeaters and 31.4 ps at the north stages. The fourth pin cell
drives a riser driver that stands as a load alone beside it, since no
registers lie over the fourth partition. The risers of the second and third
partitions share their channel 4 um apart, so that the trees of the output
stream's registers, which gather at the die's centre, start beside them. The
final DEF names two non-default rules, ``clock_trunk`` (the design's, on the
trunk, risers and west feed) and the tree builder's ``CTS_NDR_0``; both keep
every layer's default width and only widen the spacing.

3. Stages and trim
==================

A stage is a chain of BUFx2 ending in a BUFx6f. BUFx2 is the smallest buffer
that the scan order's walk of the tree follows (``flow/lib/scan.tcl``), so
hold buffers could not serve: with them in the stages the chains were
stitched over 1,814 of 4,865 flops only. For each group the script takes
the need at SS and FF, the partition's insertion delay plus its pin's delay
cell, less the group's own delay from the pin cell (riser and local tree, in
a table measured by the trim of an earlier layout of the same flow) and less
the aimed lead, and picks the count and flavour of cells nearest both.

A tree built anew came up to 30 ps off the table as the builder picked
another number of levels, so the ECO stage times the extracted layout at
both corners and swaps each stage cell's threshold flavour, which keeps
every footprint and wire. Where the stage alone cannot come early enough,
the group's tree goes to SLVT. The targets travel in the database as a
property written by the clock stage.

Matching the new partition (218.1 ps at SS, 144.3 ps at FF) took five
findings, given in the following table with the partitions' registers
after the strip registers (worst of the groups) from the clock report of
each layout.

====  ===============================================================  =====================  ====================
Step  Change                                                           SS (ps)                FF (ps)
====  ===============================================================  =====================  ====================
1     the release 1.2 stage table with the new insertion delay         -27.8 to +1.4          -13.4 to +20.9
2     LVT trees: a strip's RVT stage and tree slow 1.9 times from      -20.6 to +0.9          up to +22.3
      FF to SS, the partition 1.51 times, and no stage met both
3     the partitions aimed 5 ps before the strip at SS and 8 ps        -37.5 to -14.7         up to +12.0
      after at FF, measured offsets
4     one SLVT BUFx2 at each partition pin, since the north strip      -16.2 to +3.9          up to +18.9
      over ``u_part1`` sits behind a riser and 1,150 registers
5     the trim keeps the release's bounds first (with 4 to 7 ps in     -14.8 to +4.0          up to +15.8
      hand), and judges a strip by the registers placed in it, as
      the report does
====  ===============================================================  =====================  ====================

The trim's own reading differs from the clock report's by up to 4 ps (it
scales the derated arrivals back, the report takes the mean of early and
late), which the margins in hand cover.

4. Later registers from delayed roots
=====================================

The profile stage and profile data registers (522), the register unit (232)
and the skid registers (50) leave their groups and get roots of their own,
fed from the net that feeds their group's root, and the tree builder makes
each tree alone. A root hung from the group's root net was taken by the
builder as one more sink at the group's leaves, which put the set 250 ps
late. The following table gives the lateness against the set's own group.

=============  ====================  ======================================
Set            Aim (SS, FF)          Layout on the release 1.2 views (ps)
=============  ====================  ======================================
profile        about 45 at FF        +90.7, +48.8
skid           about 20 at SS        +15.1, +13.4
regs           about 35 at SS        +42.2, +24.8
=============  ====================  ======================================

On the final layout the ECO stage's trim reads each set within 4 ps of its
aim at both corners::

  clock: trim of west_profile from 499.3/297.3 ps to 471.7/285.2 ps at SS/FF (+1.5/-1.4 from the aim)
  clock: trim of west_regs from 463.5/271.2 ps to 422.9/255.6 ps at SS/FF (+2.7/-3.0 from the aim)
  clock: trim of south1_skid from 463.1/270.2 ps to 414.9/250.2 ps at SS/FF (-3.8/+3.9 from the aim)

Sign-off's clock checks of the final layout pass, the port-register skew
among them.

5. APB slave
============

``flow/fkns/place.tcl`` fences ``u_apb``, ``u_apb_reset_sync`` and
``u_bridge_reset_sync`` (501 cells, 92.8 um2) in a 16.0 by 17.6 um region at
the west edge, centred on the APB pins. The ``pclk`` tree fell from 13
buffers and four levels spread over the west column to 8 buffers and two
levels, and its insertion delay at SS from 169.8 to 73.7 ps on that layout and 64.0 ps on the
final one.

6. Clock power by change
========================

The following table splits sign-off's clock group at SS by the cells of each
part of the distribution (power table of each run's power check), for the
layout on release 1.2's partition views, before the stages were matched to
the new partition.

==================================  =========  =========  ========
Part                                1.2 (mW)   1.3 (mW)   Change
==================================  =========  =========  ========
delay line (10 cells)               0.021      0          -0.021
trunk (9 cells)                     0.192      0.171      -0.021
risers (4 cells, now 10)            0.114      0.132      +0.018
west feed cell                      0          0.014      +0.014
group stages (37 cells, now 56)     0.129      0.109      -0.020
leaf delay buffers (148)            0.509      0          -0.509
delayed-root stages (25 cells)      0          0.048      +0.048
trees of the delayed roots          0          0.461      +0.461
trees of the groups                 1.576      1.388      -0.188
clock gates and ``pclk``            0.024      0.020      -0.004
total                               2.567      2.342      -0.225
==================================  =========  =========  ========

The delayed roots save 0.188 mW net (the leaf buffers, less their own
stages and trees, plus the groups' smaller trees). Leaving BUFx12f out of
the trees' cells saved a further 0.10 mW between two builds (2.379 and
2.278 mW); it is counted in the trees' rows.

Matched to the new partition, the final layout reads 2.446 mW, 0.046 mW over
the release's 2.40 mW. The groups' trees are LVT, since with RVT trees no
stage could meet the partitions' registers at both corners, and the west
column's and the north strip's over ``u_part1`` go to SLVT in the ECO
stage's trim (53 and 145 cells), which their trees need to come early
enough; the four partition pin cells add their delay cells. The clock
report's roles give root 0.023, trunk 0.805, stages and later roots 0.162,
local trees 1.435 and gates 0.015 mW (release 1.2: 0.026, 0.684, 0.666,
1.167 and 0.015).

7. Hold
=======

The route stage no longer repairs hold: repaired there on the global
route's estimate as well as at the ECO stage on the extracted wires, the
top took 2,099 hold buffers, against 752 with the ECO stage alone, for the
same hold slack at sign-off, on release 1.2's partition views. The
following table gives the final layout's hold buffers by cause.

===========================  ===========  ===========
Cause                        Release 1.2  Release 1.3
===========================  ===========  ===========
scan-in link                 123          10
port register                244          120
partition port               555          5
logic ahead of a data input  1,071        147
SRAM pin                     493          13
total                        2,486        295
===========================  ===========  ===========

8. Steps that decided the design
================================

The following table gives the findings in order.

====  ====================================================  =================================================
Step  Finding                                               Change
====  ====================================================  =================================================
1     The pin cell of the first partition drove both the    Risers driven from a cell beside each pin cell;
      west column's 100 um and a 94 um stub to its riser:   the west column fed through a cell of its own.
      67 ps at the riser's driver at SS.
2     The output stream's tree over the second partition    Each riser up the channel nearer the die's
      started 190 um from its registers.                    centre; the builder's estimate of that tree
                                                            fell from 260 to 220 ps.
3     Delayed roots on the group root's net were hung from  Delayed roots fed from the net ahead of the
      the group's leaves by the builder (250 ps late).      group's root.
4     Stages sized from measured trees missed by up to      Trim by threshold flavour on the extracted
      30 ps as the builder's trees changed level count.     layout; trees to LVT or SLVT only where needed.
5     Hold buffers in the stages cut the scan walk.         BUFx2 chains.
6     A BUFx4 at a stage's end left 59.3 ps at the root     BUFx6f at each stage's end.
      of the tree over the second partition at SS.
7     The route stage wrote the final DEF too, so a route   The final DEF is written by the ECO stage alone.
      stage run again without a new ECO stage left sign-
      off reading a DEF without the ECO's hold buffers
      (hold -19.9 ps).
====  ====================================================  =================================================

9. Open
=======

The top's clock power is 2.446 mW against the release's 2.40 mW: the LVT
trees that both corners need, the SLVT trees of the west column and the
north strip over ``u_part1``, and the partition pins' delay cells take back
about 0.1 mW of the 0.225 mW that the delayed roots, the trunk, the stages
and the delay line saved. 1.85 mW stays the open aim. The partitions'
registers come 14.8 ps before the strip under ``u_part0`` at SS, 0.2 ps inside
the bound.
