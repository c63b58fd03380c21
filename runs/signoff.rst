===========================
Whole sign-off, both levels
===========================

1. Runs
=======

Each level was judged by the whole sign-off run, the partition first, in
every mode (func, shift, capture) at SS and FF, with TT for power and clock
slew. The following table lists the runs that decided something, with the
commit whose content they judged.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - Run
     - Level
     - Commit
     - Verdict
   * - partition, first
     - ``fkns_part``
     - b38b68b
     - stopped after the timing group: electrical failed (scan_en slew)
   * - partition, second
     - ``fkns_part``
     - 4cfa867
     - FAIL: gatesim (testbench), 27 checks passed
   * - partition, final
     - ``fkns_part``
     - 1d32ba1
     - SIGNOFF PASS, 28 checks passed
   * - top, timing only
     - ``fkns``
     - b38b68b
     - slack open: hold -0.005 ns at FF into a profile SRAM
   * - top, without power
     - ``fkns``
     - 31c2566
     - FAIL: gatesim (testbench) and drc (M7 and M9 width), 20 passed
   * - top, final
     - ``fkns``
     - 768831d
     - SIGNOFF PASS, 29 checks passed
   * - ``make signoff``, clean checkout
     - both
     - aaade44
     - SIGNOFF PASS at both levels, every own check passed

2. Partition
============

2.1 Slew of scan_en
-------------------

The first run failed the slew limit at 24 scan-enable pins in every mode at
SS, behind one repair buffer whose net the earlier stages had only estimated:

::

  fail slew/func/SS: 24 pins over; worst u_gain_gate.u_cell/SE 0.4267 ns (at most 0.32)
  load_slew779/Y                          0.320000    0.400516   -0.080516 (VIOLATED)

A scripted ECO stage now follows routing at both levels. It extracts the
routed wires with the platform's rules, mends slew with a 15% margin, repairs
setup and hold, and routes the touched nets again. It found 9 slew misses
in the partition, resized 9 cells and added one buffer; the final run's
worst slew at SS is 0.271 ns against 0.32.

2.2 Gate-level runs
-------------------

The second run passed every check but gatesim, which failed every run of
the synthesized and final netlists from every start:

::

  fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
    ERROR 1000 sink: unexpected beat (fiber 4, tile cea2) after the last expected tile
  ERROR 17396000 apb: memory test: BIST_FAIL: read 00000003 from 0034, expected 00001013

The first line is a beat offered 1 ns into the run, before the first reset,
from the random start state; the testbench judged it. The second is the
memory test with injected faults, in which the partitions' stuck bits were
never applied, because the flattened netlist names ``u_buffers`` as
``u_u_buffers`` and the macro models matched the RTL's path. Both faults are
in the testbench, and both were fixed there (commit 1d32ba1): the sink and
the design's assertions judge nothing before the first reset has ended, and
the macro models compare paths without the ``u_`` prefixes. The design was
not changed.

2.3 Final run
-------------

The final run gave SIGNOFF PASS. The following lines are from its report.

::

  PASS  slack        54 of 54 items passed
  slack setup/func/SS  0.04284 ns, u_gain.g_lane[1].u_lane.u_divider.power_q[3][2] to ...remainder[4][5]
  slack hold/func/SS   0.025118 ns, u_profile.prof_out_data[55] to u_profile.prof_out_data[56]/SI
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     lines 97.191 %, branches 93.874 % (at least 90)
  PASS  mutants      27 of 30 caught (3 others proved equivalent); control 17 of 20
  PASS  power        43.18 mW on the run test=workload, mode func, corner SS
  PASS  ir           drop/VDD 0.39714 % (at most 0.5), 2.5 mV at clkbuf_leaf_233_clk (138.564, 198.45)
                     drop/VSS 0.36095 % (at most 0.5), 2.27 mV at clkbuf_leaf_233_clk (138.564, 198.72)
  PASS  drc          ran 258 rules
  PASS  lvs          0 of 739 ports lack their label on their pin
  PASS  faults       gain_pipeline_long caught by bench: part_gain: word 126 not written within 20 cycles
  SIGNOFF PASS fkns_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Hold over all modes is 0.0092 ns at FF. The figures are recorded in
