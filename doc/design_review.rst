===================================================
Veranda-FKNS design review
===================================================

1 Findings
==========

The architecture was reviewed before design work against the statement of work,
by working concrete cases through it. Every finding below was shown with a
failing case, and each was fixed in the architecture. A second review, of the
architecture after those fixes, gave cases S1 to S3. Case V1 was found later,
in the first mutation check of the RTL, and was fixed in the RTL. No
requirement was eased. The current rules are those of the Veranda-FKNS
specification.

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
       The profile and gain_edges runs, whose tiles are checked beat by beat
       against the model.
   * - R2
     - At a tile edge of 32 a gain pass tied to a 256-word broadcast takes
       1,044 of 2,048 cycles, which gives about 1.8 samples per cycle.
     - serious
     - The sweep covers TILE_EDGE\ :sup:`2` / 16 words. Only 64 is built in
       this release, and other values are rejected at elaboration.
     - Occupancy table for 64 in the Veranda-FKNS specification, section 5.4,
       with the engine latency of 139 cycles measured by the engine unit test
       and the occupancy of 5,770 cycles measured by the partition unit test.
       The workload run measured 2,842 samples per 1,000 cycles over tiles 4
       to 20 on the RTL of commit f0c9b30, above the two per cycle that the
       rate needs. The case at 32 is not run, since 32 is not built.
   * - R3
     - With registered ports and strip stages in a valid and ready loop, 2 +
       2k beats are in flight when ready falls. With arrival order f0, f2, f1,
       partition 0 sends beats of f1 before partition 1's tile.
     - serious
     - The unload stream is credit-based. Beat credits go only to the
       partition at the head of the order, exactly one tile's worth.
     - Egress unit test of the order and the beat credits. The backpressure
       run, which holds ``out_ready`` low until one group of tiles waits in
       its buffers and the input stalls, then drops it for random intervals,
       and checks every beat against the model.
   * - R4
     - The truncating update N + ((P - N) >> s) ignores every rise below
       2\ :sup:`s` and always falls by at least one. With s = 10 a bin that
       steps from 100 to 1,000 stays at 100.
     - serious
     - Add a dither below 2\ :sup:`s` before the shift (its form is fixed by
       S3).
     - Model tests of the dead zone of this case, of convergence at shift 15
       (also at a low level) and of a step. Gain unit test of the noise update
       against the model. The noise run, checked beat by beat against the
       model.
   * - R5
     - A core reset could end an APB read with OKAY and wrong data, or repeat a
       write, because the ``pclk`` side can see the acknowledge before it learns
       of the reset.
     - serious
     - The ``clk`` end of the handshake is reset by ``presetn`` only, answers
       with an error while the core is in reset, and holds the acknowledge and
       read data until the request falls.
     - APB and register unit test, which steps a core reset through a
       profile write and checks that an access ending OKAY took effect. The
       reset_core, reset_apb and reset_both runs, which step the reset edge
       through every ``clk`` cycle of a read and of a write.
   * - R6
     - A synchronous reset does not reach a unit whose clock gate is closed.
       The gain unit's control flops stay unknown and write random words when
       the gate opens, and a reset while it is idle leaves its first-tile flags
       set.
     - serious
     - Every clock gate is enabled while reset is asserted, and the minimum
       reset length covers the gate.
     - The reset_core run, which applies a core reset of the minimum length
       while every unit is idle and its clock stopped, then checks the next
       tiles. The four-state check of the top (``make xcheck``), which
       starts from all unknown and applies the minimum reset lengths.
   * - R7
     - Framing by beat count makes a reset at beat 500 the start of every
       later tile, mixing fibers for good.
     - serious
     - Framing follows ``in_last``, and short and long tiles are dropped and
       counted (now as amended by S2).
     - Ingress unit test of short, long and tag-changed tiles, and the model
       test of framing. The framing run, with a core reset at a sweep of beat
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
       and at P = 0, against the model. The gain_edges run.
   * - R9
     - Setting the enable during a memory test loads a tile into a buffer
       under test, and a profile write finds no free cycle.
     - serious
     - While a test runs ``in_ready`` is low, writes to ``CTRL`` and profile
       accesses end with ``PSLVERR``, and a test or a reset during one leaves
       the macros undefined.
     - Memory-test unit test of the fail map, of a partition that never
       answers and of a test after a reset. The mbist run, with starts refused
       while enabled and while a tile is in flight, the accesses refused during
       a test, and a core reset during one. The registers run with stuck bits
       in four macros, which checks the fail map. The partition-alone refusals
       runs, which send a load beat during the memory test.
   * - R10
     - A synchronous reset on every flip-flop costs 4,000 to 6,000 cells per
       partition, because ASAP7 flops have no synchronous reset pin, on a reset
       net of over 4,000 loads.
     - serious
     - Reset control state only, and qualify datapath outputs by valid bits.
     - Cell counts of the first synthesis and of the synthesis of commit
       f0c9b30 (Veranda-FKNS specification, section 2). Partition unit test
       in four-state runs. The four-state check of the top
       (``make xcheck``): every control output is known after the minimum
       resets, and the same run without the core reset fails.
   * - R11
     - The unit cell estimates were low and left out hold buffers. A 16 x 16
       multiplier costs 750 to 900 cells in this kit, and about five hold
       buffers land on each SRAM input.
     - serious
     - Estimates raised to 30,300 and 17,500 cells, hold buffers reported on
       their own line, sizes corrected from the first synthesis.
     - The synthesis of commit f0c9b30 gave 71,194 cells per partition and
       18,191 at the top, 302,967 for the block against the statement of
       work's 124,000 (Veranda-FKNS specification, sections 2.3 and 2.4, where
       the size is an open item). Hold buffers after layout are not yet
       measured.
   * - R12
     - One cycle for max(floor, 1 - beta N / P) does not close at SS.
     - minor
     - Two cycles for the gain, 19 of the 20 cycles in all.
     - RTL assertion in ``part_gain`` (read to write at most 20 cycles),
       active in the gain unit test and seen to fail there on a dropped write,
       and active in every top-level run. The sign-off fault
       ``gain_pipeline_long`` lengthens the gain lanes to 21 cycles, and the
       assertion stops the top-level testbench.
   * - R13
     - The captured profile word was overwritten before its bins reached the
       gain stage.
     - minor
     - Tile and noise reads run ahead of the broadcast, with two capture
       registers.
     - Gain unit test with profiles that differ word by word and passes that
       start at different sweep addresses, against the model, with an
       assertion on the broadcast order that was seen to fail on a skipped
       slot. The profile run, which rewrites an entry during each tile's gain
       pass.
   * - R14
     - With an even read-to-write distance, the write of word w in the gain
       pass falls on the read of word w + 9 in the same macro.
     - minor
     - Words alternate between the two macros, and the distance is odd (19).
     - RTL assertion in ``part_buffers`` that no macro gets two accesses in a
       cycle, active in every top-level run.
   * - R15
     - The inverse row-pair merge was placed after the inverse row pass, which
       would double that pass.
     - minor
     - The merge is on the output of the inverse column pass.
     - Model tests of the round trip at unity gain. The roundtrip run.
   * - R16
     - A reset bypass and live scan outputs fail capture timing by about
       3.6 ns.
     - minor
     - No reset bypass, the tester holds the resets inactive in test modes,
       and ``scan_out`` is forced low unless ``scan_en`` is high.
     - Early sign-off in capture mode in CI, and the whole sign-off runs of
       both levels, which time capture mode at SS and FF.
   * - R17
     - A centre column for the profile SRAMs breaks the 10 um channel rule
       between partitions 1 and 2.
     - minor
     - The profile SRAMs and APB units move to a west column, the partitions
       stand side by side, and the broadcast runs the length of the block.
     - The top's floorplan check (``make check-top-floorplan``): channels
       of 8.14 um.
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
       pass, against the model. The gain_edges and noise runs.
   * - S2
     - After an upstream reset a tile mixed from two tiles was delivered as
       good and the next tile lost, because a tile without ``in_last`` by beat
       1,024 was closed there.
     - serious
     - A tile whose beat 1,024 lacks ``in_last`` is dropped and counted. A tag
       change before ``in_last`` drops the open tile and opens a new one at
       that beat.
     - Ingress unit test of long tiles and tag changes, including the padding
       beat after 1,023 beats, and the model test of framing. The framing
       run.
   * - S3
     - A dither from a free-running LFSR made the output depend on arrival
       timing and on the sweep start, so no model could predict it.
     - serious
     - The dither is a fixed function of the bin index and the tile count of
       the fiber slot, which restarts with the estimate.
     - Model tests that the dither is a function of bin and count and that
       identical tiles give identical outputs. The backpressure run, under
       random stalls, and the noise run, both checked bit for bit against the
       model.
   * - V1
     - The mutation front end read a part-select with a variable base on the
       left-hand side (``noise_wdata[64*odd + 32*second +: 16]`` in
       ``part_gain`` and ``merged_word[32*entry +: 32]`` in ``fkns_profile``)
       with a base of zero. Every noise word written back kept only its
       lowest field, every profile write went to entry 0 of its word, and the
       workload run failed on the RTL as read.
     - serious
     - Both assignments are written as decodes over the constant positions.
       Synthesis may read such code the same way, so every part-select left
       on a left-hand side has a loop index as its base.
     - The workload run and all twelve runs on the RTL as read by the mutation
       front end, and the mutation check (Mutation run on the RTL as read,
       section 3). No netlist from before the fix was simulated, so whether
       synthesis had misread the same lines is not known.

