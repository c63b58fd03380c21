=========
Top route
=========

1. Run
======

The partition was built again through routing and its views written from the
routed database, then the top was built from its floorplan through routing
(``make build/fkns/route.odb``) and both levels were streamed (``make gds``).
Global routing now ends without congestion and detailed routing with no
marker. Figures are the flow's own, in ``build/fkns_part/reports`` and
``build/fkns/reports``, setup at SS and hold at FF by estimated wires.

The following table compares the top with the trial in which global routing
stopped. The first routed database is the one of sections 2 and 3, the final
one has the fixes of section 4.

==========================  ======================  ==================  ==================
Figure                      Trial                   First routed        Final
==========================  ======================  ==================  ==================
Global route                GRT-0116, 279 gcells    no congestion       no congestion
Router markers              not reached             0                   0
Largest clock slew          2,603.5 ps              41.3 ps             40.9 ps
Latency of clk              1,295.6 to 1,339.2 ps   669.3 to 921.6 ps   617.6 to 866.1 ps
Setup WNS after the tree    -0.141 ns               -0.028 ns           0.000 ns
Setup WNS after routing     not reached             -0.018 ns           -0.005 ns
Hold WNS after routing      not reached             0.000 ns            0.000 ns
Cell area after routing     not reached             3,776.7 um2         3,794.4 um2
==========================  ======================  ==================  ==================

2. Channels and profile pins
============================

The 279 congested gcells of the trial lay at the partitions' edges, where the
profile broadcast's pins stood 0.192 um apart on M4 over 102 um of height. The
flow was changed in four ways:

* The partitions stand on the common 0.192 um grid of the M4 to M7 tracks.
  Before, the row stood at 14.58 um, 36 nm off the top's M4 tracks, and the
  south and north pins were off the M5 tracks, which the router refused::

      [ERROR DRT-0073] No access point for u_part0/ld_free (fkns_part). 615 pins have none

* The channels hold no top cells. Each of the five channels has a placement
  blockage over the partitions' height, the row pieces inside them are
  removed, and the west column's rows are cut short at its channel, so that
  their end caps lie outside the blockage (``channels: 5 blocked, 740 row
  pieces removed, 740 cut short``). A first try left the end caps under the
  blockage, and placement stopped with DPL-0033 on 954 fixed cells.
* The 266 profile pins of each edge alternate between M4 and M6, 133 pairs a
  layer spread over the whole edge (1.7 to 197.9 um), at the same height and
  on the same layer on both edges. M4 pins keep clear of the rails and M6
  pins of the M6 straps.
* The top's M6 straps stand at the partitions' own heights, so that the M6
  pins are clear in the channels as well.

The first route with these changes left six markers on two profile nets of
each of two channels, spacing between an M6 pin and the wide M6 strap beside
it in the channel::

    violation type: Metal Spacing
        srcs: net:_2554_ net:VDD
        bbox = (304.9810, 107.4600) - (304.9840, 107.5200) on Layer M6

The pins kept 0.044 um from the straps, which is legal inside the partition
but not beside a strap of 0.288 um, which needs 0.072 um. The pins now keep
0.1 um from a strap or rail, and the route ends with no marker.

Of the 798 profile nets between partitions, 244 carry a repair or hold buffer,
which stands outside the channels, so those nets leave the channel for a
strip and return.

3. Clock tree
=============

The four leaf nets with slews of up to 2,603 ps each drove one partition's
clock pin::

    u_part2/clk    320.0 2581.2 -2261.2 (VIOLATED)
    ...
    NET clknet_leaf_2_clk
       clkbuf_leaf_2_clk BUFx12f_ASAP7_75t_R Y
       u_part2 fkns_part clk

The views had been written from the placed partition, whose clock pin still
drove every register, so the pin was 1,774.9 fF in the SS view. The views now
come from the routed partition, with its tree's latency in every arc and
parasitics extracted with the kit's rules, and the pin is 2.2 fF. The tree of
clk then reaches 4,772 sinks with 491 buffers, 15 to 22 levels deep.

4. Sign-off parts of the top
============================

The routed top was judged by its timing and layout parts with the partition's
views, each with four jobs::

    signoff run signoff/fkns.toml --only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out build/flow2/top_timing
    signoff run signoff/fkns.toml --only placement,macros,grid,routing,antenna -j 4 --out build/flow2/top_layout

Placement, macros, grid and routing passed on the first database (antenna is
not applicable). The first timing run found hold missed on the first link of
chain 16, slew over the limit at a profile net and its hold buffer, and the
partitions' chain outputs without a port buffer::

    fail hold/func/SS: -0.024352 ns (at least 0), scan_in[16] to g_run[3].u_status.g_chain.g_data.data_stage[0][4]$_DFF_P_/SI
    fail slew/func/SS: 2 pins over; worst hold7902/A 0.3489 ns (at most 0.32), u_part1/prof_out_data[141] 0.3455 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The layout's free mode had left scan_in without input delays, so hold was
never repaired there. It now times scan_in as functional mode does, with the
multicycle paths of six periods. A first attempt gave scan_in its hold alone,
and the hold buffers then pushed scan_in[12] to u_part3 0.056 ns past its
setup budget. Port buffering passes over scan_out 0 to 3, which functional
mode holds low, so the placement script buffers them itself. The routing
script mends slew with a margin of 15% after hold repair. Five exceptions
were also read as having no reason, because each comment stood directly after
the command before it. A blank line now parts them.

The following table gives the figures of each timing run (setup and hold at
sign-off's extraction, worst over modes and corners).

==============================  ============  ============  ============
Figure                          top_timing    top_timing2   top_timing3
==============================  ============  ============  ============
Setup slack                     met           -0.056 ns     -0.012 ns
Hold slack                      -0.024 ns     +0.001 ns     +0.009 ns
Slew and port buffer failures   3 items       none          none
==============================  ============  ============  ============

On the final database (``build/flow2/top_timing3`` and
``build/flow2/top_layout3``) every part passes but slack, which misses setup
by 0.012 ns at SS on 39 endpoints of the input stream::

    fail setup/func/SS: -0.011685 ns (at least 0), in_data[60] to u_ingress.data_entry[0][60]$_DFFE_PP_/D; 39 of 11961 endpoints miss, by 0.2122 ns in all

5. Not checked
==============

Power, static drop, drc, lvs, gate simulation and the proofs of the routed
netlist have not run at the top. Sign-off notes that the multicycle paths from
scan_in need the project's proof, which has not run on the top. Most of the
tree's spread of 252 ps lies between the partitions' clock pins, reached at
702.8 to 712.2 ps, and the top's latest registers, at up to 967.7 ps (SS,
estimated wires, first routed database). Whether that difference matches the
partitions' own insertion delay was not checked.
