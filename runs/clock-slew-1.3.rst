=============================
Clock slew, release 1.3
=============================

1. Result
=========

Every wire of both final layouts is drawn at its layer's own width (``make
wire-widths``), so the project's extraction (``flow/lib/extract.tcl``) and
sign-off's read the same wires, and ``make clock-slew`` reads that extraction
again (``final.spef``). On release 1.2's layouts it agreed with sign-off's
parasitics within 0.000 ps at every pin of all 18 runs, and failed at the
three riser ends (89.5 to 95.5 ps at SS) and at two pins of the first
partition's pin net (62.0 and 60.7 ps), which release 1.2's check, on the
router's extraction, had read at 54 to 57 ps (run record Release 1.2 timed
as drawn, section 8).

On the release 1.3 working layouts (partition of commit 4713528, top of
commit 0f9d6c8) every tree pin of both levels is within the 60 ps
clock-path limit in every mode at every corner. The worst pin of each level
and corner is given in the following table; the three modes read the same.

=========  ======  ==========  ===================================================
Level      Corner  Worst (ps)  Pin
=========  ======  ==========  ===================================================
fkns_part  SS      57.3        ``clkbuf_leaf_0_u_gain_gate_u_cell_nwse_gclk/A``
fkns_part  TT      50.6        ``clock_trunk_se/A``
fkns_part  FF      52.9        ``clock_trunk_se/A``
fkns       SS      49.5        ``clock_root/A``
fkns       TT      44.6        ``clock_pin_1/A``
fkns       FF      43.3        ``clock_pin_1/A``
=========  ======  ==========  ===================================================

The top's risers end at 31 to 38 ps, since each is cut twice (run record Top
clock distribution, release 1.3). The partition's worst pins are its local
trees' leaves (aimed at 55 ps, read up to 57 ps once routed) and the inputs
of its quadrant cells at the end of each 71 um H branch.

2. Wire widths
==============

``make wire-widths`` passes on both final layouts: every routed segment is
at its layer's default width; the rules ``clock_trunk`` (both levels) and
the tree builder's ``CTS_NDR_0`` widen only the spacing. On release 1.2's
layouts the top fails on the three M7 risers at 0.160 um, and the partition
passes. The script cases cover a rule of 0.16 um on M7, a tapered wire, a
patch, a taper rule and the unreadable inputs (``make script-cases``).
