=======================================
Constraints of the ECO, release 1.4
=======================================

Release 1.4 gates ``in_ready`` and ``out_valid`` with ``rst_n``, and
``pready`` with ``presetn``, at the top level. In release 1.3 every path from
the two resets ended at a reset synchronizer, and the constraints bounded
them all with ``set_max_delay 941 -ignore_clock_latency -from`` the reset and
a hold false path. The ECO adds a path from each reset to a handshake output,
and the constraint patch (``eco/02-reset-constraints.patch``) times it.

Patch
=====

* The bound and the hold false path from each reset are narrowed with
  ``-to`` the first-stage inputs of its synchronizers
  (``u_core_reset_sync``, and ``u_apb_reset_sync`` and
  ``u_bridge_reset_sync``), found by name in every netlist.
* Each reset's input delay is 0 from the mean clock arrival of its domain
  (``at_mean_arrival clk`` and ``pclk``), as every port budget counts. The
  paths to the gated outputs are then ordinary paths to each output's budget
  in each mode's period: 941 - 28 - 380 = 533 ps to ``in_ready`` and 493 ps to
  ``out_valid`` in ``func`` and ``capture`` at SS, 10 ns less the 4.5 ns
  budget in ``shift``, and 10 ns less the 4.5 ns APB budget to ``pready`` in
  every mode.
* Only a reset's fall is timed to its gated outputs
  (``set_false_path -rise_from`` the reset ``-to`` the outputs). Its rise
  cannot pass the gates, since the registers behind them are held low by the
  synchronous reset for the minimum reset length, which the bench asserts at
  each rise (run record Reset-gated handshake checks). This line came after
  the first whole sign-off run of the ECO, whose worst edge at the outputs
  was the reset's rise (run record ECO layout).
* No exception exceeds 0.941 ns, and each has its reason in a comment.

Early sign-off
==============

``make eco-early`` (``signoff run signoff/fkns_eco.toml --early
build/fkns_eco/synth.v``) on the synthesized patched RTL::

  PASS  constrained  26 of 26 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  sdc          30 of 33 items passed
        fail input_delay/func: presetn, rst_n: [0, 0] ns as written at SS (min at most 0, max at least 4.5)
        fail input_delay/shift: presetn, rst_n: [0, 0] ns as written at SS (min at most 0, max at least 4.5)
        fail input_delay/capture: presetn, rst_n: [0, 0] ns as written at SS (min at most 0, max at least 4.5)
  figures: timed_endpoints=21334 exceptions=16 excepted_endpoints=592 max_delays_ns=0.941 multicycles=11

This run was made before the rise-only lines above; with them the early run
gives the same three items (``make eco-early``), and the pending rows below
turn its verdict into SIGNOFF PARTIAL.

Once a reset has a timed path, sign-off holds it to the limits' budget for
every other port, an input delay of at least 4.5 ns. In release 1.3 the
resets had none, since a bound covered all their paths.

Three constraint sets
=====================

Each set was timed on the synthesized patched RTL at SS, in OpenROAD's
timer, with ideal clocks (slacks in ps, worst path of each kind).

P
  The patch as above: reset input delays of 0.
A
  ``presetn`` with the 4.5 ns budget as an ordinary input, bounded by
  ``set_max_delay 941`` to its synchronizers; ``rst_n`` bounded on all its
  paths in ``func`` and ``capture``, and held at 1 in ``shift``.
C
  Release 1.3's bounds on all paths of both resets, outputs included.

=====================================  ========  ========  ========
Path, ``func`` (``shift`` alike)       P         A         C
=====================================  ========  ========  ========
``presetn`` to first stages            +908.7    -3591.3   +908.7
``presetn`` to ``pready``              +5404.7   +904.7    -3626.3
``rst_n`` to first stage               +908.5    +908.5    +908.5
``rst_n`` to ``in_ready``              +479.4    +507.4    +507.4
``rst_n`` to ``out_valid``             +448.0    +476.0    +476.0
``sdc`` check                          fails     passes    passes
=====================================  ========  ========  ========

A passes the ``sdc`` check but cannot be met: a ``set_max_delay`` counts the
port's input delay, so the 0.941 ns bound to the synchronizers leaves
-3.59 ns after a 4.5 ns budget. C fails as the review of release 1.4 found
(E2): the bound to ``pready`` counts its 4.5 ns output budget. ``rst_n`` to
``in_ready`` with a 4.5 ns input budget cannot be timed in any form in a
0.941 ns period. No set both passes the ``sdc`` check and can be met.

Outcome
=======

The patch keeps set P, which times every reset path that the design has.
The ``sdc`` items stand in the pending list, with the reason that the limits'
4.5 ns input budget misstates the requirements for the two asynchronous
resets, which have no clock-relative budget in the specification. The row
``early/fkns_eco:sdc:input_delay/*`` covers CI's early run, whose verdict is
then SIGNOFF PARTIAL.
