=================================
Release 1.2 timed as drawn
=================================

1. Cause
========

The top's north strip is clocked through three risers, one unbuffered M7 wire
of about 196 um in a channel for each of the groups ``north0`` to ``north2``.
They are the nets driven by ``clock_riser_0`` to ``clock_riser_2`` (BUFx24),
drawn at 0.16 um under the non-default rule ``clock_riser``. The fourth
driver, ``clock_riser_3``, has no output net and carries no wire. Sign-off's
extractor reads these three wires at the layer's minimum width, and every
timing run of release 1.2 carries that resistance. The router's extraction
of the same layout draws them as laid. The following table gives both, as
total net capacitance and the resistance from the driver to the load through
the SPEF's resistor network.

=====================  ===================  ========================
Net                    Sign-off's SPEF      Router's extraction
=====================  ===================  ========================
``clock_riser_0_net``  2.649 kohm, 25.1 fF  0.696 kohm, 42.6 fF
``clock_riser_1_net``  2.622 kohm, 23.5 fF  0.671 kohm, 40.2 fF
``clock_riser_2_net``  2.616 kohm, 24.1 fF  0.665 kohm, 41.6 fF
=====================  ===================  ========================

The top's other non-default rules (``clock_trunk`` and the tree builder's)
keep each layer's own width and widen the spacing alone, so the three risers
are the only wires of the layout drawn wider than their layer's width.

2. Runs
=======

Every run read the release run's build of commit ec837e0 and its sign-off
run folders, and wrote nothing there. Each session ran on one thread, at most
three at a time.

* Parasitics. ``scripts/spef_splice.py`` replaced the D_NET sections of the
  three riser nets in sign-off's ``SS.spef`` and ``FF.spef`` by those of the
  router's extraction (``fkns/eco.spef``). Both files have a name map, whose
  indices differ, and the same units (1 NS, 1 PF, 1 OHM) and delimiters. The
  script renumbers every net, instance and port that a copied section names
  to the target's index, and checks that each net connects the same pins and
  cells in both files. The output differs from sign-off's file in those
  three sections alone.
* Top alone. Each mode (``func``, ``shift``, ``capture``, the constraints
  ``constraints/fkns/MODE.sdc`` that sign-off's configuration names, with
  their case analysis on ``scan_en`` and ``test_mode``) was timed at SS and FF
  in the router's timer on sign-off's final DEF, with the partition's LEF
  and timing views of the release build, and with sign-off's copies of the
  kit's sequential Liberty, whose clock-gate arcs carry no condition, so that
  shift mode sees the gated registers' clock as sign-off does. The wires are
  read before the constraints, whose port budgets count from the register
  nearest this layout's mean clock arrival, and again after. This session is
  not one of the project's scripts. It was run on sign-off's parasitics, on
  the spliced ones, and on the spliced ones with the budgets' reference held
  at the register that the first run chose.
* Flat. ``make flat-timing`` with ``FLAT_TOP_DIR`` at sign-off's top run
  folder and then at a folder that holds its netlist and the spliced SPEF.
  ``make as-drawn`` does the second in one target (section 6).
* Clock. ``make clock-tree`` targets of the top at SS and FF with
  ``CLOCK_PARASITICS=signoff`` on both sets of parasitics, and the
  ``make clock-slew`` targets of the top at SS and FF in every mode with
  ``CLOCK_SLEW_SPEF`` at each set.

3. Baseline
===========

On sign-off's parasitics, the sessions reproduce the release's figures. The
following table compares them, in ps.

========================================  ==============  ============  ==========
Figure                                    Sign-off run    This run      Difference
========================================  ==============  ============  ==========
top setup, func and capture, SS           +8.339          +8.333        -0.006
top hold, every mode, SS                  +36.215         +36.227       +0.012
top setup, func and capture, FF           +238.613        +238.547      -0.066
top hold, every mode, FF                  +13.537         +13.539       +0.002
top setup, shift, SS                      +432.578        +432.472      -0.106
top setup, shift, FF                      +686.541        +686.514      -0.027
``out_ready`` to ``out_tile[2]``, SS      +64.163         +63.881       -0.282
flat setup, hold (release run)            +6.5, +7.0      +6.5, +7.0    0.0
========================================  ==============  ============  ==========

The flat runs match the release run's summary in all 24 figures (worst and
across the partition edges, setup and hold, three modes, SS and FF). The
top's budgets count from ``u_ingress.weight_high[0][17]`` at SS, where
sign-off's run names ``weight_high[0][15]``, 0.04 ps apart.

Release 1.2's worst top setup path at SS is ``in_data[22]`` to
``u_ingress.data_entry[1][22]`` (+8.339 ps). The path from ``out_ready`` to
``u_egress.out_tile[2]``, which is captured in the north strip, reads
+64.163 ps in the same run.

4. Results
==========

4.1 Slack
---------

No endpoint fails in any mode at SS or FF, at the top alone or flat. The
following table gives the worst slack in ps and the count of endpoints with
negative slack (setup and hold, top and flat), sign-off's parasitics against
the risers as drawn. Capture mode gives the figures of functional mode.

