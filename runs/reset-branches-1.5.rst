=========================================
Reset branches of the top, release 1.5
=========================================

Release 1.5 lays the top out again with the three reset gates in its RTL.
Release 1.4's ECO reached ``out_valid`` from the west-edge ``rst_n`` pin
through three spare BUFx3 cells over 494 um and missed its 493 ps budget by
68.7 ps at SS (127.3 ps in flat timing). The branches are now designed in
the placement stage (``flow/fkns/place.tcl`` with ``flow/lib/reset_paths.tcl``)
and kept from the repair at every stage.

1. Design
=========

Every cell is found by query after the ports are buffered.

* Each gate (the AND2 that synthesis gives each output) stands one row
  inside its port buffer. The port buffers of ``in_ready`` and ``out_valid``
  are BUFx6f: the repair had left the one of ``in_ready`` a hold buffer
  (HB1xp67, 71 ps into the port's 10 fF).
* ``rst_n``'s input buffer (BUFx4f) stands at its pin in the APB fence, and
  ``u_core_reset_sync`` joins that fence. The synchronizer's first stage has
  its own BUFx2, so the branches' load stays off it.
* Two branches of BUFx12f (SLVT) repeaters leave the input buffer: one east
  of the fence and down to the middle of the south strip, then east to
  ``in_ready`` (539 um, 6 repeaters), and one up the west edge beside the
  profile SRAMs and along the upper quarter of the north strip to
  ``out_valid`` (613 um, 7 repeaters). The first repeater of each stands
  just outside the fence and the rest about 87 um apart; the spacing and
  drive were chosen at SS from the placed wire estimate, where a BUFx12f
  stage over 87 um read 52 ps, near the least delay per um for that cell.
* Gates, port buffers, input buffer, synchronizer buffer and repeaters, and
  their output nets, are ``dont_touch`` and held FIRM once legal. Each
  stage writes ``reports/STAGE.reset.rpt`` with the cells and the paths and
  stops if a branch cell has been freed.

2. Placement and global route
=============================

The paths were read at each stage, with SS timing. The placed figures use
the layout's wire estimate, which takes every net at the average signal
layer's resistance; the global-route trial routes the placed database with
the flow's settings and times it on the routes' layers. Slack is against
the output's budget (533 ps to ``in_ready`` and 493 ps to ``out_valid`` in
``func``), counted from the reset's fall at the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage, SS
     - ``in_ready``
     - ``out_valid``
     - ``pready``
   * - placement, first layout (HB1xp67 port buffer)
     - +92.4 ps
     - +54.4 ps
     - +5330 ps
   * - placement, BUFx6f port buffers
     - +136.5 ps
     - +54.4 ps
     - +5331 ps
   * - global route trial on the placed database
     - +200.8 ps
     - +186.0 ps
     - +5331 ps
   * - clock tree, placed estimate, with the reference register's
       on-chip variation
     - +75.7 ps
     - -6.5 ps
     - +5263 ps
   * - detailed route
     - +133.9 ps
     - +114.2 ps
     - +5266 ps
   * - ECO stage, extracted, with the reference register's on-chip
       variation
     - +194.6 ps
     - +150.7 ps
     - +5264 ps

At global route the long runs went to M4 for ``in_ready`` and to M6 and M7
for ``out_valid``, and a BUFx12f stage over 87 um read 31 to 33 ps against
52 ps on the placed estimate::

  reset_out_valid_1/Y (BUFx12f_ASAP7_75t_SL)   37.0   90.9 v
  reset_out_valid_2/Y (BUFx12f_ASAP7_75t_SL)   31.6  122.5 v
  ...
  _4838_/Y (AND2x2_ASAP7_75t_SL)               31.6  282.6 v
  output245/Y (BUFx6f_ASAP7_75t_SL)            23.1  305.7 v
                                                     307.0   data arrival time
                                                     186.0   slack (MET)

From the clock stage on, the timer counts the budgets from a reference
register's clock pin and applies the 5% derates to that register's clock on
both sides, as flat timing does: 412.4 ps late at the input and 361.2 ps
early at the output at SS, 51 ps of the slack above. Sign-off takes no such
difference. With the placed estimate, ``out_valid`` read -6.5 ps there; on
the routed and extracted layout it read +150.7 ps, so detailed routing was
started with the branches as placed.

3. Effects on the rest of the top
=================================

