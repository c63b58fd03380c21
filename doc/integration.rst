===================================================
Veranda-FKNS adaptive f-k noise suppressor
===================================================

-----------------------
Integration
-----------------------

Veranda-FKNS is a hard block for ASAP7 at 1.0625 GHz. It takes tiles of
strain-rate samples on a 64-bit stream at its south edge, removes stationary
noise in the frequency-wavenumber domain, and returns the cleaned tiles in
arrival order on a matching stream at its north edge. Profiles are loaded and
the memory test is run over a 32-bit APB port on the west edge. The block is a
top level ``fkns`` with four copies of one hardened partition ``fkns_part``
(``u_part0`` to ``u_part3``, west to east) and 26 SRAM macros. The chip sees
only ``fkns``. The views of ``fkns_part`` are handed off as well, because the
top's views are built on them and the chip's LVS and flat timing need them.

The block is built at a tile edge (``TILE_EDGE``) of 32, which the
Veranda-FKNS specification, section 5.6, describes. The ports, registers,
clocks, modes, resets, budgets and the supply scheme are the same at both
edges, and only the beat counts of a tile differ at the ports (Veranda-FKNS
interface, section 1.1). The figures of this document come from the release
1.1 layouts of both levels at 32, built from commit 1f349e1 content, and from
the sign-off runs on them (Release 1.1). Release 1.1 changes the layout and
the partition's minimum input delays, which now carry the top's measured
launch (section 2.2). The scan chains are stitched again on the built clock
tree (section 6.1), and the clock trees of both levels aim at 50 ps of slew.
The top clocks its profile stage three buffers and its input stream's skid
registers one buffer later than its other registers (Veranda-FKNS
specification, section 9). Release 1.1 is the content of commit e6e2a49, and
its release run rebuilt these layouts byte for byte (Release 1.1, section 2).
The RTL, the testbench, the outline and the constraints of ``fkns`` are those
of release 1.0, but the top's pins stand at new positions (section 1.2).

Release 1.0's figures are given beside the new ones where they changed. They
come from the layouts of commit e62a378 content and the sign-off runs on them
(Whole sign-off at tile edge 32, sections 1 and 2). Release 1.0 is the content
of commit 7814cb9: one ``make signoff`` under the release bars on a clean
checkout of it rebuilt both levels byte for byte to the same netlists and DEFs
and gave SIGNOFF PASS at both levels (Release 1.0, section 1), with the same
figures.

Release 1.5 takes the reset gates of the handshake outputs, which release 1.4
added as a metal-only ECO of release 1.3's top, into the top's RTL,
constraints and testbench, and lays the top out again from its own scripts
with the reset paths designed in (Veranda-FKNS specification, section 12).
The partition is release 1.3's, byte for byte, and the top's pins, pin order
and outline are release 1.3's. Release 1.5 changes the interface as follows:

* The bounds from each reset's fall to its gated outputs are those of the
  release 1.5 layout (section 3).
* The top's scan chains are stitched again on its new clock tree, so the
  order of the flops in chains 16 to 19 is new, and test patterns must be
  generated again (section 6.1).
* The top's spare clusters are placed again, so its spare cell file is new
  (section 8.1).

The condition of use at the resets is kept (section 3), and the top's
insertion delay stays within 15 ps of release 1.3's (section 2.1).

1 Outline and pins
==================

1.1 Outline
-----------

The die is four times as wide as it is tall. Its long edges face the two
neighbors, the acquisition front end to the south and the event classifier to
the north. The west column holds the two profile SRAMs and the APB, register
and memory-test logic, and the four partitions stand side by side in
orientation R0 between a south and a north strip (Veranda-FKNS specification,
section 8.1). The block routes signals on M1 to M7, and M8 and M9 carry power
only. Its LEF obstructs M1 to M9 over the whole outline, so the chip routes
nothing across the block.

The outline is given in the following table, from the release 1.1 layouts,
whose sizes are derived in the Veranda-FKNS specification, section 8.3. The
outline, the partitions and the SRAMs stand where they stood in release 1.0.
The cells are counted without taps, fillers, decaps and macros. The counts of
cells and registers are also those of the sign-off runs of both levels
(Release 1.1). Release 1.0 had 65,795 cells per partition and 25,209 in the
top, 288,389 in all, and the fewer cells of release 1.1 are mostly hold
buffers (Veranda-FKNS specification, section 2.2).

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 36 24

   * - Item
     - Value
     - Source
   * - die of ``fkns``
     - 865.08 by 216.27 um (4.000 to 1)
     - top, final DEF
   * - core of ``fkns``
     - 864.00 by 215.19 um
     - top, floorplan log
   * - outline of ``fkns_part``
     - 182.412 by 187.11 um
     - partition, final DEF
   * - west column
     - 93.85 um wide
     - top, floorplan log
   * - lower left corners of ``u_part0`` to ``u_part3``
     - (102.528, 14.592), (293.184, 14.592), (483.840, 14.592),
       (674.496, 14.592) um
     - top, final DEF
   * - strips south and north of the partitions
     - 14.592 um and 14.568 um
     - top, final DEF
   * - channels between partitions
     - 8.244 um
     - top, final DEF
   * - profile SRAMs (``fakeram7_256x256``)
     - highway at (8.208, 117.696) um in MY, subsea at (53.458, 117.696) um
       in R0
     - top, final DEF
   * - cells after layout
     - 62,750 per partition, 24,112 in the top, 275,112 in all
     - both, final netlists
   * - registers
     - 12,476 per partition, 4,957 in the top (release 1.6)
     - both, final netlists

1.2 Pin sides and layers
------------------------

Each interface stands on the edge that faces its neighbor. The top's pins
stand on M5 on the south and north edges and on M4 on the west edge, and no pin
stands on the east edge.

The pin groups of ``fkns`` are placed as given in the following table, from
the hand-off LEF of the release 1.1 top (``make handoff`` on the release 1.1
layouts, section 8.2), which agrees with the top's final DEF. Positions are
pin centres along the edge, from the die's lower left corner, and every pin
is 0.024 um wide and 0.084 um deep at the die edge.

.. list-table:: Top-level pin positions
   :header-rows: 1
   :widths: 26 12 10 52

   * - Interface
     - Edge
     - Layer
     - Position (um)
   * - ``clk``
     - south
     - M5
     - x = 432.06
   * - input stream
     - south
     - M5
     - x = 480.83 to 488.99
   * - output stream
     - north
     - M5
     - x = 444.54 to 452.70
   * - APB with ``pclk`` and ``presetn``
     - west
     - M4
     - y = 45.56 to 53.82
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y = 53.92 to 57.95

