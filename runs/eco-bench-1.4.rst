=============================================
Reset-gated handshake checks, release 1.4
=============================================

1. Checks
=========

Release 1.4 gates ``in_ready`` and ``out_valid`` with ``rst_n``, and
``pready`` with ``presetn``, at the top level. The registers in the ingress,
the egress and the APB slave are unchanged. The top-level testbench gains
seven checks for this, kept as the patch ``eco/04-reset-handshake-checks.patch``
to the locked bench, which ``make eco-copy`` applies after the RTL,
constraint and design patches. They run in every run of the bench and report
through its own error count, so a failure ends the run in ``BENCH FAIL``.
Release 1.3's check that the two stream outputs are low once the reset has
been low for 11 ``clk`` cycles is kept as it was.

The checks, the instants at which they judge and their messages are given in
the following table. A step of 1 ps, the bench's time precision, is the first
time step after a reset edge.

=====================  ==============================================  =============================================
Check                  Judged                                          Message
=====================  ==============================================  =============================================
input beat in reset    each ``clk`` edge with ``rst_n`` low            ``input beat with in_ready 1 during the
                       (``in_valid`` and ``in_ready``)                 core reset``
output beat in reset   each ``clk`` edge with ``rst_n`` low            ``output beat with out_valid 1 during the
                       (``out_valid`` and ``out_ready``)               core reset``
APB access in reset    each ``pclk`` edge with ``presetn`` low         ``APB access ended with pready 1 during the
                       (``psel``, ``penable`` and ``pready``)          APB reset``
core reset falls       1 ps after ``rst_n`` falls                      ``in_ready 1, out_valid 0 just after rst_n
                                                                       fell``
APB reset falls        1 ps after ``presetn`` falls                    ``pready 1 just after presetn fell``
core reset rises       1 ps after ``rst_n`` rises, after 64 ``clk``    ``in_ready 0, out_valid 1 as rst_n rose``
                       edges or more with ``rst_n`` low
APB reset rises        1 ps after ``presetn`` rises, after 40 ns or    ``pready 1 as presetn rose``
                       more with ``presetn`` low
=====================  ==============================================  =============================================

The bench may not reach inside the design, so the registers behind the gates
are seen only at the pins, in the time step after a reset rises and before
the next clock edge. An output that is X fails as one that is 1 does.
The rise checks judge only a reset of at least its minimum length
(specification, section 7.3), since the statement that the registers are
low when the reset ends rests on that length.

2. Patched RTL
==============

All four patches were applied to a copy (``make eco-copy``) over commit
9b2fb23, and the ECO's configuration was run on the patched RTL and bench::

    make eco-copy
    signoff run signoff/fkns_eco.toml --only lock,design,bench -j 4 --out build/so_bench

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 29 s
    SIGNOFF PARTIAL fkns_eco (not signed off): 3 passed; not run: coverage, ...

The design check found no reference inside the design, no DPI call and no
file write in the patched bench. The same twelve runs also passed in the
four-state simulator (``tb/run.sh --four-state``, from a tree holding the
patched ``rtl/fkns.sv`` and bench files in place of release 1.3's, 12 runs in
4 s). The results per run are given in the following table. The counts of
reset edges were taken from a copy of the patched bench that prints a line
at each judgement, built and run as sign-off builds and runs the bench.

==============  ==========  ==========  ============  ==================  ==================  ==========  ===========
Run             Cycles      ``rst_n``   ``presetn``   ``rst_n`` rises     ``presetn`` rises   Verilator   Four-state
                            falls       falls         judged              judged (skipped)
==============  ==========  ==========  ============  ==================  ==================  ==========  ===========
workload        76,722      0           0             1                   1                   pass        pass
reset_core      140,537     147         0             148                 1                   pass        pass
reset_apb       119,507     0           138           1                   139                 pass        pass
reset_both      135,893     146         146           147                 75 (72)             pass        pass
framing         58,370      6           0             7                   1                   pass        pass
backpressure    106,425     0           0             1                   1                   pass        pass
profile         83,471      0           0             1                   1                   pass        pass
noise           87,934      0           0             1                   1                   pass        pass
gain_edges      83,077      0           0             1                   1                   pass        pass
mbist           48,603      1           0             2                   1                   pass        pass
registers       21,271      0           0             1                   1                   pass        pass
roundtrip       39,315      0           0             1                   1                   pass        pass
==============  ==========  ==========  ============  ==================  ==================  ==========  ===========

The registers run is the one with stuck macro bits. The power-on resets are
low from time 0, so they have no falling edge in Verilator, and their ``clk``
and ``pclk`` edges are judged by the edge checks.

In its first form the APB rise check judged every rise, and reset_both failed
on the patched RTL with 12 lines such as::

    ERROR 93614000 tb: pready 1 as presetn rose

