=====================
Partition route trial
=====================

1. Run
======

The partition's clock tree and route scripts were run after placement
(``make build/fkns_part/route.odb``), in the free mode, which leaves scan_en
untimed so that shift paths get hold repair. The whole flow from synthesis to
a routed database takes about two minutes. The routed database was then judged
by parts of a sign-off run, with the command's own extraction, in every mode
at every corner::

    signoff run signoff/fkns_part.toml --only parasitics,electrical,slack,equiv,structure -j 4
    figures: period_ns=0.941 setup_slack_ns=0.036959 hold_slack_ns=0.010298

An earlier part run on the same flow (``--only structure,antenna,timing`` and
``--only structure,crossings,equiv,placement,macros,grid,routing``) found
placement, macros, grid, routing, antenna, equivalence, crossings, corners,
clocks, sdc, constrained and exceptions free of failures. No whole run, GDS,
power, drop or gate simulation has been made.

The following table gives the flow's own figures by stage, slack by estimated
wires.

=========  ==========  =========  ==========  ==============  =============
Stage      Setup WNS   Setup TNS  Hold WNS    Router markers  Cell area
=========  ==========  =========  ==========  ==============  =============
place      -0.116 ns   -16.21 ns  0.000 ns                    12,303.2 um2
cts        0.000 ns    0.00 ns    0.000 ns                    12,683.0 um2
route      0.000 ns    0.00 ns    0.000 ns    0               12,781.7 um2
=========  ==========  =========  ==========  ==============  =============

After repair SLVT is 10.0% of the cells (``scripts/check_cells.py``).

2. Faults found and mended
==========================

* The first route left two markers at the clock pin, which the flow had drawn
  by hand at 48 by 384 nm on M5 (``Width Table`` and ``Min Area`` on M5). The
  pin placer now places the clock pin within 0.5 um of the centre of the south
  edge, with legal shapes, and the route ends with no marker.
* Sign-off found 12 nets without full parasitics and four scan outputs with
  no port buffer::

      fail SS: 12 of 85195 loaded nets have no or partial parasitics: scan_out[0], ...
      fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...

  The scan gates were named after their ports, with brackets, which the
  DEF's readers take for bus bits, and port buffering passes over an output
  that is constant in functional mode. The stitcher now names them without
  brackets and puts a buffer between each gate and its port. The second run
  found both checks clean.
* The profile pins, 768 nm long, reached the end caps on the east side, and
  the pin placer moved 41 of them off their partners' heights. They are now
  384 nm long and face each other bit for bit.

3. Not checked
==============

No GDS is streamed, so DRC and LVS have not run. Power, static drop, gate
simulation and the proof of the routed netlist against the RTL have not run.