In release 1.1 the top's pin placer set each group within its region of the
edge and put three groups at new offsets, each with its order and pitch kept.
Against release 1.0 the input stream stood 6.048 um further east, the output
stream 0.288 um further east and the west group 0.960 um further north.
``clk`` did not move, and the partition's pins were those of release 1.0.

From release 1.2 the pins of both levels are frozen. Each level places its
signal pins from a committed pin plan, generated once from the final layouts
of release 1.1 (commit e6e2a49), and the pin placer decides no position
(Veranda-FKNS specification, section 8.1). Every signal pin of both levels,
with its layer, shape and position, the order of the pins along each edge and
the outline are therefore identical to release 1.1's, and the positions in
the table above hold. Sign-off's frozen check and ``make pin-plan-check``
compare the release 1.2 layouts and hand-off LEFs with the plans
(run record Release 1.2).

The partition's own pins face its neighbors within the top: clock, reset, load
stream, control, status and test on its south edge (M5), the unload stream on
its north edge (M5), and the profile bus on its west and east edges, alternating
between M4 and M6 at the same heights on both edges so that neighbors abut
(Veranda-FKNS specification, section 8.2).

1.3 Pins by interface
---------------------

The ports of ``fkns`` are grouped by interface in the following table. Their
meaning and protocol are given in the Veranda-FKNS interface, sections 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 18 50 8 24

   * - Interface
     - Ports (width)
     - Pins
     - Clock
   * - clocks
     - ``clk`` (1), ``pclk`` (1)
     - 2
     -
   * - resets
     - ``rst_n`` (1), ``presetn`` (1)
     - 2
     - asynchronous
   * - input stream
     - ``in_valid`` (1), ``in_ready`` (1, out), ``in_data`` (64),
       ``in_fiber`` (3), ``in_tile`` (16), ``in_last`` (1)
     - 86
     - ``clk``
   * - output stream
     - ``out_valid`` (1, out), ``out_ready`` (1, in), ``out_data`` (64, out),
       ``out_fiber`` (3, out), ``out_tile`` (16, out), ``out_last`` (1, out)
     - 86
     - ``clk``
   * - APB
     - ``psel``, ``penable``, ``pwrite`` (1 each), ``paddr`` (16),
       ``pwdata`` (32), ``prdata`` (32, out), ``pready`` (1, out),
       ``pslverr`` (1, out)
     - 85
     - ``pclk``
   * - test
     - ``scan_en`` (1), ``test_mode`` (1), ``scan_in`` (20),
       ``scan_out`` (20, out)
     - 42
     - ``clk``, and ``pclk`` for chain 19
   * - supplies
     - ``VDD``, ``VSS`` at the bumps (section 7.1)
     - 2
     -

The block has 303 signal pins. ``out_data`` and every other output come from
flip-flops, except ``in_ready``, ``out_valid`` and ``pready``, which are
gated by their resets at the pins. These three are the only combinational
paths from an input to an output (section 3).

2 Clocks
========

2.1 What the chip provides
--------------------------

The chip provides the two clocks of the following table. They are asynchronous
to each other, and the block crosses between them by its own synchronizers.
Timing was closed with 28 ps of setup and 8 ps of hold uncertainty on both
clocks and 5% on-chip variation (Veranda-FKNS specification, section 7.1), so
the jitter of the clocks at the pins must stay within that uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 14 28 18 40

   * - Clock
     - Period
     - Pin
     - Serves
   * - ``clk``
     - 0.941 ns (1.0625 GHz) in ``func`` and ``capture``, 10 ns in ``shift``
     - south, centre
     - the streams, the partitions, the registers, the profile SRAMs and
       every scan chain but one
   * - ``pclk``
     - 10 ns in every mode
     - west
     - the APB slave and its synchronizers, and scan chain 19

Each partition's pin should receive the clock earlier than the top's
registers by the partition's own insertion delay, so that the registers of
both levels are aligned (Veranda-FKNS specification, section 9). The chip
therefore sees one insertion delay for ``clk``, that of the top's registers.

The top's ``clk`` distribution is designed rather than left to the tree
builder (Veranda-FKNS specification, sections 9.1 and 9.2). From release
1.3 the pin feeds a root at the mean x of the partition clock pins directly,
and a matched trunk of equal cells and wire reaches the four partition pins
from it, each through one delay cell. Each register group of the top (the
south strip under each partition, the north strip over each partition, and
the west column) is fed from the nearest trunk point through a delay stage
and a local tree of its own. The north strip over each partition is fed by a
riser up a channel, cut by two repeaters, and the west column by a feed cell
from the first partition's pin cell. The partition's own distribution is an
H-tree to regional taps with its clock gates cloned at each tap
(specification, section 9.4). Release 1.2 held release 1.1's insertion delay
with a delay line of ten buffers ahead of the root; release 1.3 drops it,
since at the chip it lay on the non-common path between the block and its
neighbours (about 14 ps of the 5% derate on every stream path) and drew
power, and publishes the figures that the distribution gives. This is an
interface change: the chip must balance its registers to the release 1.3
figures of the following table.

