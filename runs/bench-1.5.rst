================================================
Reset checks of the top-level bench, release 1.5
================================================

1. Cause
========

Release 1.5 takes the gates of ``in_ready``, ``out_valid`` and ``pready``
into the top's RTL, and release 1.4's seven reset checks into the bench
(run record Reset-gated handshake checks, release 1.4). Three weaknesses of
those checks were carried with them.

In reset_both, 72 of the 146 APB resets after power-on lasted 10 ns, one
``pclk`` period, against the minimum of 4 ``pclk`` (Veranda-FKNS
specification, section 7.3). ``pulse_both_resets``, asked to release the APB
reset after the core reset, lowered ``presetn`` and then waited for ``rst_n``
to be high. ``pulse_core_reset`` lowers ``rst_n`` 1 ps later, so the wait
passed at once and ``presetn`` rose one ``pclk`` period after it fell. The
transfer sweep asked for this order on every odd step, so the APB reset was
at its minimum only on even steps. The power-on reset escaped, because
``rst_n`` is already low there.

The rise checks judged only resets of at least the minimum length, so every
short reset went unjudged. On release 1.5's RTL, 12 of the 72 short resets
showed ``pready`` 1 at the rise. This was counted with a copy of the
release 1.4 bench that prints a line at each rise.

The bench's APB master lowers ``psel`` and ``penable`` as ``presetn`` falls.
No run therefore had an access in its access phase at a ``pclk`` edge during
an APB reset, which the same copy counted as 0 in all twelve runs, so the
``pclk`` edge check could not fail.

2. Fix
======

The changes are in ``tb/fkns_tb.sv``, ``tb/fkns_tb_tests.svh`` and
``tb/fkns_tb_apb.sv``. The cases in ``tests/cases`` are unchanged, since
no run reads a new case word, and they were not generated again.

* ``pulse_both_resets`` lowers both resets together, 1 ps after a ``clk``
  edge. The APB reset then lasts exactly its minimum of 40 ns, which also
  covers 16 ``clk`` cycles, or it ends one ``pclk`` period after the rising
  edge of ``rst_n``. The wait is on that edge, not on the level.
* With both resets, the transfer sweep gives each ``clk`` step of the
  transfer twice, once in each order, so an APB reset of exactly 4 ``pclk``
  lands in every cycle of the request and acknowledge crossing.
* The rise checks judge every reset. The bench measures each reset that it
  gives and reports one that is short: ``rst_n`` must be sampled low by 64
  ``clk`` edges and last 4 ``pclk`` periods, and ``presetn`` must last 40 ns
  and 16 ``clk`` periods. Each run ends with the count, the shortest and the
  number at the minimum of each reset::

      NOTE tb: 292 core resets, shortest 64 clk cycles, 291 at the minimum of 64
      NOTE tb: 292 APB resets, shortest 40000 ps, 146 at the minimum of 40000 ps
      NOTE tb: 0 pclk edges in an APB reset met an access in its access phase

* In reset_apb the master acts on ``presetn`` only at ``pclk`` edges, as a
  master with a synchronous reset does. ``psel`` and ``penable`` stay
  asserted through the first edge of each APB reset, where the transfer ends
  as aborted. The bench counts the edges at which the ``pclk`` edge check
  meets an access in its access phase, and reset_apb fails if there are
  none. Every other run keeps the master as it was.

No other run gives a reset below its minimum, and none gives a short one on
purpose.

3. Release 1.5 RTL
==================

Every run passed in Verilator (``tb/run.sh``) and in the four-state
simulator (``tb/run.sh --four-state``), with ``BENCH_JOBS=4`` and
``BENCH_BUILD`` set to a scratch folder::

    12 passed, 0 failed        (Verilator: 71 s with the build, 3 s of runs)
    12 passed, 0 failed        (four-state: 4 s)

The results per run are given in the following table. The edges judged are
the ``pclk`` edges in an APB reset at which an access was in its access
phase. The times are those of each Verilator run alone. Only reset_both
changed its length.

==============  =========  =========  =======  =======================  =========  ==========  ==========
Run             Cycles     Cycles     Core     APB resets (shortest,    Edges      Verilator   Four-state
                (1.4)      (1.5)      resets   at 40 ns)                judged
