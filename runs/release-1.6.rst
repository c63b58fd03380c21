===========
Release 1.6
===========

1. Runs on the working build
============================

Release 1.6 was judged in the working build and on trial copies of it, at 8
threads, before the sign-off run on a clean checkout.

* The bench's sweep of a core reset over the start of partition 0's gain
  pass, before and after the mend of the profile reset (run record Core
  reset over the start of a gain pass, release 1.6).

* The layouts of release 1.5 were built again from commit 694a5c0 with the
  mended RTL and the new shift constraints. The hand-off readback, which
  times each level in OpenROAD with sign-off's extraction, then read hold
  misses at ``scan_en``'s SE pins in ``shift``, up to 47.9 ps at SS at the
  top (``u_profile.prof_data[59]``, 15 pins below 0 at SS and 31 at FF) and
  35.7 ps in the partition (one pin), and setup misses of up to 2.17 ns on
  the paths from ``scan_en`` through the scan output gates, which have two
  shift cycles, not one. The layout's free mode then timed ``scan_en``'s
  hold, and the scan output paths got their two cycles::

    readback: fkns_part shift at SS, worst setup slack 3224.876 ps, hold 17.036 ps
    readback: fkns shift at FF, worst setup slack 612.362 ps, hold 9.293 ps

* The new top took 442 hold buffers with the ECO stage's margin of 6 ps. A
  trial of the same layout with 3 ps took 246, and its readback read the
  same or better slack::

    margin 6 ps:  readback: fkns func at SS, worst setup slack 13.210 ps, hold 39.932 ps
                  readback: fkns func at FF, worst setup slack 236.624 ps, hold 9.293 ps
    margin 3 ps:  readback: fkns func at SS, worst setup slack 14.646 ps, hold 25.957 ps
                  readback: fkns func at FF, worst setup slack 237.452 ps, hold 11.517 ps

* The first whole sign-off of the partition with the steady window passed
  every check but frozen, whose start layout was not yet made, and record,
  whose power moved from 47.852 to 56.675 mW.

* Sign-off of the trial top at 3 ps failed two checks on the first form of
  the ``pclk`` chain's constraints, which gave ``scan_en`` a second budget
  against ``pclk`` and cut each copy from the other domain::

    fail paths: 2 of 21 exceptions match no path in any mode: set_false_path at constraints/fkns/fkns.sdc:271, ...
    fail crossings/shift: clk to pclk: no bound on the paths to u_apb.apb_state[0]$_DFFE_PP_/SE, ... and 88 more;
         pclk to clk: no bound on the paths to core_reset_west$_DFF_P_/SE, ... and 4907 more

  A bound of one core period on those 90 paths reads -4.75 ns, since it
  counts the 4.5 ns budget, and the locked limits allow no longer maximum
  delay. The shift constraints therefore hold the 90 scan enables of the
  ``pclk`` chain, and flat timing times them against ``pclk``. The top's
  timing checks then passed (``--only timing``: slack, constrained 26 of
  26, exceptions 3 of 3, sdc 33 of 33).

* CI (``.ci/run``) on a fresh clone of commit afaa20a failed 2 of 23 steps:
  a script case of the hold report, which expected a buffer at an SE pin to
  have no class, and the early run on the synthesized top, whose pclk chain
  does not exist yet, so the new case and false path matched nothing.
  Commits e4142bd and d7b3f1e mend both, and CI on a fresh clone of d7b3f1e
  passed 23 of 23 steps with an empty HOME in 34.2 minutes, beside the
  sign-off run below.

2. Sign-off run on a clean clone
================================

A fresh clone of commit afaa20a, with ``build/`` a new folder, the locked
limits beside it and an empty HOME, built both levels with ``make -j 2 gds
handoff THREADS=8`` and then ran::

  make -j 3 signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12