The insertion delays, as the mean clock arrival at the registers after the
pin, are given in the following table. The release 1.3 figures are those of
the sign-off runs of both levels (run record Release 1.3; the clock report
of the layouts with the sign-off runs' parasitics), as are the release 1.2
figures (run record Release 1.2).
The release 1.1 figures are those of its sign-off runs (Release 1.1, from each
run's report). The release 1.0 figures are those of the whole sign-off run of
the partition and of the top's run of every check but the level below, on the
content of commit e62a378 (Whole sign-off at tile edge 32, sections 1 and 2).
The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C.

.. list-table:: Insertion delays
   :header-rows: 1
   :widths: 32 8 15 15 15 15

   * - Clock, level
     - Corner
     - Release 1.0 (ps)
     - Release 1.1 (ps)
     - Release 1.2 (ps)
     - Release 1.3 (ps)
   * - ``clk``, registers of ``fkns``
     - SS
     - 785.0
     - 807.3
     - 802.1
     - 410.6
   * - ``clk``, registers of ``fkns``
     - TT
     - 566.1
     - 579.9
     - 584.0
     - 315.1
   * - ``clk``, registers of ``fkns``
     - FF
     - 441.1
     - 450.3
     - 462.0
     - 263.1
   * - ``pclk``, registers of ``fkns``
     - SS
     - 94.1
     - 89.9
     - 169.8
     - 64.0
   * - ``pclk``, registers of ``fkns``
     - TT
     - 65.4
     - 62.3
     - 121.8
     - 46.6
   * - ``pclk``, registers of ``fkns``
     - FF
     - 50.0
     - 47.6
     - 94.9
     - 37.1
   * - ``clk``, registers of ``fkns_part`` after its own pin
     - SS
     - 322.7
     - 285.4
     - 344.2
     - 218.1
   * - ``clk``, registers of ``fkns_part`` after its own pin
     - TT
     - 226.4
     - 200.5
     - 244.7
     - 169.6
   * - ``clk``, registers of ``fkns_part`` after its own pin
     - FF
     - 173.4
     - 153.6
     - 189.2
     - 144.3

Releases 1.1 and 1.2 held the top's insertion delay of ``clk`` within 15 ps of
release 1.1's; release 1.3 does not. Release 1.5 holds release 1.3's, with
411.2, 315.5 and 263.4 ps at SS, TT and FF (run record Release 1.5), so the
chip balances its registers to the release 1.3 figures of the table. The
partition's insertion delay fell from 344.2 to 218.1 ps at SS with its
designed distribution, and the top's from 802.1 to 410.6 ps with the delay
line gone and the stages matched to the new partition. The insertion delay of
``pclk`` is 64.0 ps at SS, since the APB slave and its synchronizers are
fenced beside their pins (release 1.2: 169.8 ps, with the slave spread over
the west column).

How far each partition pin leads the top's registers is given in the
following table, from the clock tree report of the release 1.3 layouts with
the parasitics of their sign-off runs (``make clock-tree
CLOCK_PARASITICS=signoff``). The last column is that of release 1.2.

.. list-table:: Partition pins against the top's registers
   :header-rows: 1
   :widths: 10 20 20 20 15 15

   * - Corner
     - Pin arrival (ps)
     - Lead of the pins on the top's registers (ps)
     - Partition's insertion delay (ps)
     - Partition's registers late by (ps)
     - Late by in release 1.2 (ps)
   * - SS
     - 171.0 to 182.1
     - 228.6 to 239.6
     - 218.1
     - -21.5 to -10.5
     - -2.2 to +7.8
   * - TT
     - 132.7 to 143.3
     - 171.7 to 182.4
     - 169.6
     - -12.7 to -2.1
     - -8.5 to +0.7
   * - FF
     - 113.0 to 123.2
     - 139.9 to 150.1
     - 144.3
     - -5.7 to +4.4
     - -10.9 to -2.1

The same report gives the partitions' registers after the top's strip
registers beside them, group by group, which must be within -15 to +35 ps at
SS and at most +17.6 ps at FF (Veranda-FKNS specification, section 9.2).
Release 1.3 gives -14.8 to +4.0 ps at SS and -5.0 to +15.8 ps at FF, and
release 1.5 -9.0 to +14.5 ps at SS and at most +16.6 ps at FF (run record
Release 1.5). Flat timing of both levels absorbs the rest. In release 1.3 its
paths across the partitions' edges keep at least 119.5 ps of setup slack at SS
and 44.5 ps of hold slack at FF in every mode, and every partition budget of
section 9.3 of the specification at least 10.7 ps at FF (run record Release
1.3).

Further clock figures of release 1.1 are given in the following table,
beside those of release 1.0. The skew and slew come from the clock check of
the sign-off runs of release 1.1, and the pulse widths and pin loads from the
top's hand-off timing view at SS (``make handoff`` in the release run, section
8.2). The pulse widths span the range of input transitions in the view.

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ``clk``
     - ``pclk``
     - ``clk``, release 1.0
     - ``pclk``, release 1.0
   * - shortest high phase at SS
     - 202 to 205 ps
     - 65 to 69 ps
     - 194 to 197 ps
     - 66 to 69 ps
   * - shortest low phase at SS
     - 226 to 233 ps
     - 66 to 74 ps
     - 220 to 227 ps
     - 67 to 74 ps
   * - pin load at SS
     - 10.54 fF
     - 7.34 fF
     - 9.59 fF
     - 7.46 fF
   * - skew at the top's port registers at SS, ``func``
     - 45.0 ps
     - 1.5 ps
     - 14.9 ps
     - 0.7 ps
   * - clock slew at TT, top and partition
     - 34.7 ps and 36.4 ps
     -
     - 30.0 ps and 32.1 ps
     -

The skew at the top's port registers is held to 5% of the period, 47.05 ps,
by sign-off. Its 45.0 ps at SS is set by the input stream's skid registers,
which are port registers clocked one buffer later than the others.

2.2 Budget reference
--------------------

Every port budget of section 5 counts from the mean clock arrival at the top's
registers, not from the clock pin. The hand-off constraints of each corner name
this reference as one register clock pin for each clock (``-reference_pin``),
the one whose arrival is nearest the mean at that corner (section 8.3). The chip's registers that launch into the block or
capture from it must therefore be balanced to the block's insertion delay of
section 2.1 for the budgets to hold. The partition's own minimum input delays
stand for launches inside the block, by the top or a neighbouring partition,
so they ask nothing of the chip (Veranda-FKNS specification, section 9).

3 Resets
========

The core reset ``rst_n`` and the APB reset ``presetn`` are active low and
asynchronous at the pins, and each is synchronized inside into every clock that
it resets (Veranda-FKNS specification, section 7.2). Both clocks must run while
a reset is asserted. The minimum lengths are given in the following table
(Veranda-FKNS specification, section 7.3). They do not depend on the tile
edge or the layout.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - tiles in flight, credits, noise estimates, core registers and a
       running memory test
   * - ``presetn``
     - 4 ``pclk`` cycles and 16 ``clk`` cycles
     - both ends of the APB handshake

The following sequence brings the block up.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Start ``clk`` and ``pclk``, with ``scan_en`` and ``test_mode`` low and
       ``rst_n`` and ``presetn`` low.
   * - 2
     - Hold each reset for at least its minimum length, then release both,
       together or in either order, since each reset alone has a defined
       outcome.
   * - 3
     - Load the profiles over APB, and set ``FIBER_KIND``, ``NOISE_SHIFT`` and
       ``POWER_SHIFT`` (Veranda-FKNS interface, section 4).
   * - 4
     - Write 1 to ``CTRL.enable``. ``in_ready`` stays low until this write,
       because ``CTRL.enable`` resets to 0.

A reset of one domain alone has the outcome given in the Veranda-FKNS
specification, section 7.2, and the first access after each reset is described
in the Veranda-FKNS interface, section 7.2. The tester holds both resets
inactive in ``shift`` and ``capture``.

``in_ready`` and ``out_valid`` fall with ``rst_n``, and ``pready`` with
``presetn``, in any phase of the clock. In the release 1.5 layout they fall
within 281.4, 290.4 and 187.6 ps of the pin's fall at SS, and 193.4, 198.9
and 89.3 ps at FF (Veranda-FKNS interface, section 7.3). Release 1.4's were
524, 562 and 297 ps at SS, and before release 1.4 the outputs followed the
synchronized reset four to five ``clk`` cycles, or up to two ``pclk``
cycles, later. These are the block's only combinational paths from an input
to an output. The fall can land inside the neighbours' setup and hold
window, so it is a condition of use that the front end's and the
classifier's stream logic are reset by the same assertion of ``rst_n``, and
the APB master by the same assertion of ``presetn``. The outputs rise only
at a clock edge after the reset ends, since the minimum lengths clear their
registers first.

4 Modes
=======

The mode is set by ``test_mode`` and ``scan_en``, as given in the following
table (Veranda-FKNS specification, section 7.1). ``test_mode`` is static
during test. ``scan_en`` changes between the shift and the capture of every
pattern, and its paths are timed in ``shift`` (section 5). The hand-off holds
one constraint file for each mode.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 16 42

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
     - Use
   * - ``func``
     - 0
     - 0
     - 0.941 ns
     - normal operation
   * - ``shift``
     - 1, timed from its port
     - 1
     - 10 ns
     - scan load and unload, ``scan_out`` active
   * - ``capture``
     - 0
     - 1
     - 0.941 ns
     - at-speed capture of the functional paths

``scan_out`` is held low unless ``scan_en`` is high, so it is timed in
``shift`` alone. Each unload must start with ``scan_en`` high for one shift
cycle before the first strobe of ``scan_out`` (section 6.1).

5 Port budgets
==============

The budgets of the following table are the external delays with which the
block was closed, counted from the reference of section 2.2 (constraints of
``fkns``). Every input is driven in the constraints by a ``BUFx4_ASAP7_75t_R``
and every output carries 10 fF. The minimum external delay of every
synchronous port is 0, so an input may change no earlier than the reference
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 16 20

   * - Ports
     - Clock
     - ``func``, ``capture``
     - ``shift``
     - Direction
   * - ``in_valid``, ``in_data``, ``in_fiber``, ``in_tile``, ``in_last``
     - ``clk``
     - 380 ps
     - 4.5 ns
     - input
   * - ``in_ready``
     - ``clk``
     - 380 ps
     - 4.5 ns
     - output
   * - ``out_ready``
     - ``clk``
     - 420 ps
     - 4.5 ns
     - input
   * - ``out_valid``, ``out_data``, ``out_fiber``, ``out_tile``, ``out_last``
     - ``clk``
     - 420 ps
     - 4.5 ns
     - output
   * - APB inputs and outputs
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - both
   * - ``scan_en``
     - ``clk``, and ``pclk`` for the ``pclk`` chain
     - held at 0
     - 4.5 ns
     - input
   * - ``test_mode``
     - ``clk``
     - held at 0 or 1
     - held at 1
     - input
   * - ``scan_in[18:0]``
     - ``clk``
     - 4.5 ns over six periods
     - 4.5 ns
     - input
   * - ``scan_out[18:0]``
     - ``clk``
     - not timed
     - 4.5 ns
     - output
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pclk``
     - 4.5 ns (input only)
     - 4.5 ns
     - both

``scan_in`` reaches only scan inputs while ``scan_en`` is low, so its paths get
six core periods in ``func`` and ``capture``.

``scan_en`` is timed in ``shift`` from its port, with a minimum of 0 and a
maximum of 4.5 ns against ``clk``, to the SE pin of every scan flip-flop and
clock gate of the ``clk`` domain in both levels. Sign-off bounds every path
from ``clk`` to ``pclk`` to one core period, which that budget cannot meet,
so the shift constraints hold the SE pins of the 90 flip-flops of the
``pclk`` chain, and flat timing times them against ``pclk`` with the same
budget. ``scan_en`` must therefore change between 0 and 4.5 ns after a rising
edge of ``clk`` and between 0 and 4.5 ns after one of ``pclk``. With ``pclk``
2.5 ns behind ``clk``, as in the scan flush, that is between 2.5 and 4.5 ns
after the edge of ``clk``. Its paths through the gates of the scan outputs
have two shift cycles (section 6.1), except the path to ``scan_out[19]``,
which is not timed. In the release 1.6 layouts flat timing gives ``scan_en``
+2.285 ns of setup at SS and +0.093 ns of hold at FF to the ``clk``
domain's 54,889 scan enables, and +4.622 ns and +0.198 ns to the ``pclk``
chain's 90 (run record Release 1.6).

The resets are asynchronous and ask nothing of the chip but their minimum lengths (section 3). Inside, each
reaches the first stage of its synchronizers within one core period, a
bound that ignores clock latency. Each reset's input delay counts from the
reference of section 2.2 of its own clock, with a minimum of 0 and a maximum
of 1 ps, and its fall is timed to its gated outputs as an ordinary path to
each output's budget in each mode's period (constraints of ``fkns``). The
rise cannot pass the gates, because the registers behind them are held low
by the synchronous reset, and it is a false path, which the testbench's
checks at every reset's rise prove. Every such path is within its budget in
the release 1.6 layout (Veranda-FKNS interface, section 7.3).

6 Test
======

6.1 Scan chains
---------------

Every flip-flop but the spare cells' is on a scan chain, and the clock gates
stay in place with ``scan_en`` as their test enable. The spare flip-flops have
their clock and data inputs tied low and are listed in ``LEVEL_spares.tsv``
(section 8.1). The chains are mapped to the ports as given
in the following table (Veranda-FKNS specification, section 11.1). No chain
mixes clocks. Each flop's scan output is inverted, so the data of a chain
inverts at every stage.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Ports
     - Clock
     - Chain
   * - ``scan_in[4p+i]``, ``scan_out[4p+i]``
     - ``clk``
     - chain i (0 to 3) of partition p (0 to 3)
   * - ``scan_in[16]`` to ``scan_in[18]``, with the same ``scan_out``
     - ``clk``
     - the three ``clk`` chains of the top
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pclk``
     - the ``pclk`` chain of the top

The chains are first stitched by location after the first global placement.
Once the clock tree is built, and before hold repair, the chains of each clock
are stitched again in the order of a depth-first walk of the tree, so that
consecutive flops share a leaf or hang from sibling leaves (Veranda-FKNS
specification, section 11.1). The ports, the clock and the length of every
chain are those of release 1.0, but release 1.1 gave the flops within the
chains a new order.

Release 1.3 builds a new clock distribution in the partition and matches
the top's to it, and both levels' chains are stitched again on the new trees
before hold repair. Their new order is an interface change of release 1.3,
and test patterns must be generated from the release 1.3 netlists or chain
order files (``LEVEL_chains.tsv``); the chain counts, ports and lengths are
unchanged. The scan flush passes on all 20 chains of both release 1.3 final
netlists.

Release 1.5 lays the top out again, and the top's chains 16 to 19 are
stitched again on its new clock tree before hold repair. Their new order is
an interface change of release 1.5, and test patterns must be generated again
from the release 1.5 top's netlist or chain order file (``fkns_chains.tsv``).
The partition's chains are release 1.3's. The top keeps its four chains and
4,955 flops, and the scan flush passes on all 20 chains of the release 1.5
netlists (run record Release 1.5).

Release 1.6 lays both levels out again, and every chain is stitched again on
its level's tree before hold repair, so test patterns must be generated again
from the release 1.6 netlists or chain order files. The top holds two more
flops, the profile reset's hold stages, so its ``clk`` chains hold 1,622,
1,622 and 1,623 flops. The ports, clocks and the partition's chains of 3,119
keep their lengths, and the scan flush passes on all 20 chains of the release
1.6 netlists (run record Release 1.6).

Release 1.2 builds a new clock distribution at the top, and the top's chains
16 to 19 are stitched again on it before hold repair, as in release 1.1. Their
new order is the second interface change of release 1.2, and test patterns
must be generated from the release 1.2 netlists or chain order files
(``LEVEL_chains.tsv``). The partition's tree was also rebuilt, to meet the
clock-path slew limit, so its chains were stitched again on it: 12,475 of its
12,476 scan flops and 4,952 of the top's 4,955 stand at another position than
in release 1.1. The ports, the clock and the length of every chain stay.

The chain lengths are given in the following table, from the scan flush of
both final netlists in the release 1.6 run (``make scan``, Release 1.6), which
flushed all 20 chains, and from the chain order files of the hand-off in the
same run (section 8.2), whose rows agree with the flush for every chain.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 38 18 32 12

   * - Chains
     - Flops each
     - Rows each in the chain order file
     - Count
   * - ``scan_in[15:0]`` through the partitions
     - 3,119
     - 3,119 (``fkns_part_chains.tsv``, chains 0 to 3)
     - 16
   * - ``scan_in[17:16]`` in the top
     - 1,622
     - 1,622 (``fkns_chains.tsv``)
     - 2
   * - ``scan_in[18]`` in the top
     - 1,623
     - 1,623 (``fkns_chains.tsv``)
     - 1
   * - ``scan_in[19]`` in the top
     - 90
     - 90 (``fkns_chains.tsv``)
     - 1

The longest chain sets the shift length, which is 3,119 cycles of ``clk`` at
10 ns, or 31.19 us.

Every scan output is its chain's last link AND ``scan_en``, so that it stays
low outside shift. That path is timed over two shift cycles, so each unload
must start with ``scan_en`` high for at least one shift cycle, with no edge
of ``clk`` or ``pclk``, before the first strobe of ``scan_out``. This holds
after every capture too. The scan flush raises ``scan_en`` one shift cycle
ahead of its first strobe, and it fails on a strobe that comes earlier.

The order of the flops in each chain is handed off in ``LEVEL_chains.tsv``
(section 8.1), with one row for every scan flop of the level itself. The
partition's file holds its chains 0 to 3. The top's file holds chains 16 to
19 only, because chains 0 to 15 contain no flop of the top. The flop at
position n of chain i in ``u_partp`` is at position n of the top's chain
4p+i. The first line of the file names the script that generated it, the
second names the columns, and each row is tab-separated with the columns
given in the following table.

.. list-table:: Chain order file
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Contents
   * - ``chain``
     - index i of the level's ``scan_in[i]`` and ``scan_out[i]``
   * - ``position``
     - place of the flop in its chain, 0 for the flop that ``scan_in``
       reaches first
   * - ``instance``
     - instance name of the flop in the level's netlist, without the escape
       character of a Verilog escaped name
   * - ``clock``
     - port of the level that clocks the flop (``clk`` or ``pclk``)

The file is written in a hand-off session from the final database. Each chain
is traced from its ``scan_in`` port through the ``SI`` pin and the ``QN``
output of every scan flop, past the buffers and inverters that repair put on
the links, to the AND gate that drives ``scan_out``. A chain that reaches
anything else, or more than one scan element from one link, stops the
session. The readback traces the chains again in the hand-off netlist, with
the partition's netlist below the top, and fails unless the file has the
traced chains and lengths and every row equals the traced one in position,
instance and clock. It also fails unless the chains of one clock differ in
length by at most one flop. The ``pclk`` chain of the top holds all 90
``pclk`` flops and is therefore shorter than the others.

6.2 Memory test over APB
------------------------

A March C- test runs on all 26 macros at once. Its length is given in the
Veranda-FKNS specification, section 11.2. The procedure is given
in the following table, with the registers of the Veranda-FKNS interface,
section 4. The test starts only with no tile in flight. A tile that is open
when the input stops stays open and keeps ``STATUS`` bit 0 at 1, so the front
end must stop after a beat with ``in_last`` before step 1. A core reset, which
discards every tile, can take the place of steps 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Step
     - Access
     - Purpose
   * - 1
     - write 0 to ``CTRL`` (0x0004)
     - stops the input, ``in_ready`` falls
   * - 2
     - read ``STATUS`` (0x0008) until bit 0 is 0
     - waits until no tile is in flight
   * - 3
     - write 1 to ``BIST_CTRL`` (0x0030)
     - starts the test; a start while enabled or busy is refused and sets
       ``ERR`` bit 3 (0x000C)
   * - 4
     - read ``STATUS`` until bit 2 is 1
     - waits for the end of the test
   * - 5
     - read ``STATUS`` bit 3 and ``BIST_FAIL`` (0x0034)
     - bit 3 is 1 on a pass; ``BIST_FAIL`` bit 0 and 1 are the profile SRAMs
       and bit 2 + 6p + m is macro m of partition p
   * - 6
     - write every profile entry (0x8000 and 0xA000 onwards), then 1 to
       ``CTRL``
     - the test leaves every macro undefined, so the profiles are reloaded;
       the noise estimates restart by themselves

While the test runs, ``in_ready`` is low, and writes to ``CTRL`` and every
profile access end with ``PSLVERR``. A partition that has not finished within
8,191 cycles is marked failed in all six of its bits.

7 Power
=======

7.1 Supply connection
---------------------

The block has one supply, VDD at 0.63 V at SS, and ground VSS. Supply enters
only from package bumps over the whole outline, at 50 um pitch in x and y, VDD
and VSS in a checkerboard, with the array centred on the die (Veranda-FKNS
specification, section 10). The block has no supply pins on its edges. Each
bump lands on a 20 um square of M9 that is slotted into seven upright fingers
of 2 um with 1 um slots, because the kit allows M9 no wider than 2 um. The bump
must contact all seven fingers. The grid's layers above the standard cells are
given in the following table (Veranda-FKNS specification, section 10).

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - M9
     - 1.6
     - 3.4
     - 50
     - one VDD and one VSS strap in each gap between bump columns, and the
       bump fingers
   * - M8
     - 2.0
     - 1.0
     - 6.0
     - over the whole die, joined to the bumps of their net above
   * - M7
     - 0.608
     - 0.5
     - 3.2
     - over the whole die, down to the partitions' M6 supply pins

Each partition has its supply pins on M6, as straps of 0.288 um at 4.32 um
pitch across its width, and the top's M7 straps join them from above.

The bump array of the final top at 32 is given in the following table, from
the top's sign-off feed points (``[power]`` of ``signoff/fkns.toml``, written by
``scripts/bump_sources.py`` from the final DEF, one point at the middle of each
finger). The hand-off LEF of the top holds the same bumps, each as one port
of the ``VDD`` or ``VSS`` pin with its seven fingers (section 8.2).

