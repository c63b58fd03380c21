=======================================
Long paths after placement, RTL rounds
=======================================

1. Runs
=======

The first placements at 0.941 ns missed by 0.29 ns in the partition and
1.26 ns at the top. The long paths were fixed in the RTL in four rounds, each
judged by ``make place`` and ``make top-place`` (SS corner, scan flops, 5%
derates, 28 ps uncertainty, ideal clocks, no timing repair in the placement
stage). Every round kept all twelve testbench runs and the unit tests passing.

The following table gives the worst and total setup slack after placement.
Rounds 4 and 5 were placed in a separate build folder with the flow scripts of
the working tree at the time, which moved the profile pins (see the top route
record).

=====  ===========================================  ==============  ===============
Round  Change                                       Partition WNS   Top WNS / TNS
=====  ===========================================  ==============  ===============
0      first placement (commit c287b1c)             -0.292 ns       -1.263 / -406.7 ns
1      buffer selects, twiddle copies, reset        -0.090 ns       -0.909 / -244.0 ns
       copies per region (commit 995f5af)
2      local fiber kinds, window lookup, engine     -0.066 ns       -0.570 / -100.0 ns
       stage controls (commit 67b1671)
3      ingress tag compare, egress output skid,     not measured    -1.649 / -1,623 ns
       strip stream resets (commit 772ba9e)
4      egress order push registered, ingress skid   -0.113 ns       -0.485 / -16.2 ns
       entries off in_valid, egress head register
       (commit 7723b61)
5      busy registered at both ends, ingress head   -0.113 ns       -0.214 / -18.2 ns
       register, APB request captured before
       decode, reset copies in the west column
       (commit 0023fa5)
=====  ===========================================  ==============  ===============

2. Causes and fixes
===================

Partition. The sequencer's buffer select fanned out to every bit of the
128-bit word multiplexers of ``part_buffers``, where placement inserted buffer
chains (-292 ps from ``u_sequencer.engine_buffer`` to
``u_buffers.macro_addr``). The write queue now keeps its entries in place and
read data is selected as it leaves the macros. A twiddle register fed about 35
partial-product loads of both lanes' multipliers; each lane now has its own
copy, and the stage controls are registered once per lane a cycle early.

Top. One reset stage crossed the 912 um die (-1,263 ps from
``core_reset_pipe[1]`` to ``u_mbist.fail_map``); the second stage is now copied
per region. The ingress framing reached the fiber-kind register in the west
column and back (-965 ps); it keeps a local copy. In round 3 the egress order
FIFO, written by the ingress and read by the egress, was placed by the
ingress, and its read pointer crossed the die twice to ``error_protocol``
(-500 ps in round 4's first run); the push is now registered at the egress and
the head partition sits in a register with a one-hot select. ``in_valid``,
with its 380 ps input budget, drove the enables of 178 skid-buffer flops
(-416 ps); the entries are now written at a write pointer whenever
``in_ready`` is high.

Placement moves the partition's worst slack by 30 to 100 ps from run to run
with the same RTL (round 2 measured -66 ps and a rerun of the same RTL
-115 ps), because synthesis sizes every path to its own layout estimate with
no margin, so the figures above are single runs.

Round 5 took the egress busy signal off the register read multiplexer
(-485 to +194 ps), the ingress read pointer off the framing (-461 to
+486 ps), and the APB held address out of the core clock's decode (-112 to
+42 ps), at the cost of one core cycle per bus access and two cycles of
delay on STATUS.busy.

3. Open
=======

After round 5 the top misses by 214 ps. The worst paths are the ingress
window arithmetic (the three-operand add of ``weight_sum``, -222 ps in one
run), the last stage of the configuration run to ``u_part3`` (about -214 ps,
mostly wire, with 147 ps of clock latency at the partition pin under ideal
clocks), and ``out_ready`` into the egress output register, which moves by
several nanoseconds of TNS between runs. The partition misses by 113 ps in the
twiddle multipliers and the gain squares. Neither level is yet within the 5%
of the period (47 ps) that the placement target asks.