2 Change of the tile edge to 32
===============================

The change of TILE_EDGE from 64 to 32 was reviewed against the statement of
work, the architecture and the specification as built at 64, by working
concrete cases at 32 through the engine with an odd number of radix-2 stages,
the pass schedule and the accesses of each macro, the occupancy and tile
interval, the profile broadcast against a four times shorter gain pass, the
packed real columns, scaling and power shift, the noise store and dither,
framing, credits and reset lengths. No serious fault was shown. Three figures
of the architecture were wrong, and each was corrected. They are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The occupancy at 32 was given as about 1,500 cycles. Only the input
       part of each pass shrinks by four. The engine latency halves (139 to
       74 cycles), and the gain pass tail and the hand-over between passes
       stay, so a tile occupies the engine about 1,670 of 2,048 cycles.
     - minor
     - The specification states about 1,670 cycles and a margin of 18%
       (Veranda-FKNS specification, sections 5.4 and 5.5).
     - Partition unit test at 32, which fails above 2,048 cycles: occupancy
       1,668 cycles at most, tile interval 1,666. Workload run at 32, which
       measures the tile interval.
   * - T2
     - The saving at 32 was given as about 2,000 cells, against about 11,000
       a partition from the storage. The delay lines fall from 4,032 to 1,984
       flip-flops and the reorder stores from 4,096 to 2,048, so the block
       stays about twice the estimate of the statement of work.
     - minor
     - The specification states the storage-based figure and corrects the
       planned size to the count measured at 32, with its causes unit by
       unit (Veranda-FKNS specification, section 2.3).
     - First synthesis at 32: 57,849 cells a partition against 71,194 at
       64, the engine 27,769 against 40,629, and 249,501 for the block.
   * - T3
     - The power-shift guidance changes with the tile edge. At 32 the
       forward scaling is 1/256, so the mean bin power of white noise is four
       times that at 64, and a shift carried over from 64 leaves about two
       bits less headroom before the bin power saturates.
     - minor
     - The specification gives the guidance for each tile edge (3 instead of
       1 at 1,000 rms, 10 instead of 8 at 10,000 rms).
     - Model noise tests at both tile edges with the guidance of each. The
       noise run at 32 uses the guidance at 32.

