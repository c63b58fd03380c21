================================================================
Hand-off readback of the top at FF, traced, release 1.3 layouts
================================================================

1. Run
======

Release 1.3's readback read the top's hold at FF 0.574 ps above sign-off's
in every mode, over the comparison's 0.5 ps (run record Hand-off readback,
1.3, section Release 1.3 layouts). The most optimistic endpoints were the
input pins of the west column's profile SRAMs. The path to
``u_profile.u_subsea.u_macro/ce_in`` at FF in ``func`` was traced on both
sides, and the hand-off of both levels was then written and read back anew
with the changes of section 3 from the working build of release 1.3, which
was read and not rebuilt. Its databases, final DEFs, SPEF and partition
views had the same checksums before and after the run. The flow, the
scripts and the Makefile's hand-off section were those of commit 4524e43
with the changes of section 3, uncommitted, and the run used four threads.
The commands are written here from the root of a checkout whose ``build``
folder is the working build, with the new views in ``build/trace``::

  make HANDOFF_SOURCE=build HANDOFF_DIR=build/trace/handoff BUILD=build/trace THREADS=4 handoff
  make ... HANDOFF_SIGNOFF=build/signoff handoff-compare
  make ... handoff-negative

The three targets took 21, 12 and 8 minutes. ``make handoff`` stopped at the
partition's manifest, because the run's root was no Git checkout, so no
manifest was written. ``make handoff-compare`` then read back the top. The
sign-off figures are those of the release run's sign-off runs of both levels
(verdict PASS), which the working build's ``build/signoff`` holds byte for
byte (``report.json`` and every ``timing/MODE/CORNER/sta.tsv``).

2. Cause
========

2.1 Both paths
--------------

Sign-off's side was timed in a session set up as its timing script sets up
the slack check at FF: its libraries, ``layout/final.odb``, its
``parasitics/FF.spef`` read before and after the constraints, the source
constraints with sign-off's reference-pin procedures, propagated clocks and on-chip variation. It
gives sign-off's 8.404 ps worst hold and the 28.210 ps that sign-off's rows
hold for this endpoint. Both reports come from ``report_checks -path_delay
min -to u_profile.u_subsea.u_macro/ce_in -fields {slew cap input_pins}
-digits 4`` in ps and fF. The launch clock paths agree to 0.04 ps. The last
lines of the data path and of the capture clock path are given below, first
as the router's timer read the hand-off views in release 1.3's readback::

   21.2398   65.0803   31.4271  315.8954 v u_profile.u_subsea._014_/Y (AO32x2_ASAP7_75t_R)
             61.0725   16.8541  332.7496 v u_profile.u_subsea.u_macro/ce_in (fakeram7_256x256)
    6.3732   13.8177   20.2912  247.2300 ^ clkbuf_2_0__f_clock_stage_west_0_net/Y (BUFx4_ASAP7_75t_SL)
             14.3981    1.5414  248.7714 ^ clkbuf_leaf_3_clock_stage_west_0_net/A (BUFx8_ASAP7_75t_SL)
   25.1220   22.7272   21.7713  270.5427 ^ clkbuf_leaf_3_clock_stage_west_0_net/Y (BUFx8_ASAP7_75t_SL)
             17.4615    2.0231  272.5658 ^ u_profile.u_subsea.u_macro/clk (fakeram7_256x256)
                        8.0000  280.5658   clock uncertainty
                      -26.6394  253.9264   clock reconvergence pessimism
                       50.0000  303.9264   library hold time
                                 28.8232   slack (MET)

and then at sign-off::

   21.2398   65.7396   31.3689  315.7934 v u_profile.u_subsea._014_/Y (AO32x2_ASAP7_75t_R)
             62.2727   16.8707  332.6641 v u_profile.u_subsea.u_macro/ce_in (fakeram7_256x256)
    6.3732   13.7699   20.2908  247.1978 ^ clkbuf_2_0__f_clock_stage_west_0_net/Y (BUFx4_ASAP7_75t_SL)
             14.3456    1.5412  248.7390 ^ clkbuf_leaf_3_clock_stage_west_0_net/A (BUFx8_ASAP7_75t_SL)
   25.1220   23.8303   22.3276  271.0667 ^ clkbuf_leaf_3_clock_stage_west_0_net/Y (BUFx8_ASAP7_75t_SL)
             18.2789    2.0279  273.0946 ^ u_profile.u_subsea.u_macro/clk (fakeram7_256x256)
                        8.0000  281.0946   clock uncertainty
                      -26.6402  254.4544   clock reconvergence pessimism
                       50.0000  304.4544   library hold time
                                 28.2097   slack (MET)

