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
width and spacing rules allow, and M7 straps 0.96 um at the same 4.8 um
pitch, which leaves 1.9 um of every 4.8 um for the top's signals on M7 (its
signal wiring is about 17 mm in all). The probe on the rebuilt top reads
8.5 mV on VDD and 8.2 mV on VSS.

The sign-off figures of the top's drop and the per-instance sums are
recorded in ``runs/signoff.rst``. The probe is an estimate of the project's
own and judges nothing: it leaves out the profile SRAMs' 3.5 mW each and
gives each top cell a nominal 0.1 uW.