3 Release 1.1
=============

The plan of release 1.1 (scan order after the clock tree, functional hold by
class, the clock contract and the targets against release 1.0) was reviewed
against the statement of work, the architecture and the project as released,
by reading only: the scan, clock tree and placement scripts, the
constraints, the specification and integration notes, the release build's
logs and the kit's sequential timing tables. Three serious faults were shown,
and the targets were made binding. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan bounded the top's insertion delay only from above, but the
       chip balances its registers to it. A tree that came down from 785 ps
       to 550 ps at SS would move the reference of every port budget 235 ps
       earlier, so the chip's hold would fail while the block's own sign-off
       passed.
     - serious
     - The top's insertion delay stays within 15 ps of release 1.0's at each
       corner, each partition pin leads by the partition's own insertion
       delay at each corner, and a saving in tree delay is kept as common
       delay at the root (Veranda-FKNS specification, section 9).
     - The insertion-delay table of the integration notes (section 2.1) at
       SS, TT and FF against release 1.0's, from the sign-off runs of release
       1.1; ``make clock-tree``.
   * - H2
     - The functional classes left out the largest cause, the port
       registers: a minimum input delay of 0 against the mean arrival, with
       the capture clock derated late over its whole latency. About 360
       registered partition inputs at three buffers each match the
       partition's 1,135 data-input and port buffers, and no tree change
       reaches them.
     - serious
     - Port and cross-boundary classes are counted on their own. The
       partition's minimum input delays carry the top's launch where flat
       timing proves it (Veranda-FKNS specification, section 9), and the
       top's budgets stay.
     - ``make hold-classes`` on both levels before and after (run records
       Hold buffer classes of release 1.0 and Hold buffers after the clock
       tree); flat timing across both levels in every mode and corner.
   * - H3
     - Chains stitched again in tree order could end far from their pins and
       bring back the slew failure at ``scan_out``. A depth-first quarter of
       the tree can end about 180 um from the partition's scan pins, and the
       stitching procedure deletes the port buffer and creates a gate of the
       same name when run on a stitched database.
     - serious
     - Each chain takes the leaves in a sector around its own pins and is
       walked from ``scan_in`` to ``scan_out``; the existing gate is
       reconnected to the new last flop, the port buffer stays at its pin,
       and the new links are buffered in the clock tree stage (Veranda-FKNS
       specification, section 11.1).
     - Sign-off's slew check at both levels, with the partition's new views
       at the top; the scan flush of every chain of both final netlists; the
       chain order view read back against the hand-off netlist.
   * - H4
     - The targets were too kind or unreachable: counts rounded up, a
       partition total of 60% that let functional buffers grow, a count that
       fewer but larger delay cells would pass, and a power target that a
       change in how the SRAMs are counted could meet.
     - minor
     - Binding integers (543, 387, 2,029, 2,608), no growth in any other
       class, a lower cell area of hold buffers, and logic power 1% below
       release 1.0's, sign-off's power less its macro power (16.48 mW a
       partition, 74.05 mW for the block).
     - The release targets table of the README, from ``make hold-classes``
       and the sign-off runs of release 1.1.

4 Release 1.2
=============

