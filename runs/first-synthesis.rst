===============
First synthesis
===============

1. Result
=========

The first synthesis of both levels at 0.941 ns, at the slow corner with the
LVT, RVT and SLVT cells, was run with ``make synth``. The partition has 71,466
cells, 2.6 times the customer's estimate of 27,000 and 2.4 times the plan's
30,300, though within 1.5 times the 54,000 that the sign-off limits plan. The
engine alone has 40,445 cells against 14,000 planned. The top has 17,090 cells
against 16,000 estimated and 17,500 planned.

The following table gives the partition's cells by unit (``build/fkns_part/cells.txt``).

============  ======  ========
Unit          Cells   Planned
============  ======  ========
u_fft         40,445  14,000
u_gain        16,159   9,500
u_sequencer    6,096   1,500
u_buffers      2,983     900
u_profile      2,338   1,100
(partition)    1,504     200
u_mbist          890   1,100
u_noise          654     400
u_unloader       198     700
u_loader         195     900
total         71,466  30,300
============  ======  ========

The following table gives the top's cells by unit (``build/fkns/cells.txt``).
The strip pipelines are the ``g_run`` and ``u_profile_run`` instances.

====================  ======  ========
Unit                  Cells   Planned
====================  ======  ========
u_ingress              7,434   7,000
u_profile              2,671   2,500
u_egress               2,537   2,000
(top)                  1,068     300
u_mbist                  883   1,600
u_regs                   703     900
strip pipelines        1,447   2,000
u_apb                    338   1,200
reset synchronizers        9
total                 17,090  17,500
====================  ======  ========

2. Registers and thresholds
===========================

The partition holds 17,029 registers and the top 4,625. Every register is kept
under its RTL name with the RTL's polarity, so that the scan swap and the
equivalence check find each one. SLVT cells are 1.7% of the partition's cells
and 0.8% to 2.2% of the top's across the runs, well under the 25% limit
(``scripts/check_cells.py``). Timing repair in layout raises the partition's
share to 10.0% (see the partition route trial).

Synthesis reports the clock met by an estimate of the layout at both levels
(FLOW-040: "the clock of 941 ps is met with 5 ps to spare" for the partition).

3. Decision
===========

The floorplan is sized from the measured area, not from the plan's estimate.
At 53% starting utilization the partition's core is 193.75 um wide and
198.45 um tall, where the plan expected 154 by 162 um, and the top's die is
912.60 by 228.15 um. The engine's size is a matter for its RTL: it holds 10,032
of the partition's registers, 4,160 of them in the two lanes' reorder stores
and most of the rest in the lanes' delay-line stages.
