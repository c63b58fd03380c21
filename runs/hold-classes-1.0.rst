==================================
Hold buffer classes of release 1.0
==================================

1. Run
======

The hold buffers of both levels of release 1.0 (commit 7814cb9) were classed
from the release run's final netlists by::

  make hold-classes BUILD=<scratch folder> HOLD_SOURCE=<release build>

where ``<release build>`` is the ``build`` folder of the release run. The
script reads each level's ``eco.v``, the kit's cell LEFs and the SRAM LEFs for
pin directions and cell areas, the partition's LEF at the top, and the
``cts.v`` and ``route.v`` netlists to find the stage that added each buffer.
Both levels took 8 s together.

A hold buffer is an instance named ``hold<N>``. Each one is followed upstream
through buffers (``BUF*`` and ``HB*``, repair and port buffers included) to
the first other driver, the chain's start, and downstream through buffers to
every other load, the chain's ends. A buffer whose ends are of several kinds is
classed by the first kind in the order of the end table below. The cause is
taken in this order:

* port register: the chain starts at an input port or ends at an output port
  of the level,
* partition port (top only): the chain starts at a partition output pin or
  ends at a partition input pin,
* scan-in link: the chain ends on the SI pin of a scan flop,
* SRAM pin: the chain ends on an SRAM input,
* data input: the chain runs from a flop output to another flop's D pin,
* logic ahead of a data input: the chain starts at or ends on a combinational
  gate.

Clock paths are traced from each flop's CLK pin through clock buffers,
inverters and clock gates to the clock port. Two flops are on one leaf when
their CLK pins share a net, on sibling leaves when their leaf buffers share an
input net, and otherwise part higher. Depth counts the cells from the clock
port to the last net that both paths share. The script fails on a missing or
empty file, an unparsed statement, an unknown master or pin, and a buffer
whose end or cause it cannot class, and it checks that every class table sums
to the ``hold<N>`` instances found in the netlist's text.

2. Classes by chain end
=======================

The buffers of each level by what their chains end on are given in the
following tables, as the script printed them. The share is that of the
buffers, and the area is the cells' LEF size. In the partition 32 buffers and
at the top 47 end on both a scan input and logic, all counted as scan-in
links.

``fkns_part``:

============  =======  =========  =======
end           buffers   area um2    share
============  =======  =========  =======
scan-in link    2,718     164.07    67.0%
data input      1,043      73.54    25.7%
SRAM pin          112       6.82     2.8%
logic             185      12.35     4.6%
total           4,058     256.78   100.0%
============  =======  =========  =======

``fkns``:

============  =======  =========  =======
end           buffers   area um2    share
============  =======  =========  =======
scan-in link    1,941     116.98    48.4%
data input        672      45.24    16.7%
SRAM pin           78       4.55     1.9%
port               24       1.50     0.6%
logic           1,298      91.96    32.3%
total           4,013     260.22   100.0%
============  =======  =========  =======

3. Classes by cause
===================

The buffers of each level by cause are given in the following tables. The
partition's 16 flop to flop data inputs all join flops whose clock paths part
higher in the tree (section 6.1), and the top has none.

``fkns_part``:

===========================  =======  =========  =======
cause                        buffers   area um2    share
===========================  =======  =========  =======
scan-in link                   2,713     163.73    66.9%
port register                    774      57.82    19.1%
data input, parted higher         16       0.93     0.4%
logic ahead of a data input      443      27.47    10.9%
SRAM pin                         112       6.82     2.8%
total                          4,058     256.78   100.0%
===========================  =======  =========  =======

``fkns``:

===========================  =======  =========  =======
cause                        buffers   area um2    share
===========================  =======  =========  =======
scan-in link                   1,938     116.80    48.3%
port register                    372      27.21     9.3%
partition port                   270      18.98     6.7%
logic ahead of a data input    1,355      92.69    33.8%
SRAM pin                          78       4.55     1.9%
total                          4,013     260.22   100.0%
===========================  =======  =========  =======

The five scan-in links of the partition and three of the top that start at
``scan_in`` are counted as port registers.

4. Comparison with the earlier count
====================================

An earlier count over the same netlists by end of chain is set beside this one
in the following table.

==============  ===========  ===========  ===========  ===========
End             part before  part now     top before   top now
==============  ===========  ===========  ===========  ===========
scan-in link    2,718        2,718        1,939        1,941
data input      1,034        1,043        671          672
logic           194          185          1,319        1,298
port            101          0            77           24
SRAM pin        11           112          7            78
==============  ===========  ===========  ===========  ===========

The earlier count's rules were not written down. The following rules, applied
to the same netlists, give its partition figures exactly and its top figures
within one buffer:

* It stopped at the first cell that is not a hold buffer and counted a repair
  or port buffer there as logic. This count follows through such buffers, so
  9 partition buffers behind the port buffers of ``ld_data``, 16 top buffers
  behind the port buffers of ``out_data`` and one data input and one scan
  input at the top behind slew buffers move out of logic.
* It counted the SRAMs' address and write-data pins as ports and only their
  chip and write enables as SRAM pins. Here every SRAM input is an SRAM pin,
  which moves 101 partition and 71 top buffers from ports to SRAM pins.
* At the top it counted the partitions' bus pins as ports and the two buffers
  on scalar pins (``prof_in_valid`` and ``ul_credit`` of ``u_part1``) as logic.
* A buffer that ends on both a scan input and logic was a scan-in link there as
  here.

One top buffer remains that the earlier count put under logic and this count
under scan-in links. It was not found, and it is most likely one of the 47
buffers with mixed ends.