The plan of release 1.2 (pins frozen at release 1.1's, a designed clock
distribution at the top, a clock-path slew limit, spare cells, and hand-off
views from sign-off's extraction) was reviewed against the statement of work,
the architecture and the project as released, by reading only: the clock,
placement and floorplan scripts, the constraints, the hand-off script, the
specification's clock section, the integration notes and the release 1.1
records. Five serious faults and two minor ones were shown. The plan as
reviewed also published a lower insertion delay for the top. It now keeps
release 1.1's figures within 15 ps at each corner, as finding H1 requires,
because the chip balances its registers to them. The findings are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Spare flip-flops placed after global placement stand fixed and
       don't-touch at the clock tree stage, where such a flip-flop stops the
       tree builder. They have no scan twin, and the floorplan check fails on
       every flip-flop without one.
     - serious
     - The spares go in after the clock tree and the restitched chains,
       before global routing. They are the only flip-flops off the chains,
       and the scan flush, the clock slew check and the hand-off readback
       know them by name (Veranda-FKNS specification, sections 8.4 and
       11.1).
     - The floorplan check on the placed database of both levels (``make
       check-floorplan``, ``make check-top-floorplan``). The scan flush of
       every chain of both final netlists (``make scan``), with
       48 in each partition and 42 at the top
       spare flip-flops off the chains. The script cases scan-spares,
       scan-flop-off-chain and scan-spare-on-chain (``make script-cases``).
   * - C2
     - The hand-off could not be "never more optimistic" than sign-off with
       the router's extraction, which holds 9% more capacitance (78.82
       against 72.23 pF in the partition). It made the readback's setup
       pessimistic (8.6 against 30.0 ps at SS) and its hold optimistic (13.0
       against 12.0 ps at FF, and 15.2 against 14.8 ps at the top), and the
       top was signed off on partition views written with it. The
       constraints came from one session at SS, so the port budgets of every
       corner counted from the reference register of SS.
     - serious
     - Each final layout is extracted in OpenROAD as sign-off extracts it.
       The partition's timing views are written from that extraction, the
       top is built and signed off on them, the hand-off SPEF is the same
       file, and the constraints are written for each mode and corner
       (Veranda-FKNS integration notes, section 8.3).
     - The readback of both levels at SS and FF against sign-off, setup and
       hold, on the release 1.1 layouts (run record Hand-off views and
       readback against sign-off, 1.2, ``runs/handoff-readback-1.2.rst``).
       The SPEF equals sign-off's but for its date line, and the readback
       is at most 0.05 ps more optimistic in hold and 0.80 ps in setup in
       ``shift`` at SS, which that record leaves open. On the release 1.2
       layouts: in ``func`` and ``capture`` the readback is within 0.2 ps of sign-off where it is not more pessimistic, and in ``shift`` it reads the partition's hold at SS 2.21 ps and a scan-input setup path 3.8 ps more optimistic than sign-off, from the other reference registers of that mode; open (same record, section on the release 1.2 layouts).
   * - C3
     - The lead of the partitions' registers was bound at SS only, while
       their minimum input delays rest on the top's launch at FF. A buffer
       chain slows about 2.1 times from FF to SS and the partition's tree
       1.86 times, so a stage matched at SS is about 10 ps short at FF. With
       the partitions' registers about 29 ps behind the top's at FF, the
       launch on ``ld_valid`` was estimated at about 35 ps against its
       minimum input delay of 40 ps. The partition would pass sign-off alone
       and flat timing would fail hold.
     - serious
     - Every group stage is sized at SS and at FF, and the partitions'
       registers stay at most 17.6 ps after the top's strip registers at FF,
       as in release 1.1 (Veranda-FKNS specification, section 9.2).
     - Flat timing of both levels in every mode at SS and FF (``make
       flat-timing``), and the clock report at each corner (``make
       clock-tree``): the partitions' registers after the strip registers
       by -11.8 to +31.6 ps at SS and -26.6 to +11.3 ps at FF (run record Designed clock distribution, release 1.2).
   * - C4
     - The clock slew could not be read behind the clock gates in ``shift``.
       The shift constraints hold ``scan_en``, and with it every gate's test
       enable, at 1, and the timer passes no rising edge through a gate so
       held. The check would see no clock at most of the partition's 12,476
       flip-flops and at the top's 1,138 gated ones, so it would either fail
       every run or pass without reading them.
     - serious
     - In ``shift`` the check holds ``scan_en`` at the flip-flops'
       scan-enable pins only, not at the gates' test-enable pins, and it
       fails on every pin of a tree without a rising slew (Veranda-FKNS
       specification, section 11.3).
     - The script cases of the check (``make script-cases``): slew-shift,
       with the scan-enable pins held, and the bad inputs slew-unclocked,
       slew-tied-unclocked and slew-spare-open, where a pin of the tree
       without a clock fails.
   * - C5
     - A riser in a channel cannot be buffered, because a channel has no
       rows. A riser to the north strip is one wire of about 190 um. On M7
       at the minimum width (about 2.4 kohm and 28 fF) its far end was
       estimated at about 75 ps of slew, and on M5 at about 130 ps, against
       the trees' aim of 50 ps and sign-off's 60 ps at TT.
     - serious
     - Each riser runs on M7 at 0.16 um, the first legal width above three
       times the minimum, at four times the minimum spacing (0.128 um), and is driven by an
       SLVT BUFx24 in the south strip (Veranda-FKNS specification, section
       9.1).
     - ``make clock-slew`` at SS and sign-off's slew check: far-end slew of
       the risers at SS 54.3 to 57.1 ps with the router's extraction, which draws the risers' 0.16 um; sign-off's extractor reads them at the minimum width and puts them at 100 to 107 ps (run record Clock slew, release 1.2).
   * - C6
     - The new tree at the top changes the order of the top's scan chains,
       so test patterns of release 1.1 no longer fit them. It is a second
       interface change of the release.
     - minor
     - The chain order view and the integration notes give the new order
       (Veranda-FKNS integration notes, section 6.1).
     - The chain order view read back against the hand-off netlist (``make
       handoff``), and the scan flush of every chain of both final netlists
       (``make scan``).
   * - C7
     - The input and output streams serve all four partitions. Tapped near
       the root, their registers were estimated at about 770 ps of
       non-common clock delay against the partitions, within their bound of
       800 ps but above the 720 ps that the strip registers beside each
       partition keep.
     - minor
     - Their registers are split by place between the strips under and
       over the two middle partitions and built with those strips' groups
       (Veranda-FKNS specification, section 9.2).
     - The clock report's non-common delay at each corner (``make
       clock-tree``): 938 ps to the ingress and 925 ps to the egress, against 800 ps; open (run record Designed clock distribution, release 1.2).

5 Release 1.3
=============

