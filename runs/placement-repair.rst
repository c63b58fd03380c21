==========================
Setup repair at placement
==========================

1. Run
======

After five rounds of RTL changes the placed design still missed by 113 ps in
the partition and 134 ps at the top, with no timing repair in the placement
stage (``runs/rtl-timing-rounds.rst``). The remaining paths are sized by
synthesis against its own wire estimate, with no margin, and the clock tree
stage's repair had already closed them after placement in every routed run.
The placement stage of both levels now ends with setup repair on placed
wires, after the report of the unrepaired design, which is kept as
``place_unrepaired``. Both levels were placed in a separate build folder from
commit 7a935d2 with this change (``make place`` and ``make top-place``).

The following table gives setup at SS after placement.

=========  ==========================  ===================  =============
Level      Figure                      Before repair        After repair
=========  ==========================  ===================  =============
fkns_part  WNS / TNS                   -0.113 / -11.55 ns   0.000 / 0.000 ns
fkns_part  cell area                   12,221.3 um2         12,307.1 um2
fkns       WNS / TNS                   -0.134 / -12.11 ns   0.000 / 0.000 ns
fkns       cell area                   3,311.7 um2          3,382.9 um2
=========  ==========================  ===================  =============

The repaired partition still proves equal to its RTL with scan_en held low
(``make prove``), and the floorplan check passes. The top's unrepaired figure
is better than the fifth round's -0.214 ns because its partition views now
come from the routed partition (``runs/top-route.rst``).

2. Not checked
==============

The repair adds 0.7% of cell area to the partition and 2.1% to the top. How
much of it the clock tree stage would have added anyway was not measured.