=============  ===============  =============  ===============  =============  ========
Mode, corner   Top setup        Top hold       Flat setup       Flat hold      Failing
=============  ===============  =============  ===============  =============  ========
func, SS       +8.3 / +14.1     +36.2 / +36.2  +6.5 / +6.5      +31.6 / +31.6  0 / 0
func, FF       +238.5 / +239.7  +13.5 / +13.5  +262.2 / +259.5  +7.0 / +12.2   0 / 0
shift, SS      +432.5 / +432.5  +36.2 / +36.2  +432.5 / +432.5  +31.6 / +31.6  0 / 0
shift, FF      +686.5 / +686.5  +13.5 / +13.5  +686.5 / +686.5  +7.0 / +12.2   0 / 0
capture, SS    +8.3 / +14.1     +36.2 / +36.2  +6.5 / +6.5      +31.6 / +31.6  0 / 0
capture, FF    +238.5 / +239.7  +13.5 / +13.5  +262.2 / +259.5  +7.0 / +12.2   0 / 0
=============  ===============  =============  ===============  =============  ========

Across the partition edges, flat setup at SS falls from +89.9 to +81.8 ps
(``u_part3/ul_data[2]`` to ``g_run[3].u_unload``, captured in the north
strip) and flat hold at FF stays at +44.3 ps. The flat worst hold at FF was
``out_ready`` to ``u_egress.out_data[4]`` (+7.0 ps) and is now a path inside
``u_part0`` (+12.2 ps). The top's worst setup at SS becomes ``out_ready`` to
``u_egress.delivered``::

  func SS  setup  sign-off  +0.008333  in_data[22] -> u_ingress.data_entry[1][22]$_DFFE_PP_/D
  func SS  setup  as drawn  +0.014065  out_ready -> u_egress.delivered$_SDFF_PP0_/D

4.2 Named paths
---------------

The stream paths move by the north strip's earlier clock and by the budgets'
reference register. As drawn, the register nearest the mean at SS is
``g_run[0].u_load.g_chain.g_data.data_stage[0][73]``, whose late arrival is
8.2 ps earlier than that of sign-off's reference. The following table gives
both paths in functional mode, in ps. The held column keeps sign-off's
reference register, whose clock the risers do not reach at SS, so it times
the layout against the insertion delay that release 1.2 publishes.

====================================================  ========  ========  ========
Path, check, corner                                   Sign-off  As drawn  Held
====================================================  ========  ========  ========
``out_ready`` to ``u_egress.out_tile[2]``, setup SS   +63.9     +59.1     +50.9
``out_ready`` to ``u_egress.out_tile[2]``, hold SS    +104.8    +118.5    +119.9
``out_ready`` to ``u_egress.out_tile[2]``, setup FF   +276.0    +265.4    -
``out_ready`` to ``u_egress.out_tile[2]``, hold FF    +31.6     +41.8     -
``in_data[22]`` to ``data_entry[1][22]``, setup SS    +8.3      +16.5     +8.3
``in_data[22]`` to ``data_entry[1][22]``, hold FF     +87.8     +81.4     -
top worst setup, SS                                   +8.3      +14.1     +5.9
====================================================  ========  ========  ========

With the reference held, the worst setup at SS is ``out_ready`` to
``u_egress.delivered`` at +5.9 ps. At FF sign-off's reference register
(``g_run[0].u_unload``, in ``north0``) moves 15.6 ps (early) and 17.9 ps
(late) with the riser, so no held figure is given there. Setup keeps more
than 238 ps at FF in every view, and the worst hold at FF is a scan path in
the ingress that the risers do not clock.

4.3 Clock
---------

The north strip's registers arrive 14.0 to 15.1 ps earlier at SS and 15.6 to
16.7 ps earlier at FF than sign-off's parasitics time them. The following
table gives the mean arrival of each group's registers (``make clock-tree``),
in ps. ``north3`` holds no registers.

=========================  =========  ======  ========  ======  ======  ========  ======
Group                      Registers  SS      As drawn  Change  FF      As drawn  Change
=========================  =========  ======  ========  ======  ======  ========  ======
``north0``                 15         778.2   763.2     -15.1   464.7   447.9     -16.7
``north1``                 1,082      821.1   807.1     -14.0   486.5   470.9     -15.6
``north2``                 569        790.4   776.2     -14.2   470.2   454.4     -15.9
``egress`` (module)        1,330      809.9   795.8     -14.1   480.6   464.9     -15.7
every flop of ``clk``      4,865      802.1   797.3     -4.8    462.0   456.6     -5.4
=========================  =========  ======  ========  ======  ======  ========  ======

At the riser ends (the inputs of ``clock_stage_north0_0`` to ``_2_0``) the
clock arrives 10.9 to 11.8 ps earlier at SS and 13.3 to 14.4 ps earlier at
FF. The rest of the change comes from the faster edge into the next cell.
The following table gives the rising slew at the riser ends from the clock
slew check, the same in every mode, in ps.