The plan of release 1.3 (a designed partition clock, a top clock that
sign-off extracts as drawn, and the delay line removed) was reviewed against
the statement of work, the plan and the project as released 1.2 (both
levels' clock and floorplan scripts, the constraints, the specification's
floorplan, clock and minimum-input-delay sections, the integration notes and
the release 1.2 records), by reading only. Four serious faults and three
lesser ones were shown, and the plan was fixed for all of them. The lesser
finding on the channel's repeater is D5, since the north feed depends on it.
The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - About half the partition's flip-flops are gated (``u_fft_gate``,
       ``u_gain_gate``) and lie among the ungated ones over the whole area.
       A gate hung from one tap drives a tree of 150 to 220 um, and its
       registers arrive about 110 ps after the ungated ones, past sign-off's
       47 ps port skew, or the insertion delay rises to about 320 ps.
     - serious
     - Each gate is cloned for every region that holds its registers, with
       the same enables, beside the region's tap (Veranda-FKNS
       specification, section 9.4): 18 clones.
     - Sign-off's clock checks of the partition (port skew), and the clock
       report's partition section (``make clock-tree``): gated registers at
       218.3 ps and ungated at 217.5 ps at SS, skew 37.8 ps (run record
       Partition clock distribution, release 1.3).
   * - D2
     - The partition's budgets on ``ld_valid``, ``prof_in_data`` and
       ``ul_credit`` had 4.9 to 6.9 ps of margin, and ``prof_in_data`` is
       launched by the neighbour's ``prof_out`` register, whose place
       against the mean the new tree sets. Lowering a budget reopens the
       partition and costs hold buffers (673 for ``prof_in_data`` at 0).
     - serious
     - The budgets stay; flat timing of both levels reports the earliest
       launch at every budgeted input against the partition's mean arrival
       at FF, and the top's stages were sized only after the partition was
       signed off.
     - Flat timing in every mode at SS and FF (``make flat-timing``, launch
       table): margins of +10.7 (``prof_in_data``), +12.5 (``ld_valid``) and
       +36.4 ps (``ul_credit``), every budget at least +10.7 ps; hold
       classes by ``make hold-classes``.
   * - D3
     - The session that wrote the shift hand-off constraints read the kit's
       clock-gate Liberty, which under the shift case analysis drops the
       gate's rising edge, so the gated registers had no arrival and the
       budgets counted from another reference register than sign-off's.
     - serious
     - The shift constraints are written and read back with ``scan_en``
       held at the flip-flops' SE pins and the scan outputs' gates, and the
       gates' SE pins left free; both sessions fail on a gate input held at
       1, and the integration notes say what the chip must read in shift.
     - The hand-off readback against sign-off (``make handoff-compare``) in
       every mode at SS, TT and FF, setup and hold; the spoiled cases
       sdc-gate-case, spare-live and spare-tied (``make handoff-negative``).
   * - D4
     - The plan's changes (delay line, lighter risers, shorter stages) save
       about 0.07 mW of the top's clock power against the 0.26 mW needed.
     - serious
     - The later clock of the profile stage, the skid registers and the
       register unit comes from one delayed root per set in place of 148
       leaf buffers, and the record gives each change's saving.
     - Sign-off's power by group of the top, and the record Top clock
       distribution, release 1.3.
   * - D5
     - The channels carry a placement blockage, the clock script places its
       cells and then legalizes them, and the flow drops rows narrower than
       6 um, so a repeater in a channel would be moved out of it.
     - lesser
     - The channel's blockage is cut round a row of 6.16 um between the
       partitions' 1 um halos, the top's rails are drawn over it, and the
       repeater is fixed there.
     - The top's floorplan check (``make check-top-floorplan``), the clock
       slew check on sign-off's parasitics (``make clock-slew``), the
       wire-width check (``make wire-widths``) and the clock picture.
   * - L1
     - Release 1.2's worst top path was said to be captured in the north
       strip, whose riser sign-off read slower than drawn, so release 1.2
       might not hold as drawn.
     - lesser
     - Release 1.2 was timed once with the risers at their drawn
       resistance.
     - Run record Release 1.2 timed as drawn: no endpoint fails at SS or
       FF, top or flat; the worst top path is ``in_data[22]`` to the input
       stream (+8.3 ps), and ``out_ready`` to ``out_tile[2]`` reads +64.2 ps
       in sign-off's own run.
   * - L2
     - Three risers carry wire, not four.
     - lesser
     - The fourth riser driver stands as a balancing load.
     - The clock report's stage table of the top.

6 Status of coverage
====================

The design is built at a tile edge of 32, and every test below runs at 32.
The unit tests run at 64 too, in the checks of every landing, and the short
testbench runs at 64 were made once (``make bench-64``,
``runs/edge64-bench.rst``). The model's 89 tests each run at both tile edges.
The unit tests check their own units against the reference model or their own
expected results, and are not part of the top-level testbench. The following
table gives their contents at 32.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit test
     - Contents at 32
   * - engine
     - 600 frames forward and inverse in both orders, every idle gap from 1
       to 80 cycles, resets and five protocol violations; latency 74 cycles
   * - gain
     - 57 gain passes and two assertion probes, two passes starting at sweep
       word 1, where the second read of tile word 0 must follow its first
       write by one cycle
   * - partition
     - five runs against the model, one with every gain pass forced to start
       at sweep word 1; occupancy at most 1,668 cycles and tile interval
       1,666 cycles, failing above 2,048
   * - top units
     - ingress with the window at 32, egress credits of 256 beats a tile,
       APB and registers with the sweep of 64 words, memory test, and the top
       with a partition model

The top-level testbench has twelve runs, and the partition-alone testbench has
four, as given in the following table. All pass at 32 in Verilator and in the
four-state simulator. The output tiles of every run are checked beat by beat
against cases computed by the reference model, and every case takes its power
shift from the guidance of its tile edge (Veranda-FKNS specification, section
4.4).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Contents
   * - workload
     - peak load, the sustained rate (at least 2,000 samples per kcycle) and
       the partition tile interval (at most 2,048 cycles)
   * - reset_core
     - core reset in traffic and while idle, and stepped through every
       ``clk`` cycle of a read and of a write
   * - reset_apb
     - APB reset during traffic and stepped through a read and a write
   * - reset_both
     - both resets in traffic and stepped through a read and a write
   * - framing
     - short, long and tag-changed tiles, lost and extra beats, enable
       cleared inside a tile, and a core reset at a sweep of beat positions
   * - backpressure
     - ``out_ready`` held low until the input stalls, then random stalls
   * - profile
     - profile load and read-back, and a rewrite during each gain pass
   * - noise
     - noise estimates, a step in level and a restart of one fiber
   * - gain_edges
     - bins at the edges of the gain rules
   * - mbist
     - refused starts, a full memory test with the accesses it refuses, a
       core reset during a test, and the restart of every estimate after it
   * - registers
     - register map, access rules and error bits, and a memory test with
       stuck bits in two profile SRAMs and two partition macros
   * - roundtrip
     - tiles at unity gain
   * - refusals (partition alone, two runs)
     - a load beat with no free buffer and one during the memory test, each
       refused with one ``err_credit`` pulse, with and without stuck macro
       bits
   * - gain_start (partition alone)
     - a gain pass timed to start at sweep word 1, which the noise SRAM's
       model checks, with the output checked against the model
   * - saturation (partition alone)
     - full-scale tiles without the window, which saturate the first
       butterflies of both lanes and a second-twiddle output