.. list-table:: Bumps
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - bumps
     - 68, 17 columns by 4 rows, 34 of each net
   * - centre of the lower left bump
     - (32.54, 33.135) um, VDD
   * - bump centres
     - x = 32.54 + 50 k (k = 0 to 16), y = 33.135 + 50 j (j = 0 to 3), VDD
       where k + j is even
   * - fingers of the lower left bump
     - x = 22.54 to 42.54 um in seven fingers of 2 um, y = 23.135 to 43.135 um
   * - feed points in sign-off
     - 238 for each net, seven for every bump

7.2 Power and drop
------------------

Static drop must be at most 3% of 0.63 V per rail at 1.25 times the power of
the peak workload. The block's share of that limit is 1.9% for the top and
0.5% for a partition at 1.0 times load (Veranda-FKNS specification, section
10), so the chip's own drop up to the bumps is not counted in these figures.

The power of the peak workload is given in the following table, from the
sign-off runs of both levels in release 1.6 (run record Release 1.6). Power is
at SS in ``func`` mode over the steady window of the testbench's workload
run, from the first to the last tile of its rate measurement, in which all
eight fibers carry full-scale broadband noise at the full tile rate
(Veranda-FKNS specification, section 10). Each SRAM counts at the power that
the kit's SRAM Liberty gives it, which is mostly the clock pin's energy at
every edge, plus the specification's 2.0 mW per 256x128 and 3.5 mW per
256x256, about 5.0 mW and 6.6 mW in all. The power and drop figures include
it, so they are pessimistic by the Liberty's share and are estimates
(section 9). The logic is sign-off's ``power_mw`` less its
``macro_power_mw``. The top's run counts each partition with the power of the
partition's own run, so its ``power_mw`` is the block's, and the top's own
row is that figure less four partitions.