The new placement moved the clock groups' sinks a little, and the tree
builder gave two trees a level more than release 1.3's.

* north1: the builder hung the group's 1,215 sinks from its root buffer
  through one lone buffer, and the group came 40 ps later than its stage
  was sized for (448.2 ps at SS in RVT, against 408.5 ps in release 1.3).
  Even in SLVT the trim left it 24.1 ps late at SS, and the partition's
  registers 28.7 ps before the strip's, outside the -15 ps bound. The clock
  stage now takes out a lone buffer under a strip group's root (north1
  alone on this layout): the group then reads 416.1 ps in RVT, and the
  trim brings it to -2.8/+4.9 ps from its aim.
* Hold: the clock stage's hold repair padded paths into groups whose trees
  the ECO stage's trim then took 25 to 40 ps earlier, and the top had 454
  hold buffers against release 1.3's 295. Hold is now repaired at the ECO
  stage alone, after the trim (392 buffers).
* west_regs: this later set's tree came about 42 ps later than its stage
  was sized for, and with every cell in SLVT it stayed 11.8 ps late at FF,
  which padded 93 paths from the column's other registers into it. The ECO
  stage's trim now takes out the first cells of a stage that stays late at
  either corner in its fastest flavours (one BUFx2 here), and then trims the
  rest: -8.0/+4.7 ps from the aim, and 346 hold buffers.

* A third attempt, after the release run, took the ECO stage's hold margin
  from 6 to 3 ps on a trial of the same routed database. The 6 ps were kept
  while the partitions' views came from their placed database; they now
  come from the routed one and read back within 0.5 ps of sign-off. The
  trial gave 278 hold buffers (scan-in links 14, data inputs 129, SRAM pins
  5, logic 130) with no negative hold slack in the stage's own timing. It
  was not signed off and is not in release 1.5, whose layout would need
  another release run.

The hold figure is a release target (at most 295), which release 1.5's 346
misses; the run record Release 1.5 gives the count by class from the release
run.

4. Whole sign-off runs on the working build
===========================================

Two whole sign-off runs of ``fkns`` decided the layout, both at 8 threads
in the working build.

* The layout of section 2 with the lone buffer taken out, before the hold
  changes: 29 checks passed, and ``levels`` and ``record`` failed, as
  expected, on a partition run older than the RTL change and on the
  figures that the release moves (two more exceptions, setup slack). Setup
  +14.9 ps, hold +6.5 ps, clock network power 2.352 mW; the reset paths and
  every other slack item passed.
* The final layout, with ``--record``, beside a whole partition run (SIGNOFF
  PASS, 31 passed)::

    SIGNOFF FAIL fkns (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3571.1 wire_length_um=3.4262e+05 ... setup_slack_ns=0.064873 hold_slack_ns=0.007469

  The run started while the partition's run had emptied its folder, so it
  found no partition run for ``levels`` and counted the block's power
  without the partitions (21.4 mW). ``--only power,levels --record`` after
  the partition's run passed both and recorded 212.773 mW.

The own checks on the final layout passed: flat timing (setup +25.1 ps,
hold +7.5 ps, across the partitions' edges +141.0 and +40.5 ps, earliest
launch at FF at least 8.5 ps above each partition minimum input delay),
clock slew in 18 runs, scan flush of 20 chains, wire widths, both
floorplan checks, the four-state check, the pin plan check and the
hand-off comparison. The per-instance drop was left to the release run,
since it reads the top's drop from the sign-off run, which had counted the
block without the partitions.

The following table compares the top of release 1.4 with that of release
1.5 in these runs.

=====================================  ==============  ==============
Figure                                 1.4 (ECO top)   1.5
=====================================  ==============  ==============
``rst_n`` to ``out_valid`` at SS       562 ps          290.4 ps
``rst_n`` to ``in_ready`` at SS        524 ps          281.4 ps
``presetn`` to ``pready`` at SS        297 ps          187.6 ps
First stage bound, sign-off, SS        +63.6 ps        +413.0 ps
Top setup / hold, sign-off             -68.7 / +8.4    +64.9 / +7.5 ps
Flat timing setup / hold               -127.3 / +9.0   +25.1 / +7.5 ps
Clock network power at SS              2.446 mW        2.348 mW
Top hold buffers                       295             346
=====================================  ==============  ==============

The reset path figures are the delays from each pin's fall, timed in
OpenROAD on the final layout's extraction in ``func``.