The release bars refuse ``--record`` ("CI and releases compare figures with
the record; write it in a run of your own"), so this run wrote the record
(commit cf9277c), and the run under the release bars followed (section 3).
Its lines::

  SIGNOFF PASS fkns_part: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF FAIL fkns (not signed off): 29 passed; failed: crossings; not applicable: antenna, rebuilt, faults, record
  scan flush PASS: 4 of 4 chains
  scan flush PASS: 20 of 20 chains
  FLAT TIMING PASS
  PASS: clock slew within the limit at every clock tree pin of 18 runs
  PASS: every routed wire at its layer's default width in 2 layouts
  PASS: worst 1.291 % at u_part1 VSS
  every target met (both floorplan checks)
  XCHECK PASS
  HANDOFF AGAINST SIGNOFF PASS: fkns_part, no worst slack more optimistic than sign-off's by 0.5 ps or more, 4 below it
  HANDOFF AGAINST SIGNOFF PASS: fkns, no worst slack more optimistic than sign-off's by 0.5 ps or more, 2 below it

The top's crossings check failed in ``shift`` alone::

  fail qualified/u_apb.held_write: in mode shift, u_apb.access_addr[11] takes u_apb.held_addr with no select,
  enable or clock gate that follows from a listed synchroniser out of pclk ... and 23 more

With the ``pclk`` chain's scan enables held in ``shift``, the held words of
the APB request are links of that chain. Commit b59f755 lists them for
``shift`` with scheme other, and ``signoff run signoff/fkns.toml --only
crossings`` on a copy of the clone with that entry passed (12 of 12).

The final DEFs of the clone equal the working build's: the partition's that
of the working build (MD5 d4e9a44e...), the top's that of the trial with the
hold margin of 3 ps (a6dbd8dc...).

3. Release run
==============

A fresh clone of commit 76b0844, with ``build/`` a new folder, the locked
limits beside it and an empty HOME, ran::

  make -j 3 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=12

It took 110.3 minutes alone on the machine. It built both levels from
synthesis to GDS, the partition's views and the hand-off of both levels, ran
the whole sign-off of the partition and then of the top under the release
bars, then every own check, and exited 0. The lines of the run::

  SIGNOFF PASS fkns_part: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS fkns: 31 passed; not applicable: antenna, rebuilt, faults
  scan flush PASS: 4 of 4 chains
  scan flush PASS: 20 of 20 chains
  FLAT TIMING PASS
  PASS: clock slew within the limit at every clock tree pin of 18 runs
  PASS: every routed wire at its layer's default width in 2 layouts
  PASS: worst 1.291 % at u_part1 VSS
  every target met (both floorplan checks)
  XCHECK PASS
  PASS: fkns_part: pins, order on each edge and outline as in flow/fkns_part/pin_plan.tsv in 2 files
  PASS: fkns: pins, order on each edge and outline as in flow/fkns/pin_plan.tsv in 2 files
  HANDOFF AGAINST SIGNOFF PASS: fkns_part, no worst slack more optimistic than sign-off's by 0.5 ps or more, 4 below it
  HANDOFF AGAINST SIGNOFF PASS: fkns, no worst slack more optimistic than sign-off's by 0.5 ps or more, 2 below it

The lock check passed at both levels (2 of 2 items each), the record check
passed against the record of commit cf9277c (20 of 20 items for the
partition, 21 of 21 for the top), the top's crossings check passed 13 of 13
items, and the partition's faults check passed. The top lists no sign-off
fault of its own. The final DEFs equal those of the clone of commit afaa20a
by MD5::

  a6dbd8dcda42...  build/fkns/final.def
  d4e9a44ebc9b...  build/fkns_part/final.def

The sign-off and flat timing figures of the next section came out the same
in this run as in the run of section 2. The hold buffer counts and the reset
bounds were read on the outputs of section 2's run, whose final DEFs are
these.

CI (``.ci/run``) on a fresh clone of commit 897df16, which changes records
and documents only after 76b0844, passed 23 of 23 steps with an empty HOME
in 28.7 minutes alone on the machine.

4. Figures
==========

The figures of both levels and of flat timing are given in the following
table.

==================================  =================  ==================
Figure                              Release 1.5        Release 1.6
==================================  =================  ==================
partition setup / hold              +32.9 / +13.5 ps   +30.3 / +11.2 ps
top setup / hold                    +64.9 / +7.5 ps    +14.6 / +11.5 ps
flat setup / hold                   +25.1 / +7.5 ps    +15.1 / +11.2 ps
flat crossing setup / hold          +141.0 / +40.5 ps  +134.4 / +37.9 ps
scan_en, clk domain, SS / FF        held               +2.285 / +0.093 ns
scan_en, pclk chain, SS / FF        held               +4.622 / +0.198 ns
partition power (whole / window)    47.85 mW (whole)   56.68 mW (window)
block power                         212.8 mW (whole)   250.15 mW (window)
partition drop at 1.0 x             0.150%             0.183% (VSS)
top drop at 1.0 x                   1.259%             1.491% (VDD)
worst instance at 1.25 x            1.176% u_part3     1.291% u_part1 VSS
top hold buffers                    346                246
partition hold buffers              478                419
top clock insertion SS              411.2 ps           410.4 ps
top mutants, control mutants        26/30, 17/20       26/30, 18/20
==================================  =================  ==================

The reset bounds of the final top at SS and FF in ``func`` were read in
OpenROAD on sign-off's extraction, from the reset's fall at the mean clock
arrival (``report_checks -fall_from``): ``rst_n`` to ``in_ready`` 296.7 and
205.9 ps, to ``out_valid`` 291.4 and 197.2 ps, ``presetn`` to ``pready``
145.0 and 69.1 ps, with sign-off slack +235.3 and +200.6 ps at SS.

5. Bad inputs of the new checks
===============================

``make flat-timing-negative`` failed on all five bad inputs, the two new
ones for their reasons::

  FLAT TIMING FAILED: 54889 scan enable pins are held constant in shift mode
  FLAT TIMING FAILED: 1 scan enable pins are not timed from scan_en in setup

``make scan-early`` strobes as ``scan_en`` rises, and the flush fails::

  scan flush: 2 strobes came within one shift cycle of scan_en's rise
  scan flush FAIL: 4 of 4 chains pass

6. Open
=======

* The 90 scan enables of the ``pclk`` chain are held in sign-off's shift
  mode and timed by flat timing alone, and the path from ``scan_en`` to
  ``scan_out[19]`` is not timed.
* Flat timing and the bad inputs were run on the working partition and the
  trial top before the clean clone's run; the clone's run repeated flat
  timing on its own outputs.