.. list-table:: Power over the steady window
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Level
     - Total (mW)
     - SRAMs (mW)
     - Logic (mW)
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
   * - ``fkns_part``
     - 56.68
     - 30.49
     - 26.18
     - 4.81
     - 11.75
     - 9.63
   * - top's own
     - 23.45
     - 13.16
     - 10.29
     - 2.49
     - 4.61
     - 3.19
   * - ``fkns`` with its four partitions
     - 250.15
     - 135.14
     - 115.01
     - 21.72
     - 51.59
     - 41.70

Over the whole run, as release 1.5 took it, the partition drew 47.85 mW and
the block 212.8 mW.

The static drop of each level alone at 1.0 times load is given in the
following table, from the drop check of the same runs. The top's drop is that
of its grid with each partition drawing its current as one node.

.. list-table:: Drop at 1.0 times load
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - VDD
     - VSS
   * - ``fkns_part`` alone
     - 1.04 mV (0.165%)
     - 1.15 mV (0.183%)
   * - ``fkns`` alone, partitions' currents included
     - 9.39 mV (1.491%)
     - 9.10 mV (1.444%)

Both levels stay within their shares. The drop at each partition instance at
1.25 times load, with the drops of both levels added, is given in the
Veranda-FKNS specification, section 10. Its worst is 1.291%, on VSS at ``u_part1``, of the
supply, against the limit of 3%.

