=========================
Partition sign-off parts
=========================

1. Runs
=======

The routed partition of the top route (``runs/top-route.rst``), with its
profile pins spread over M4 and M6 and its GDS streamed by ``make gds``, was
judged by parts of a sign-off run, one part at a time, each with four jobs.
The two parts were run as follows::

    signoff run signoff/fkns_part.toml --only placement,macros,grid,routing,antenna -j 4 --out build/flow2/part_layout
    signoff run signoff/fkns_part.toml --only slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out build/flow2/part_timing
    signoff run signoff/fkns_part.toml --only power,ir -j 4 --out build/flow2/part_power
    signoff run signoff/fkns_part.toml --only drc,lvs -j 4 --out build/flow2/part_decks

The following table gives the result of each part.

========  =========================  ===============================  ========
Part      Folder                     Result                           Time
========  =========================  ===============================  ========
Layout    build/flow2/part_layout    4 checks pass, antenna N/A       5 min
Timing    build/flow2/part_timing    6 checks pass                    23 min
Power     build/flow2/part_power     power and ir pass                13 min
Decks     build/flow2/part_decks     drc and lvs pass                 11 min
========  =========================  ===============================  ========

The power and ir checks failed only because the pending rows under them named
nothing that failed, and the drc and lvs checks likewise. The rows were
removed.

The layout part passed placement (4 items), macros (7), grid (7) and routing
(6). Antenna is not applicable, since the kit has no antenna rules. The
timing part passed slack (54 items), electrical (19), clocks (15), sdc (29),
constrained (26) and exceptions (3)::

    figures: period_ns=0.941 setup_slack_ns=0.031721 hold_slack_ns=0.007748 timed_endpoints=1.0648e+05 exceptions=6 excepted_endpoints=0

The following table compares these figures with the partition route trial,
which had its profile pins 0.192 um apart on M4 alone.

=====================  =============  ==========
Figure                 Trial          This run
=====================  =============  ==========
Setup slack            +0.037 ns      +0.032 ns
Hold slack             +0.010 ns      +0.008 ns
Router markers         0              0
Cell area              12,781.7 um2   12,773.5 um2
=====================  =============  ==========

Sign-off notes that paths through the SRAMs are estimates, because their
views are typical only, and that neither Liberty nor the constraints limit
fanout.

2. Power, drop and decks
========================

The workload of the top's testbench, which holds the partition, ran on the
routed netlist for 168,766 ns and gave the activity. The following table
gives the figures of ``build/flow2/part_power/report.json``.

======================  ==========
Figure                  Value
======================  ==========
Power                   43.29 mW
Internal                25.55 mW
Switching               4.24 mW
Leakage                 1.50 mW
Clock                   3.00 mW
SRAMs                   30.05 mW
Static drop, share      0.356 %
Static drop, voltage    2.245 mV
======================  ==========

The drop is static, with both supplies fed over their 46 pin shapes on M6.
Sign-off notes that glitch power is left out, since the activity comes from a
run without cell delays, and that the SRAMs' power is what their Liberty
states.

The drc check ran the flow's deck on 80 of the die's 400 windows and found no
marker outside the 11 rules that stock blocks break too (50,587 markers, not
judged). The lvs check traced the GDS's metal and vias to every cell pin,
with the SRAMs as black boxes.

3. Not checked
==============

Gate simulation and the proof of the routed netlist against the RTL have not
run on the partition, and no whole sign-off run has been recorded.