The stuck bits and the start-word probe are in the testbench's memory models
and are not part of the design.

Release 1.4's bench patch (``eco/04-reset-handshake-checks.patch``, applied to
a copy) adds seven checks to every run of the top-level bench: no stream beat
and no APB access while its reset is low, the gated outputs low just after
each reset falls, and low as each reset of at least its minimum length rises.
They fail in ``reset_core``, ``reset_apb``, ``reset_both`` and ``framing`` on
release 1.3's RTL, and pass in every run on the patched RTL, in the
four-state simulator and on the ECO's netlist (run record Reset-gated
handshake checks).

The sign-off command's coverage and mutation checks pass at both levels in
the whole runs at 32 (``runs/edge32-signoff.rst``). The mutation check draws
30 mutants over all modules and 20 more in control logic, and its results are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - All modules
     - Control logic
     - Required
   * - ``fkns``
     - 26 of 30 caught
     - 18 of 20 caught
     - 85% and 70%
   * - ``fkns_part``
     - 28 of 30 caught
     - 17 of 20 caught
     - 85% and 70%

Under the release bars, which count the partition's mutants and coverage by
its own bench alone, the partition catches 27 of 30 and 17 of 20, with 98.4%
of lines and 96.5% of branches (release 1.0, ``runs/release-1.0.rst``).

The survivors at the top are of four kinds, and none shows a missing check
at the block's ports:

* The partition's refusal of load beats (``err_credit`` stuck at 0, and the
  end of the partition's test window inverted). The top's ports cannot
  provoke a refused beat, because tiles open only against credits and
  ``in_ready`` is low during a test. The partition-alone refusals runs check
  exactly these pulses.
* The time-out mask of the partitions in the fail map. It is equivalent at
  the ports, because every partition reports the end of its test within its
  window.
* A change of the slot-start detection of the profile broadcast that only
  delays each tile's output by one cycle. The specification does not fix the
  output to the cycle.
* The core-reset test of the APB bridge's capture cycle held off. A request
  captured as the core reset starts then takes one more core cycle before it
  is answered with PSLVERR, because the next state answers the same way while
  the core is in reset. The specification does not fix that latency.

The survivors in the partition are the noise unit's tile start held on for
fiber slot 0, the engine clock gate held open, and three reset conditions of
the engine clock gate, the sequencer's feed and the buffer states. They are
equivalent at the ports: passes never overlap, so the held tile start reads
the same values; the open gate only costs power; and the three reset
conditions are flushed within the first six cycles of the 64-cycle minimum
reset.

The saturation compare of lane 1's first butterfly stage, which survived at 64
because no test reached it, is not in the draw at 32. Its eight mutants were
planted by hand, one at a time, in copies of the RTL: the saturation run
catches all eight, and the top-level runs catch none of the four that remove
saturation, because the window keeps first-stage values below full scale. The
draw at 32 found a new survivor, the negative saturation value of lane 0's
second twiddle multiplier, which the second tile of the saturation run now
catches. Both are caught by the partition-alone bench only. The sign-off
figures bind by the design's own bench, which alone catches 90% and 85% of the
partition's draw.

A gain pass that starts at sweep word 1 reads tile word 0 a second time one
cycle after its first gained write. At 64 no run started there. At 32 the
partition-alone gain_start run starts a pass there and checks which word it
starts at, the partition unit test forces every pass to start there, and the
gain unit test checks the one-cycle distance. The top-level runs do not start
a pass at word 1, and their outputs would be the same from any start word.

7 Release 1.4
=============