==========================  =============  =============  =============  =============
Riser end                   SS, sign-off   SS, as drawn   FF, sign-off   FF, as drawn
==========================  =============  =============  =============  =============
``clock_stage_north0_0/A``  95.5           57.3           94.1           48.2
``clock_stage_north1_0/A``  89.5           54.8           88.4           46.2
``clock_stage_north2_0/A``  91.4           56.0           90.2           47.2
==========================  =============  =============  =============  =============

The partition registers follow the strip registers beside them by -11.8 to
+31.6 ps at SS and at most +11.3 ps at FF with sign-off's parasitics (the
release's figures). As drawn they follow by -0.5 to +46.7 ps at SS, where
``north0`` (+46.7) and ``north2`` (+25.7) move up, and by at most +11.3 ps at
FF (``north0`` +10.9). These figures are each partition pin's arrival plus
the partition's mean insertion delay (344.18 and 189.24 ps) less the group's
mean, as the clock report computes them.

5. Verdict
==========

Release 1.2's timing holds as drawn. With the risers at their drawn
resistance no endpoint fails in any mode at SS or FF, at the top alone or
flat. The top's worst setup at SS is +14.1 ps against the constraints as
written, and +5.9 ps with the port budgets held at the insertion delay that
release 1.2 publishes (sign-off +8.3 ps). Hold is unchanged at the top
(+13.5 ps at FF) and rises from +7.0 to +12.2 ps flat. The path from
``out_ready`` to ``u_egress.out_tile[2]`` keeps +59.1 ps of setup at SS
(+50.9 ps held).

Two of release 1.2's clock figures change as drawn. The top's mean
insertion delay is 797.3 ps at SS and 456.6 ps at FF, against the published
802.1 and 462.0 ps, and stays within 15 ps of release 1.1's 807.3 and
450.3 ps. The partition registers follow ``north0`` by +46.7 ps at SS, so
the release's window of -15 to +35 ps is missed as drawn by 11.7 ps.

6. Make target
==============

``make as-drawn`` splices the SS and FF parasitics into
``$(AS_DRAWN_DIR)/fkns/parasitics``, runs flat timing on them in every mode,
and writes the top's clock report at SS and FF. ``AS_DRAWN_SOURCE`` names the
build whose ``fkns/eco.spef`` holds the router's extraction and
``AS_DRAWN_SIGNOFF`` the sign-off run folders. On the release run's build of
commit ec837e0 and its sign-off runs it gave the figures of section 4 again,
byte for byte in the spliced files. The command is written here from the
root of a checkout whose ``build`` folder is that release build, with the
sign-off runs in ``build/signoff`` and the target's own files in a folder
apart from the release's level folders::

  make -j 3 as-drawn THREADS=1 BUILD=build/as_drawn AS_DRAWN_SOURCE=build AS_DRAWN_SIGNOFF=build/signoff

7. Failing inputs
=================

The splice fails with exit status 1 and writes no file on each of the
following inputs:

* a net that has no D_NET section, here the fourth riser driver's net (the
  path as in section 6)::

    SPEF SPLICE FAILED: net clock_riser_3_net has no D_NET section in
      build/signoff/fkns/parasitics/SS.spef

* a line that it cannot parse (a ``*COUPLING`` line inside a section);
* a capacitance unit of 1 FF in one file and 1 PF in the other;
* an instance name (``u_part0`` renamed) that the target does not hold.

8. Open and unchecked
=====================

* With sign-off's parasitics, with the risers as drawn or not, the clock
  slew check reads two pins over the 60 ps clock-path limit at SS:
  ``clock_riser_0/A`` at 62.0 ps and ``clock_stage_west_0/A`` at 60.7 ps,
  both on ``clock_pin_0_net``, a net of the layer's own width. The release's check
  read 56.6 and 54.4 ps there with the router's extraction, which holds
  25.9 fF on that net against sign-off's 27.5 fF. The router's extraction
  therefore does not raise every slew that it reads, and the release's
  clock slew pass rests on it.
* The riser wires as drawn rest on the router's extraction alone. No
  extraction of a 0.16 um M7 wire with sign-off's rules was made. Each
  spliced section carries the router's coupling to its neighbours, and the
  neighbours keep sign-off's coupling to the risers. Every session read the
  SPEF without keeping coupling capacitance, so each net's own total is
  what counts.
* The top alone was timed by a session outside the project's scripts, in
  the router's timer and not in sign-off's. It reproduces sign-off within
  0.3 ps (section 3). The timer warned in every session that the
  tied ``scan_en`` pins of the partition views may switch gates inside the
  views together, which it cannot see.
* TT was not timed. The partition's own sign-off and views, the non-common
  clock delay, the clock network's power and the hand-off readback were not
  redone as drawn.
* The partitions' minimum input delays on pins launched from the north
  strip (``ul_credit``, from ``g_run[k].u_credit`` in ``north1``) rest on a
  launch that moves about 15.6 ps earlier at FF as drawn. The launch at the
  pins was not measured. Flat timing, which times these paths whole, keeps
  at least +44.3 ps of hold across the partition edges at FF.
