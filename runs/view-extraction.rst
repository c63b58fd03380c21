=====================================
Partition views and the top's tree
=====================================

1. Finding
==========

The first flat timing run of both levels, on the routed top of commit
b38b68b and its partition, missed setup by 60 ps at SS on paths that leave a
partition and hold by 16 ps at FF on paths that enter one, while the top's
own sign-off run, which times the partitions by their views, passed setup
with 26 ps in hand. The flat report put the partitions' registers about
215 ps after the top's.

::

  func SS  setup -0.0596 ns, 9 endpoints   u_part3/err_credit to g_run[3].u_status...
  func FF  hold  -0.0163 ns, 32 endpoints  g_run[0].u_config... to u_part0/bist_start_q

2. Cause
========

The view script extracted the routed partition's wires but never read the
extraction back, and the timer sees an extraction only as SPEF. The views
therefore carried the partition's clock tree without its wires: an insertion
delay of 215 ps at SS against 307 ps with the wires, and clock-to-output
arcs short by the same amount. The top's tree builder balanced its
registers against the shorter figure.

3. Fix
======

The view script now writes the extraction as SPEF and reads it back before
the timing model is written, one corner a session as before. The views also
follow the new ECO stage of the partition. With the new views the top's
partition clock pins arrive about 300 ps before its registers at SS.

The following table gives the clock arrivals at SS on the top's ECO
database with its own extraction (``build/fkns``, content of commit 4cfa867).

==================================  ===================  ===================
Figure                              Views before fix     Views after fix
==================================  ===================  ===================
partition insertion in the view     215 to 227 ps        308 to 360 ps
arrival at u_part0..3/clk           about 676 ps         491 to 504 ps
mean arrival at top registers       829 ps (sign-off)    792 ps
==================================  ===================  ===================

The flat timing of the final layouts is recorded in ``runs/signoff.rst``.