8 Hand-off views
================

8.1 Files
---------

``make handoff`` writes the views of each level from its final database into
``build/handoff/LEVEL/``, as given in the following table. Nothing of it is
committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the merged layout that the flow streams, with the kit's cells. The SRAM
       cells are empty, so the chip merges the SRAM layouts. The top's GDS
       holds the partition's layout in its four copies.
   * - ``LEVEL.lef``
     - abstract with the signal pins, the ``VDD`` and ``VSS`` pins (the
       partition's M6 straps, the top's bump fingers on M9) and an
       obstruction over the outline on every layer used
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing view at each corner, each written in a session of its own from
       the final database with the hand-off SPEF, from constraints with the
       test ports free and no driving cell
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - sign-off's extraction of the final layout (section 8.3), the one that
       each timing view was written with. The kit has one extraction model,
       so the three files are the same.
   * - ``LEVEL.v``
     - final netlist without taps, fillers and decaps
   * - ``LEVEL_pg.v``
     - final netlist with every cell and its ``VDD`` and ``VSS``
   * - ``LEVEL_chains.tsv``
     - order of the level's own scan flops in each chain, with the clock of
       each flop (section 6.1)
   * - ``LEVEL_spares.tsv``
     - the level's spare cells, one row each, from the final DEF
   * - ``LEVEL_MODE_CORNER.sdc``, nine files (``func``, ``shift`` and
       ``capture`` at SS, TT and FF)
     - constraints of each mode at each corner as the timer writes them from
       the final DEF, in a session that holds that corner alone, with
       propagated clocks, the budgets against that corner's reference pins,
       and the units ahead of the first command. The first line names the
       level, mode and corner. They source nothing and name no path.
   * - ``manifest.txt``
     - every file with its size and SHA-256, the commit and whether the tree
       had changes, and the database and final DEF that the views came from
   * - ``logs/``
     - the log of every session, and of every readback

