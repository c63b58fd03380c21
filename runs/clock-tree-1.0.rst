==============================
Clock trees of release 1.0
==============================

1. Run
======

The clock trees of both levels of release 1.0 (commit 7814cb9) were reported
from the release run's final databases, one session for each level and corner,
by::

  make clock-tree -j 2 THREADS=4 CLOCK_SOURCE=<release build> \
    CLOCK_SIGNOFF=<release build>/signoff CLOCK_PARASITICS=signoff

where ``<release build>`` is the ``build`` folder of the release run. Each
session reads the level's ``eco.odb``, the Liberty of one corner, the
functional constraints with the tree taken as built and the clocks propagated,
and the parasitics of the sign-off run at that corner. The same command without
``CLOCK_PARASITICS`` reads the flow's own ``eco.spef`` instead. The six
sessions took under ten seconds together.

With the sign-off run's parasitics, the mean register arrival matches the
sign-off figure (``clock_arrival_CLOCK_func_CORNER_ns``) within 0.1 ps for both
clocks, both levels and every corner. The sinks are the same registers as
sign-off's (12,476 in the partition, 4,865 on ``clk`` and 90 on ``pclk`` at the
top), and a one-off comparison with the per-register latencies of the sign-off
timing runs found no register more than 0.23 ps apart. The skews also agree
with sign-off's ``clock_skew_ns`` (26.9 and 33.5 ps against 26.87 and 33.39 ps
at SS).