==============  =========  =========  =======  =======================  =========  ==========  ==========
workload        76,722     76,722     1        1 (71.6 ns, 0)           0          0.98 s      pass
reset_core      140,537    140,537    148      1 (71.6 ns, 0)           0          1.45 s      pass
reset_apb       119,507    119,507    1        139 (40.0 ns, 138)       110        1.31 s      pass
reset_both      135,893    195,373    292      292 (40.0 ns, 146)       0          1.24 s      pass
framing         58,370     58,370     7        1 (71.6 ns, 0)           0          0.54 s      pass
backpressure    106,425    106,425    1        1 (71.6 ns, 0)           0          0.70 s      pass
profile         83,471     83,471     1        1 (71.6 ns, 0)           0          0.63 s      pass
noise           87,934     87,934     1        1 (71.6 ns, 0)           0          0.73 s      pass
gain_edges      83,077     83,077     1        1 (71.6 ns, 0)           0          0.64 s      pass
mbist           48,603     48,603     2        1 (71.6 ns, 0)           0          0.33 s      pass
registers       21,271     21,271     1        1 (71.6 ns, 0)           0          0.24 s      pass
roundtrip       39,315     39,315     1        1 (71.6 ns, 0)           0          0.27 s      pass
==============  =========  =========  =======  =======================  =========  ==========  ==========

The shortest core reset in every run with a reset after power-on is 64
``clk`` edges. A reset of reset_both was placed at each ``clk`` step of an
undisturbed transfer and one step past its end, in both orders. That is
steps 0 to 77 of the 76-cycle profile write and steps 0 to 66 of the
65-cycle read, which span ``pclk`` cycles 0 to 7 and 0 to 6 of the transfer,
with 10 or 11 resets in each full ``pclk`` cycle for each order::

    NOTE 138046000 tb: both resets through a write: 7 OKAY, 0 PSLVERR, 149 aborted in 156 resets, clk 0 to 77
    NOTE 183846000 tb: both resets through a read: 5 OKAY, 0 PSLVERR, 129 aborted in 134 resets, clk 0 to 66

Of the 145 resets that end with the APB reset last, 143 last 70.2 ns. The
two at step 0 fall 1 ps after ``psel`` rises rather than just after a
``clk`` edge, so 64 ``clk`` edges take 59.4 ns there and the APB reset lasts
69.4 and 69.5 ns.

The figures before and after the fix are given in the following table.

==============================================  ==========================  ======================
Figure                                          Release 1.4 bench           Release 1.5 bench
==============================================  ==========================  ======================
reset_both APB resets after power-on            146                         291
of them below 4 ``pclk``                        72 (10 ns)                  0
of them at exactly 4 ``pclk``                   74                          146
transfer steps with an APB reset at 4 ``pclk``  even steps only             every step
resets judged by the rise checks                those of at least minimum   every reset
reset_apb edges judged in an access phase       0                           110
reset_both cycles                               135,893                     195,373
==============================================  ==========================  ======================

4. Bad inputs
=============

Each bad input was built in a scratch folder with the bench's Verilator
command, from a copy of the top's design description in which one file was
replaced. All twelve runs were run with seed 1. The error count is the
run's own total. The lines of each check were counted with a copy of the
bench that prints every error line, since the bench prints only the first
30. Five inputs were run:

* the ingress, the egress or the APB slave of release 1.5 with the register
  behind its gate reset to 1 (``in_ready``, ``out_valid``, ``pready``),
* release 1.5's top with ``pready`` no longer gated by ``presetn``,
* release 1.3's top (``git show ae7e363:rtl/fkns.sv``).

The results on release 1.5's RTL are given in the following table. Runs that
it does not name passed.

====================  ===========================================  ====================================================
Bad input             Runs that failed (errors)                    Lines of the check
====================  ===========================================  ====================================================
``in_ready`` 1        all twelve: reset_core (902), reset_both     ``in_ready 1, out_valid 0 as rst_n rose``:
                      (1,753), framing (53), mbist (7), the        reset_core 146, reset_both 290, framing 7, mbist 2,
                      others (1)                                   the others 1
``out_valid`` 1       all twelve: reset_core (606), reset_both     ``in_ready 0, out_valid 1 as rst_n rose``:
                      (1,379), framing (36), mbist (4), the        reset_core 136, reset_both 292, framing 7, mbist 2,
                      others (1)                                   the others 1
