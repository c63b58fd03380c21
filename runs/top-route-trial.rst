===============
Top route trial
===============

1. Run
======

The top's clock tree and route scripts were run once after placement
(``make build/fkns/route.odb``) in the free mode. The clock tree stage ended
with setup -0.141 ns (TNS -43.60 ns) at SS and hold -0.076 ns at FF by
estimated wires, and global routing stopped with congestion::

    [ERROR GRT-0116] Global routing finished with congestion.

2. Congestion
=============

All 279 congested gcells of ``build/fkns/reports/congestion.rpt`` lie in two
places: x from 290 to 310 um and from 690 to 710 um, at y from 46 to 64 um.
These are the channels between u_part0 and u_part1 and between u_part2 and
u_part3, at the height of the profile broadcast's pins, which stand 0.192 um
apart on M4 on both edges of every partition. Every gcell reports horizontal
capacity 0 at a partition's edge, where the partition's abstract blocks M1 to
M6. Cells in the 8.1 um channels make the 267 hops jog there.

The next attempt keeps top cells out of the partition channels and spreads the
profile pins over more of the partition's height and over M4 and M6. Nothing
was changed yet.

3. Clock tree
=============

The tree of clk reaches 4,541 sinks with a latency of 1,295.6 to 1,339.2 ps,
and four leaf nets exceed the slew that the kit allows::

    [WARNING CTS-0915] 4 clock net(s) may not reach the rails within a pulse ...
    The worst is at clknet_leaf_1_clk: slews of 2603 and 1976 ps

This is open, as is the core reset's fanout from the first placement.