The plan of release 1.4 (in_ready and out_valid qualified by rst_n, and
pready by presetn, at the top level, as a metal-only ECO of release 1.3's
top) was reviewed against the statement of work, the plan and the project as
released 1.3 (the top's RTL of the ingress, egress, APB slave and
synchronizers, the top's constraints, its sign-off configuration, the
spare-cell script, the pin plan, and the specification's and interface's
reset and stream sections), by reading only. Five serious faults and three
lesser ones were shown, and the plan was fixed for all of them. The findings
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bound of 941 ps from ``rst_n`` holds in every mode, and in
       ``shift`` both stream outputs carry the 4.5 ns budget, so the bound to
       ``in_ready`` and ``out_valid`` would read about -3.9 ns at SS and FF.
     - serious
     - The reset bounds reach only the synchronizers' first stages, and the
       gated outputs are timed as ordinary paths to each output's budget in
       each mode's period, from the reset's input delay of 0 at the mean
       clock arrival.
     - Sign-off's slack check of ``fkns_eco`` in every mode at SS and FF,
       and flat timing on the ECO layout (run records Constraints of the ECO
       and Release 1.4). In ``shift`` the gated outputs keep over 5 ns; in
       ``func`` and ``capture`` at SS they miss (open, run record ECO
       layout).
   * - E2
     - A bound from ``presetn`` to ``pready`` counts the APB output budget of
       4.5 ns and would exceed the locked 0.941 ns; a false path fails the
       constrained check.
     - serious
     - As E1: ``pready`` is timed in ``pclk``'s period to its budget, and the
       constraint patch was run with ``signoff run --early`` before any
       routing.
     - Sign-off's sdc, constrained and exceptions checks (``make
       eco-early``; run record Constraints of the ECO, where the sdc check's
       input budget on the two resets is listed as open).
   * - E3
     - The plan edited the frozen design in place: the top's RTL and the
       locked bench, with the base fetched from the repository's history.
     - serious
     - Release 1.3's RTL, bench, constraints and scripts stay; the changes
       are patches in ``eco/`` that ``make eco-copy`` applies to a copy in
       ``build/eco``; the ECO is a script on the frozen top's database, with
       its own configuration ``signoff/fkns_eco.toml`` that includes the
       locked limits and has a ``[frozen]`` table.
     - Sign-off's lock and frozen checks of ``fkns_eco``, and the release run
       from a clean checkout, which rebuilds release 1.3 and applies the ECO
       (run record Release 1.4).
   * - E4
     - Each gated output gains a NAND2, an inverter and a detour to a spare
       cluster, and the synchronizers' first stages gain the branches' load,
       against a target that no endpoint of release 1.3 gets more than 2 ps
       worse.
     - serious
     - The gated outputs and the first stages are held to a slack of at
       least 0 with their figures recorded, and the 2 ps rule holds for every
       other endpoint.
     - ``make eco-compare``: each endpoint's slack in the ECO's sign-off run
       against the frozen top's in every mode at SS and FF (run records ECO
       layout and Release 1.4).
   * - E5
     - The gated fall is asynchronous and can land in a neighbour's setup and
       hold window, so a neighbour that keeps running could split its state.
     - serious
     - The interface and the integration notes make it a condition of use
       that the front end's and the classifier's stream logic are reset by
       the same assertion of ``rst_n``, and the APB master by the same
       ``presetn``, and that the outputs rise only at a clock edge after the
       reset ends.
     - The interface's reset section and the integration notes' list of
       interface changes; the bench's checks that the outputs are low as each
       reset rises (run record Reset-gated handshake checks).
   * - E6
     - Filler and decap cells fill every free site, so a new cell could not
       be placed without moving the frozen placement.
     - lesser
     - No new-cell fallback: a bound that the spares cannot meet stays open
       with its figure after three attempts.
     - ``make eco-negative``: the script refuses a change that would need a
       new cell and a moved cell; run record ECO layout.
   * - E7
     - The patch is more than three lines, and the interface says that the
       outputs come from flip-flops and that no output has a combinational
       path from an input.
     - lesser
     - The patch adds nets, connections and one assignment a line at the top
       level, and the interface's statements are rewritten.
     - The interface, sections 1, 2, 3 and 7.
   * - E8
     - Sign-off draws its mutants over all modules, so a claim that they
       cover the new checks could not be made.
     - lesser
     - Each new check is only shown to fail on release 1.3's RTL.
     - Run record Reset-gated handshake checks.

8 Release 1.5
=============

The plan of release 1.5 (the gates of release 1.4 in the top's RTL,
constraints and testbench, and the top laid out again with the reset paths
designed in) was reviewed against the statement of work, the plan, the
locked limits and the project as released 1.4, by reading only. The reading
covered the ECO patches, the top's constraints, RTL, floorplan, placement and
clock scripts, the sign-off configurations, the pending list, the ECO and
release records, the interface and integration notes, and the testbench's
reset runs. Five serious faults and several lesser ones were shown, and the
plan was fixed for all of them. The findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Flat timing applies on-chip variation to the clock of the register
       that the port budgets count from (about 438 ps at SS), and sign-off
       does not. On release 1.4's layout ``rst_n`` to ``out_valid`` read
       -68.7 ps in sign-off and -127.3 ps in flat timing, and ``in_ready``
       passed sign-off at +9.0 ps and failed flat timing. A sign-off aim of
       +30 ps would leave flat timing near -29 ps.
     - serious
     - Flat timing binds. Each gated output is designed for at least +60 ps
       of sign-off slack at SS, with branches of strong repeaters that the
       repair may not touch.
     - Flat timing of the 1.5 top at SS and FF in every mode, and sign-off's
       slack check (run records Reset branches of the top and Release 1.5).
   * - F2
     - With ``rst_n``'s input delay counted from the mean arrival, the bound
       of 941 ps to the core synchronizer's first stage keeps only about
       500 ps (+63.6 ps in release 1.4). The placement fence held the APB
       synchronizers beside their pins, but not ``u_core_reset_sync``.
     - serious
     - The core synchronizer joins the APB fence at the ``rst_n`` pin, and
       its first stage has its own buffer, apart from the branches.
     - Sign-off's slack check on the bound, and flat timing (run records
       Reset branches of the top and Release 1.5).
   * - F3
     - The rise false path rested on checks that cannot fail on release
       1.3's RTL: both rise checks and the ``pclk``-edge APB check passed
       there, the bench's master gave the edge check no failing case, and
       ``reset_both`` gave 72 of 146 APB resets of 10 ns, which the rise check
       did not judge.
     - serious
     - ``reset_both`` gives every APB reset at least 4 ``pclk``, some exactly
       4, in each cycle of a transfer between the clocks; the rise checks
       judge every reset; ``reset_apb``'s master keeps ``psel`` and
       ``penable`` through ``presetn``'s fall; the bad-input runs are
       repeated on release 1.5.
     - Run record Reset checks of the top-level bench, release 1.5.
   * - F4
     - Laying out the top again re-stitches its scan chains on the new tree
       and changes its spare clusters, which the plan did not list as
       interface changes, although test patterns must be generated again.
     - serious
     - The top's new chain order and spare-cell view are listed as interface
       changes of release 1.5.
     - The integration notes' interface changes and the releases document.
   * - F5
     - The clock-power bound was release 1.3's measured 2.446 mW, which
       missed its own 2.40 mW target; the partitions' lead window was left as
       "1.3's or better" with 1.3 at -14.8 ps against -15 ps; and the
       insertion contract could be waived by publishing a new figure.
     - serious
     - 2.40 mW stays the open target with 2.446 mW as the bound; the window
       is stated (-15 to +35 ps at SS, at most +17.6 ps at FF) and the ECO
       stage's trim keeps 4 to 7 ps in hand for its reading; a new insertion
       delay is published only after three missed attempts.
     - ``make clock-tree`` and sign-off's power by group (run record
       Release 1.5).
   * - F6
     - ``presetn``'s new limits entry gives ``pready``'s fall the APB period
       less its output budget, which needs a stated reason.
     - lesser
     - The reason stands in the limits and in the plan.
     - The limits file's comment on the two resets.
   * - F7
     - The resets could instead be held inactive by case analysis in
       ``shift`` and ``capture``.
     - lesser
     - Allowed; not taken, since the fall is timed to each output's budget
       in every mode.
     - Sign-off's slack check in ``shift`` and ``capture``.
   * - F8
     - The plan's section on the ports still said that the handshake outputs
       come from flip-flops.
     - lesser
     - Corrected: the three gated outputs are the only combinational paths
       from an input to an output.
     - The specification's and the interface's port sections.
   * - F9
     - Releases before 1.5 fail the current lock check, since the limits
       changed.
     - lesser
     - The releases document says so.
     - The releases document, section on rebuilding releases.
   * - F10
     - The launch margin at FF above each partition minimum input delay, and
       the top's hold buffer count, had no bound of their own.
     - lesser
     - At least 4 ps at FF, and at most release 1.3's 295 hold buffers,
       reported by class.
     - Flat timing across the partition edges and ``make hold-classes`` (run
       record Release 1.5).