These rises follow an APB reset of 10 ns, one ``pclk`` period. When the bench
releases the APB reset after the core reset (``pulse_both_resets`` with its
argument set) while ``rst_n`` is still high, its wait for ``rst_n`` passes
before ``pulse_core_reset`` lowers ``rst_n`` 1 ps later, so ``presetn`` is
raised 10 ns after it fell. That is below the 4 ``pclk`` minimum, the APB
slave's synchronized reset has not reached ``pready``'s register, and the
register's value from a transfer that the reset cut shows at the pin when
the gate opens. The check now judges only rises after the minimum length,
and the 72 short resets of reset_both are left out of it (section 5).

3. Release 1.3's RTL
====================

The patched bench was run against release 1.3's ``rtl/fkns.sv``, through a
copy of the ECO's design description in which only the top level's file was
set back to ``rtl/fkns.sv`` (``signoff run signoff/fkns_eco.toml --only
design,bench``). Four runs failed, with the error counts in the following
table. The other eight passed. Seven of them apply no reset after power-on,
and the one core reset of mbist comes while both stream outputs are low.

==============  ======  ==========================================================
Run             Errors  New checks that failed (lines)
==============  ======  ==========================================================
reset_core      8       core reset falls (3), output beat in reset (5)
reset_apb       21      APB reset falls (21)
reset_both      28      core reset falls (2), output beat in reset (5), APB reset
                        falls (21)
framing         36      core reset falls, input beat in reset (30 lines printed)
==============  ======  ==========================================================

The first lines of each failing kind were as follows, with the bench's own
note of the beats taken in the framing run's first reset::

    reset_core  ERROR 68522000 tb: in_ready 1, out_valid 1 just after rst_n fell
    reset_core  ERROR 68523000 tb: output beat with out_valid 1 during the core reset
    reset_apb   ERROR 93616000 tb: pready 1 just after presetn fell
    reset_both  ERROR 99196000 tb: pready 1 just after presetn fell
    framing     ERROR 43565000 tb: in_ready 1, out_valid 0 just after rst_n fell
    framing     ERROR 43566000 tb: input beat with in_ready 1 during the core reset
    framing     NOTE 43625000 tb: reset at beat 1, 5 beats taken during the reset, 249 left

Release 1.3's existing check, which allows 11 cycles, passed in every run.
In the four-state simulator all twelve runs fail on release 1.3's RTL at the
start, where ``rst_n`` goes from X to 0 while the unreset registers drive X
(``in_ready x, out_valid x just after rst_n fell``).

The rise checks and the ``pclk`` edge check did not fail on release 1.3. Its
ports are the registers themselves, which the synchronized resets clear
within a few cycles of each reset, far inside the minimum lengths, so they
are low at every rise. The APB edge check cannot fail with the bench's APB
master, which lowers ``psel`` and ``penable`` as ``presetn`` falls, so on
release 1.3 a cut transfer shows only in the fall check.

4. Bad inputs for the other checks
==================================

The three checks that release 1.3 does not trip were each run on a bad
input of their own, built in a scratch copy with sign-off's build command
for the bench. Three inputs set a register behind a gate to 1 in its reset
branch, in the patched RTL, and the fourth takes out the bench master's
lowering of ``psel`` and ``penable`` as ``presetn`` falls, on release 1.3's
RTL. They are given in the following table.

=========================  ====================  ===============================  ==========================================================================
Bad input                  Source changed        Runs (error lines)               First line of the check
=========================  ====================  ===============================  ==========================================================================
``in_ready`` reset to 1    ingress               workload (1), reset_core (58),   ``ERROR 62000 tb: in_ready 1, out_valid 0 as rst_n rose``
                                                 reset_both (46)
``out_valid`` reset to 1   egress                workload (1), reset_core (50),   ``ERROR 62000 tb: in_ready 0, out_valid 1 as rst_n rose``
                                                 reset_both (50)
``pready`` reset to 1      APB slave             workload (1), reset_apb (50),    ``ERROR 72000 tb: pready 1 as presetn rose``
                                                 reset_both (30)
master keeps ``psel``      bench's APB master    reset_apb (30), reset_both (30)  ``ERROR 93626000 tb: APB access ended with pready 1 during the APB reset``
=========================  ====================  ===============================  ==========================================================================

With the same master on the patched RTL, reset_apb and reset_both pass.

5. Open
=======

* In reset_both, 72 of the 146 APB resets that follow power-on last one
  ``pclk`` period, below the minimum of specification section 7.3, for the
  cause given in section 2. The rise check skips them, and an APB reset
  released after the core reset has its full length only at power-on. The
  stimulus is in the locked bench and is unchanged here.
* The APB edge check is seen to fail only with a changed bench master. With
  the bench as it is, the APB side rests on the fall check.
* Coverage, mutants and gate-level simulation of the ECO were not run, so
  the new checks have not been run on the patched netlists.
* The runs at tile edge 64 (``make bench-64``) were not repeated with the
  patch, and every run used seed 1, as sign-off's do.
