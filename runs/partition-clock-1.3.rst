==========================================
Partition clock distribution, release 1.3
==========================================

1. Result
=========

The partition's ``clk`` is drawn by ``flow/fkns_part/cts.tcl`` as section 9.4
of the specification describes: a root at the pin, a trunk to the centre of
the logic area, an H of two levels to sixteen regional taps and five taps at
the feet of the SRAM row's logic columns, gate clones and ungated roots at
the taps, the builder's local trees per root, balance cells ahead of the
earlier roots, and a feed to each SRAM's clock pin. The placement is release
1.2's. The figures below come from ``make clock-tree`` with
``CLOCK_PARASITICS=final`` (the project's extraction, equal to sign-off's) on
the final layout of the working build, and from the partition's sign-off run
of the same layout. The following table sets them beside release 1.2.

======================================================  ===================  ===================
Figure                                                  Release 1.2          Release 1.3
======================================================  ===================  ===================
insertion delay at SS, TT, FF (ps)                      344.2, 244.7, 189.2  218.1, 169.6, 144.3
skew at SS, TT, FF (ps)                                 45.6, -, -           37.8, 29.7, 25.9
depth to a flop (cells)                                 9                    7 to 10
clock buffers                                           451                  577
clock gates                                             2                    20
SRAM clock pins, arrival at SS (ps)                     -                    190.8 to 204.2
clock network power at SS, sign-off (mW)                2.78                 3.79
hold buffers (make hold-classes)                        1,055                478
setup and hold slack, sign-off (ps)                     +33.0, +10.0         +32.9, +13.5
======================================================  ===================  ===================

2. Steps
========

Each step was judged on the tree alone, built on the placed database with
the placement estimate (wires as M5 for the clock), by the mean arrival of
each root's flip-flops at SS. The estimate reads about 20 to 35 ps above the
extracted figures. The following table gives the steps in order.

=====  ===============================================================  =========================
Step   Structure                                                        Regions at SS (ps)
=====  ===============================================================  =========================
1      binary H of six SLVT levels to 16 taps, a BUFx4 root per          224 to 389
       region, RVT local trees
2      two-level H (one net per H), gates cloned at the taps              171 to 340
3      plus a tap at the foot of each of the five logic columns          170 to 337
4      LVT local trees                                                    167 to 304, mean 259
5      gate clones ICGx3 SLVT                                             171 to 288, mean 248
6      one cell per H branch                                              196 to 277, mean 237
7      balance cells at the earlier roots                                 243 to 272, mean 259
=====  ===============================================================  =========================

Step 1 left the northern regions 60 to 90 ps late: their trees climbed the
SRAM row's columns, and a region root of RVT BUFx4 added about 50 ps. The
two-level H of step 2 took two levels off the way to the taps, but one net
for all four branches of an H (193 um) read 61 to 87 ps of slew at its ends.
Step 6 gives every branch its own cell, at the cost of six cells at the
centre and twenty at the quadrants, and read 52 to 57 ps once routed with the
columns' cells on trunk cells of their own. Taps at the middle of the columns
(mean 254, up to 326 ps), parts of at most 500 flops for larger regions
(mean 264 ps) and RVT local trees (mean 279 to 287 ps) were tried and
dropped.

3. Hold
=======

The first full layouts held 1,230 to 1,697 hold buffers against release
1.2's 1,055. The routing stage's repair, timed on the global route's
estimate, padded 929 to 1,356 endpoints that met hold once routed. That
estimate read the H-tree's long nets about twice as slow as their extraction,
and the regions differently. The following lines compare one profile input's
hold path at FF (capture clock at the port register against the budgets'
reference register, ps)::

  global route estimate   capture 219.8  reference 163.3  (trunk_nw_columns 49.4, quadrant_column1 45.5)
  extracted, routed       capture 161.1  reference 134.0  (trunk_nw_columns 34.6, quadrant_column1 23.0)
  release 1.2, estimate   capture 223.1  reference 194.6
  release 1.2, extracted  capture 198.8  reference 174.1

The routing stage now repairs setup only, and the ECO stage repairs hold on
the extracted wires. Both stages read the constraints again once the wires
are known, since the budgets' reference register is picked from the
arrivals. Balancing at SS alone with RVT cells left the regions 25 ps apart
at FF, and the reference register then moved between corners; the balance
now holds both corners with SLVT cells. The classes of the final layout are
given in the following table (``make hold-classes``).

===========================  ===========  ===========
Cause                        Release 1.2  Release 1.3
===========================  ===========  ===========
scan-in link                 11           19
port register                24           67
data input, parted higher    20           168
logic ahead of a data input  754          220
SRAM pin                     246          4
total                        1,055        478
===========================  ===========  ===========

The SRAM class falls because the SRAMs are clocked ahead of their registers.
The data-input class between regions rises: the engine's delay lines run
across region borders, and two registers in different regions share only
the root, so the 5% derates act on about 140 ps of clock path at FF (about
14 ps) against a clock-to-output of about 40 ps. The port-register class is
the profile data, whose port registers stand along the west edge in five
regions. Neither class meets release 1.2's count; the total is under half.

4. Slew
=======

The SRAMs' clock pins load 25 fF each and stand at the top of their pin
channels. One RVT BUFx6f for a pair at the channel's foot left 142 ps of slew,
one RVT BUFx12f per pin fed from the foot 65 to 71 ps, and a repeater halfway
up now brings them within the limit. The builder's local trees aim at 55 ps;
at 60 ps their leaves read up to 61.4 ps once routed. A gate clone whose
tree's root the builder put far up a column is taken to ICGx5.

5. Power
========

Sign-off's power by group gives 3.79 mW for the clock network at SS against
release 1.2's 2.78 mW, a miss of the release's 2.60 mW. The following table
splits both by role (sign-off's ``power/instances.tsv``, mW).

=========================================  ===========  ===========
Role                                       Release 1.2  Release 1.3
=========================================  ===========  ===========
builder's leaf cells                       2.33 (377)   2.45 (371)
builder's upper cells                      0.45 (74)    0.67 (104)
H-tree, taps                               -            0.37 (38)
SRAM feeds                                 -            0.17 (12)
balance cells                              -            0.10 (52)
clock gates                                0.00 (2)     0.04 (20)
total                                      2.78         3.79
=========================================  ===========  ===========

The leaves are LVT, whose internal power is about 30% above RVT's (+0.21
mW), and 31 roots each take the builder's root and upper cells (+0.21 mW).
The designed cells add 0.68 mW, of which the SRAM feeds carry what release
1.2's builder cells drove. On the timer's default activity the clock group
of release 1.2's partition reads 5.08 mW and this tree's first layout 6.65
mW. Four changes were tried against it: local trees aimed at 60 ps (6.61,
leaves then over the limit once routed), regions merged up to 100
flip-flops (6.58), smaller H-tree cells (6.51) and RVT local trees (6.66 to
6.74, with more cells and 25 to 50 ps later). The layout keeps the first
three at 55 ps (6.34 mW). The partition's logic power at SS is 17.63 mW
against 16.51 mW, almost all of it the clock network.