Sign-off's mutant draw of the release 1.5 top has one survivor more than
release 1.4's, in the control draw: ``state == RUN`` held at 1 in the gain
unit's ``done`` register (``rtl/part_gain.sv``, u_part0). It is equivalent.
``step`` is cleared on the edge that enters ``RUN`` and counts on the edge
that leaves it at ``FINAL_STEP``, and it holds outside ``RUN``, so it equals
``FINAL_STEP`` only in ``RUN``, and ``done`` takes the same value with or
without the state term. The other six survivors are those of release 1.3,
argued above.

9 Release 1.6
=============

The plan of release 1.6 (the profile unit's reset entry two cycles later,
the power window, and ``scan_en`` timed from its port in shift) was
reviewed against the statement of work, the plan and the project as
released 1.5, by reading only. The reading covered the reset pipelines, the
broadcast registers and the gain unit's order check, the workload case and
bench, both levels' constraints, the flat timing, clock slew and hand-off
scripts, and the scan flush. One serious fault and seven lesser ones were
shown. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A profile write whose write command falls in the two cycles that the
       profile unit now stays out of reset reaches its SRAM, while the APB
       access ends with ``PSLVERR``. Before the change only the cycle of the
       reset's arrival could do so.
     - lesser
     - No change to the design. The outcome was already given for a profile
       write in flight (old or new entry). The specification's row for an
       APB access now points to it.
     - Interface, section 7.1, and the specification, section 7.2.
   * - G2
     - The two-cycle path from ``scan_en`` to ``scan_out`` rests on a tester
       rule that no document stated, and the modes were still described as
       set by two static inputs. A tester that strobes in the cycle in which
       ``scan_en`` rises has 972 ps for that path, which sign-off then passes
       at 10.97 ns.
     - serious
     - The rule (``scan_en`` high for one shift cycle, with no clock edge,
       before the first strobe of every unload) is stated in the integration
       notes, section 6.1, and referred to in sections 4 and 5 and in the
       specification, section 7.1. The hand-off text of section 8.3 follows
       the new shift mode.
     - The scan flush, which raises ``scan_en`` one shift cycle ahead and
       counts an earlier strobe (``make scan``, ``make scan-early``).
   * - G3
     - The scan flush's strobe check could not fail on the bench's own
       stimulus and had never been seen to fail.
     - lesser
     - ``make scan-early`` strobes as ``scan_en`` rises and must fail for
       that reason. It runs in CI.
     - CI step scan-early.
   * - G4
     - The ``pclk`` copy of ``scan_en``'s budget had no tester timing behind
       it. With ``pclk`` 2.5 ns behind ``clk``, a change at ``clk`` + 0 leaves
       the ``pclk`` chain 2.5 ns, not the 5.5 ns that is timed.
     - lesser
     - The integration notes, section 5, give the window against each clock
       and, for the scan flush's phase, 2.5 to 4.5 ns after ``clk``.
     - Integration notes, section 5.
   * - G5
     - Flat timing's failure for a scan enable pin left untimed was never
       seen to fail.
     - lesser
     - ``make flat-timing-negative`` cuts one clock gate's scan enable and
       must fail for that reason.
     - Run record Release 1.6.
   * - G6
     - The specification and the integration notes still gave the power of
       the whole workload run as the peak workload's, about 35% of which is
       the steady window.
     - lesser
     - Both state the window once and give the release 1.6 figures, with
       release 1.5's whole-run figures beside them.
     - Sign-off's power and drop of both levels and ``make ir-instances``
       (run record Release 1.6).
   * - G7
     - The memory test's exact length cited a run record that did not exist.
     - lesser
     - Run record Memory test length, with its probe and lines.
     - The mbist run at both tile edges.
   * - G8
     - Release 1.4's ECO files came back into the tree, though they name
       make targets and a build folder that no longer exist.
     - lesser
     - Kept, since they stay in the tree outside the build and CI, and
       they run at commit 5f39583; the specification, section 12, the
       releases document and the README say so.
     - README and releases document.

The reset change leaves no spare cycle at ``u_part0``. The gain unit enters
reset in the cycle after the last broadcast word that it checks, and
``u_part1`` to ``u_part3`` keep 2, 1 and 2 cycles as before. One more stage on
the reset path of ``u_part0``, or one hold stage less, brings the assertion
back, and the bench's sweep fails then (run record Core reset over the start
of a gain pass, release 1.6).