The partition's LEF, timing views and SPEF are the ones that the top was built
and signed off with. The top's are written the same way, one corner a session.

From release 1.5 the top's views come from the top's own layout, which
carries the reset gates, and its constraint files carry the reset lines of
section 5. The top's timing views hold arcs from ``rst_n`` to ``in_ready``
and ``out_valid`` and from ``presetn`` to ``pready``. The partition's views
are release 1.3's. The top's spare clusters were placed again with its new
layout, so its spare cell file is new in release 1.5, with 210 spares in 21
clusters (run record Release 1.5).

The spare cell file has one row for every cell of the level's spare clusters,
the tie cells included (Veranda-FKNS specification, section 8.4). Its first
line names the script that generated it, the second names the columns, and
each row is tab-separated with the columns given in the following table. The
readback fails unless its rows equal the spares of the hand-off netlist and
the final DEF.

.. list-table:: Spare cell file
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Contents
   * - ``instance``
     - instance name, ``spare_NN_<kind><i>`` with NN the cluster
   * - ``cell``
     - master of the cell
   * - ``x_um``, ``y_um``
     - origin of the cell in the level's frame, in um. Every spare is FIXED.
   * - ``tie_net``
     - the tie nets on the cell's inputs, ``spare_NN_low<i>``, or for a tie
       cell the net that it drives

8.2 Building and checks
-----------------------

``make handoff`` builds both levels' views and is part of ``make signoff``.
``HANDOFF_SOURCE`` names another build folder whose databases and partition
views are taken as they stand, and ``HANDOFF_DIR`` names another output
folder, for example::

   make handoff HANDOFF_SOURCE=/path/to/build HANDOFF_DIR=/path/to/handoff

The target fails when a view is missing, empty or cannot be read back. A script
checks that every file is present and not empty, that each constraint file
sources no file, reads no environment and names no absolute path, and that
KLayout reads each GDS and finds its top cell, with the partition placed in the
top. It also checks the chain order against the chains traced in the netlist
(section 6.1), the spare cell file against the netlist and the final DEF, and
that each constraint file was written for its own level, mode and corner.
Fresh timer sessions then read the views back, one for each corner and mode,
in OpenROAD, the timer that sign-off uses (from release 1.4; the router's
timer drives an SRAM pin behind a resistive wire with less effective
capacitance, which read hold at FF 0.574 ps optimistic at the top). Each
reads the LEF, the timing view and SPEF of its corner, the netlist and
the constraints of its mode and corner, and fails unless the LEF holds one
block with ``VDD``, ``VSS`` and obstructions, the timing view's pins and the
LEF's signal pins equal the netlist's ports, every loaded net has parasitics,
the clocks are those of the level, and no port or endpoint is left untimed. One
more session links the netlist with supplies and fails unless every supply pin
of every cell is on the net of its name. ``make handoff-compare`` sets every
endpoint's slack of the readback beside sign-off's and fails where a worst
slack reads 0.5 ps or more above it; it is one of ``make signoff``'s own
checks, and in release 1.5 it compares the views of the release 1.5 top with
that top's sign-off run, whose worst slacks it reads equal in every mode and
corner (run record Release 1.5).
``make handoff-negative`` spoils one view at a time in copies of the
partition's views and passes only when each of the 25 spoiled copies fails for
its reason. The copies have a missing timing view, an empty SPEF, constraint
files that source another file or name an absolute path, a GDS with a renamed
top cell, a GDS, timing view, LEF, netlist, SPEF, constraint file and netlist
with supplies each cut short, a LEF without its power pin, a LEF and a timing
view each with a renamed pin, a SPEF with one net left out, a constraint file
with an extra clock, a netlist with supplies whose VDD pins are joined to VSS,
a chain order with two neighbouring rows exchanged, the ``func`` constraints
of FF in place of those of TT, a spare cell file with half its rows left out,
one whose cells name another threshold flavour, ``shift`` constraints that
hold a clock gate's test enable at 1, a clocked register named as a spare
flip-flop, and a spare flip-flop with its tied clock under another name.

``make handoff`` in the release run built both levels' views from the
release 1.1 layouts, and every readback passed (Release 1.1). Its manifests
name commit e6e2a49 with a clean tree, whose layout inputs are those of
commit 1f349e1. The worst slacks that the readback sessions saw are given in
the following table, beside those of the sign-off runs of section 2.1 and of
the release 1.0 readback.

.. list-table:: Readback slack
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level, ``func`` mode
     - Setup at SS, readback
     - Setup at SS, sign-off
     - Hold at FF, readback
     - Hold at FF, sign-off
   * - ``fkns_part``
     - 8.6 ps
     - 30.0 ps
     - 13.0 ps
     - 12.0 ps
   * - ``fkns``
     - 13.3 ps
     - 6.8 ps
     - 15.2 ps
     - 14.8 ps
   * - ``fkns_part``, release 1.0
     - 24.2 ps
     - 37.2 ps
     - 12.3 ps
     - 12.0 ps
   * - ``fkns``, release 1.0
     - 5.8 ps
     - 6.7 ps
     - 14.0 ps
     - 13.2 ps

8.3 Parasitics for chip timing
------------------------------

The hand-off SPEF of each corner is sign-off's extraction of the final layout.
It is made in OpenROAD from the final DEF, with the platform's rules file and
the cut resistances of the platform's RC settings, as sign-off extracts it.
The partition's timing views are written with it, one corner a session, and
the top is built and signed off on those views. The hand-off constraints are
written for each mode and corner in OpenROAD from the final DEF, so that the
port budgets of each file count from the register nearest the mean clock
arrival at that corner, which is the register that sign-off takes there.

The chip should time each level at a corner with the hand-off SPEF of that
corner, the hand-off netlist and the constraints of the mode and corner
(``LEVEL_MODE_CORNER.sdc``), or with the timing view of that corner. It should
mix neither with another extraction of the block nor with the constraints of
another corner.

In ``shift`` the hand-off constraints leave ``scan_en`` free, as sign-off's
do, and time it from its port to every SE pin, the clock gates' included,
against its shift budget (5 ns in the partition, 4.5 ns at the top). The
kit's clock gate Liberty gives the gate's arcs from CLK to GCLK a condition
on SE and ENA, and a timer that holds SE at 1 may then pass only the falling
edge to the gated registers, which are most of the partition's flip-flops.
OpenROAD's timer does so, and the port budgets then count from another
register than sign-off's, which times with gate views whose clock arcs carry
no condition. A chip that holds ``scan_en`` at its port must read such gate
views instead.

