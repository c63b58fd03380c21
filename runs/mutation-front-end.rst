=====================================
Mutation run on the RTL as read
=====================================

1. Run
======

The first mutation check of the top level
(``signoff run signoff/fkns.toml --only mutants``, commit cd5ebab) stopped
before drawing a mutant, because the testbench failed on the RTL as the
mutation front end reads it::

    error run: with no mutant on, run test=workload of fkns_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 137421000 sink:
    tile 0 (fiber 0, tile 1000) beat 0: data fe1a01e80032fa42, expected
    ffc5fe000469ff25

The same RTL passes all twelve runs in the simulator.

2. Diagnosis
============

Each unit was read alone through the same front end and passes, with the rest
of the design as written, and run in the top-level testbench. Two units failed
the workload and framing runs:

=================  ==========================================================
Unit               Symptom
=================  ==========================================================
``part_gain``      every noise word written back held only its lowest field,
                   so each tile after a fiber's first was wrong
``fkns_profile``   every profile write went to entry 0 of its word
=================  ==========================================================

Both write a part-select with a variable base on the left-hand side
(``noise_wdata[64*odd + 32*second +: 16] <= ...`` and
``merged_word[32*entry +: 32] = ...``). The front end evaluated the base as
zero. Synthesis may read such code the same way, and the equivalence check
of a netlist against a reference from the same reader would not show it.

3. Fix
======

Both assignments are now decodes over the constant positions (commit 87398b1).
With them the whole design, read through the front end, passes all twelve
runs, and the mutation check passes.

=====================  =============  ================
Check                  Before         After
=====================  =============  ================
workload on read RTL   fails          passes
all runs on read RTL   not run        12 of 12 pass
mutants, top           error          26 of 30, 18 of 20 caught
=====================  =============  ================

No netlist from before the fix was simulated at gate level, so whether
synthesis had misread the same lines is not known.
