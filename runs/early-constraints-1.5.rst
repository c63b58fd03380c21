======================================
Early constraint run, release 1.5
======================================

Release 1.5 takes release 1.4's reset gates into the top's RTL and
constraints. The constraints are those of the ECO's patch, now in
``constraints/fkns/fkns.sdc``: the bounds from ``rst_n`` and ``presetn`` reach
only the synchronizers' first stages, each reset's fall is timed to its gated
outputs as an ordinary path to each output's budget in each mode's period,
and the rise is a false path that the bench's rise checks prove. The locked
limits now give the two resets an entry of their own ahead of the catch-all,
with an input delay of at least 0 from the mean clock arrival.

Runs
====

Both runs are ``signoff run signoff/fkns.toml --early build/fkns/synth.v`` on
the top synthesized from the gated RTL (commit 849a446). The first kept the
ECO's input delay of exactly 0::

  set_input_delay 0 {*}$core [get_ports rst_n]

  PASS  constrained  26 of 26 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  sdc          30 of 33 items passed
        fail input_delay/func: presetn, rst_n: [0, 0] ns as written at SS (max above 0)
        fail input_delay/shift: presetn, rst_n: [0, 0] ns as written at SS (max above 0)
        fail input_delay/capture: presetn, rst_n: [0, 0] ns as written at SS (max above 0)

The new entries are met (a minimum of at most 0 and a maximum of at least
0), but sign-off also wants a budget that counts from the mean arrival to lie
above it. Each reset's maximum input delay is therefore 1 ps and its minimum
0 (commit c4537d8), which tightens the timed paths by 1 ps and changes no
bound. The second run, on the netlist synthesized with those constraints::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          33 of 33 items passed
  figures: timed_endpoints=21334 exceptions=18 excepted_endpoints=601 max_delays_ns=0.941 multicycles=11
  SIGNOFF PARTIAL fkns (not signed off): 4 passed; not applicable: placement

The exceptions check notes, as in every release, that the scan inputs'
multicycle paths need the project's own proof: the equivalence proof of the
placed netlist, which holds ``scan_en`` low, and in which ``scan_in`` reaches
no state, as the comment above them in the constraints says.

Figures
=======

The following table compares the early runs of the ECO in release 1.4 and of
the top in release 1.5.

=====================================  ===============  ===============
Figure                                 1.4 (ECO)        1.5
=====================================  ===============  ===============
``sdc``                                30 of 33         33 of 33
``constrained``                        26 of 26         26 of 26
``exceptions``                         3 of 3           3 of 3
Exceptions                             16               18
Excepted endpoints                     592              601
Longest maximum delay                  0.941 ns         0.941 ns
=====================================  ===============  ===============

The two more exceptions are the rise-only false paths, which came after
release 1.4's early run. No exception exceeds 0.941 ns. The early run leaves
out every check that needs a layout; the placed and routed top is judged by
the whole sign-off runs (run record Release 1.5).