The extraction and the constraints per corner were first built and read back
on the release 1.1 layouts (run record Hand-off views and readback against
sign-off, 1.2). The SPEF of both levels equals sign-off's apart from the date
line, and its totals are given in the following table beside the router's
extraction of release 1.1.

.. list-table:: Extracted capacitance
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Level
     - Nets
     - Router's, release 1.1
     - Hand-off, release 1.2
     - Sign-off
   * - ``fkns_part``
     - 67,966
     - 78.816 pF
     - 72.229 pF
     - 72.229 pF
   * - ``fkns``
     - 26,945
     - 64.416 pF
     - 59.708 pF
     - 59.708 pF

The constraints name sign-off's reference register of ``clk`` at every corner
in ``func`` and ``capture``, where those of release 1.1 named the register of
SS at every corner. The worst slacks in ``func`` of the readback against
sign-off in the same record are given in the following table.

.. list-table:: Readback against sign-off, ``func``
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Setup at SS, sign-off
     - Setup at SS, readback 1.1
     - Setup at SS, readback 1.2
     - Hold at FF, sign-off
     - Hold at FF, readback 1.1
     - Hold at FF, readback 1.2
   * - ``fkns_part``
     - 29.99 ps
     - 8.6 ps
     - 16.42 ps
     - 11.99 ps
     - 13.0 ps
     - 12.04 ps
   * - ``fkns``
     - 6.79 ps
     - 13.3 ps
     - 6.40 ps
     - 14.77 ps
     - 15.2 ps
     - 14.77 ps

The readback's setup at SS stays below sign-off's in the partition, because
its timer times the inputs of a gate that one signal reaches as switching
together. Without that it reads 29.94 ps. The readback is more optimistic than
sign-off in five places, by at most 0.80 ps. These are the partition's hold at
FF by 0.05 ps and at SS by 0.01 ps, the top's hold at FF by 0.002 ps, the
partition's setup in ``shift`` at SS by 0.80 ps and the top's setup in
``shift`` at FF by 0.03 ps. In ``shift`` the hand-off constraints name other
reference registers than sign-off's, because the kit's clock gate Liberty
drops the gates' clock arc under that mode's case analysis, so the mean
arrival leaves out the gated registers.

On the release 1.2 layouts the readback gives
setup at SS 6.55 ps in the partition (sign-off 33.48 ps) and 8.30 ps at the
top (8.34 ps), and hold at FF 12.21 ps (12.209 ps) and 13.54 ps (13.537 ps).
Setup reads pessimistic in the partition for the reasons above. Where it is
more optimistic, it is so by at most 0.2 ps in ``func`` and ``capture``, and
in ``shift`` by 2.21 ps in the partition's hold at SS and by 3.8 ps on a
scan-input setup path under the worst slack, from the other reference
registers of that mode (Hand-off views and readback against
sign-off, 1.2, section on the release 1.2 layouts). The chip should time with
the hand-off SPEF of each corner and the constraints of that mode and
corner.

From release 1.3 the shift constraints name sign-off's reference register at
every corner (the paragraph on ``shift`` above). On the release 1.3 layouts
the readback gives setup at SS 25.06 ps in the partition (sign-off 32.91
ps) and 37.32 ps at the top (37.82 ps), and hold at FF 13.54 ps (13.53 ps)
and 8.98 ps (8.40 ps). The partition's readback is nowhere more optimistic
than sign-off by 0.07 ps or more; the top's hold at FF is, by 0.574 ps, at the
input pins of the west column's profile SRAMs (Hand-off readback, 1.3).
Timed in OpenROAD, the same views read every worst slack of both levels
within 0.0005 ps of sign-off's, the partition's shift setup aside, which
sign-off does not check (Hand-off readback trace, 1.4).

9 Estimates
===========

The SRAMs have typical timing views only, which the constraints derate by 10%
at every corner, and abstract layouts. The following figures therefore rest on
them and are estimates:

* the setup and hold slack of every path into or out of an SRAM, at every
  corner,
* the power and drop figures of section 7.2, whose SRAM share adds the
  specification's figure to the kit Liberty's power for the same accesses,
* the DRC and LVS results of the GDS, which see the SRAMs as empty cells.

10 Open items
=============

The following items are open:

* Release 1.3 changes the insertion delays of both levels at every corner,
  the partition pins' lead and the chain order of both levels (sections 2.1
  and 6.1); the pins, pin order, outline and port budgets are release 1.1's.
  Release 1.5 keeps the top's insertion delays within 15 ps of release
  1.3's, and changes the top's chain order and spare cell file again.
* The router's timer reads hold at FF up to 0.61 ps more optimistic than
  sign-off at the SRAMs' input pins of the top, from the effective load of
  their drivers (section 8.2); the readback therefore runs in OpenROAD, and
  a chip timed in the router's timer should keep that margin there.
* The router's extraction and sign-off's differ by 9.1% in the partition's
  capacitance in release 1.1 (78.82 against 72.23 pF) and by 9.2% in release
  1.0 (section 8.3). Neither has been checked against a third extraction, and
  the hand-off does not contain sign-off's. Hold at FF and the other corners
  and modes have not been compared between the two.
* At the top of release 1.1 the hand-off files give 6.5 ps more setup slack
  at SS than sign-off (section 8.3), so they do not err on the safe side
  there. The cause has not been analysed.
* The writer of the top's timing views notes that it leaves out exceptions
  given with ``-through`` or ``-to``. The top's constraints bound the paths
  between ``clk`` and ``pclk`` with such exceptions, so the views may be
  tighter there than the constraints. The resets' bounds to their
  synchronizers' first stages and the false paths of their rise to the gated
  outputs are given with ``-to`` as well.
* Two edits follow the timer's output in each constraint file. The units are
  put ahead of the first command, and the library name is taken out of every
  ``set_driving_cell``, which would otherwise name the SS library at every
  corner.
* Some checks of the readback have not been seen to fail on a spoiled view.
  These are the LEF's obstructions, the block's name in the LEF and the timing
  view, the partition's placement in the top's GDS, the design name and clock
  count in the text of a constraint file, and the supply ports of the netlist
  with supplies. The spoiled copies are all of the partition, so the top's
  bump pins are checked only by the session that writes them.
* Sign-off feeds each bump at the middle of each of its seven fingers, and the
  top's drop at a partition instance is the solver's figure for the instance
  as one node (Veranda-FKNS specification, section 10).
