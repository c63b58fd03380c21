===================================================
Veranda-FKNS design review
===================================================

1 Findings
==========

The architecture was reviewed before design work against the statement of work,
by working concrete cases through it. Every finding below was shown with a
failing case, and each was fixed in the architecture. A second review, of the
architecture after those fixes, gave cases S1 to S3. No requirement was eased.
The current rules are those of the Veranda-FKNS specification.

The findings, their fixes and their coverage are given in the following table.
Serious findings break function, rate or a target. Minor ones break a detail
that has a local fix.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The real sequences f = 0 and f = 32 share one complex column, and a
       gain per slot mixes them. With A[8] = a, B[8] = ja and beta = 2, one
       slot sees P = 0 and its mirror 4\|a\|\ :sup:`2`, and both sequences
       leave at half amplitude.
     - serious
     - Split the packed column after the forward column pass and merge it
       before the inverse one. The four real bins get their own gain and noise
       value, 2,050 bins in 2,048 slots (Veranda-FKNS specification, section
       4.3).
     - Model tests of the real sequences and of their own gains and noise
       values. Gain unit test, whose passes gain the four real bins of entries
       0 and 1 against the model, including the second read of tile word 0.
       Planned: profile and gain_edges runs.
   * - R2
     - At a tile edge of 32 a gain pass tied to a 256-word broadcast takes
       1,044 of 2,048 cycles, which gives about 1.8 samples per cycle.
     - serious
     - The sweep covers TILE_EDGE\ :sup:`2` / 16 words. Only 64 is built in
       this release, and other values are rejected at elaboration.
     - Occupancy table for 64 in the Veranda-FKNS specification, section 5.4,
       with the engine latency of 139 cycles measured by the engine unit test
       and the occupancy of 5,770 cycles measured by the partition unit test.
       Planned: throughput figure of the workload run at 64. The case at 32 is
       not run, since 32 is not built.
   * - R3
     - With registered ports and strip stages in a valid and ready loop, 2 +
       2k beats are in flight when ready falls. With arrival order f0, f2, f1,
       partition 0 sends beats of f1 before partition 1's tile.
     - serious
     - The unload stream is credit-based. Beat credits go only to the
       partition at the head of the order, exactly one tile's worth.
     - Egress unit test of the order and the beat credits. Planned:
       backpressure run with ``out_ready`` low for long random intervals and
       orders that leave one partition with two finished tiles, checked beat
       by beat.
   * - R4
     - The truncating update N + ((P - N) >> s) ignores every rise below
       2\ :sup:`s` and always falls by at least one. With s = 10 a bin that
       steps from 100 to 1,000 stays at 100.
     - serious
     - Add a dither below 2\ :sup:`s` before the shift (its form is fixed by
       S3).
     - Model tests of the dead zone of this case, of convergence at shift 15
       (also at a low level) and of a step. Gain unit test of the noise update
       against the model. Planned: noise run.
   * - R5
     - A core reset could end an APB read with OKAY and wrong data, or repeat a
       write, because the ``pclk`` side can see the acknowledge before it learns
       of the reset.
     - serious
     - The ``clk`` end of the handshake is reset by ``presetn`` only, answers
       with an error while the core is in reset, and holds the acknowledge and
       read data until the request falls.
     - APB and register unit test, which steps a core reset through a
       profile write and checks that an access ending OKAY took effect.
       Planned: reset_core, reset_apb and reset_both runs that step the reset
       edge through every ``clk`` cycle of a read and of a write.
   * - R6
     - A synchronous reset does not reach a unit whose clock gate is closed.
       The gain unit's control flops stay unknown and write random words when
       the gate opens, and a reset while it is idle leaves its first-tile flags
       set.
     - serious
     - Every clock gate is enabled while reset is asserted, and the minimum
       reset length covers the gate.
     - Planned: four-state simulation from all unknown at the minimum reset
       length, and a reset_core run with a reset while each gate is closed.
   * - R7
     - Framing by beat count makes a reset at beat 500 the start of every
       later tile, mixing fibers for good.
     - serious
     - Framing follows ``in_last``, and short and long tiles are dropped and
       counted (now as amended by S2).
     - Ingress unit test of short, long and tag-changed tiles, and the model
       test of framing. Planned: framing run with a reset at a sweep of beat
       positions, one missing and one extra beat, and the reset_core run.
   * - R8
     - On a fiber's first tile N = P, and under steady noise about 22% of bins
       have P < N / 4. A plain digit recurrence overflows there and passes
       noise-dominated bins at a gain near 1.
     - serious
     - Compare N with 16 P before the divider and saturate the quotient, which
       also covers P = 0.
     - Model tests of the divider range and of the gain edges. Gain unit
       test, whose passes place bins at N' = P, at the range limit, at P = 1
       and at P = 0, against the model. Planned: gain_edges run.
   * - R9
     - Setting the enable during a memory test loads a tile into a buffer
       under test, and a profile write finds no free cycle.
     - serious
     - While a test runs ``in_ready`` is low, writes to ``CTRL`` and profile
       accesses end with ``PSLVERR``, and a test or a reset during one leaves
       the macros undefined.
     - Memory-test unit test of the fail map, of a partition that never
       answers and of a test after a reset. Planned: mbist run with an enable
       write, a profile write and a reset during the test, and the registers
       run.
   * - R10
     - A synchronous reset on every flip-flop costs 4,000 to 6,000 cells per
       partition, because ASAP7 flops have no synchronous reset pin, on a reset
       net of over 4,000 loads.
     - serious
     - Reset control state only, and qualify datapath outputs by valid bits.
     - Cell counts of the first synthesis (Veranda-FKNS specification,
       section 2). Partition unit test in four-state runs. Planned: four-state
       check of the control outputs of the top after reset.
   * - R11
     - The unit cell estimates were low and left out hold buffers. A 16 x 16
       multiplier costs 750 to 900 cells in this kit, and about five hold
       buffers land on each SRAM input.
     - serious
     - Estimates raised to 30,300 and 17,500 cells, hold buffers reported on
       their own line, sizes corrected from the first synthesis.
     - The first synthesis gave 71,921 cells per partition and 16,841 at the
       top, about 304,500 for the block against the statement of work's
       124,000 (Veranda-FKNS specification, sections 2.3 and 2.4, where the
       size is an open item). Hold buffers after layout are not yet
       measured.
   * - R12
     - One cycle for max(floor, 1 - beta N / P) does not close at SS.
     - minor
     - Two cycles for the gain, 19 of the 20 cycles in all.
     - RTL assertion in ``part_gain`` (read to write at most 20 cycles),
       active in the gain unit test and seen to fail there on a dropped write.
       Planned: a lengthened pipeline that must fail the top-level
       testbench.
   * - R13
     - The captured profile word was overwritten before its bins reached the
       gain stage.
     - minor
     - Tile and noise reads run ahead of the broadcast, with two capture
       registers.
     - Gain unit test with profiles that differ word by word and passes that
       start at different sweep addresses, against the model, with an
       assertion on the broadcast order that was seen to fail on a skipped
       slot. Planned: profile run.
   * - R14
     - With an even read-to-write distance, the write of word w in the gain
       pass falls on the read of word w + 9 in the same macro.
     - minor
     - Words alternate between the two macros, and the distance is odd (19).
     - Planned: RTL assertion in ``part_buffers`` (no macro gets two accesses
       in a cycle), active in every run.
   * - R15
     - The inverse row-pair merge was placed after the inverse row pass, which
       would double that pass.
     - minor
     - The merge is on the output of the inverse column pass.
     - Model tests of the round trip at unity gain. Planned: roundtrip run.
   * - R16
     - A reset bypass and live scan outputs fail capture timing by about
       3.6 ns.
     - minor
     - No reset bypass, the tester holds the resets inactive in test modes,
       and ``scan_out`` is forced low unless ``scan_en`` is high.
     - Planned: early sign-off in capture mode in CI, and full sign-off.
   * - R17
     - A centre column for the profile SRAMs breaks the 10 um channel rule
       between partitions 1 and 2.
     - minor
     - The profile SRAMs and APB units move to a west column, the partitions
       stand side by side, and the broadcast runs the length of the block.
     - Planned: the project's floorplan check.
   * - S1
     - Bin power scaled to 16 bits by a fixed shift rounds ordinary signals and
       noise to zero, and P = 0 forces the floor. After the forward scaling of
       1/1,024 a noise-free sine of amplitude 200 gives a bin power of 10,000,
       which a shift of 14 makes 0, and white noise of 1,000 rms gives about
       550, also 0.
     - serious
     - Power from the 32-bit re\ :sup:`2` + im\ :sup:`2` with a shift per
       fiber (``POWER_SHIFT``, 0 to 15) and saturation to 16 bits. The scaling
       and rounding of every pass is specified, and the gain for P = N' = 0 is
       defined (Q = 0, gain 1).
     - Model tests of the gain edges. Gain unit test with a power shift per
       pass, against the model. Planned: gain_edges and noise runs.
   * - S2
     - After an upstream reset a tile mixed from two tiles was delivered as
       good and the next tile lost, because a tile without ``in_last`` by beat
       1,024 was closed there.
     - serious
     - A tile whose beat 1,024 lacks ``in_last`` is dropped and counted. A tag
       change before ``in_last`` drops the open tile and opens a new one at
       that beat.
     - Ingress unit test of long tiles and tag changes, including the padding
       beat after 1,023 beats, and the model test of framing. Planned: framing
       run.
   * - S3
     - A dither from a free-running LFSR made the output depend on arrival
       timing and on the sweep start, so no model could predict it.
     - serious
     - The dither is a fixed function of the bin index and the tile count of
       the fiber slot, which restarts with the estimate.
     - Model tests that the dither is a function of bin and count and that
       identical tiles give identical outputs. Planned: backpressure and noise
       runs with identical tiles under different stalls, compared bit-exactly
       with the model.

2 Status of coverage
====================

The unit tests named above were run, and each log ends in a pass: the engine
unit test (395 frames, latency 139 cycles), the gain unit test (52 gain
passes), the partition unit test (12 tiles without a mismatch, and five
four-state runs), and the ingress, egress, APB and register, memory-test and
top unit tests. The 27 model tests pass. The engine and gain unit tests ran on
the RTL with the rounding and dither of the Veranda-FKNS specification, section
4. The partition unit test ran before those two rules were in the RTL and is to
be run again. The unit tests check
their own units against the reference model or against their own expected
results, and they are not part of the top-level testbench.

None of the top-level testbench runs named above has been reported as passing
in this release. Every item marked planned names a test, assertion or check that
is still to be written or run. The rows are updated with the run that covers
them as the runs are made.