``pready`` 1          all twelve: reset_apb (282), reset_both      ``pready 1 as presetn rose``: reset_apb 139,
                      (437), the others (1)                        reset_both 292, the others 1
no ``pready`` gate    reset_apb (42), reset_both (39)              ``APB access ended with pready 1 during the APB
                                                                   reset``: reset_apb 21. ``pready 1 just after
                                                                   presetn fell``: reset_apb 21, reset_both 39
====================  ===========================================  ====================================================

With a register reset to 1, each failing run also shows the errors that
follow from it, such as beats taken while the input is disabled, and some
runs reach fewer resets than they do on good RTL. One run was repeated with
a line at each rise (reset_core with ``out_valid`` 1), and all 136 of its
rises were reported.

On release 1.3's top, framing (36 errors), reset_core (8), reset_apb (42)
and reset_both (46) failed, and the other eight passed. The lines of each
check are given in the following table.

====================================  ==================================================
Check                                 Runs (lines)
====================================  ==================================================
input beat in reset                   framing (30)
output beat in reset                  reset_core (5), reset_both (5)
APB access in reset                   reset_apb (21)
core reset falls                      framing (6), reset_core (3), reset_both (2)
APB reset falls                       reset_apb (21), reset_both (39)
====================================  ==================================================

The ``pclk`` edge check now fails on release 1.3's top in reset_apb, where
release 1.4's bench could not make it fail. The first lines of the checks
were as follows::

    ERROR 62000 tb: in_ready 1, out_valid 0 as rst_n rose
    ERROR 62000 tb: in_ready 0, out_valid 1 as rst_n rose
    ERROR 72000 tb: pready 1 as presetn rose
    ERROR 93616000 tb: pready 1 just after presetn fell
    ERROR 93626000 tb: APB access ended with pready 1 during the APB reset
    ERROR 43565000 tb: in_ready 1, out_valid 0 just after rst_n fell
    ERROR 43566000 tb: input beat with in_ready 1 during the core reset
    ERROR 68523000 tb: output beat with out_valid 1 during the core reset

The bench's own new checks were each run on a bad copy of the bench, on
release 1.5's RTL. These are given in the following table.

=============================  ==================================  =================================================
Bad bench                      Runs that failed (errors)           First line
=============================  ==================================  =================================================
``pulse_both_resets`` of 1.4   reset_both (166: 145 short resets,  ``APB reset of 10000 ps, shorter than its
                               21 with ``pready`` 1 at the rise)   minimum of 40000 ps``
core reset one edge short      reset_core (145), reset_both        ``core reset of 63 clk cycles (59283 ps),
                               (269), framing (6)                  shorter than its minimum``
reset_apb master as before     reset_apb (1)                       ``reset_apb: no APB reset met an access in its
                                                                   access phase at a pclk edge``
=============================  ==================================  =================================================

5. Open
=======

* reset_both runs 59,480 more ``clk`` cycles than before (44%), and gate
  simulation repeats it. Gate simulation, coverage and mutants were not run
  on this bench.
* The master of reset_apb keeps ``psel`` and ``penable`` through one ``pclk``
  edge of the reset. A master with a two-flop reset synchronizer would keep
  them through two or three edges, which no run gives.
* A core reset at its minimum is counted in ``clk`` edges sampled low. At
  step 0 of the sweeps it falls between edges and lasts 59.4 ns, less than
  64 full periods.
* The runs at tile edge 64 were not repeated with this bench. Every run
  above used seed 1, as sign-off's do. reset_apb, reset_both, reset_core and
  framing were also run with seeds 2 to 11 in Verilator. All passed except
  reset_core and reset_both at seed 4, which stop on the design's assertion
  ``part_gain: broadcast slot 6 seen where 6 was due`` in ``u_part0`` at
  68,266 ns, during the core reset in traffic. The release 1.4 bench stops
  there in the same way, so the cause is not in this change, and it is not
  diagnosed here.
* The partition bench gives its partition a power-on reset of 16 cycles. The
  partition's reset is an internal port behind the top's synchronizer, with
  no minimum of its own and no gated output, and that bench is unchanged.