The clock uncertainty, the SRAM's hold time and the reconvergence credit are
the same on both sides (0.001 ps apart), and so are the loads in the Cap
column. The hand-off SDC holds the constraints' derates (0.95 and 1.05, and
0.90 and 1.10 on ``fakeram7_256x256``), and the hand-off SPEF equals
sign-off's ``FF.spef`` but for its date line. The 0.613 ps are the capture
clock reaching the SRAM's ``clk`` 0.529 ps earlier and the data arriving
0.086 ps later in the readback. Of the 0.529 ps, 0.556 ps are the delay of
``clkbuf_leaf_3_clock_stage_west_0_net``, the buffer that drives the SRAM's
clock pin alone.

2.2 The term that differs
-------------------------

The buffer's net is 78 ohm of wire with 0.12 fF of it, and nearly all of its
25.1 fF load is the SRAM's clock pin behind it. ``report_dcalc`` on the
buffer's rising arc (late, the capture side) gives the same pi model in both
timers and another effective capacitance, first in the router's timer and
then in OpenROAD's::

  Pi model C2=0.0192 Rpi=0.0779 C1=25.1028, Ceff=22.2488
  Table value = 20.7345
  Driver waveform slew = 22.7272

  Pi model C2=0.0192 Rpi=0.0779 C1=25.1028, Ceff=25.1028
  Table value = 21.5578
  Driver waveform slew = 23.8303

OpenROAD's delay calculator (``dmp_ceff_elmore``, the default) takes the
algorithm for a pi model without a near-end capacitance where C2 is under a
thousandth of C1, as here. That algorithm drives the whole far-end
capacitance (Ceff equal to C1) and takes the delay from its one-pole driver
waveform, 21.264 ps before the 1.05 derate. The router's timer shields part of
C1 behind the wire resistance (Ceff 22.249 fF) and reads the delay from the
table at it, 20.735 ps. The difference, 0.530 ps before the derate and 0.556
ps after it, is the router timer's own. It cannot be carried by the views,
and ``set_delay_calculator`` does not change the router's figures. The driver
of ``ce_in`` has 2.85 fF at its end of the pi model, which OpenROAD times
with the full algorithm, and there the two timers differ by 0.06 ps.

The same term reaches every path through an SRAM clock pin. At FF, 258 of the
259 hold endpoints that the readback read 0.3 ps or more above sign-off were
SRAM input pins, and the 179 such setup endpoints were registers launched
from an SRAM's ``rd_out``, up to 0.588 ps.

2.3 The views against sign-off's timer
--------------------------------------

Read back in OpenROAD, the hand-off views of both levels give sign-off's
worst setup and hold slack in every mode at every corner to 0.001 ps, apart
from the partition's shift setup that sign-off does not time (the check from
``scan_en`` to the clock gates' SE pins, run record Hand-off readback, 1.3,
section 4). No
endpoint of either level reads more than 0.001 ps above sign-off.

3. Changes
==========

The readback's sessions at each corner and mode now run in OpenROAD, sign-off's
timer, as the sessions that write the hand-off constraints already do. The
readback of the netlist with supplies, which does not time, stays in the
router.

* ``flow/lib/handoff_sdc.tcl`` takes a step. ``constraints``, when no step is
  given, writes a mode's constraints as before, and ``readback`` reads the
  level's views back with ``read_back_views``. The blocks below the level
  come from the hand-off folders beside it in both steps.
* ``flow/lib/handoff.tcl``. OpenROAD lists a bus of the timing view both
  whole and bit by bit, so whole buses are left out of the pin comparison.
  It finds no net of a port, so an unannotated port driver's net is found by
  the port's name and must hold the port. It runs the body of
  ``with_output_to_variable`` in a scope of its own, so the endpoint report
  gets the side as a value.
* ``flow/fkns/handoff.tcl`` and ``flow/fkns_part/handoff.tcl`` lose their
  ``readback`` step.
