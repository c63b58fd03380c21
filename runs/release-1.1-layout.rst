==================================
Hold buffers after the clock tree
==================================

1. Starting point
=================

Release 1.0 (commit 7814cb9) added 4,058 hold buffers to each partition and
4,013 to the top, 20,245 in the block. The class table of
``runs/hold-classes-1.0.rst`` put 2,713 of the partition's and 1,938 of the
top's on scan-in links, none of them between flops on one leaf of the clock
tree: the chains were stitched by location after the first global placement,
before the tree existed, so consecutive flops hung from unrelated branches,
gated and ungated. Most of the rest were port registers (774 and 372), and
1,890 of the partition's buffers were added only after routing.

All layouts below were built from the RTL of release 1.0 with the flow at
8 threads, and judged by ``make hold-classes`` (the classes of the record of
release 1.0) and ``make clock-tree`` on the ECO-stage databases with the
router's extraction. Insertion delays read about 16, 15 and 13 ps earlier at
SS, TT and FF with that extraction than with sign-off's
(``runs/clock-tree-1.0.rst``), so the top's figures of release 1.0 stand at
768.7, 551.5 and 427.8 ps in the same terms.

2. Scan order after the tree
============================

``restitch_scan_chains`` (``flow/lib/scan.tcl``) runs in the clock tree stage
of both levels, after the tree is built and before hold repair. It walks the
built tree from the clock port through buffers and clock gates. Each chain
takes the leaves in a sector around its scan pins, so that it holds flops
both near its pins and far from them, and cuts are made at equal lengths.
Within a chain the flops follow a depth-first walk of the tree restricted to
the chain: sibling leaves go latest-arriving first, so that each link is
launched no earlier than it is captured; other branches go in the order of
the shortest path from scan_in through their centroids to scan_out; the flops
of one leaf go by location. The existing scan_out gate is reconnected to the
new last flop and moved beside it, the port buffer stays at its pin (moved
there at placement, at the top too), buffers of the old links that lost
their loads are removed, and ``repair_design`` buffers the new links before
repair. Chain counts, ports, lengths (16 x 3,119 in the partitions; 1,621,
1,622, 1,622 and 90 at the top) and the synchronizer rule are unchanged.

A trial on the placed partition of release 1.0, timed at the clock tree
stage before repair, gave the following hold misses against the repair's
6 ps margin.

=================================  ============  ===============  ===========
Chains                             SI pins       D pins under     Hold buffers
                                   under 6 ps    6 ps             of the stage
=================================  ============  ===============  ===========
stitched by location (1.0)         638           336              1,696
stitched again on the tree         6             336              788
=================================  ============  ===============  ===========

On the full flow the scan-in class fell from 2,713 to 17 in the partition
and from 1,938 to 29 at the top, and stands at 12 and 92 in the final
layouts (section 8). The scan flush passes on all 20 chains of both final
netlists (``make scan``), and the chain order is a hand-off view.

3. Port registers
=================

Every partition input had a minimum input delay of 0 against the mean clock
arrival, while the capture clock is derated late over its whole latency, so
each registered input took about three hold buffers. The earliest arrival at
each partition pin, over the four instances, was read from flat timing of the
release 1.0 sign-off runs (func mode, early derates) against the mean
arrival at the partition's registers. The minima at FF are given in the
following table; at SS every group arrives at least 34 ps later than at FF.

=====================  ==============  =====================  ============
Port group             Earliest at FF  Budget (-min)          Launch
=====================  ==============  =====================  ============
ld_valid               45.4 ps         40 ps                  top strip
ul_credit              41.9 ps         35 ps                  top strip
prof_in_addr           36.1 ps         30 ps                  top, neighbour
prof_in_valid          26.9 ps         20 ps                  top, neighbour
cfg_power_shift        20.2 ps         15 ps                  top
ld_kind, ld_slot       14.5 ps         5 ps                   top strip
ld_last                12.6 ps         5 ps                   top strip
prof_in_kind           14.2 ps         5 ps                   top, neighbour
rst_n                  10.9 ps         5 ps                   top
prof_in_data           2.2 ps          40 ps, see below       top, neighbour
ld_data, ld_tile       8.3 ps          0                      top strip
cfg_noise_*            2.7 ps          0                      top
bist_start             7.5 ps          0                      top
=====================  ==============  =====================  ============

The budget is the minimum less 5 ps, in steps of 5 ps. The profile data are
the largest group (256 bits). Partitions 1 to 3 receive them from their
neighbour no earlier than 44.9 ps, but ``u_part0`` receives them from the
top's profile stage ``u_profile_run`` at 2.2 ps. The top therefore clocks
that stage, and the profile data registers that feed it from the SRAMs, three
BUFx4 stages later (24 to 26 leaves, about 45 ps at FF and 96 ps at SS), and
the budget of 40 ps stands for all four. The path between the two groups
keeps its skew, and they capture from the SRAMs, whose clock-to-output is
long. The budgets stand in the partition's constraints with their reason and
in its sign-off configuration, and flat timing across both levels checks
them on the final layouts (section 7, where they pass).