With the flow's ``eco.spef`` the top's registers are reached earlier, as given
in the following table. The two extractions differ by a few per cent on the
clock nets (``clknet_0_clk`` has 12.64 fF and 1,389 ohm in ``eco.spef``, 13.01 fF
and 1,395 ohm in sign-off's), which adds up over the top's long trunk. The
figures below are those with the sign-off run's parasitics.

====================  ===============  ===============  ===============
Mean arrival (ps)     SS               TT               FF
====================  ===============  ===============  ===============
``fkns`` clk          768.7 (-16.3)    551.5 (-14.6)    427.8 (-13.3)
``fkns`` pclk         92.7 (-1.3)      64.6 (-0.9)      49.5 (-0.5)
``fkns_part`` clk     324.1 (+1.4)     226.7 (+0.3)     172.8 (-0.6)
====================  ===============  ===============  ===============

2. Trees
========

The trees' cells and sinks are given in the following table. Depth counts the
buffers, inverters and clock gates from the clock port to each sink, and the
sinks are flops, clock gates, SRAMs and, at the top, the partitions' clock
pins. Neither tree has an inverter. The cell area is that of the buffers and
clock gates.

=================  ======  =====  =====  ====  =====  ==========  =======  =====  ========  =======
Tree               Flops   Gates  SRAMs  Pins  Depth  Flop depth  Buffers  Gates  Area um2  Wire um
=================  ======  =====  =====  ====  =====  ==========  =======  =====  ========  =======
``fkns_part`` clk  12,476  2      6      0     2-8    7-8         766      2      124.6     18,946
``fkns`` clk       4,865   18     2      4     11-23  20-23       502      18     91.0      15,058
``fkns`` pclk      90      0      0      0     2      2           5        0      1.3       218
=================  ======  =====  =====  ====  =====  ==========  =======  =====  ========  =======

The insertion delays are given in the following table. Each is the mean of the
early and late rising arrival at a flop's clock pin, and the skew is the
spread of the same figure over the flops.

=================  ======  ========  =========  ========  =========
Tree               Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=================  ======  ========  =========  ========  =========
``fkns_part`` clk  SS      310.6     322.6      337.4     26.9
``fkns_part`` clk  TT      220.4     226.4      236.2     15.8
``fkns_part`` clk  FF      167.5     173.4      181.1     13.6
``fkns`` clk       SS      771.7     784.9      805.2     33.5
``fkns`` clk       TT      550.8     566.1      581.4     30.6
``fkns`` clk       FF      424.1     441.1      456.3     32.2
``fkns`` pclk      SS      93.5      94.0       94.8      1.3
``fkns`` pclk      TT      64.8      65.4       66.2      1.4
``fkns`` pclk      FF      49.3      50.0       50.9      1.6
=================  ======  ========  =========  ========  =========

The tree builder's count of 4,871 sinks for the top's ``clk`` is the 4,865
flops, the two profile SRAMs and the four partition pins.

3. Partition pins
=================

Each partition pin should lead the top's registers by the partition's own
insertion delay (Veranda-FKNS specification, section 9). The pins' arrivals
are given in the following table with the lead and with how late the
partition's registers then fall against the top's.

======  ==============  ==============  ================  ================  ==================
Corner  Pin arrival     Top registers   Lead of the pins  Partition         Partition registers
        (ps)            (ps)            (ps)              insertion (ps)    late by (ps)
======  ==============  ==============  ================  ================  ==================
SS      489.4 - 493.9   784.9           291.0 - 295.5     322.6             27.1 - 31.6
TT      357.2 - 361.5   566.1           204.6 - 208.9     226.4             17.5 - 21.8
FF      280.4 - 287.9   441.1           153.3 - 160.8     173.4             12.6 - 20.1
======  ==============  ==============  ================  ================  ==================

The pins lead by 7 to 12% less than the partition's insertion delay, so the
partitions' registers are clocked 13 to 32 ps after the top's. The release
run's flat timing absorbs this, since its paths across the partitions' edges
keep at least 111 ps of setup slack at SS and 53 ps of hold slack at FF in
every mode.

4. Power by group
=================

The power of both levels from the sign-off runs (workload, SS) is given in the
following table. Logic is ``power_mw`` less ``macro_power_mw`` and equals the
sum of the clock, sequential and combinational groups at both levels.

===============  =======  =======  ==========  =============  =======  ========
Level            Logic    Clock    Sequential  Combinational  SRAMs    Total
                 (mW)     (mW)     (mW)        (mW)           (mW)     (mW)
===============  =======  =======  ==========  =============  =======  ========
``fkns_part``    16.66    3.14     8.01        5.51           30.23    46.89
top's own        8.17     2.26     3.86        2.05           13.15    21.32
block            74.80    14.83    35.89       24.08          134.09   208.89
===============  =======  =======  ==========  =============  =======  ========

The top's ``power_mw`` of 208.89 mW already holds the partitions. Its
``macro_power_mw`` of 200.71 mW is the four partitions at the 46.89 mW of the
partition's own run (187.56 mW, as the run's note says), the two profile SRAMs
by their Liberty (6.15 mW, from the run's instance table) and the 3.5 mW that
the limits add for each of them (7.00 mW). The partition rows of the top's
instance table are zero. The top's own logic is therefore 208.89 - 200.71 =
8.17 mW, which is also its clock, sequential and combinational groups together
(2.26 + 3.86 + 2.05), and the sum of its instance table (14.33 mW) less the
SRAMs' Liberty power. The internal, switching and leakage figures cover only
the instance table, so they are not split here. The partition's SRAMs are
18.23 mW by Liberty and 12.00 mW by the limits. The block's logic is four
partitions and the top's own, 4 x 16.66 + 8.17 = 74.80 mW.

5. Review of the top's tree
===========================

5.1 Depth
---------

The depth of the top's ``clk`` sinks at SS is given in the following table.

=====  =====  ===========  =====  ==============
Depth  Flops  Clock gates  SRAMs  Partition pins
=====  =====  ===========  =====  ==============
11                                1
12                                3
15-19         18
20     1,326               2
21     2,857
22     381
23     301
=====  =====  ===========  =====  ==============

The shallow end is the four partition pins. Their trunk runs from the clock
pin along the south strip (for ``u_part0`` by way of the west column) in hops
of 50 to 130 um, mostly through BUFx12f cells, and reaches the pins after 11
or 12 stages at 490 ps (SS). The deep end is the top's own registers in the
south strip between x 385 and 618 um, beside ``u_part1`` and ``u_part2``. The
301 flops at depth 23 are 191 load-stream, configuration, status and reset
stages of ``g_run`` and 110 registers of ``u_ingress``, and none of them is
behind a clock gate. The 1,138 gated flops (``u_ingress``, ``u_egress``,
``u_mbist``) sit at 21 and 22, since a gate adds one stage and its own buffer.

The depth comes from delay stages. The top's registers must be clocked about
300 ps after the partition pins, to meet the partitions' registers, and in the
south strip the trunk passes right by them, so the builder makes the delay with
runs of small buffers (BUFx4, BUFx6f, BUFx8) stacked on one spot, each driving
the next over less than 10 um. The longest run is ten stages at x 575 um
(252 ps, 93 flops) and the next six stages at x 446 um (135 ps, 318 flops).
The north strip and the west column are fed by a longer route up the west
column, whose wires make part of that delay, so their registers sit at 20 and
21 behind runs of one to three stages. The tree's cells by role are given in
the following table, with each cell's power (its internal power and that of
the net it drives) from the sign-off run's instance table.