* The Makefile's hand-off section gets ``HANDOFF_CLOCKS_LEVEL`` beside
  ``HANDOFF_MACROS_LEVEL``, and ``handoff_timer``, which runs the readback
  step in OpenROAD and checks its log as the layout's sessions are checked.
  ``handoff_readback`` calls it with the blocks below the level, and the
  spoiled cases of the ``readback`` step call it too.

The comparison (``scripts/handoff_compare.py``) and its 0.5 ps limit are
unchanged.

4. Results
==========

The worst slacks of both levels in ``func`` are given in the following
table, in ps, for sign-off, for release 1.3's readback in the router's timer
(the working build's hand-off logs) and for the new readback in OpenROAD,
each readback with its difference from sign-off. ``capture`` reads as
``func`` in every column, and so does ``shift`` apart from its setup.

=========  ======  =====  ========  ==========  ==========  ========  ==========
Level      Corner  Check  Sign-off  Router 1.3  Difference  OpenROAD  Difference
=========  ======  =====  ========  ==========  ==========  ========  ==========
fkns_part  SS      setup    32.906      25.058      -7.848    32.906      +0.000
fkns_part  SS      hold     27.457      27.525      +0.068    27.457      +0.000
fkns_part  TT      setup   183.248     156.663     -26.585   183.248      +0.000
fkns_part  TT      hold     22.558      22.560      +0.002    22.558      -0.000
fkns_part  FF      setup   236.877     215.136     -21.741   236.877      +0.000
fkns_part  FF      hold     13.532      13.537      +0.005    13.532      +0.000
fkns       SS      setup    37.819      37.321      -0.498    37.819      +0.000
fkns       SS      hold     37.968      37.973      +0.005    37.968      +0.000
fkns       TT      setup   186.441     186.158      -0.283   186.441      +0.000
fkns       TT      hold     20.873      20.318      -0.555    20.873      +0.000
fkns       FF      setup   261.030     260.701      -0.329   261.030      +0.000
fkns       FF      hold      8.404       8.978      +0.574     8.404      +0.000
=========  ======  =====  ========  ==========  ==========  ========  ==========

The shift setup figures are given in the following table, in ps, in the
same columns.

=========  ======  ========  ==========  ==========  ========  ==========
Level      Corner  Sign-off  Router 1.3  Difference  OpenROAD  Difference
=========  ======  ========  ==========  ==========  ========  ==========
fkns_part  SS      4569.807    3223.606   -1346.201  3223.169   -1346.638
fkns_part  TT      4703.848    3792.185    -911.663  3792.292    -911.556
fkns_part  FF      4780.158    4103.343    -676.815  4103.897    -676.261
fkns       SS       513.872     513.370      -0.502   513.872      +0.000
fkns       TT       650.442     650.430      -0.012   650.442      +0.000
fkns       FF       723.729     723.752      +0.023   723.729      +0.000
=========  ======  ========  ==========  ==========  ========  ==========

``make handoff-compare`` passes at both levels, with no worst slack 0.5 ps or
more above sign-off's (the largest is under 0.0005 ps). Every readback
session passed its checks of the LEF, the pins, the parasitics and the
constraints, as in release 1.3. ``make handoff-negative`` failed on every one
of the 25 spoiled copies for the reason that it requires. In the
``readback`` step the cut files now fail with OpenROAD's own messages, for
example::

  lib-cut: [ERROR STA-0164] .../lib-cut/fkns_part/fkns_part_TT.lib line 25547, syntax error
  lef-cut: [ERROR ODB-0292] LEF data from .../lef-cut/fkns_part/fkns_part.lef is discarded due to errors
  sdc-cut: HANDOFF READBACK FAILED: fkns_part_capture_TT.sdc: flow check failed: the constraints leave paths or ports untimed

5. Left open
============

* The router's timer still reads the views up to 0.61 ps more optimistic than
  sign-off at the SRAM pins, for the reason of section 2.2. The readback no
  longer times in it, and a reader who times the views in it must allow for
  that.
* A readback session takes about 15 s at the top and a minute in the
  partition in OpenROAD, where the router took 2 s at the top.
* The integration notes still describe the readback sessions as before, and
  the table of runs has no row for this run.
* The hand-off of the ECO layout (``ECO_CHECK=1``) was not run with the
  change.