The partition's port-register class fell from 774 to between 413 and 554 in
the layouts below. The buffers that the profile data no longer need inside each
partition partly return at the top, whose timing against the partition's
views sees the higher hold requirement at ``prof_in_data`` without the
credit for the common clock path that flat timing gives: the top's
partition-port class holds 629 of them in the final layout.

4. Clock trees
==============

The top's insertion delay must stay within 15 ps of release 1.0's, and each
partition pin must lead the top's registers by the partition's own
insertion delay. In release 1.0 the tree builder gave a lead of 291 to 296 ps
at SS against the partition's 322.7 ps, so the partitions' registers were
clocked 27 to 32 ps after the top's. The top's tree is built by the tree
builder over its own sinks and the four partition pins, whose timing views
give their insertion delay; its latency follows the placement and the
partition views, and moved by up to 80 ps between the layouts below.

Three structures were tried at the top:

* The tree builder's tree, as in release 1.0, with a chain of BUFx4 stages at
  the root (about 32 ps each at SS) where the tree came out early. This is
  common to every path and keeps the lead.
* A tree of the top's own sinks, built with the partitions' pins taken off,
  and an H of four BUFx12f buffers in the south strip for the pins, each
  branch behind a chain of BUFx4 stages at the root: two common stages and
  six on the pins' branch met the insertion delay (777.5, 555.3, 428.8 ps)
  and a lead within 1 to 35 ps. The pins' branch then shares only the clock
  port with the registers, and the derates on the whole of both paths took
  the top to 3,415 hold buffers (1,181 at partition pins, 494 at the SRAMs).
  Not kept.
* The tree builder's tree with the leaves aimed at 50 ps of slew (below).