``runs/signoff.csv``.

3. Top
======

3.1 Hold into a profile SRAM
----------------------------

The timing-only run of the top missed hold at FF in every mode by 5 ps:

::

  fail hold/func/FF: -0.004994 ns (at least 0), u_mbist.u_march.mem_ce$_DFF_P_/QN to
    u_profile.u_highway.u_macro/ce_in; 1 of 11956 endpoints miss

The top's ECO stage (section 2.1) repairs hold on extracted wires with 6 ps in
hand, and the following runs met hold.

3.2 Views of the partition
--------------------------

Flat timing showed the top's tree balanced against a partition insertion
delay that was 90 ps short, because the views were written without the
extracted wires. ``runs/view-extraction.rst`` gives the finding and fix.

3.3 Width rules of the grid
---------------------------

The run without power failed DRC on the wider grid of
``runs/top-grid.rst``, and gatesim on the same testbench fault as the
partition's (an assertion at time 0 from the random start):

::

  fail rule/M7.W.2: 377 of 'Max. horizontal width of M7 : 640nm' ...; stock blocks have none
  fail rule/M9.W.5: 46 of 'Max. width of M9 : 2000nm' ...; stock blocks have none
  fail synth/test=workload: ... part_sequencer_drain: engine frame start at output step 812

The grid now has M7 straps of 0.608 um and bumps slotted into 2 um fingers
(``runs/top-grid.rst``).

3.4 Final run
-------------

The final run gave SIGNOFF PASS, with the partition's final run as its
level below. The following lines are from its report.

::

  PASS  slack        54 of 54 items passed
  slack setup/func/SS  0.009393 ns, in_data[15] to u_ingress.data_entry[1][15]
  slack hold/func/SS   0.032588 ns, u_ingress.beat_data[24] to u_ingress.stage_data[0][24]
  PASS  clocks       port skew 0.015 ns (at most 0.047), clock slew 31.8 ps at TT (at most 60)
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     lines 97.859 %, branches 95.623 % (at least 90)
  PASS  mutants      26 of 30 caught; control 18 of 20 (2 others proved equivalent)
  PASS  power        193 mW on the run test=workload, mode func, corner SS
  PASS  ir           drop/VDD 1.1471 % (at most 1.9), 7.23 mV at u_part2 (605.721, 113.796)
                     drop/VSS 1.1203 % (at most 1.9), 7.06 mV at u_part2 (605.721, 113.412)
  PASS  drc          ran 258 rules
  PASS  levels       build/signoff/fkns_part/report.json says PASS
  PASS  goals        bench_samples_per_kcycle 2842 (at least 2000)
  SIGNOFF PASS fkns: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold over all modes is 0.0102 ns at FF. The power counts each partition
copy at the 43.18 mW of the partition's own run. The figures are recorded in
``runs/signoff.csv``.

3.5 Clean checkout
------------------

``make signoff`` was run as one command on a clean checkout of commit
aaade44, with an empty HOME, ``THREADS=4`` and ten sign-off jobs. It took 66
minutes. The partition and top netlists and DEFs it built are identical to
the ones judged above, and its last lines were:

::

  SIGNOFF PASS fkns_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals
  SIGNOFF PASS fkns: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  scan flush PASS: 20 of 20 chains
  FLAT TIMING PASS
  PASS: worst 1.930 % at u_part2 VDD
  XCHECK PASS

The lock check had nothing to compare in that checkout.

4. Own checks
=============

The project's own checks ran on the final layouts and sign-off runs of
sections 2.3 and 3.4 (``make signoff`` runs them after the two levels).

4.1 Flat timing
---------------

Both levels' final netlists and extracted parasitics were timed flat, each
partition copy by its own SPEF. The following table gives the worst slack of
each mode and corner in ns, over all paths and over the paths that cross a
partition's edge.

