===================================
Top grid strengthened on M7 and M8
===================================

1. Run
======

The top's own drop had not been judged with the partitions' load. A probe
of the static drop on the routed top of commit b38b68b, with 43.3 mW drawn
by each partition (the partition's sign-off power), the top's cells at a
nominal load and each bump fed at its centre, read 14.6 mV (2.3% of 0.63 V)
at u_part2 on VDD, against a top share of 1.9%. Per instance, with the
partition's own 0.36% and the factor 1.25, four of eight rails were over 3%.

2. Diagnosis
============

The probe was repeated with one layer at a time made ideal, to see where the
drop arises.

=================================  ======================
Layer made ideal                   Worst VDD drop (mV)
=================================  ======================
none                               14.56
M7                                 9.68
M8                                 5.36
M9                                 11.06
V7 and V8                          12.58
M8, M9 and V8                      3.20
=================================  ======================

M8 carried most of the drop: its straps were 1.6 um wide at 10 um pitch,
16% of the area for each net, and M8 has the same sheet resistance as M7
(0.40 ohm a square). M8's widest wire is 2.0 um, and wires of 1 um and more
need 1 um of spacing.

3. Fix
======

M8 straps are now 2.0 um at 6 um pitch (33% for each net), the most that the
width and spacing rules allow, and M7 straps were widened to 0.96 um at the
same 4.8 um pitch (the top's signal wiring on M7 is about 17 mm in all). The
probe on the rebuilt top read 8.5 mV on VDD and 8.2 mV on VSS.

4. DRC of the wider grid
========================

A sign-off run of the top on that grid (``build/signoff/fkns.pre``, layout of
commit 31c2566) failed DRC on two rules that stock blocks never meet:

::

  fail rule/M7.W.2: 377 of 'Max. horizontal width of M7 : 640nm' at (40.14, 114.79) in fkns ...
  fail rule/M9.W.5: 46 of 'Max. width of M9 : 2000nm' at (32.38, 139.34) in fkns ...

The 0.96 um M7 straps were too wide, and every 20 um bump square was too
wide for M9. M7 widths may also not be a whole multiple of 64 nm (M7.W.3).
M7 straps are now 0.608 um at 3.2 um pitch, and each bump square is slotted
into seven fingers of 2 um with 1 um slots. With bars across the fingers the
drop analysis lost the fingers' contact to M8 (29 mV at u_part0 with either
one or seven feed points, and 18 mV with M9 and V8 ideal), so the fingers
stand alone and the bump joins them. Sign-off feeds each bump at the middle
of each finger.

The following table gives the probe's worst drop at each partition instance
at 1.0 times load.

=====================================  =========  =========  =========  =========
Grid                                   u_part0    u_part1    u_part2    u_part3
=====================================  =========  =========  =========  =========
first grid, VDD                        12.51      14.43      14.56      13.29
wider M7 and M8, solid bumps, VDD      6.78       7.91       8.54       7.48
final grid, fingers fed, VDD           7.29       6.31       7.68       7.06
final grid, fingers fed, VSS           6.58       7.04       7.20       7.15
=====================================  =========  =========  =========  =========

The sign-off figures of the top's drop and the per-instance sums are
recorded in ``runs/signoff.rst``. The probe was a scratch script around
OpenROAD's analyze_power_grid, not kept in the repository, and judges
nothing: it leaves out the profile SRAMs' 3.5 mW each and gives each top cell
a nominal 0.1 uW.