The clock trees of both levels now aim at 50 ps of slew at the registers
instead of the libraries' 37.5 ps; sign-off holds clock slew to 60 ps at TT.
The partition's tree has 421 buffers in place of 766 and its insertion delay
is 287.8, 201.8 and 154.3 ps (router's extraction) against 323.0, 226.0 and
172.2 ps before. A BUFx4 at the partition's root restored 318.7, 223.8 and
170.7 ps, but the top built on it came out 18 ps late at SS and with 3,000
hold buffers, so the partition keeps its shorter tree and the top leads each
pin by the insertion delay that the partition's views now give. The top's
final tree needs no root stage.

5. Power
========

The logic power of the workload at SS, sign-off's ``power_mw`` less its
``macro_power_mw``, must fall 1% below release 1.0's: 16.48 mW in a
partition and 74.05 mW in the block. Each trial below was judged by sign-off's
power check alone on a partition built to GDS.

==========================================  ========  =======  ==========  ===========
Partition layout                            Logic mW  Clock    Sequential  Combinational
==========================================  ========  =======  ==========  ===========
release 1.0                                 16.66     3.14     8.01        5.51
chains on the tree                          16.61     3.14     8.01        5.46
chains on the tree, flops of lower          16.75     3.14     7.90        5.71
threshold given back at 30 ps of slack
the same, without the second setup repair   17.09     3.14     7.98        5.97
the same, at 60 ps of slack                 16.80     3.14     7.95        5.70
chains, port budgets (tree of 662 buffers)  16.97     3.38     8.09        5.50
the same, leaves at 50 ps of slew           16.52     3.01     8.03        5.48
the same, leaves at 60 ps of slew           17.08     2.97     -           -
==========================================  ========  =======  ==========  ===========

Removing the scan-link buffers saved only 0.06 mW, since the buffers draw
0.16 mW in all. Synthesis gives 934 flops the lower threshold; 882 of them
had 30 ps of slack in and out after the tree and were swapped for their
regular twins, but the repair that followed sized logic up and leakage rose
more than the flops' clock power fell, so the swap was taken back. The
router's own power recovery (``repair_timing -recover_power``) resized 22
cells and changed nothing measurable. The clock network follows the tree
that the builder draws: the layout with the port budgets came out with 662
larger buffers and 3.38 mW, and aiming the leaves at 50 ps gave 421 buffers
and 3.01 mW. At 60 ps the tree came out deeper and the logic drew more. The
best figure, 16.52 mW, misses the partition's target by 0.04 mW, and is the
final layout's (``runs/release-1.1.rst``).

6. SRAM inputs and partition pins
=================================

The SRAMs hold their inputs 50 ps after the clock at every corner. Their
class moved between 95 and 284 buffers in the partition and between 44 and
431 at the top over the layouts, following whether the tree builder clocked
each SRAM before or after the registers that write it (in release 1.0 the
partition's SRAMs were 4 ps early on the mean, and 10 ps late in a layout
with 284). Two changes to the tree were tried and not kept:

* Each SRAM's clock pin moved one buffer up the tree: the partition's SRAM
  class fell to 208, but the repair then moved the flops' clock to a skew of
  93 ps and the top rose to 3,121 hold buffers.
* A latency of -20 ps on the SRAM clock pins, built as skew by the tree
  builder: the partition's tree grew to 958 buffers and 463 ps of insertion
  delay, with 2,614 hold buffers.

7. Closing the top's port paths
===============================

The first whole sign-off run of the top on these layouts passed, but flat
timing of both levels missed setup by 10.1 ps at 14 endpoints in ``func``
and ``capture`` at SS::

  func SS: setup slack -0.0101 ns, 14 endpoints failing
  in_tile[9] -> u_ingress.skid_entry[0][24]$_DFFE_PP_/D

Flat timing refers the port budgets to the register nearest the mean
arrival as it finds it with the real partitions in place, and it picked
another register than the top's own run, whose slack on the same path was
+7.9 ps. The skid registers of the input stream had 132 ps of setup on their own
paths out and 66 ps of hold at FF, so they were clocked one BUFx4 later
(``flow/fkns/cts.tcl``). The next run of the top then missed 4.6 ps from
``out_ready`` to the egress's ``out_data`` registers in sign-off, which the
flow's own timing had met with 5 ps to spare, and the top's ECO stage now
keeps 20 ps of setup in hand (the partition's keeps 5 ps). Flat timing then
passed, but sign-off's clock check found the skid registers, which are port
registers, 51.4 ps after the mean arrival against its limit of 47.05 ps (5%
of the period)::

  fail port_skew/func/SS/clk: 0.051407 ns (at most 0.04705),
    u_ingress.skid_entry[0][6]$_DFFE_PP_/CLK at 0.8601, mean 0.8086

They are now one BUFx2 later (about 20 ps at SS), and sign-off's clock,
slack and electrical checks and flat timing in every mode and corner pass
(setup +0.0073 ns, hold +0.012 ns). The margin and the later skid registers
cost the top 264 hold buffers, most of them at the input and output stream
ports (port registers 223 to 465) and on logic.

8. Final layouts
================

The hold buffers of the final layouts by cause are given in the following
table (``make hold-classes``), with release 1.0's.

===============================  ==========  ==========  ==========  ==========
Cause                            fkns_part   fkns_part   fkns        fkns
                                 1.0         1.1         1.0         1.1
===============================  ==========  ==========  ==========  ==========
scan-in link                     2,713       12          1,938       92
port register                    774         554         372         465
partition port                   -           -           270         816
data input, parted higher        16          29          0           2
logic ahead of a data input      443         421         1,355       1,147
SRAM pin                         112         244         78          372
total                            4,058       1,260       4,013       2,894
cell area (um2)                  256.78      75.54       260.22      191.14
===============================  ==========  ==========  ==========  ==========

In the block the hold buffers fall from 20,245 to 7,934.

The flop-to-flop classes of the final layouts by clock relation are small.
In the partition all 29 data-input buffers and 12 scan-link buffers join
flops whose clock paths part above their leaves: the data inputs part at
depth 3 of 6, behind one clock gate (``same clock gate``), so the derates
act on the last three stages of each path. At the top 2
data-input and 92 scan-link buffers remain. The cross-boundary paths carry
the largest derated clock paths: the non-common clock delay between the
partitions' registers and the strip registers beside them is given at SS in
the following table (``make clock-tree`` with sign-off's parasitics), with
the 5% derates' pessimism on it and the figure had each strip register
branched off at its partition pin's last stage.

============  =====  =====  ==========  =============  ===========  =============
Pin           Strip  Flops  Parted at   Non-common     Pessimism    Tapped at pin
============  =====  =====  ==========  =============  ===========  =============
u_part0/clk   south  49     208 ps      1,211 ps       60.5 ps      31.1 ps
u_part1/clk   south  1,143  401 ps      849 ps         42.4 ps      32.6 ps
u_part1/clk   north  1,116  167 ps      1,304 ps       65.2 ps      32.0 ps
u_part2/clk   south  467    403 ps      834 ps         41.7 ps      31.4 ps
u_part2/clk   north  400    167 ps      1,299 ps       64.9 ps      31.0 ps
u_part3/clk   south  62     419 ps      801 ps         40.0 ps      31.2 ps
============  =====  =====  ==========  =============  ===========  =============

The north strip is fed up the west column, so its registers part from the
partitions' pins at the second stage, and a tap at each pin would halve the
pessimism there; that is the designed trunk that stays open.
 The sign-off
figures of the final layouts are in ``runs/release-1.1.rst``.
