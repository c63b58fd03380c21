==================================================================
Core reset over the start of a gain pass, reset_core, release 1.6
==================================================================

1. Cause
========

A core reset on legal input stopped the RTL simulation on the broadcast-order
assertion of ``u_part0.u_gain``. The input was one good tile on fiber 0, so on
partition 0, and a core reset of its minimum length about 700 ``clk`` cycles
after the tile's last beat, given again with the reset one cycle later each
time. About four resets in ten stopped the run some 7 cycles after ``rst_n``
fell::

    part_gain: broadcast slot 12 seen where 12 was due

The profile unit and its broadcast stage took the regional copy of the core
reset, two stages after the synchronizer. The gain unit of ``u_part0`` enters
reset four stages later, after one control stage and the partition's three
(Veranda-FKNS specification, section 7.2). The broadcast into ``u_part0``
therefore stopped while its gain unit was still running a pass, and an order
check that fell due in that gap failed. The mend in ``rtl/fkns.sv`` makes the
profile unit enter reset two cycles after the other regions and leave it with
them, so the broadcast reaches the gain unit until that unit is in reset.

No run of the bench was built to meet this. The resets in traffic of
reset_core and reset_both fall at a random output beat, and of seeds 1 to 11
only seed 4 put one into the gap (run record Reset checks of the top-level
bench, release 1.5, section 5).

2. Test
=======

The reset_core run now begins with a sweep of the core reset over the start
of partition 0's gain pass, ahead of its traffic. The changes are in
``tb/fkns_tb.sv``, ``tb/fkns_tb_tests.svh`` and ``tests/gen_cases.py``. Only
the configuration and input files of reset_core in ``tests/cases`` were
generated again, and the generator still gives every other committed case
unchanged.

* The case holds one more phase, a tile of fiber 0 with no expected result,
  and three case words give its phase, the first delay and the number of
  resets. The generator derives the first delay from the tile edge. The pass
  is estimated to start after two forward passes, each of ``TILE_BEATS``
  input cycles, the engine latency and about 13 cycles of sequencer pipeline
  and hand-over (section 5.4), which gives 686 cycles at 32 and 2,352 at 64.
  The sweep starts 8 cycles earlier, since a reset reaches ``u_part0`` through
  the synchronizer and six stages (section 7.2).
* The 48 resets span twelve four-cycle slots, so each cycle of a slot is met
  12 times.
* For each delay N the bench gives the tile and takes the ``clk`` edge that
  accepts its last beat. ``rst_n`` falls 1 ps after the Nth edge after it and
  stays low for 64 ``clk`` cycles, which also covers 4 ``pclk`` cycles.
  Before the reset ``TILES_IN``, ``TILES_OUT`` and ``TILES_DROPPED`` must read
  1, 0 and 0, and after it 0, 0 and 0 with ``STATUS`` 0. ``CTRL.enable`` is
  then set again.
* The tile is started in the same ``clk`` cycle of a slot every time, counted
  from the end of the last reset. The broadcast slots restart with the
  profile unit's reset, so each N meets the pass at one fixed step.
* The sink expects no tile during the sweep, so a beat of a swept tile fails
  the run. Two tile intervals after the last reset every register must hold
  its reset value. The registers are then configured again, and the run's
  traffic and checks go on as before.

Where the resets fall was found with a scratch copy of the bench that prints
the state of ``u_part0``'s gain unit at each fall of ``rst_n``. The project's
bench does not look inside the design. The results are given in the following
table, for seed 1.

=====  ==============  =========  ============  =======================  ==================
Edge   Delays N        Estimated  Pass step 0   Resets before the pass   Resets in the pass
                       start      at N          (idle, waiting)          (steps)
=====  ==============  =========  ============  =======================  ==================
32     678 to 725      686        695           16, 1                    31 (0 to 30)
64     2,344 to 2,391  2,352      2,363         16, 3                    29 (0 to 28)
=====  ==============  =========  ============  =======================  ==================

The last beat fell in the same cycle of a slot in all 48 resets at each edge,
and every pass that began did so at the delay in the table.

3. Before the mend
==================

The new bench was run in a scratch worktree of the commit before the mend.
reset_core failed at both edges in both simulators, with seed 1::

    [94285000] %Error: part_gain.sv:570: Assertion failed in fkns_tb.dut.u_part0.u_gain: part_gain: broadcast slot 15 seen where 15 was due
    [347897000] %Error: part_gain.sv:570: Assertion failed in fkns_tb.dut.u_part0.u_gain: part_gain: broadcast slot 178 seen where 178 was due

Verilator stops at the first assertion. The four-state simulator runs on and
prints every one, and the run fails on those lines. The scratch copy of the
bench was also run in Verilator with its error limit raised, to find which
resets fire. Both give the counts in the following table.

=====  ==========  ===============================================  =========================
Edge   Fired       Delays N that fired                              Pass step at the reset
=====  ==========  ===============================================  =========================
32     14 of 48    699, 700, 703, 704 and so on to 723, 724         4k and 4k + 1, k = 1 to 7
64     13 of 48    2,367, 2,368, 2,371, 2,372 and so on to 2,391    4k and 4k + 1, k = 1 to 7
=====  ==========  ===============================================  =========================