=========  ======  =========  ===================  =========  ==================
Mode       Corner  Setup      Setup, crossing      Hold       Hold, crossing
=========  ======  =========  ===================  =========  ==================
func       SS      0.0082     0.1189               0.0251     0.1100
func       FF      0.2335     0.4760               0.0092     0.0562
shift      SS      0.6770     3.9339               0.0251     0.1100
shift      FF      0.8193     4.6721               0.0092     0.0562
capture    SS      0.0082     0.1189               0.0251     0.1100
capture    FF      0.2335     0.4760               0.0092     0.0562
=========  ======  =========  ===================  =========  ==================

No endpoint fails. The worst setup path is ``in_data[15]`` to
``u_ingress.data_entry[1][15]``, 8 ps against the input budget, and the
worst crossing is ``u_part2/bist_fail[2]`` to the top's status chain.

4.2 Drop at each partition instance
-----------------------------------

The top's drop at each partition instance was added to the partition's own
worst drop and scaled by 1.25, for each rail, as the following table gives
(``make ir-instances``). The limit is 3% of 0.63 V, 18.9 mV.

=========  ====  ========  =============  ===========  =======  ===================
Instance   Rail  Top (mV)  Partition      Sum x 1.25   Share    Top's worst at (um)
                           (mV)           (mV)
=========  ====  ========  =============  ===========  =======  ===================
u_part0    VDD   6.899     2.502          11.751       1.865%   (199.449, 113.796)
u_part0    VSS   6.426     2.274          10.875       1.726%   (199.449, 113.412)
u_part1    VDD   5.987     2.502          10.611       1.684%   (402.585, 113.796)
u_part1    VSS   6.979     2.274          11.566       1.836%   (402.585, 113.412)
u_part2    VDD   7.227     2.502          12.161       1.930%   (605.721, 113.796)
u_part2    VSS   7.058     2.274          11.665       1.852%   (605.721, 113.412)
u_part3    VDD   6.526     2.502          11.285       1.791%   (808.857, 113.796)
u_part3    VSS   6.967     2.274          11.551       1.834%   (808.857, 113.412)
top        VDD   7.227                    9.034        1.434%   (605.721, 113.796)
top        VSS   7.058                    8.822        1.400%   (605.721, 113.412)
=========  ====  ========  =============  ===========  =======  ===================

The partition's worst point lies at (138.564, 198.45) in its own frame,
(240.516, 213.042) in u_part0, for example. The worst instance is u_part2 on
VDD at 1.93%.

4.3 Scan flush
--------------

Every chain of both final netlists was traced from ``scan_in`` to
``scan_out`` and flushed with a random pattern. The partition alone passes 4
of 4 chains of 4,291 flops, and the top with its four partitions 20 of 20:
16 chains of 4,291 flops through the partitions, three of 1,625 in ``clk``
and one of 90 in ``pclk``. A copy with chain 2 cut fails on that chain alone.

4.4 Other targets
-----------------

The following table gives the remaining own checks.

===================================  ================================================
Check                                Result
===================================  ================================================
SLVT share, final netlists           partition 10.3% of 79,403 cells, top 8.6% of
                                     25,132 (at most 25%)
Partition floorplan and scan         53.1% at the floorplan, SRAM pairs facing
                                     12 um channels, pins on their edges, M6 top
                                     layer, 4 chains
Top floorplan                        914.76 by 228.69 um (4.000 to 1), channels
                                     8.14 um, pins on their edges, M7 top signal
                                     layer, M8 and M9 for the grid
Four-state check after reset         every control output known, 1,578 cycles
Clock slew at tree pins              not run: no SDC sets set_max_transition
                                     -clock_path, so no limit applies; sign-off's
                                     clock check holds slew to 60 ps at TT and
                                     passes at both levels
===================================  ================================================

5. Not checked
==============

The partition is timed at the top by its views, and flat only by the
project's script. The SRAM views are typical only, so paths and power that
touch the SRAMs are estimates. The top's drop at a partition instance is the
sign-off solver's figure for the instance as one node, which averages over
its supply pins rather than taking the worst pin. The same partition drop
serves all four instances, from the one activity of the partition's run.
