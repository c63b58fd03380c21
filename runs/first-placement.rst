===============
First placement
===============

1. Runs
=======

Both levels were taken through global placement, scan stitching, port
buffering, design repair and legal rows with ``make place`` and
``make top-place``, in functional mode at the SS and FF corners with ideal
clocks. The figures below come from ``build/LEVEL/reports/place.metrics`` and
``place.timing.rpt``.

The following table gives the placed results.

=========  ==========  =========  ==========  ========  =============
Level      Setup WNS   Setup TNS  Hold WNS    Overflow  Cell area
=========  ==========  =========  ==========  ========  =============
fkns_part  -0.292 ns   -63.98 ns  0.000 ns    0.099     12,162.9 um2
fkns       -0.754 ns   -313.18 ns 0.000 ns    0.099     3,138.7 um2
=========  ==========  =========  ==========  ========  =============

The partition starts at 53.0% utilization of a 193.75 by 198.45 um core. Its
six SRAMs stand in one row on the north edge in three mirrored pairs with
12 um channels, and ``scripts/check_floorplan.py`` passes every target. The
four chains hold 4,265 or 4,266 flops each. The placed netlist is proved equal
to the RTL with scan_en held low (``make prove``, equivalence checker exit 0).

2. Partition paths
==================

The worst partition paths run from the sequencer's buffer selection into the
write-data and address registers of ``part_buffers``, for example::

    Startpoint: u_sequencer.engine_buffer$_DFFE_PP_
    Endpoint: u_buffers.macro_addr[1][1]$_DFFE_PP_

The select fans out to every bit of the 128-bit word mux, and placement adds
buffer chains on it. Timing repair has not run at this stage. The trial clock
tree and route that followed (see the partition route trial) close these
paths by repair alone, so no change was made.

3. Top paths
============

The worst top paths start at the core reset pipeline next to the west pins
and cross the 912 um die to the strips and the memory test::

    0.0    0.0 ^ core_reset_pipe[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 1634.7   data arrival time
 -754.3   slack (VIOLATED)

One register stage cannot carry the reset across the die at 0.941 ns. The fix
belongs in the top's RTL: a reset pipeline stage in each region (west column,
each strip quarter) ahead of its loads. It stays open until then.

4. Constraint changes
=====================

Two failures of the flow's own constraint check changed the constraints.

* ``rst_n`` and ``presetn`` had a maximum delay but no input delay, and the
  timer listed the three synchronizers' first stages as unconstrained
  endpoints. Both inputs now have an input delay of 0 as the start of their
  one-period bound.
* In functional mode the top's ``scan_in`` ports, at their 4.5 ns budget, were
  timed into the scan inputs of flops and partitions at 0.941 ns and missed by
  up to 4.7 ns, because the kit's scan flops keep an unconditional check on SI.
  These paths now get six periods in functional and capture mode. No state
  depends on them there, which the equivalence of the placed partition with
  its RTL under scan_en low shows. The early sign-off run notes that this
  proof is the project's own.
