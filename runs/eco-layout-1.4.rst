===================================
ECO layout of the top, release 1.4
===================================

The ECO script (``flow/fkns_eco/eco.tcl``, ``make eco``) takes the frozen
top's final database as ``make`` builds it from the tree (release 1.3,
rebuilt at 8 threads) and gates the three handshake outputs with spare cells.
Every figure here comes from the working build of the release 1.4 commits at
8 threads, with the router's extraction unless sign-off is named.

Edit
====

The script finds each port's buffer, the register's net at the buffer's
input, the reset nets after the reset pins' input buffers (``net139`` from
``rst_n``, ``net104`` from ``presetn``) and the free spares by query. A spare
is free while its output is open and every input is on its cluster's tie
net. For each output it takes the nearest spare NAND2 and inverter to the
port's buffer, and runs a branch of the reset net to the NAND2 through spare
buffers. The clusters stand 86.4 um apart along both strips, with one in the
west column.

===============  =====================  ===================================  ================
Output           Gate (cluster)         Branch                               Wire of branch
===============  =====================  ===================================  ================
``in_ready``     ``spare_05``           ``spare_00``, ``02``, ``04``         456 um
``out_valid``    ``spare_14``           ``spare_20``, ``10``, ``12``         494 um
``pready``       ``spare_20``           none (``presetn``'s buffer 70 um     none
                                        away)
===============  =====================  ===================================  ================

Twelve spares are reconnected (six BUFx3, three NAND2x1, three INVx1), all
RVT. Twelve nets are new, and sixteen existing nets lose their wires and are
routed again: the five nets that gain or lose a pin (``net139``, ``net104``,
and the registers' nets ``net1357``, ``net245`` and ``net278``) and eleven
tie nets whose spare inputs were freed. No cell is added, removed, resized or
moved; the script compares every cell's master, place, orientation and status
before and after, and refuses to write a database that differs (``make
eco-negative`` shows it refusing a moved cell and a change that would need a
new cell).

Route
=====

The first route (global route incremental, then detailed route) ended with no
violation, but a comparison of the nets in the DEF with the frozen layout's
showed eight nets that the edit does not touch with changed wires, two of them
clock nets of the egress's gates (``clknet_0_u_egress__1241_``), moved by up
to a track near the ``out_valid`` branch. Keeping those nets from change
(dont_touch) moved the same eight. The script therefore takes every other
net's wire off for the detailed route and lets its shapes stand as special
wiring of the net, which the router routes around and leaves alone, and then
puts the wires back. The comparison then finds only the touched nets
changed, and the router's check of the whole layout with the wires back
(``detailed_route -check_only``) reports no violation. The route takes 11 s;
the whole script 20 s.

The branches run on M6 and M7 (the runs of 173 um take 154 to 174 um of M6),
the gates' nets on M2 to M6.

Timing
======

Each output is timed from its reset's input delay of 0 at the mean clock
arrival to its budget (run record Constraints of the ECO): 533 ps to
``in_ready`` and 493 ps to ``out_valid`` at SS. The layout was tried six ways
(router's timing at SS, worst slack in ps):

==================================================  ============  =============
Layout                                              ``in_ready``  ``out_valid``
==================================================  ============  =============
1. a buffer at most 200 um from the last stop       -159.1        -252.1
2. a buffer at every cluster (86 um)                -138.8        -253.6
3. first stop within 100 um, then every other       -106.6        -207.4
   cluster (173 um)
4. as 3, with a spare AO32 as the AND               -126.0        -224.9
5. as 3, other wires held, ECO nets at three        -84.1         -207.6
   times the spacing
6. as 5, the gate in the nearest cluster on the     -56.8         -125.4
   reset's side, only the reset's fall timed
==================================================  ============  =============

In layout 1 the pin's input buffer (BUFx2) drove both branches' first runs
and the synchronizer's wire, 44.8 fF with a 360 ps slew; a first stop within
100 um takes that load off it. A BUFx3 takes 100 to 148 ps at SS to drive
173 um of M6 and the next input, and 66 to 75 ps for 86 um, so shorter runs
add delay. The spare AO32 is slower than the NAND2 and inverter. Holding the
other wires (layout 5) first cost 13 to 27 ps of detour, which the wider
spacing more than won back. In layout 6 the gate of ``out_valid`` stands in
``spare_14``, 65 um short of the port's buffer, where ``spare_15`` lay 23 um
past it, so the branch needs one buffer less; the rise of a reset is no
longer timed to the outputs, since it cannot pass the gates (the bench
asserts that the registers behind them are low as each reset rises).
Layout 6 is the one kept.

Sign-off's timing of layout 6 (``fkns_eco``) is given in the following table,
with the delay from the reset's fall to the output's in a session of the
router on the project's extraction of the same layout.

==============================  ======  =========  ======  =========
Path                            SS      slack      FF      slack
==============================  ======  =========  ======  =========
``rst_n`` to ``in_ready``       524 ps  +9.0 ps    292 ps  +241.6 ps
``rst_n`` to ``out_valid``      562 ps  -68.7 ps   303 ps  +190.7 ps
``presetn`` to ``pready``       297 ps  +5.12 ns   144 ps  +5.31 ns
==============================  ======  =========  ======  =========

``out_valid`` misses its budget by 68.7 ps at SS in ``func`` and
``capture``, and the target stays open with that figure: the branch of
615 um needs its three BUFx3 stages and the gates, about 560 ps at SS,
against 493 ps, and the spares hold no stronger buffer.

The bound from ``rst_n`` to the first stage of its synchronizer (0.941 ns,
ignoring clock latency) now counts from the mean arrival, 438 ps at SS, and
the first stage's wire carries the branches' first runs: its slack is
+63.6 ps (+438.3 ps at FF) at SS. The bound from ``presetn`` keeps +670.8 ps.

Frozen check and endpoints
==========================

Sign-off's frozen check of the working build's ECO layout against the
frozen top's final layout::

  PASS  frozen       6 of 6 items passed
      placement, base_layers, pins, pin_order, outline, clock_tree: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28

``make eco-compare`` sets each endpoint's slack in the ECO's sign-off run
beside the frozen top's, in every mode at SS and FF. Without the wider
spacing, 78 endpoint items were more than 2 ps worse, up to -16.7 ps of setup
at ``u_ingress.joint_weight[2][13]`` (the net from ``load_slew1753`` gained
1.6 fF beside the ``in_ready`` branch). With it, and the final layout, up to
-4.8 ps of setup at ``u_regs.noise_restart[6]`` (a net beside the
``out_valid`` branch in the west column gained 1.2 fF) and -5.9 ps of hold at
``u_part0/scan_in[0]``, whose input buffer's net lost 1.8 fF of coupling when
the tie nets of ``spare_20`` were routed again; 42 items in all. Every slack
stays positive apart from ``out_valid``; the 2 ps rule stays open with these
figures.
