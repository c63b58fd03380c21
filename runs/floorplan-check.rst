===============================
Floorplan check and flow checks
===============================

1. Floorplan check on a bad input
=================================

``scripts/check_floorplan.py`` was run on a copy of the placed partition in
which one noise SRAM was turned from FN to N and the scan gate of chain 2 was
taken off ``scan_out[2]``. It failed with exit status 1::

    FAIL  sram orientation       u_noise.g_macro[0].u_sram.u_macro N
    FAIL  scan chains            chain 2 does not reach scan_out[2] through its AND gate
    2 targets missed

On the placed partition itself every target passes.

2. Flow checks
==============

The macro check stopped the first partition floorplan, in which the placer
moved the SRAM row onto the 48 nm track grid and so 36 nm above the core::

    FLOW CHECK FAILED: illegal macros
      u_buffers.g_macro\[0\].u_sram.u_macro lies outside the core

The row's bottom edge is now put on that grid below the core's top. The
constraint check stopped the first top placement on the asynchronous resets'
unconstrained endpoints (see the first placement). A check of a layout log
fails a stage on the timer's warnings that a constraint names nothing.