Two of the four cycles of every slot fire once the pass has run four steps,
and none of the 17 or 19 resets before the pass does. The first order check
of a pass falls due at step 11, about 7 cycles after a reset at step 4.

With seed 4, reset_core stopped in the sweep at 94,277 ns and reset_both at
68,266 ns (``broadcast slot 6 seen where 6 was due``), as in run record Reset
checks of the top-level bench, release 1.5, section 5.

The mend was also run with one hold stage in place of two, so that the
profile unit enters reset one cycle after the other regions. reset_core then
failed in the four-state simulator with 7 of the 48 resets at 32, one cycle of
each slot.

4. After the mend
=================

Every run passed on the working tree with the mend, with ``BENCH_JOBS=4`` and
``BENCH_BUILD`` set to scratch folders. The results are given in the
following table.

================================  ===========  =======================
Runs                              Simulator    Result
================================  ===========  =======================
top, all twelve, edge 32          Verilator    12 passed, 0 failed
top, all twelve, edge 32          four-state   12 passed, 0 failed
partition, all four, edge 32      Verilator    4 passed, 0 failed
partition, all four, edge 32      four-state   4 passed, 0 failed
reset_core, edge 64               Verilator    passed
reset_core, edge 64               four-state   passed
reset_core, reset_both, seed 4    Verilator    passed
reset_core, reset_both, seed 4    four-state   passed
================================  ===========  =======================

The sweep's line in each reset_core run is as follows::

    NOTE 133976000 tb: core reset over the gain start: 48 resets, 678 to 725 cycles after the last beat
    NOTE 451446000 tb: core reset over the gain start: 48 resets, 2344 to 2391 cycles after the last beat

reset_core now gives 196 core resets at 32 (148 before) and 185 at 64 (136),
all but the power-on reset at the minimum of 64 cycles.

Each new check was seen to fail on a bad input, built from a copy of the bench
or of reset_core's case on the RTL with the mend. These are given in the
following table.

=====================================  =====================================================
Bad input                              First line
=====================================  =====================================================
first delay 100                        ``... reset 100 cycles after the last beat: the
                                       checks took 242 cycles``
sweep phase one beat longer            ``case error: phase 3 is not one tile without a
                                       result``
first delay 3,000, two resets          ``sink: unexpected beat (fiber 0, tile 4010) after
                                       the last expected tile`` (512 errors)
``in_last`` on beat 255 of the tile    ``... before the reset: TILES_IN: read 00000000 ...
                                       expected 00000001``
no ``CTRL.enable`` before the sweep    ``... reset 678 cycles after the last beat: the
                                       input did not take the tile``
=====================================  =====================================================

5. Run times
============

The sweep adds 72,763 cycles to reset_core at 32 and 202,243 at 64. The times
are CPU seconds of each Verilator run alone, over five repeats at 32 and three
at 64. The machine carried other work at a load average of 9 to 14 on 15
threads, so the times spread. They are given in the following table.

==========================  =========  =========  ==============  ==============
Runs                        Cycles     Cycles     Before          After
                            before     after
==========================  =========  =========  ==============  ==============
reset_core, edge 32         140,537    213,300    1.9 to 2.2 s    2.8 to 3.6 s
all twelve, edge 32         1,060,605  1,133,368  12.4 to 16.5 s  14.4 to 17.0 s
reset_core, edge 64         366,839    569,082    4.5 to 4.7 s    5.6 to 7.7 s
==========================  =========  =========  ==============  ==============

``tb/run.sh`` with four jobs takes 4 s of runs before and after. In the
four-state simulator reset_core takes 4 to 6 s with its compile at either
edge.

6. Open
=======

* The mend leaves no spare cycle. One stage more on the reset path of
  ``u_part0``, or one hold stage less, brings the assertion back, and the
  sweep finds it.
* Only partition 0 and the first 31 steps of its pass are swept. The other
  partitions and the rest of the pass are met only by the random resets in
  traffic.
* The fixed step of each N rests on the broadcast slots restarting with the
  profile unit's reset (specification, section 5.1). If the sweep ran free
  through a reset, each N would meet a step that changes from reset to
  reset.
* The partition bench's broadcast model has no reset term. It runs on
  through every fall of the partition's ``rst_n``. It is on at the core reset
  of the refusals run and off at the power-on resets, when no pass runs. The
  bench meets the rule that the broadcast runs for two cycles after ``rst_n``
  falls and is unchanged. Its one reset in traffic falls in a forward column
  pass, so no partition run resets a gain pass.
* The generator's estimate of the gain pass start used by the profile run
  (782 cycles at 32, 2,448 at 64) is 87 and 85 cycles later than the start
  found here on an idle partition 0. In that run with seed 1 all three tiles
  matched their old profile entry. It was not changed.
* Gate simulation, mutants and sign-off were not run. At 64 only reset_core
  was run. Seeds 1 and 4 were run.