5. Stages
=========

The placement netlists hold no hold buffer. Hold repair runs in the clock tree,
routing and ECO stages, and no buffer that a stage adds is removed later,
although 5 buffers of the partition and 107 of the top change master between
routing and the ECO stage. The buffers added by each stage are given by cause
in the following table. Routing adds the most on both levels.

===========================  =====  =====  =====  =====  =====  =====
Cause                        part   part   part   top    top    top
                             cts    route  eco    cts    route  eco
===========================  =====  =====  =====  =====  =====  =====
scan-in link                 932    1,350  431    601    1,127  210
port register                520    245    9      181    147    44
partition port               -      -      -      68     128    74
data input                   0      10     6      0      0      0
logic ahead of a data input  165    261    17     358    929    68
SRAM pin                     84     24     4      38     34     6
added                        1,701  1,890  467    1,246  2,365  402
in the stage's netlist       1,701  3,591  4,058  1,246  3,611  4,013
===========================  =====  =====  =====  =====  =====  =====

6. Observations
===============

6.1 Scan-in links
-----------------

Scan-in links carry two thirds of the partition's buffers and half of the
top's, 2,713 buffers on 1,656 links and 1,938 on 1,340 links. No buffered link
joins two flops on one leaf, one joins sibling leaves, and every other one
joins flops whose clock paths part higher, as given in the following table.
The partition's trees are 7 to 8 cells deep to a flop and the top's 20 to 23.

==============  ==========  ==========
Link            fkns_part   fkns
==============  ==========  ==========
same leaf       0           0
sibling leaves  1           0
parted higher   2,709       1,938
from logic      3           0
==============  ==========  ==========

In the partition the links part at depth 1 (1,081 buffers) or 2 (1,313), near
the root, and 313 part at depth 4 or 5. At the top the parting depths cluster
at 11 (657) and 16 to 18 (1,165). The links cross between clock-gate domains,
as the following table gives. In the partition 1,983 buffers lie on links
between the gain unit's gated tree (``u_gain_gate``) and the ungated tree,
and at the top 811 on links between two of the egress unit's sixteen entry
gates and 632 between the ingress unit's window gate and the ungated tree.

=======================  ==========  ==========
Launch to capture        fkns_part   fkns
=======================  ==========  ==========
both ungated             142         116
same clock gate          263         3
ungated to gated         1,030       470
gated to ungated         1,155       538
between two clock gates  120         811
=======================  ==========  ==========

The chains of release 1.0 are stitched by location, in a serpentine over the
core, before the clock tree is built. A link therefore often joins flops of
different branches, and most of these buffers would go with an order that
keeps each link on one leaf or on sibling leaves.

6.2 Port registers
------------------

Every input of both levels has a minimum input delay of 0, while the capturing
flop sees the clock tree's insertion delay, so a port that feeds a register
directly needs up to that delay in buffers. The ports whose chains carry
buffers are given in the following table. A buffer between two partitions
counts at both of their pins, so the top's partition pins add up to 277 for
270 buffers.

===============  =======  =============================  =======
``fkns_part``    buffers  ``fkns``                       buffers
===============  =======  =============================  =======
prof_in_data     673      in_data                        259
ld_data          65       in_tile                        72
cfg_noise_shift  12       in_fiber                       18
prof_in_addr     9        out_data (end)                 16
cfg_power_shift  8        scan_in                        3
scan_in          5        in_last, out_ready             2 each
prof_in_kind     1        u_part*/ul_data                187
rst_n            1        u_part*/ul_tile                37
                          u_part*/bist_fail              32
                          u_part*/prof_in_addr (end)     5
                          u_part*/prof_out_addr          5
                          other partition pins           11
===============  =======  =============================  =======

All 256 bits of the partition's ``prof_in_data`` carry one to four buffers
each, ahead of the profile unit's input register, which makes the profile
feedthrough the largest group after the scan links. The partition pins at the
top are mostly its outputs (``ul_data``, ``ul_tile``, ``bist_fail``) into the
top's registers.

6.3 SRAM inputs and logic
-------------------------

In the partition 112 buffers end on 139 of the six SRAMs' 828 address,
write-data and enable pins (34 address, 93 write-data, 6 chip-enable and 6
write-enable pins), and at the top
78 buffers end on 74 pins of the two profile SRAMs. Of the chains that end on
logic, 178 in the partition (109 in ``u_noise``, 69 in ``u_buffers``) and 181
at the top lead through that logic to SRAM inputs. About 290 of the
partition's 4,058 buffers therefore serve SRAM inputs, against the five an
input that the plan assumed. At the top 1,113 chains end on logic that leads
to flop data inputs, 782 of them in the ingress unit and 326 in the egress
unit. The 16 flop to flop data inputs of the partition all join flops in the
engine's gated tree (``u_fft_gate``).

7. Checks and open points
=========================

The script fails on a cut-short netlist, an unknown master, an unparsed
statement, a buffer that ends on a flop's SE pin (a class it does not have),
an empty and a missing netlist, and these six cases of ``make script-cases``
show it doing so. A hand-written netlist with one buffer of each class is
classed as built.

The following points were not checked. The classes come from the netlist
alone. No timing report was read, so a class says where a buffer sits, not
which hold check it repairs, and a buffer with mixed ends is counted by the
rule of section 2. The clock relation is that of the tree's topology, not of
its insertion delays. The launching flop of a chain that starts at logic is
not traced, so those chains have no clock relation. One top buffer of the
earlier count was not reconciled (section 4).