======  =====  =========  =======  ======
Role    Cells  Area um2   Wire um  mW
======  =====  =========  =======  ======
trunk   138    27.8       7,326    0.799
delay   52     7.7        90       0.144
leaf    312    50.8       7,544    1.309
gate    18     4.7        27       0.007
======  =====  =========  =======  ======

The roles add up to 2.26 mW, the top's clock group. The wire of the trunk and
delay stages lies 3,277 um in the south strip, 2,094 um in the west column and
2,045 um in the north strip.

5.2 A designed trunk
--------------------

A trunk drawn along the strips would need about 1.5 mm of wire: 680 um along
the south strip from x 88 to 766 um, where its registers and the last pin
lie, 190 um up the west column with about 100 um across it, and 370 um along
the north strip over its registers (x 163 to 533 um), fed by a riser of
190 um. The tree has 7.3 mm of trunk wire, because its branches double back
and run side by side in the same strip. Taken at the trunk's present 0.11 mW
for each mm, such a trunk would draw about 0.17 mW instead of 0.80 mW. The
delay stages would still be needed to hold the top's registers 300 ps after
the pins, and the leaves would stay as they are. The top's clock network
would drop from 2.26 to about 1.6 mW, its own logic from 8.17 to about
7.5 mW, and the block's logic from 74.80 to about 74.2 mW (0.8%), or 0.3% of
the block's 208.9 mW. This is an estimate from the figures above, scaled by
wire alone, and was not tried in a layout.

5.3 Non-common clock path
-------------------------

A path between a strip register and a partition's register gets the 5%
derates on every part of both clock paths after they part, since the common
part is given back. The non-common delay of the strip registers beside each
partition (within its x span) and that partition's registers is given in the
following table at SS, as built and with each register branched off at the
input of the partition pin's last stage, which leaves only the partition's
own tree and the top's matching delay apart.

============  =====  =====  ===========  ===============  ============  ===============
Pin           Strip  Flops  Parted at    Non-common as    Pessimism     Non-common if
                            (ps)         built (ps)       (ps)          tapped (ps)
============  =====  =====  ===========  ===============  ============  ===============
``u_part0``   south  54     290          1,016            50.8          690
``u_part0``   north  8      277          1,038            51.9          688
``u_part1``   south  1,140  449          704              35.2          702
``u_part1``   north  1,324  122          1,348            67.4          693
``u_part2``   south  457    390          825              41.2          697
``u_part2``   north  170    122          1,345            67.2          682
``u_part3``   south  79     432          754              37.7          692
============  =====  =====  ===========  ===============  ============  ===============

In the south strip beside ``u_part1`` and ``u_part3`` the registers already
part from the pin's path near the pin. The north strip's registers part from
the pins' path at the second stage (122 ps), because the north strip is fed
from the west column. A trunk that fed the north strip from the pins' branch
(a riser in a channel between partitions) would take up to about 650 ps off
their non-common delay and up to about 33 ps off the pessimism (67 to 35 ps at
SS, 49 to 25 ps at TT, 38 to 19 ps at FF), the last column being the bound.
The registers beside ``u_part0`` would gain about 16 ps and those south of
``u_part2`` 6 ps. Since the crossings keep
111 ps of setup and 53 ps of hold slack in the release run's flat timing, a
designed trunk would not change what release 1.0 passes with. It would matter
if the partitions' ports were given less than their present budgets.

6. Checks and open points
=========================

The report fails with a clear message on a missing database, SPEF,
constraint file or partition view, on clock nets without parasitics, on a
sink without an arrival and on a clock pin of a register off its tree. Three
cases of ``make script-cases`` show it failing, on a missing SPEF (the report
session itself), on a missing clock report and on a sign-off report without
a power figure (the summary). The clock nets without parasitics were
seen to fail once by hand, on the partition's ``eco.spef`` with
``clknet_0_clk`` taken out, and the sink without an arrival on the partition
with one of its tree's buffers disabled. Neither of these two has a case,
since both need a real database.

The following points were not checked. The trunk estimate of section 5.2 was
not laid out. The pessimism of section 5.3 is the derates' share of the
non-common delay, not a slack from a timing run with another tree. The report
takes the rising edge alone. Every flop of both levels is clocked on it, as
the agreement with sign-off's per-register latencies shows, but the report
does not check this itself.
