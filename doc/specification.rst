===================================================
Veranda-FKNS adaptive f-k noise suppressor
===================================================

-----------------------
Specification
-----------------------

1 Function
==========

Veranda-FKNS removes stationary noise from distributed acoustic sensing data in
the frequency-wavenumber (f-k) domain. It serves eight fibers of 40 km with 1 m
channels. Square tiles of 16-bit strain rate arrive on a 64-bit stream,
overlapped by half in both directions upstream. Each tile is windowed,
transformed in two dimensions, scaled bin by bin with a spectral-subtraction
gain against a recursively averaged noise spectrum of its fiber, transformed
back and returned in arrival order with its tags. Overlap-add is done
downstream.

The tile edge is the parameter ``TILE_EDGE``, which is 32 in this build (tiles
of 32 channels by 32 pulses) and may also be 64 (section 5.6). Figures in this
document are those of an edge of 32 unless they are given for both edges.

The block is a top level (``fkns``) with four identical hardened partitions
(``fkns_part``, instances ``u_part0`` to ``u_part3`` from west to east). Fiber f
is served by partition f/2 in fiber slot f mod 2. The top holds a subsea and a
highway profile of over-subtraction, gain floor and velocity mask per bin, loaded
over APB, and broadcasts them to the partitions.

1.1 Data flow
-------------

A tile passes through the steps in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 54 20 20

   * - Step
     - Operation
     - Unit
     - Place
   * - 1
     - Accept beats, frame tiles on ``in_last``, check tags
     - ``fkns_ingress``
     - south strip
   * - 2
     - Apply the 2-D periodic Hann window (section 4.1)
     - ``fkns_ingress``
     - south strip
   * - 3
     - Steer to partition f/2 against a tile credit
     - ``fkns_ingress``
     - south strip
   * - 4
     - Write the beats into a free tile buffer
     - ``part_loader``
     - partition
   * - 5
     - Forward row pass and forward column pass
     - ``part_fft``, ``part_sequencer``
     - partition
   * - 6
     - Gain pass: power, noise update, divide, gain, apply
     - ``part_gain``, ``part_noise``, ``part_profile``
     - partition
   * - 7
     - Inverse column pass and inverse row pass
     - ``part_fft``, ``part_sequencer``
     - partition
   * - 8
     - Read the finished buffer out against beat credits
     - ``part_unloader``
     - partition
   * - 9
     - Return the tiles in arrival order
     - ``fkns_egress``
     - north strip

1.2 Throughput
--------------

Every partition must finish a tile in 2,048 ``clk`` cycles, one cycle for every
two samples of its tile (8,192 cycles at an edge of 64). Four partitions then
process 4 x 1,024 samples in 2,048 cycles, which is two samples per cycle or
2.125 GS/s at 1.0625 GHz at either edge. After the fourfold overlap this serves
531 MS/s of fiber data, above the 512 MS/s of eight fibers of 40,000 channels
at 1.6 kHz.
The rate holds when tiles arrive in rotation over the fibers. A long run of
tiles for one partition, or ``out_ready`` held low, stalls the input at
``in_ready`` without loss.

2 Units
=======

Every unit is one module in one file. SRAMs, clock gates and synchronizers are
reached only through the wrappers ``fkns_sram_256x128``, ``fkns_sram_256x256``,
``fkns_clock_gate`` and ``fkns_sync``.

The cell counts of sections 2.1 to 2.3 are those of the builds at a tile edge
of 64 until the synthesis at 32 replaces them.

2.1 Top level
-------------

The units of the top level are listed in the following table with their
planned cell counts and the counts of synthesis at a tile edge of 64 (commit
f0c9b30) and of the first synthesis at 32 (commit 30f9df9).

.. list-table::
   :header-rows: 1
   :widths: 20 41 12 13 14

   * - Unit
     - Function
     - Planned
     - Synthesis at 64 (f0c9b30)
     - Synthesis at 32 (30f9df9)
   * - ``fkns_ingress``
     - Input buffer, framing and tag checks, window (eight multipliers),
       steering, tile credits (section 6.2)
     - 7,000
     - 8,037
     - 7,937
   * - ``fkns_egress``
     - Order FIFO of partition numbers, beat credits, output FIFO and
       skid register (section 6.4)
     - 2,000
     - 2,812
     - 2,822
   * - ``fkns_profile``
     - Two profile SRAMs, APB read-modify-write, broadcast sequencer
     - 2,500
     - 2,665
     - 2,659
   * - ``fkns_apb``
     - APB slave in ``pclk`` and four-phase handshake into ``clk``
     - 1,200
     - 501
     - 503
   * - ``fkns_regs``
     - Control and status registers in ``clk``
     - 900
     - 782
     - 782
   * - ``fkns_mbist``
     - March test of the profile SRAMs, sequencing of the partition tests,
       fail map
     - 1,600
     - 859
     - 871
   * - ``fkns_strip``
     - Register stages on the long runs between the stream units and the
       partitions (section 6.5)
     - 2,000
     - 915
     - 915
   * - profile run register
     - Register stage of the broadcast into ``u_part0``
     - (in the strips)
     - 532
     - 532
   * - synchronizers, reset pipeline, clock gates, glue
     -
     - 300
     - 1,088
     - 1,084
   * - total
     -
     - 17,500
     - 18,191
     - 18,105

The top's ports are listed in the Veranda-FKNS interface, section 1.
``out_data`` and every other output of the top come from a flip-flop through
a port buffer, except the three handshake outputs. ``in_ready`` and
``out_valid`` are their registers AND ``rst_n``, and ``pready`` is its
register AND ``presetn`` (section 7.2). These three are the only
combinational paths from an input to an output.

2.2 Partition
-------------

The units of a partition are listed in the following table with their planned
cell counts and the counts of synthesis at a tile edge of 64 (commit f0c9b30)
and of the first synthesis at 32 (commit 30f9df9).

.. list-table::
   :header-rows: 1
   :widths: 20 41 12 13 14

   * - Unit
     - Function
     - Planned
     - Synthesis at 64 (f0c9b30)
     - Synthesis at 32 (30f9df9)
   * - ``part_loader``
     - Load beats into 128-bit words of the loading buffer, return tile credits
     - 900
     - 188
     - 176
   * - ``part_buffers``
     - Four tile-buffer SRAMs, port scheduling between loader, engine, gain
       unit and unloader
     - 900
     - 3,416
     - 3,390
   * - ``part_fft``
     - Two-lane pipelined radix-2\ :sup:`2` engine for both directions, twiddle
       tables, output reorder
     - 14,000
     - 40,629
     - 27,769
   * - ``part_sequencer``
     - Pass order, address generation, transposition, split and merge of
       packed sequences, buffer states
     - 1,500
     - 5,827
     - 5,693
   * - ``part_gain``
     - Power, noise update, divide, gain and apply, two bins per cycle
     - 9,500
     - 16,083
     - 15,816
   * - ``part_noise``
     - Two noise-spectrum SRAMs, one per fiber slot, two extra real-bin
       values per slot, first-tile flags and tile counts
     - 400
     - 513
     - 516
   * - ``part_profile``
     - Broadcast feedthrough register and two capture registers
     - 1,100
     - 2,340
     - 2,332
   * - ``part_unloader``
     - Words of the finished buffer to output beats
     - 700
     - 197
     - 179
   * - ``part_mbist``
     - March test of the six SRAMs
     - 1,100
     - 896
     - 898
   * - port registers, reset pipeline, clock gates
     -
     - 200
     - 1,105
     - 1,080
   * - total
     -
     - 30,300
     - 71,194
     - 57,849

Hold buffers are placed in layout and are reported on their own line (section
2.3). In release 1.0 the scan chains were stitched by location before the
clock tree was built, and scan links between flip-flops on unrelated branches
took two thirds of a partition's hold buffers and half of the top's. Most of
the others delayed input ports and paths through logic, and few sat at the
SRAM inputs. From release 1.1 the chains are stitched again on the built tree
before hold repair (section 11.1), and the partition's minimum input delays
carry the top's measured launch (section 9). The hold buffers of both
releases are given by cause in the following table, from the run records
Hold buffer classes of release 1.0 and Hold buffers after the clock tree. A
chain from a port, or at the top from a partition pin, counts as a port
register even where it ends on a scan link or a data input.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cause
     - ``fkns_part`` 1.0
     - ``fkns_part`` 1.1
     - ``fkns`` 1.0
     - ``fkns`` 1.1
   * - scan links
     - 2,713
     - 12
     - 1,938
     - 92
   * - port registers
     - 774
     - 554
     - 372
     - 465
   * - partition pins
     -
     -
     - 270
     - 816
   * - flip-flop to flip-flop data inputs
     - 16
     - 29
     - 0
     - 2
   * - chains that start or end at logic gates
     - 443
     - 421
     - 1,355
     - 1,147
   * - SRAM inputs
     - 112
     - 244
     - 78
     - 372
   * - hold buffers
     - 4,058
     - 1,260
     - 4,013
     - 2,894
   * - cell area (um\ :sup:`2`)
     - 256.78
     - 75.54
     - 260.22
     - 191.14

The design is neither padded nor cut to meet an estimate.

2.3 Block size
--------------

The block is built at a tile edge of 32, the end of the accepted range nearest
the estimate of the statement of work (section 5.6). Its size from the first
synthesis at 32 (commit 30f9df9) is derived in the following table, beside the
build at 64 (commit f0c9b30). The statement of work estimates about 124,000
cells for the block, 27,000 per partition and 16,000 at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - At 64
     - At 32
     - Statement of work
   * - partition (section 2.2)
     - 71,194
     - 57,849
     - 27,000
   * - top without the partitions (section 2.1)
     - 18,191
     - 18,105
     - 16,000
   * - block, four partitions and the top
     - 302,967
     - 249,501
     - about 124,000
   * - ratio to the statement of work
     - 2.4
     - 2.0
     -

The planned size of the block is therefore 249,501 cells in synthesis, 2.0
times the estimate, and the plan's unit figures are replaced by the synthesized
ones of sections 2.1 and 2.2. The top is within 13% of its estimate. The tile
edge saves 13,345 cells a partition, 12,860 of them in the engine, whose delay
lines fall from 4,032 to 1,984 flip-flops and whose reorder stores fall from
4,096 to 2,048. The rest of a partition does not follow the tile edge, and the
difference from the estimate has these causes:

* Two lanes. The engine and the gain unit each have two lanes, one complex
  point or two bins a cycle each, because a partition must finish a tile in
  2,048 cycles (section 5.5).
* Reorder stores and delay lines. At 32 the engine still holds 4,032
  flip-flops in them, with their write and read multiplexing, and its 27,769
  cells are about half of a partition.
* Multipliers. The engine has four complex twiddle multipliers, and the gain
  unit two squarers and the gain and apply multipliers for each lane.
* Dividers. The gain unit holds a radix-4 divider of eight stages for each
  lane and carries every sample through its 19-cycle pipeline to the apply
  stage.
* Address generation. The sequencer's address generators and hold registers
  for the transposition of two lanes, and the buffers' port scheduling between
  four requesters, are 9,083 cells against 2,400 planned.
* Registers. Synthesis keeps registers that equivalence checking maps one to
  one, and the kit's scan flip-flops offer only an inverted output, so many
  stored values need a polarity inverter.

Layout adds hold buffers, other repair buffers and the clock trees, which are
counted apart from the units in the following table (final netlists of the
layout at 32, commit e62a378, counted by instance name).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - ``fkns_part``
     - ``fkns``
   * - cells of the units after layout
     - 57,524
     - 18,117
   * - hold buffers
     - 4,058
     - 4,013
   * - other repair buffers (slew, capacitance, timing, ports)
     - 3,447
     - 2,572
   * - clock tree buffers
     - 766
     - 507
   * - after layout
     - 65,795
     - 25,209

The block after layout is 4 x 65,795 + 25,209 = 288,389 cells in release
1.0. In release 1.1 the hold buffers fall to 1,260 and 2,894 and the clock
tree buffers to 421 and 681 (including 164 that clock the profile stage and
the skid registers later), and the block after layout is 4 x 62,750 + 24,112
= 275,112 cells (run record Release 1.1).

From release 1.2 each level also holds spare cells for a later fix in metal
only, about 1% of its cells (section 8.4). They are counted apart from the
function's cells, 600 in the partition (0.94% of its 63,804 cells after
layout) and 210 at the top (0.87% of 24,110). In release 1.2 the hold
buffers are 1,055 and 2,486, and the block after layout is 4 x 63,804 +
24,110 = 279,326 cells, of which 2,610 are spares (run record Release 1.2).

The threshold-voltage mix of the first synthesis at 32 is given in the
following table. The statement of work allows at most 25% SLVT cells.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - LVT
     - RVT
     - SLVT
   * - ``fkns_part``
     - 13,224 (22.9%)
     - 43,846 (75.8%)
     - 779 (1.3%)
   * - ``fkns``, without the partitions
     - 1,429 (7.9%)
     - 16,605 (91.7%)
     - 71 (0.4%)

2.4 Open items
--------------

The block is 2.0 times the cell estimate of the statement of work at the
smallest accepted tile edge (section 2.3). The design is neither padded nor cut
to meet the estimate.

3 Formats and memories
======================

3.1 Samples, beats and tiles
----------------------------

A sample is a signed 16-bit integer. A complex value is held in 32 bits, with
the real part in bits 15:0 and the imaginary part in bits 31:16.

A beat carries four samples of one pulse at four consecutive channels. Sample i
(i = 0 to 3) is in bits 16i+15:16i. A tile is 256 consecutive beats
(TILE_EDGE\ :sup:`2` / 4), and beat b (b = 0 to 255) carries pulse p = b / 8 at
channels c = 4 (b mod 8) + i. At an edge of 64 a tile is 1,024 beats, and beat b
carries pulse b / 16 at channels 4 (b mod 16) + i.
The sample at pulse p and channel c is written x[p][c]. The input stream, the
output stream, the load stream (``ld_data``) and the unload stream (``ul_data``)
all use this layout.

3.2 Memories
------------

All 26 macros are single-port and read or write one whole word per cycle without
a bit mask. Read data is valid only in the cycle after the read. The project's
behavioural models drive unknown read data in every other cycle, so no unit may
rely on read data being held. The macros are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Group
     - Macro
     - Count
     - Contents
   * - tile buffers 0 and 1
     - ``fakeram_256x128``
     - 4 per partition
     - one tile per buffer (two macros, 512 words of 128 bits, of which a
       tile uses 128 at an edge of 32 and all 512 at 64)
   * - noise spectra
     - ``fakeram_256x128``
     - 2 per partition
     - 2,048 noise values of 16 bits for one fiber slot, of which 512 are
       used at 32
   * - profiles
     - ``fakeram7_256x256``
     - 2 at the top
     - 2,048 entries of 32 bits, subsea and highway, of which 512 serve bins
       at 32

Within a tile buffer, consecutive word addresses alternate between the two
macros. The memory test reports the macros of a partition as m = 0 to 5: m = 0
and 1 are buffer 0, m = 2 and 3 are buffer 1, m = 4 and 5 are the noise SRAMs of
fiber slots 0 and 1.

3.3 Load format
---------------

The loader writes one buffer word per two beats. Word 4p + g (g = 0 to 3) holds
x[p][8g] to x[p][8g+7]: beat 8p + 2g in bits 63:0 and beat 8p + 2g + 1 in bits
127:64. In general the word is (TILE_EDGE / 8) p + g, so a tile fills 128 words
at 32 and 512 at 64. The forward row pass reads this format, and the inverse row pass leaves
the cleaned samples so that the unloader returns them in the same beat order.
Formats between passes are internal to the partition. They follow the rule that
every pass writes in place and writes a word only after its last read of it in
that pass.

3.4 Logical tile words and the slot map
---------------------------------------

After the forward column pass a buffer holds the tile spectrum as 512
complex slots (TILE_EDGE\ :sup:`2` / 2), numbered by entry index e = 0 to 511.
Logical tile word t (t = 0 to 127) holds entries 4t to 4t+3, entry 4t+i in bits
32i+31:32i with the real part low. The gain pass addresses logical words, and
``part_buffers`` maps each to its physical place.

The bins are named (f, kx), where f is the frequency along pulses and kx the
wavenumber along channels, both 0 to 31. With H = TILE_EDGE / 2 = 16, a real
tile has 514 distinct bins: the 480 complex bins with f = 1 to 15, the 15
complex bins with f = 0 and kx = 1 to 15, the 15 with f = 16 and kx = 1 to 15,
and the four real bins (0, 0), (0, 16), (16, 0) and (16, 16). The remaining bins
are complex conjugates of these.

Entry e is split as e = 4t + pos and t = Hj + kappa, with j = 0 to 7,
kappa = 0 to 15 and pos = 0 to 3. The mirror of kappa is m(kappa) = 32 - kappa,
and m(0) = 16. In the general case (j of 1 or more, or pos of 2 or more) the
entry holds one complex bin:

* f = 2j + (pos / 2), using integer division,
* kx = kappa for even pos and kx = m(kappa) for odd pos.

For j = 0 and pos = 0 or 1 the entry holds a bin of the f = 0 sequence (pos 0)
or the f = 16 sequence (pos 1) at kx = kappa. At kappa = 0 these two entries are
the packed slots, each holding two real bins. The following table lists the
special entries and the first and last entries of the general case.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Entry e
     - t, pos
     - Bins (f, kx)
     - Note
   * - 0
     - 0, 0
     - (0, 0) and (0, 16)
     - packed slot S0, (0, 0) in the real part, (0, 16) in the imaginary part
   * - 1
     - 0, 1
     - (16, 0) and (16, 16)
     - packed slot S1, (16, 0) in the real part, (16, 16) in the imaginary part
   * - 2
     - 0, 2
     - (1, 0)
     - general case
   * - 3
     - 0, 3
     - (1, 16)
     - general case, m(0) = 16
   * - 4
     - 1, 0
     - (0, 1)
     - f = 0 sequence, A[1]
   * - 5
     - 1, 1
     - (16, 1)
     - f = 16 sequence, B[1]
   * - 4 kappa
     - kappa, 0
     - (0, kappa)
     - A[kappa], kappa = 1 to 15
   * - 4 kappa + 1
     - kappa, 1
     - (16, kappa)
     - B[kappa], kappa = 1 to 15
   * - 63
     - 15, 3
     - (1, 17)
     - last entry of j = 0
   * - 64
     - 16, 0
     - (2, 0)
     - first entry of j = 1
   * - 511
     - 127, 3
     - (15, 17)
     - last entry

This is the order in which the forward column pass writes its results, with
lane 0 on column 2j and lane 1 on column 2j + 1. The profile entries and the
noise values use the same entry index, so that profile entry e applies to the
bins of slot e. The same rules with H = 32 give the map at an edge of 64: 2,048
slots, 2,050 bins, j = 0 to 15, kappa = 0 to 31 and m(kappa) = 64 - kappa.

3.5 Noise and profile words
---------------------------

Each fiber slot holds 514 noise values N, numbered by bin index b. The index
b = e names the one bin of every complex entry and the real-part bin of entries
0 and 1. The imaginary-part bins of entries 0 and 1 are b = 512 and b = 513
(TILE_EDGE\ :sup:`2` / 2 + e, so 2,048 and 2,049 at 64). The storage of the
noise values of one fiber slot is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Contents
   * - noise SRAM word a (a = 0 to 63)
     - N of bins 8a to 8a+7, bin 8a+i in bits 16i+15:16i, unsigned
   * - noise SRAM words 64 to 255
     - not used at 32 (used up to word 255 at 64)
   * - first register in ``part_noise``
     - N of bin 512, bin (0, 16)
   * - second register in ``part_noise``
     - N of bin 513, bin (16, 16)

Profile SRAM word a holds entries 8a to 8a+7, entry 8a+i in bits 32i+31:32i.
Words 0 to 63 serve the bins at 32, and words 64 to 255 hold entries that serve
no bin but can still be written and read over APB. The fields of one profile
entry are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Bits
     - Name
     - Format
     - Meaning
   * - 15:0
     - beta
     - unsigned Q4.12
     - over-subtraction factor, 0 to 15.9998
   * - 30:16
     - floor
     - unsigned Q0.15
     - smallest gain inside the pass region, 0 to 0.99997
   * - 31
     - pass
     - 1 bit
     - 1 inside the velocity pass region (subtraction applies), 0 outside
       (the gain is the floor)

The two real bins of entry 0 share one profile entry, as do those of entry 1.
A profile sweep of TILE_EDGE\ :sup:`2` / 16 = 64 words covers the tile words 2a
and 2a + 1 and the noise word a for every profile word a.

4 Arithmetic
============

Rounding is round half up (add half, then shift right arithmetically) unless
stated otherwise. The butterflies and the splits round half to even (section
4.2). sat16 limits a value to -32,768 to 32,767. The reference model
must follow the rules of this section bit for bit.

4.1 Window
----------

The window is a 2-D periodic Hann window. With N = TILE_EDGE, the 1-D weight is
the unsigned 16-bit value W[n] = round(32,768 (0.5 - 0.5 cos(2 pi n / N))),
rounded half away from zero, for n = 0 to N - 1, so W[0] = 0, W[N/4] = 16,384
and W[N/2] = 32,768. Each sample is windowed as follows::

   wpc    = (W[p] * W[c] + 16384) >> 15              unsigned, at most 32768
   xw     = (x[p][c] * wpc + 16384) >>> 15           signed, fits 16 bits

Each beat needs four products W[p] W[c] and four products x wpc. The periodic
weights satisfy W[n] + W[n+N/2] = 32,768 exactly, and wpc(p, c) +
wpc(p+N/2, c) is at most 32,768. The weight table holds 32 values at an edge of
32 and 64 at 64.

4.2 Transform engine
--------------------

One lane computes an N-point DFT, X[k] = sum of x[n] W\ :sub:`N`\ :sup:`nk`
with W\ :sub:`N` = exp(-2 pi i / N), by decimation in frequency in log2 N
radix-2 levels. The levels are paired into radix-2\ :sup:`2` double stages. In
double stage t, which works on groups of L = N / 4\ :sup:`t` points, level 2t is
a butterfly of points L / 2 apart (BF-I) and level 2t + 1 combines its results
with the factor -j folded into the add and subtract (BF-II), on points L / 4
apart. After each double stage the four outputs of a group, at positions n,
n + L/4, n + L/2 and n + 3L/4 (n = 0 to L/4 - 1), are multiplied by
W\ :sub:`N` to the powers 0, 2n, n and 3n, each times N / L. A double stage on
groups of four points needs no multiplication, because n is then 0. When log2 N
is odd, one lone radix-2 stage follows the double stages. It adds and subtracts
neighbouring points, (x0 + x1, x0 - x1), and no twiddle follows it. The results
leave in bit-reversed order of log2 N bits, and the engine returns them in
natural or mirrored-pair order (section 5.3). The structure at each edge is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - N = 32
     - N = 64
   * - double stages, group lengths L
     - 2, L = 32 and 8
     - 3, L = 64, 16 and 4
   * - butterfly distances, levels 0 to log2 N - 1
     - 16, 8, 4, 2, 1
     - 32, 16, 8, 4, 2, 1
   * - lone radix-2 stage
     - level 4, distance 1
     - none
   * - twiddle multiplications
     - after double stages 0 and 1
     - after double stages 0 and 1
   * - twiddle powers used
     - 2n, n, 3n for n = 0 to 7, then 8, 4, 12 for n = 1
     - 2n, n, 3n for n = 0 to 15, then 4 (2n, n, 3n) for n = 0 to 3
   * - output order
     - 5-bit bit reversal
     - 6-bit bit reversal

Each butterfly output is rounded with the shift s of its level, which is 0 or
1, computed per component on 17-bit sums::

   R(v, 0) = sat16(v)
   R(v, 1) = sat16((v + ((v >>> 1) & 1)) >>> 1)       round half to even

The lone radix-2 stage uses the shift of its level and the same rounding. Round
half up would add a bias of half an LSB to every forward bin, and the round
trip gathers that bias at the corner of the tile (out[0][0]). Round half to
even has no such bias. A twiddle factor W\ :sub:`N` to the power m is held in
Q1.14 as wc = round(16,384 cos(2 pi m / N)) and ws = round(-16,384 sin(2 pi m /
N)), rounded half away from zero, for m = 0 to N - 1. The product with a point
(xr, xi) is::

   re = sat16((xr * wc - xi * ws + 8192) >>> 14)
   im = sat16((xr * ws + xi * wc + 8192) >>> 14)

The power m = 0 leaves the point unchanged and can be bypassed. The inverse
transform is swap(FFT(swap(x))), where swap(a + jb) = b + ja, which gives the
inverse DFT without its factor 1/N. The same hardware serves both directions
and only the level shifts differ.

The level shifts and the gain of each 1-D pass against the exact DFT are given
in the following table. The first level of the inverse halves and the others do
not, so a forward and an inverse pass together have unity gain at either edge:
2 / N from the forward pass, N from the unnormalized inverse DFT and 1/2 from
its first level.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - Direction
     - N
     - Shifts, levels 0 to log2 N - 1
     - Gain of one pass
   * - forward
     - 32
     - 0, 1, 1, 1, 1
     - 1/16 of the DFT
   * - inverse
     - 32
     - 1, 0, 0, 0, 0
     - 16 times the inverse DFT (with its 1/32)
   * - forward
     - 64
     - 0, 1, 1, 1, 1, 1
     - 1/32 of the DFT
   * - inverse
     - 64
     - 1, 0, 0, 0, 0, 0
     - 32 times the inverse DFT (with its 1/64)

In the forward passes level 0 has no shift and still cannot overflow. Its sums
add the point at n to the point at n + N/2, and because the periodic Hann
weights satisfy w[n] + w[n+N/2] = 1, each component of such a sum is at most
full scale. This holds for the windowed samples in the row pass and, in
magnitude, for the row-pass results in the column pass, since those are bounded
by full scale times w[c] within rounding. The one exception, in the row pass, is
32,767 at both pulses N/4 and 3N/4 of channel N/2 (pulses 8 and 24 of channel
16 at 32), whose sum is 32,768 and saturates to 32,767. Each later level halves
its sums, so the magnitude of a partial result never exceeds that of its inputs.
A component can still exceed full scale where two real sequences share one
complex value, in the row pass and in the packed column, because a twiddle
rotation can turn their combined magnitude (up to 1.41 times full scale) into
one component. Such values saturate. Tiles below 0.7 of full scale on every
sample do not saturate in the forward passes apart from rounding. In the inverse
passes the gained spectrum can describe a tile larger than the input, and those
values saturate as well.

4.3 Real 2-D transform
----------------------

The 1,024 real samples of a tile are held as 512 complex values, which is
exactly their number of degrees of freedom. With H = TILE_EDGE / 2 = 16 and
N = TILE_EDGE = 32, the passes are:

1. Row pass (forward, along pulses). For each channel pair u = 0 to 15 the
   packed row z\ :sub:`u`\ [p] = xw[p][2u] + j xw[p][2u+1] is transformed to
   Z\ :sub:`u`.
2. Split of packed rows (on the column pass input). For f = 1 to 15 and
   channel c with u = c / 2, with Za = Z\ :sub:`u`\ [f] and
   Zb = Z\ :sub:`u`\ [32-f]::

      even(Za, Zb) = (R(Za.re + Zb.re, 1), R(Za.im - Zb.im, 1))
      odd(Za, Zb)  = (R(Za.im + Zb.im, 1), R(Zb.re - Za.re, 1))

   X\ :sub:`c`\ [f] is even(Za, Zb) for even c and odd(Za, Zb) for odd c. The
   shift of one is the exact factor 1/2 of the packing identity and does not
   scale the data. The sequences f = 0 and f = 16 are real and are packed into
   one complex column c0[2u] = (Z\ :sub:`u`\ [0].re, Z\ :sub:`u`\ [16].re) and
   c0[2u+1] = (Z\ :sub:`u`\ [0].im, Z\ :sub:`u`\ [16].im).
3. Column pass (forward, along channels). Y\ :sub:`f` is the transform of
   X\ :sub:`c`\ [f] over c for f = 1 to 15, and C is the transform of c0.
4. Split of the packed column (on the column pass output). For kappa = 1 to 15,
   A[kappa] = even(C[kappa], C[32-kappa]) is bin (0, kappa) and
   B[kappa] = odd(C[kappa], C[32-kappa]) is bin (16, kappa). The packed slots
   are S0 = (C[0].re, C[16].re), holding A[0] and A[16], and
   S1 = (C[0].im, C[16].im), holding B[0] and B[16]. The 514 distinct bins
   now occupy the 512 slots of section 3.4.
5. Gain pass (section 4.4), giving the gained slots.
6. Merge of the packed column (on the inverse column pass input). For
   kappa = 1 to 15::

      lo(A, B) = (sat16(A.re - B.im), sat16(A.im + B.re))
      hi(A, B) = (sat16(A.re + B.im), sat16(B.re - A.im))
      C'[kappa]    = lo(A'[kappa], B'[kappa])
      C'[32-kappa] = hi(A'[kappa], B'[kappa])

   with C'[0] = (S0'.re, S1'.re) and C'[16] = (S0'.im, S1'.im). The columns
   f = 1 to 15 already hold all 32 values of kx.
7. Column pass (inverse) of Y'\ :sub:`f` for f = 1 to 15 and of C'.
8. Row merge (on the inverse column pass output). For f = 1 to 15,
   Z'\ :sub:`u`\ [f] = lo(X'\ :sub:`2u`\ [f], X'\ :sub:`2u+1`\ [f]) and
   Z'\ :sub:`u`\ [32-f] = hi(X'\ :sub:`2u`\ [f], X'\ :sub:`2u+1`\ [f]). From
   the packed column, Z'\ :sub:`u`\ [0] = (c'[2u].re, c'[2u+1].re) and
   Z'\ :sub:`u`\ [16] = (c'[2u].im, c'[2u+1].im).
9. Row pass (inverse). z'\ :sub:`u` is the inverse transform of
   Z'\ :sub:`u`, and the output samples are out[p][2u] = z'\ :sub:`u`\ [p].re
   and out[p][2u+1] = z'\ :sub:`u`\ [p].im.

At an edge of 64 the same steps hold with H = 32 and N = 64 in place of 16 and
32 (u = 0 to 31, f and kappa = 1 to 31, the real sequences at f = 0 and 32).
The scaling of each pass is summarized in the following table. With every gain
at 1.0 the output equals the windowed input within rounding.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pass
     - Scaling at 32
     - Accumulated at 32
     - Scaling at 64
     - Accumulated at 64
   * - window
     - w[p] w[c], at most 1
     - windowed tile
     - w[p] w[c], at most 1
     - windowed tile
   * - forward row pass
     - 1/16
     - DFT / 16
     - 1/32
     - DFT / 32
   * - splits
     - 1
     - DFT / 16
     - 1
     - DFT / 32
   * - forward column pass
     - 1/16
     - DFT / 256
     - 1/32
     - DFT / 1,024
   * - gain pass
     - g, at most 1
     - gained spectrum
     - g, at most 1
     - gained spectrum
   * - merges
     - 1
     -
     - 1
     -
   * - inverse column pass
     - 16 times the inverse DFT
     -
     - 32 times the inverse DFT
     -
   * - inverse row pass
     - 16 times the inverse DFT
     - 256 times the inverse DFT, so 1 overall
     - 32 times the inverse DFT
     - 1,024 times the inverse DFT, so 1 overall

4.4 Gain pass
-------------

The gain pass treats every bin on its own. A complex slot is one bin, and each
packed slot (entries 0 and 1) is two real bins, its real and its imaginary part.
Its inputs per tile are the fiber slot, the profile kind of the fiber, the
first-tile flag and the tile count t of that fiber slot, the averaging shift s
(``NOISE_SHIFT``, 0 to 15) and the power shift ps of the fiber (``POWER_SHIFT``,
0 to 15). For a bin of value (re, im), with im = 0 for a real bin, and its
profile entry (beta, floor, pass)::

   P32 = re*re + im*im                                 unsigned 32 bits
   P   = min(65535, P32 >> ps)                         unsigned 16 bits
   d   = 0                                             if s = 0
   d   = ((t * 40503 + b * 28657) mod 65536) >> (16 - s)    otherwise
   N'  = P                                             on the first tile
   N'  = (N * (2^s - 1) + d + P) >> s                  otherwise
   Q   = 0 if N' = 0, else 65535 if N' >= 16 P, else floor(N' * 4096 / P)
   T15 = (beta * Q) >> 9
   G   = 0 if T15 >= 32768, else 32768 - T15
   g   = max(floor, G) if pass = 1, else floor
   out = (v * g + 16384) >>> 15                        for v = re and v = im

The formats of the quantities are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Quantity
     - Format
     - Note
   * - P32
     - unsigned 32 bits
     - at most 2\ :sup:`31`
   * - P, N, N'
     - unsigned 16 bits
     - N' always lies between P and N, so it stays within 0 to 65,535
   * - d
     - unsigned, below 2\ :sup:`s`
     - dither
   * - Q
     - unsigned Q4.12
     - N' / P, 0 to 15.9998
   * - T15
     - unsigned Q8.15
     - beta Q
   * - G, g
     - unsigned Q1.15, 0 to 32,768
     - 32,768 is a gain of 1.0
   * - out
     - signed 16 bits
     - never larger in magnitude than v

N' is written back as the bin's new noise value. The update equals
N + floor((P - N + d) / 2\ :sup:`s`), a difference that rounds towards minus
infinity, and the hardware forms it from non-negative terms as given above.

Power shift
  The power is taken from the full 32-bit re\ :sup:`2` + im\ :sup:`2`, shifted
  right by the fiber's own ps and saturated to 16 bits. The shift exists because
  the forward scaling of 4 / TILE_EDGE\ :sup:`2` (1/256 at 32, 1/1,024 at 64)
  leaves ordinary bins small. A noise-free sine of amplitude 200 on one bin
  gives P32 of about 10,000 at either edge, because the coherent gain of the
  window, (TILE_EDGE / 2)\ :sup:`2`, cancels the forward scaling. White noise of
  rms sigma gives a mean P32 of sigma\ :sup:`2` (sum of w\ :sup:`2`)\ :sup:`2`
  (4 / N\ :sup:`2`)\ :sup:`2` per bin, and with the power sum of 3N / 8 of a
  periodic Hann window this is 9 sigma\ :sup:`2` / (4 N\ :sup:`2`), where
  N = TILE_EDGE. That is 2.2 x 10\ :sup:`-3` sigma\ :sup:`2` at 32, four times
  the 5.5 x 10\ :sup:`-4` sigma\ :sup:`2` at 64, so white noise of 1,000 rms
  gives a mean P32 of about 2,200 at 32 and 550 at 64. A fixed shift of 14 would
  turn the sine and the noise into P = 0 at either edge and force every such bin
  to the floor. A power shift that puts the mean noise power after the shift
  near 2\ :sup:`8` keeps eight bits of resolution in the estimate and leaves
  24 dB above it before P saturates. The shift that does so is
  ps = round(log2(9 sigma\ :sup:`2` / (1,024 N\ :sup:`2`))), limited to 0 to 15,
  and it is given for both edges in the following table.

  .. list-table::
     :header-rows: 1
     :widths: 20 20 20 20 20

     * - Noise, rms
       - Mean P32 at 32
       - ps at 32
       - Mean P32 at 64
       - ps at 64
     * - 1,000
       - 2,197
       - 3
       - 549
       - 1
     * - 3,000
       - 19,775
       - 6
       - 4,944
       - 4
     * - 10,000
       - 219,727
       - 10
       - 54,932
       - 8

  The reference model's tests pass white-noise tiles through the window and the
  forward passes at both edges and measure the mean P32 within 3% of the
  formula. With the shift of the table at 1,000 and 10,000 rms they measure a
  mean P of 213 to 276, fewer than 0.5% of bins at P = 0 and none saturated. A
  setting carried over from 64 to 32 puts the mean noise power four times
  higher and leaves about two bits less headroom before P saturates. A
  saturated P raises Q above its true value, so it can only lower the gain of a
  strong bin, by at most beta / 256 with the noise at 2\ :sup:`8`.

Noise update and dither
  The update is a recursive average with weight 2\ :sup:`-s`. Without the
  dither the truncation would hold the estimate still for every rise smaller
  than 2\ :sup:`s` and bias it low. The dither d is added before the shift and
  is spread close to evenly below 2\ :sup:`s`, so the estimate has no material
  bias and a small difference still moves it on average. The bin index b is e
  for every complex slot and for the real-part bins of entries 0 and 1, and
  512 + e (2,048 + e at 64) for the imaginary-part bins of entries 0 and 1, so
  b runs from 0 to 513. The tile count t is 16 bits wide and wraps. The dither is a function of b and t only. It does not depend on
  arrival time, stalls, the sweep start address or any free-running state, so
  identical input gives identical output. Because 40,503 is odd, the 65,536
  values of t give 65,536 different 16-bit values for one bin, so over the
  tiles the dither of every bin is spread evenly below 2\ :sup:`s`. A tile
  count of four bits would repeat the dither every 16 tiles and leave the
  estimate of low-level noise 2 to 9 dB off at a shift of 15.

First tile
  The tile count t counts the tiles of a fiber slot whose gain pass has run
  since its estimate restarted. The first tile after a restart has t = 0 and
  uses N' = P, so its quotient is 1.0 wherever P > 0 and its gain is
  max(floor, 1 - beta). The estimate restarts on a core reset, on a write of 1
  to the fiber's bit of ``NOISE_RESTART``, and for every fiber after a memory
  test. Inside the partition a restart pulse that arrives in or before the
  cycle in which the slot's gain pass starts applies to that pass. A later
  pulse applies to the slot's next pass, and the running pass completes with
  the old estimate.

Divider
  The quotient Q = N' / P is formed in Q4.12 by a radix-4 digit recurrence of
  eight stages, two quotient bits per stage. Its range is N' < 16 P. The range
  compare runs beside the first digit stage, which compares the first partial
  remainder, floor(N' / 4), with P, 2P and 3P to choose the digit and with 4P
  to find a bin outside the range. Such a bin gets Q = 65,535. Bins dominated by noise, with N' of 16 P
  or more, therefore get the largest quotient, and P = 0 with N' > 0 falls in
  the same case. The first tile, with N' = P, is inside the range.

The special cases of the gain pass are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Q
     - Gain g
   * - N' = 0, any P (P = 0 included)
     - 0
     - 32,768 (1.0) inside the pass region, floor outside
   * - P = 0 and N' > 0
     - 65,535
     - floor for every beta of 257 (0.063) or more, inside the pass region
   * - N' at least 16 P
     - 65,535
     - as above
   * - first tile, P > 0
     - 4,096 (1.0)
     - max(floor, 1 - beta)
   * - pass = 0
     - any
     - floor

5 Timing inside a partition
===========================

5.1 Profile broadcast
---------------------

The top reads each profile SRAM once in every four-cycle slot and drives a
registered bus (``prof_valid``, ``prof_kind``, ``prof_addr[7:0]``,
``prof_data[255:0]``). In slot a the bus carries subsea word a in its first
cycle and highway word a in its second, and ``prof_valid`` is low in the other
two cycles. The sweep address advances by one per slot and wraps after
TILE_EDGE\ :sup:`2` / 16 = 64 words, so a sweep takes 256 cycles (256 words and
1,024 cycles at 64). The address field stays eight bits wide at both edges, and
its upper two bits are 0 at 32. The bus
enters ``u_part0`` at its west edge through one register stage in the strip.
Every partition registers it once and passes it east, so partition p sees each
word p cycles after partition 0.

An APB access to a profile SRAM may use any of the three cycles of a slot in
which the broadcast does not read that SRAM. The broadcast stops only for the
memory test and for a core reset. For the test it starts and stops at slot
boundaries only. A core reset stops it at once, but the profile unit enters
reset two cycles after the other regions (section 7.2), so the broadcast
reaches each partition until that partition is in reset. A partition that
leaves reset waits for the next slot start. A partition out of reset therefore
never sees part of a slot. After a core reset the sweep starts again at word 0
in the first cycle of a slot. The sweep address keeps counting while the test
runs, and the broadcast resumes at the address it has reached.

A gain pass starts at a slot boundary and covers the 64 words once, wrapping
after word 63. Its first word is the one broadcast three slots after the slot
in which it starts (word A + 3 for a start in the slot of word A), which leaves
time to issue the first tile and noise reads. For profile word a
it processes tile words 2a and 2a + 1 and noise word a. Because the broadcast
address advances by one every slot, the partition knows which word will arrive
and issues its tile and noise reads ahead of it. Word a has been captured when
the first bin of tile word 2a reaches the gain stage, and it is held in one of
two capture registers until the last bin of tile word 2a + 1 has passed that
stage, while word a + 1 is captured in the other. The result of a tile does not
depend on the start address. The reference model's tests run the gain pass
word by word in broadcast order from each of the 64 start addresses at 32, and
of the 256 at 64, and get the result of the bin-by-bin pass every time.

5.2 Gain pipeline
-----------------

A bin's tile-buffer read request and the write request of its gained word must
be at most 20 cycles apart. The pipeline uses 19. A read request in cycle n gives
read data in cycle n + 3 (request register, macro read, read data register),
and a write request in cycle m writes the macro at the end of cycle m + 1, so
the macro read and the macro write are also 19 cycles apart. The stages are
given in the following table, for the second bin pair of a tile word.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Stage
     - Cycles
     - Ends in cycle
   * - read request registered, macro read, read data registered
     - 3
     - 3
   * - second bin pair of the word, one cycle after the first
     - 1
     - 4
   * - squares re\ :sup:`2` and im\ :sup:`2`, then their sum with shift and
       saturation
     - 2
     - 6
   * - noise update
     - 1
     - 7
   * - divide, radix 4, eight stages, with the range compare beside the first
     - 8
     - 15
   * - gain, max(floor, 1 - beta Q)
     - 2
     - 17
   * - apply, g times re and im, write request with the assembled word
     - 2
     - 19

The samples travel beside the pipeline to the apply stage. The noise update
forms N' = (N (2\ :sup:`s` - 1) + d + P) >> s in one stage. The term
N 2\ :sup:`s` + d is formed in the power stage by one shift, of N placed above
the 16-bit dither hash, right by 16 - s.

The cycles of a pass are counted from its first read request. The gain pass
reads one tile word in every even cycle from 0 to 254 and one noise word every
four cycles, and writes each word back 19 cycles after its read, in the odd
cycles from 19 to 273. The distance of 19 is odd, so the writes never meet the
reads. At an edge of 64 the reads run to cycle 1,022 and the writes to 1,041.

Tile word 0 is read and written twice in every pass. Its two packed slots hold
four real bins, and with the two complex bins of entries 2 and 3 the word holds
six bins, while the two lanes take four bins in the two cycles of a word. The
first read gains the real parts of entries 0 and 1 and both complex entries.
Word 0 is read in an even position of the pass, in cycle 252 at the latest, so
its first write request comes in cycle 271 at the latest. A second read in the
next cycle, 272, gains the imaginary parts of entries 0 and 1, with the profile
entries kept from the first read and the noise values of bins 512 and 513, and
its write request follows in cycle 291. The other values of the word are
written back unchanged. A pass takes 296 to 299 cycles from its start to its
done pulse, depending on the wait for the next slot boundary, and done follows
the last write request by one cycle. The tail after the last tile read is the
same at both edges. At 64 the second read comes in cycle 1,040 and a pass takes
1,064 to 1,067 cycles.

Each noise value is read once and written once per tile, and the tiles of one
fiber slot pass through the gain unit in arrival order, so the update has no
read-after-write hazard. An assertion in ``part_gain`` reports an error in
simulation when a write request comes more than 20 cycles after its read
request.

5.3 Pass schedule
-----------------

The engine has two lanes in lockstep, each taking and returning one complex
point per cycle. Each pass runs TILE_EDGE / 4 = 8 jobs of 32 cycles, so its input
takes 256 cycles (16 jobs of 64 cycles and 1,024 cycles at 64). A pass averages
one buffer word access per cycle, half of what the two macros of a buffer can
give, and no macro is asked for two accesses in one cycle. An assertion in
``part_buffers`` checks this. The passes at 32 are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Pass
     - Jobs and lanes
     - Reads
     - Writes
   * - forward row
     - job (g, h), g = 0 to 3, h = 0 and 1: lane 0 on channel pair 4g + 2h,
       lane 1 on the next pair, output in mirrored-pair order
     - load word 4p + g in cycle p of the job, one per cycle
     - one word of Z[f] and Z[32-f] for both lanes every two cycles
   * - forward column
     - job j = 0 to 7: lane 0 on column 2j (the packed column for j = 0),
       lane 1 on column 2j + 1, splits on input and output, mirrored-pair order
     - two words every four cycles
     - logical tile word 16j + kappa every two cycles
   * - gain
     - 64 profile slots, two bins per cycle
     - one tile word every two cycles, one noise word every four, and word 0
       a second time
     - the same words, 19 cycles later
   * - inverse column
     - job j: lane 0 on column 2j (merged packed column for j = 0), lane 1
       on column 2j + 1, natural order, row merge on output
     - one per cycle, words kappa = 0 to 15, then 0 and 15 down to 1
     - two words every four cycles
   * - inverse row
     - job v = 0 to 7: lanes on channel pairs 2v and 2v + 1, natural order
     - about one every two cycles
     - one word of pulses p and p + 1 every two cycles

At 64 the table holds with g = 0 to 7, j and v = 0 to 15, load word 8p + g,
tile word 32j + kappa, kappa = 0 to 31, Z[64-f] and 256 profile slots.

In the mirrored-pair order the engine returns k = 0, 16, 1, 31, 2, 30 and so on
to 15, 17, so that step 2m gives k = m and step 2m + 1 gives 32 - m (16 for
m = 0). At 64 the order is 0, 32, 1, 63 and so on to 31, 33.

5.4 Engine latency and occupancy
--------------------------------

The latency of the engine, from ``in_first`` of a frame to ``out_first`` of its
results, is the same in both orders. A delay-feedback stage of delay D passes a
point on one register after point p + D has arrived, so it adds D + 1 cycles.
The latency is made up as given in the following table, 74 cycles at 32 and
139 at 64.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Cycles at 32
     - Cycles at 64
   * - input register
     - 1
     - 1
   * - levels 0 and 1 (delays 16 and 8 at 32, 32 and 16 at 64)
     - 17 + 9
     - 33 + 17
   * - twiddle multiplier
     - 2
     - 2
   * - levels 2 and 3 (delays 4 and 2 at 32, 8 and 4 at 64)
     - 5 + 3
     - 9 + 5
   * - twiddle multiplier
     - 2
     - 2
   * - level 4, the lone radix-2 stage at 32 (delay 1), or levels 4 and 5
       at 64 (delays 2 and 1)
     - 2
     - 3 + 2
   * - reorder store
     - 32
     - 64
   * - read registers
     - 1
     - 1
   * - total
     - 74
     - 139

Each twiddle multiplier takes two cycles. The first forms sums of 16 x 8
partial products, with each twiddle part split into a signed high byte and an
unsigned low byte, and the second adds them, rounds and saturates. Each lane has
a reorder store of TILE_EDGE points. A frame is written to the addresses from
which the frame before it is read, so frames can follow back to back in either
order without a second store. The addresses come from a pair of 32 x 5-bit
tables (64 x 6-bit at 64) shared by both lanes, one read while the other is
built, and the same pair gives both output orders. The last result of a frame
leaves 105 cycles after its ``in_first`` (74 + 31, and 202 at 64), and the
engine's clock gate must stay open until then. The sequencer keeps it open
until the last write of the pass.

The engine occupancy for one tile is derived in the following table, with the
engine latency L added to the input cycles of every engine pass and the tail of
40 to 43 cycles to those of the gain pass.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Step
     - Input at 32
     - Cycles at 32, L = 74
     - Input at 64
     - Cycles at 64, L = 139
   * - forward row pass
     - 256
     - 330
     - 1,024
     - 1,163
   * - forward column pass with both splits
     - 256
     - 330
     - 1,024
     - 1,163
   * - gain pass, start to done
     - 256
     - 296 to 299
     - 1,024
     - 1,064 to 1,067
   * - inverse column pass with both merges
     - 256
     - 330
     - 1,024
     - 1,163
   * - inverse row pass
     - 256
     - 330
     - 1,024
     - 1,163
   * - total
     - 1,280
     - 1,619 at most, 79.1% of 2,048
     - 5,120
     - 5,719 at most, 69.8% of 8,192

At 64 the partition unit test, with the engine and the gain unit in RTL,
measured an occupancy of 5,770 cycles per tile (5,772 at most in its
four-state runs). The difference of about 13 cycles per pass is the
sequencer's read pipeline ahead of the engine, its write pipeline behind it and
the hand-over between passes. None of these depends on the tile edge, so the
occupancy at 32 is expected at 1,619 + 51, about 1,670 cycles. Only the input
part of each pass shrinks by four, while the engine latency halves and the gain
tail and the hand-over stay. This figure is derived and has not yet been
measured at 32 (section 2.4).

5.5 Tile interval
-----------------

Each partition has two tile buffers. Loading and unloading use the buffer that
the engine is not using. The interval between finished tiles is therefore the
larger of the engine occupancy O and half of the time that one buffer is held,
(load + O + drain) / 2. At the sustained rate of two samples per cycle a tile
arrives in 512 cycles (one beat every two cycles) and leaves in 512. The
derivation is given in the following table, at 32 with O as derived in section
5.4 and at 64 with O as measured by the partition unit test.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Cycles at 32
     - Cycles at 64
   * - load and drain of one tile
     - 512 each
     - 2,048 each
   * - engine occupancy O
     - about 1,670
     - 5,770
   * - (load + O + drain) / 2
     - 1,347
     - 4,933
   * - interval, the larger of the two
     - 1,670
     - 5,770
   * - required interval
     - 2,048
     - 8,192
   * - margin
     - 378 (18%)
     - 2,422 (30%)
   * - longest wait for the head of the output order that still holds the
       rate, 2 x required - load - O - drain
     - 1,402, about 2.7 tiles at the sustained output rate
     - 6,518, about three tiles

5.6 Tile edge
-------------

The statement of work accepts a tile edge (``TILE_EDGE``) from 32 to 64, a power
of two, with the same rate per sample. The block is built at 32, the end of the
range nearest the cell estimate of the statement of work, and 64 remains a
legal value. An elaboration-time check rejects every other value. The engine's
delay lines, reorder stores and twiddle tables, the window, the slot map, the
address generators of every pass and the profile sweep follow the parameter.
The memories, the gain pipeline, the two-lane engine and the register map keep
the same sizes at both edges. The figures that follow the tile edge are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - Figure
     - 32
     - 64
     - Section
   * - samples, beats per tile
     - 1,024, 256
     - 4,096, 1,024
     - 3.1
   * - slots, distinct bins
     - 512, 514
     - 2,048, 2,050
     - 3.4
   * - tile words per buffer, profile sweep and noise words
     - 128, 64
     - 512, 256
     - 3.4, 3.5
   * - engine structure
     - two radix-2\ :sup:`2` double stages, one radix-2 stage
     - three radix-2\ :sup:`2` double stages
     - 4.2
   * - delay lines, both lanes (31 or 63 points of 32 bits per lane)
     - 1,984 flip-flops
     - 4,032 flip-flops
     - 5.4
   * - reorder stores, both lanes (32 or 64 points of 32 bits per lane)
     - 2,048 flip-flops
     - 4,096 flip-flops
     - 5.4
   * - twiddle multipliers, both lanes
     - 4
     - 4
     - 4.2
   * - window weights, twiddle powers m
     - 32, 0 to 31
     - 64, 0 to 63
     - 4.1, 4.2
   * - forward scaling of a tile
     - 1/256
     - 1/1,024
     - 4.3
   * - power shift for 10,000 rms of white noise
     - 10
     - 8
     - 4.4
   * - engine latency, last result after ``in_first``
     - 74, 105
     - 139, 202
     - 5.4
   * - input cycles per pass, gain pass start to done
     - 256, 296 to 299
     - 1,024, 1,064 to 1,067
     - 5.2, 5.4
   * - engine occupancy
     - about 1,670, derived
     - 5,770, measured
     - 5.4
   * - required tile interval, margin
     - 2,048, 18%
     - 8,192, 30%
     - 5.5
   * - minimum reset lengths
     - as at 64
     - 64 ``clk``, 4 ``pclk`` and 16 ``clk``
     - 7.3

The storage of the engine halves between 64 and 32, from 8,128 to 4,032
flip-flops per partition. The margin of the tile interval falls from 30% to
about 18%, because only the input part of each pass shrinks by four.

6 Streams
=========

6.1 Framing
-----------

Framing follows ``in_last``, so a reset or a lost beat upstream costs one
tile, and the next tile too when it carries the same fiber and tile tags. The ingress applies the following rules to every accepted beat,
counting beats of a tile from 1. A tile has 256 beats at an edge of 32, and
every beat count of this section becomes 1,024, 1,023 or 1,025 at 64 where it is
256, 255 or 257 here.

* A tile opens at the first beat accepted while no tile is open. Its fiber and
  tile tags are taken from that beat.
* A beat with ``in_last`` on beat 256 closes a good tile.
* A beat with ``in_last`` before beat 256 closes a short tile, which is
  dropped and counted.
* Beat 256 without ``in_last`` makes a long tile, which is dropped and
  counted. The beats after it are dropped up to and including the next beat
  with ``in_last``.
* A beat whose fiber or tile tag differs from that of the open tile ends that
  tile and opens a new tile at this beat. The open tile is dropped and counted,
  and the tag change is flagged.
* A beat whose fiber or tile tag differs from that of the long tile whose beats
  are being dropped ends the dropping and opens a new tile at this beat, even
  when it carries ``in_last``. The tag change is flagged, and the long tile is
  not counted a second time.
* After a core reset the ingress frames from the first beat it accepts.

Every tile is steered to its partition from its first beat, and the loader
keeps a tile only when ``ld_last`` comes on its beat 256. A dropped tile is
closed on its partition as given in the following table, so that the loader
discards it and frees its buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tile
     - Load beats
   * - short
     - its own last beat, sent with ``ld_last`` = 1
   * - long
     - beat 256 sent with ``ld_last`` = 0, then a closing beat with
       ``ld_last`` = 1 as beat 257
   * - ended by a tag change after k beats, k below 255
     - a closing beat with ``ld_last`` = 1 as beat k + 1
   * - ended by a tag change after 255 beats
     - a padding beat with ``ld_last`` = 0 as beat 256, then a closing beat
       with ``ld_last`` = 1 as beat 257

The ingress takes no beat from its two-entry input buffer while it sends a
padding or closing beat, and ``in_ready`` falls when that buffer is full. The
error flags and counters are described in Veranda-FKNS interface, section 4.

6.2 Ingress pipeline
--------------------

Each accepted beat enters the two-entry input buffer with its partition
decoded one-hot and with a flag that its fiber and tile tags differ from those
of the beat accepted before it. Beats leave the buffer in order, and every beat
of an open or dropped tile carries that tile's tags, so the flag stands for the
compare with the open tile's tags. The control bits of the head beat (tags,
``in_last``, partition and flag) sit in a fixed register that feeds the framing
directly. The register loads from the input or from the second entry whenever
the buffer is empty or pops. The data of both entries stay in place, written at
a write pointer and read at a read pointer, so a pop moves only the pointer.
The entries load whether or not a beat arrives, because the fill count alone
marks what they hold, which keeps ``in_valid`` off their enables.

The ingress keeps a local copy of ``FIBER_KIND``, one ``clk`` cycle behind the
register, and looks up the kind of a beat one cycle before that beat becomes
the head. A write to ``FIBER_KIND`` therefore reaches the framing two cycles
after the write, long before the bus transfer ends.

A beat register between the framing and the window holds each beat that the
framing sends, with its controls and its beat index in the tile. The window
follows in five stages (section 4.1): stage 1 looks up the weights, stages 2
and 3 form the 2-D weight, and stages 4 and 5 apply it. The weights come from
the beat index alone, W[p] for pulse p = b / 8 and W[c] for channels
c = 4 (b mod 8) + i (b / 16 and b mod 16 at 64), so padding and closing beats
carry weights as well. A
beat leaves the ingress on the load stream six cycles after the framing sends
it.

6.3 Credits and order
---------------------

The streams between the top and the partitions carry no ready signal, so no
valid and ready loop crosses the strips. The top holds two tile credits per
partition after reset. A tile opens on partition p only while the ingress holds
a credit for p, and otherwise ``in_ready`` falls without loss of data. The
partition returns a credit by a pulse on ``ld_free`` each time a tile buffer
becomes free, after its unload or after a discarded load. A partition never
stalls a load beat.

Good tiles push their partition number into the order FIFO of the egress when
they close. The egress gives beat credits (``ul_credit``) only to the partition
at the head of that FIFO, exactly 256 per tile and never more than its output
FIFO of 16 entries can take, and a partition sends at most one beat per credit.
The egress gives the next tile its first credit only after every beat of the
head tile has arrived, so beats of two partitions never meet on their way in.
A later tile of the same partition therefore cannot overtake, and tiles leave in
arrival order with their tags. ``out_last`` is set on the 256th beat that
arrives for a tile.

The credit round trip, from a credit leaving the egress to its beat arriving,
is about ten cycles by the count of the register stages in the strips and the
partition, below the 16 credits that the output FIFO allows. Each change of
head tile costs about one such round trip and one cycle to refill the head
register (section 6.4), which is small against the 512 cycles of a tile at
the sustained rate.

The egress also checks the unload streams. A beat from a partition that is not
at the head of the order, or a beat whose ``ul_last`` disagrees with the beat
count of its tile, sets ``ERR`` bit 4, as does a load beat that a partition
refuses. A partition refuses a beat that would open a tile when the next buffer
in load order is not free, or while its own memory test runs, and pulses
``err_credit`` for each refused beat. At the top neither case can arise, because
a tile opens only against a tile credit and ``in_ready`` is low while a test
runs.

6.4 Egress
----------

The egress registers each order push where it arrives, one cycle after the
ingress sends it, and then writes it into the order FIFO. A tile's beats reach
the egress far later than its push. The head partition leaves the FIFO into a
register, together with a one-hot select of the partition, so the credit and
arrival logic starts at flip-flops. The register empties on the last beat of
each tile and refills in the next cycle, which costs one cycle per tile.

Beats leave the output FIFO through a skid register into the output
registers. The FIFO is read whenever the skid register is empty. When the
output registers are free (``out_valid`` low or ``out_ready`` high) they take
the skid register's beat if it holds one and the FIFO head otherwise. When they
hold, a beat read from the FIFO waits in the skid register. ``out_ready``
therefore only selects between hold and load, and ``out_valid``,
``out_data``, ``out_fiber``, ``out_tile`` and ``out_last`` stay unchanged until
the beat is taken. The beat credits are counted against the 16 FIFO entries
alone, so the skid and output registers are extra room.

6.5 Strip stages
----------------

The register stages between the top's units and the partitions are given in the
following table. The control stages, which also carry the partition's reset,
are deeper for the two partitions farther from the west column.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 12 14

   * - Signals
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - load and unload streams, ``ld_free``, ``ul_credit``
     - 1
     - 1
     - 1
     - 1
   * - settings, test start, status and test results, ``err_credit``,
       partition reset
     - 1
     - 1
     - 2
     - 2
   * - profile broadcast
     - 1
     -
     -
     -

The broadcast enters only ``u_part0`` and reaches the other partitions through
their own feedthrough registers. The stream stages are reset with the unit at
their end in the top, the load stages and ``ld_free`` with the ingress and the
unload stages and ``ul_credit`` with the egress. The control stages are reset
with the partition's copy of the core reset (section 7.2).

6.6 Status and events
---------------------

The ingress and the egress each register their busy signal, and the register
unit registers it again together with the busy signals of the partitions. So
``STATUS.busy`` and the refusal of a memory-test start see the state of the
stream units two ``clk`` cycles late. The tile events that the counters
``TILES_IN``, ``TILES_OUT`` and ``TILES_DROPPED`` count are also registered on
arrival at the register unit. A counter changes two ``clk`` cycles after the
framing closes a tile, or three cycles after the last beat of a tile is taken
at the output. Why the late busy signal keeps the refusal rule sound is
explained in section 11.2.

7 Clocks, modes and resets
==========================

7.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other. The core clock ``clk``
runs at 0.941 ns (1.0625 GHz) in the functional and capture modes and at 10 ns
in shift. The APB clock ``pclk`` runs at 10 ns in every mode. The uncertainty is
28 ps for setup and 8 ps for hold in every mode, with 5% on-chip variation.
Setup is met at SS, 0.63 V and 100 C, and hold at SS and FF. The modes are set by
``test_mode``, which is static during test, and ``scan_en``, which changes
between the shift and the capture of every pattern, as given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
     - ``pclk`` period
     - Timed
   * - ``func``
     - 0
     - 0
     - 0.941 ns
     - 10 ns
     - all functional paths
   * - ``shift``
     - 1, timed from its port
     - 1
     - 10 ns
     - 10 ns
     - scan chains, ``scan_out``, and ``scan_en`` to every SE pin
   * - ``capture``
     - 0
     - 1
     - 0.941 ns
     - 10 ns
     - functional paths at speed

The APB request and acknowledge cross between the clocks through two-flop
synchronizers. The address, write data and read data that they qualify are held
until the other side has answered, and every path between the two clocks is
bounded to one core period. The ``clk`` end copies the held address, write flag
and write data into its own flip-flops in the cycle in which the synchronized
request arrives, and starts the access one ``clk`` cycle later, so the bound
covers only a wire and the register unit decodes the address in a cycle of its
own. Each access takes one ``clk`` cycle for this copy. ``scan_out`` is forced low unless ``scan_en`` is
high, so only shift mode times it. The tester raises ``scan_en`` one shift
cycle before the first strobe of ``scan_out``, so that path has two shift
cycles (Veranda-FKNS integration notes, section 6.1).

7.2 Resets
----------

The core reset ``rst_n`` and the APB reset ``presetn`` are active low and
asynchronous at the pins. ``rst_n`` is synchronized into ``clk`` only.
``presetn`` is synchronized into ``pclk`` for the APB slave and into ``clk`` for
the ``clk`` end of the handshake (its request synchronizer, acknowledge, read
data and error flag). Inside, every reset is synchronous. Only control state is
reset: valid bits, counters, state machines, buffer states, credits, first-tile
flags and registers. Datapath and pipeline data flops have no reset, and every
output that they feed is qualified by a reset valid bit. Every clock gate is
enabled while its reset is asserted, so that the reset reaches units whose
clock is otherwise stopped. There is no reset bypass for test. The synchronizer
flops are on the scan chains, and the tester holds both resets inactive in
shift and capture.

The core reset leaves its two-flop synchronizer through one more stage in the
west column, and the stage after it is copied once per region: the APB
handshake, the register unit, the profile unit and the memory test in the west
column, the ingress, the egress, and each partition's quarter of the strips.
Every copy leaves reset in the same cycle. The profile unit's copy enters reset
two cycles after the others and leaves it with them. Its broadcast reaches the
gain unit of ``u_part0`` over two registers, and that unit enters reset four
cycles after the regions, so the broadcast runs until the gain unit is in
reset (section 5.1). The stream stages in the strips take
the reset of the ingress or the egress, and the control stages take the
partition's copy. The depth of each path after the synchronizer is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Reset of
     - Stages after the synchronizer
     - Depth
   * - west column units, ingress, egress, stream stages
     - west stage, regional copy
     - 2
   * - profile unit and the broadcast stage into ``u_part0``
     - west stage, regional copy, entry held for two more cycles
     - 2 (4 on entry)
   * - ``u_part0``, ``u_part1``
     - west stage, strip copy, one control stage, three stages in the
       partition
     - 6
   * - ``u_part2``, ``u_part3``
     - west stage, strip copy, two control stages, three stages in the
       partition
     - 7

The ingress and the egress therefore leave reset four or five cycles before the
partitions. This order is safe. ``CTRL.enable`` resets to 0, so ``in_ready``
stays low until software sets it, and by then every partition has left reset.
The egress gives beat credits only against entries of its order FIFO, and the
FIFO is empty after a reset. The partitions hold ``ld_free``, ``ul_valid`` and
``err_credit`` low while they are in reset.

A core reset reaches the ingress and the egress through the synchronizer and
two stages. ``in_ready`` and ``out_valid`` are therefore qualified by
``rst_n`` at the pins, and ``pready`` by ``presetn``. Each port is its
register AND its reset, so it falls with the reset pin in any phase of the
clock, and no transfer completes while its reset is low. The bounds from the
pin's fall are given in the Veranda-FKNS interface, section 7.3. The
registers keep their values until the reset reaches them, and what the
ingress takes or the egress lets go in those cycles belongs to the tile that
the reset discards. The minimum reset lengths clear every register behind
the three gates before the reset ends, so the outputs rise only at a clock
edge after it. The testbench asserts that each of these registers is low at
every rise of its reset, which is the proof of the false path on the rise in
the constraints. The gates are in the top's RTL, one AND2 at each port, and
their reset paths are designed in the layout (section 12). The busy
flip-flops of the ingress and the egress have no reset, because they copy
state that is reset.

The outcome of each reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``rst_n`` alone
     - ``presetn`` alone
     - both
   * - tiles in flight
     - discarded
     - unaffected
     - discarded
   * - ``in_ready``, ``out_valid``
     - low during the reset
     - unaffected
     - low during the reset
   * - tile leaving at the output
     - ends without ``out_last``
     - unaffected
     - ends without ``out_last``
   * - credits
     - two tile credits per partition, no beat credit
     - unaffected
     - as ``rst_n``
   * - noise estimates
     - restart for every fiber
     - unaffected
     - restart
   * - core registers
     - reset values
     - unaffected
     - reset values
   * - tile buffers, noise SRAMs
     - contents kept but unused
     - unaffected
     - as ``rst_n``
   * - profile SRAMs
     - kept, except that the word of an interrupted profile write holds the
       old or the new entry
     - kept, except that a write in flight may or may not take effect
     - kept, except a word being written
   * - memory test
     - stopped, every macro undefined
     - unaffected
     - stopped, every macro undefined
   * - APB access in flight
     - ends with ``PSLVERR`` and no effect, unless its answer was decided
       before the reset, except that a profile write may still reach its
       SRAM (profile SRAMs row)
     - both handshake ends idle, a write may or may not take effect
     - both handshake ends idle

While the core is in reset the ``clk`` end of the handshake answers every
request with an error acknowledge, so the access ends with ``PSLVERR`` and no
effect. Every outcome is decided at one ``clk`` edge. The acknowledge and read
data are held until the request falls, so an access is never repeated after a
reset.

7.3 Minimum reset lengths
-------------------------

Each reset must be held long enough to clear every synchronizer, clock gate and
handshake behind it. What each must clear, and the minimum length that follows,
are given in the following table. The minimum lengths leave margin over the
sums for the pipeline depths, which are set in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Reset
     - Must clear
     - Needs
     - Minimum
   * - ``rst_n``
     - two-flop synchronizer (2), reset pipeline to ``u_part2`` and
       ``u_part3`` (7, section 7.2), the reset edge at the farthest flop (1),
       clock gates opened by the reset (1), one reset edge behind every gate
       (1), macro command in flight (2)
     - 14 ``clk``
     - 64 ``clk``
   * - ``rst_n``
     - an APB request raised in the first ``pclk`` cycle of the reset
       reaches the ``clk`` end within one ``pclk`` and three ``clk`` cycles and
       is answered there with an error, with margin for the arbitrary phase
       between the clocks
     - 2 ``pclk``
     - 4 ``pclk``
   * - ``presetn``
     - synchronizer into ``pclk`` (2), APB state, request, ``pready`` and
       ``pslverr`` cleared (1), and the dropped request must reach the ``clk``
       end before that end leaves reset
     - 3 ``pclk`` and 3 ``clk``
     - 4 ``pclk``
   * - ``presetn``
     - synchronizer into ``clk`` (2), acknowledge, read data and error flag
       cleared (1), request synchronizer flushed (2)
     - 5 ``clk``
     - 16 ``clk``

None of the terms depends on the tile edge. The datapath and pipeline
flip-flops of the engine and the gain unit have no reset, and the reset
pipeline of section 7.2 has the same depth at both edges, so the minimum
lengths are the same at 32 and 64.

When both resets are applied together, each must meet its own minimum. The
first access after each reset is described in Veranda-FKNS interface, section 7.

8 Floorplan
===========

8.1 Outline and placement
-------------------------

The die is four times as wide as it is tall, with the input neighbor on the
south edge and the output neighbor on the north edge. ASAP7 routes M2, M4, M6
and M8 horizontally and M1, M3, M5, M7 and M9 vertically. The partitions route
on M1 to M6 and the top on M1 to M7, and M8 and M9 carry power only. The top can
therefore cross a partition only from north to south on M7, and its east-west
wiring runs in two strips along the south and north edges. The first floorplan
is sketched below::

   north edge: output stream pins at the centre
   +------------------------------------------------------------------+
   | north strip: egress at the centre, output collection             |
   | +--------+ +----------+ +----------+ +----------+ +----------+   |
   | | west   | | u_part0  | | u_part1  | | u_part2  | | u_part3  |   |
   | | column | |    R0    | |    R0    | |    R0    | |    R0    |   |
   | +--------+ +----------+ +----------+ +----------+ +----------+   |
   | south strip: ingress at the centre, input distribution           |
   +------------------------------------------------------------------+
   south edge: clk and input stream pins at the centre
   west edge: APB, test and resets

The west column holds the two profile SRAMs and the APB, register, profile and
memory-test units, next to the APB pins. The four partitions stand side by side
in orientation R0 with channels of at most 10 um between them. The profile
broadcast enters ``u_part0`` at its west edge and runs the length of the block
with one registered hop per partition. The ingress is placed in the south strip
and the egress in the north strip, both at the centre next to their pins. The
centre of the farthest partition, ``u_part3``, is then about 350 um from the
ingress in the first floorplan, and the strip stages break that run.

The signal pins of both levels stand where the final layouts of release 1.1
(commit e6e2a49) put them. Each level places them from its committed pin plan
(``flow/LEVEL/pin_plan.tsv``), which a script generated once from those
layouts, and the pin placer decides no position. The plan holds the die, the
core and every signal pin with its direction, layer, shape and position.
Sign-off's frozen check compares the pins, their order along each edge and
the outline with a start layout written from the plan, and ``make
pin-plan-check`` compares each level's final DEF and hand-off LEF with it.

8.2 Partition
-------------

A partition's six macros stand in one row along its north edge as three mirrored
pairs, so that the pins of each pair face a shared channel of about 12 um for
pin access and hold buffers. Its logic occupies the south part, and the unload
stream reaches the north edge on M5 over the macros. The partition pins are
placed by interface as given in the following table, in the partition's own
frame.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Interface
     - Ports
     - Edge
   * - clock and reset
     - ``clk``, ``rst_n``
     - south, centre
   * - load stream
     - ``ld_*``
     - south
   * - control and status
     - ``cfg_*``, ``bist_*``, ``err_credit``, ``busy``
     - south
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
   * - unload stream
     - ``ul_*``
     - north
   * - profile in
     - ``prof_in_*``
     - west
   * - profile out
     - ``prof_out_*``
     - east

8.3 Sizes
---------

The main sizes at a tile edge of 32 are derived in the following table. The
core area of a partition is its cell area, scan cells included, plus its six
macros, divided by the starting utilization of 0.53. The die follows from the
partition, the strips, the west column and the channels at an aspect ratio of
4.0. The figures are those of the floorplan and placement of the first
synthesis at 32 (commit 30f9df9, section 2), written by ``make place`` and
``make top-place`` into the stage logs.

.. list-table::
   :header-rows: 1
   :widths: 26 36 20 18

   * - Item
     - Derivation
     - Value
     - Source
   * - partition cells
     - section 2.2
     - 57,849 cells
     - synthesis
   * - partition cell area
     - as sized by the floorplan
     - 9,427 um\ :sup:`2`
     - floorplan
   * - partition cell area after placement
     - with the buffers and resizing of timing repair
     - 9,679 um\ :sup:`2`
     - placement
   * - partition macros
     - 6 x 16.72 um x 84 um
     - 8,427 um\ :sup:`2`
     - kit macro views
   * - partition core
     - (9,427 + 8,427) / 0.53 = 33,687 um\ :sup:`2`
     - 181.33 um by 186.03 um, 33,733 um\ :sup:`2`
     - floorplan
   * - partition outline
     - core and a 0.54 um margin on each side
     - 182.41 um by 187.11 um, 34,131 um\ :sup:`2`
     - floorplan
   * - partition utilization after placement
     - (9,679 + 8,632 of macros and fixed cells) / 33,733
     - 54.3%
     - placement
   * - macro row
     - three mirrored pairs along the north edge, 84 um tall
     - 136.3 um by 84 um
     - floorplan
   * - strips
     - (216.27 um - 187.11 um) / 2
     - 14.58 um each
     - floorplan
   * - west column
     - SRAM pair of 2 x 33.25 um + 12 um (78.5 um), with margins
     - 93.85 um wide
     - floorplan
   * - channels between partitions
     - partition pitch 190.66 um - 182.41 um
     - 8.24 um
     - floorplan
   * - die
     - west column, four partitions, four channels and edges
     - 865.08 um by 216.27 um, 187,090 um\ :sup:`2`
     - floorplan
   * - aspect ratio
     - 865.08 / 216.27
     - 4.0
     - floorplan

The hold buffers of the SRAM inputs are not in these figures. The die areas
are within the ceilings that the outline frozen at a tile edge of 64 sets
(38,910 um\ :sup:`2` for the partition and 209,200 um\ :sup:`2` for the top;
that outline was 914.76 by 228.69 um). The utilization of the top is low
because the outline follows the partitions.

8.4 Spare cells
---------------

Both levels hold clusters of spare cells for a later fix that changes metal
only. The clusters stand on a grid over the standard-cell area, as given in
the following table. They are placed after the clock tree and the restitched
scan chains and before global routing, because a fixed flip-flop at the clock
tree stage stops the tree builder.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Level
     - Clusters
     - Places
   * - ``fkns_part``
     - 24
     - 30 um squares over the logic south of the SRAM row, and a column beside
       each end of the row
   * - ``fkns``
     - 21
     - about 90 um apart, 10 along the south strip, 10 along the north strip
       and 1 in the west column below its SRAMs

At the top a pitch of 30 um would leave each cluster fewer cells than it has
kinds, so the clusters stand 90 um apart. Each cluster holds the level's most
used inverter, buffer, NAND2, NOR2, AND-OR and OR-AND masters and two plain
``DFFHQNx1`` flip-flops, so that the spares make up about 1% of the level's
cells. Every input, ``D`` and ``CLK`` included, is tied low by ``TIELOx1``
cells of at most 16 pins each, and every output is open. The spares are
FIXED and don't-touch. A spare is named ``spare_NN_<kind><i>``, where NN is
its cluster, and its tie nets ``spare_NN_low<i>``. The own checks and the
hand-off know the spares by these names alone.

9 Clock structure
=================

The ``clk`` pin is at the centre of the south edge, beside the input stream. The
top's distribution feeds the four partition clock pins, the top's registers and
the two profile SRAMs. Each partition pin gets an arrival earlier than the top's
registers by that partition's own insertion delay, so that the partition's
registers are aligned with the top's. Each partition builds its own tree from
its clock pin at the centre of its south edge. The ``pclk`` pin is on the west
edge with the APB, and its tree serves only the APB slave and its
synchronizers. Units that are idle between passes are gated with the kit's ICG
cell behind ``fkns_clock_gate``, whose test enable is ``scan_en``. Sign-off times
the top against the partitions' timing views, and the project's own script
times both levels flat.

The trees of both levels aim at 50 to 55 ps of slew at the registers, within
the clock-path limit of section 11.3, and every clock wire of both levels is
drawn at its layer's own width, with a spacing rule alone where coupling
calls for it. Release 1.3 drops the top's common delay line, which held
release 1.1's insertion delay, so the chip balances its registers to the
figures that the distribution now gives: 410.6, 315.1 and 263.1 ps at SS,
TT and FF (run record Top clock distribution, release 1.3), against 802.1,
584.0 and 462.0 ps in release 1.2. The partition's insertion delay is 218.1,
169.6 and 144.3 ps (section 9.4), against 344.2, 244.7 and 189.2 ps.

9.1 Top-level distribution
--------------------------

The top's ``clk`` distribution is drawn by the layout script, and the tree
builder makes only the local trees of section 9.2. The pin feeds the root,
which stands in the south strip at the mean x of the four partition clock
pins. From the root a matched binary trunk runs along the lower third of the
south strip, with a repeater halfway to each branch cell, a branch cell at
the channel between each pair of partitions (``u_part0`` and ``u_part1``,
``u_part2`` and ``u_part3``), and a pin cell at each partition clock pin.
Every partition pin therefore sees the same cells and the same lengths of
wire, in segments of about 95 um on M4 and M6 at twice the minimum spacing.
The trunk's cells are SLVT BUFx16f, since the time from the root to the pins
counts twice in the non-common clock delay between the partitions and the
input and output streams. Each partition pin is fed through one SLVT BUFx2
beside its pin cell, which brings the partitions' registers in reach of the
north strip over ``u_part1``, whose registers sit behind a riser and a tree
of about 1,150 registers.

Each pin cell also drives a riser driver beside it. A riser runs along the
upper third of the south strip to the foot of the channel at its partition's
end nearer the die's centre, and up that channel to the north strip, at the
layer's own width with twice the spacing. A riser of about 290 um would end
far over the clock-path limit, so SLVT BUFx12f cut it at the channel's foot
and at a row that each channel between two partitions keeps at mid-height:
the channel's placement blockage is cut round a row of 6.16 um between the
partitions' 1 um halos, the top's M1 and M2 rails are drawn over it, and the
repeater is fixed there. The risers of ``u_part1`` and ``u_part2`` share their
channel 4 um apart. No register lies over ``u_part3``, and its riser driver
stands alone as a load. The west column is fed from the pin cell of
``u_part0`` through a feed cell beside it.

.. figure:: images/fkns_clock.png
   :width: 700

   The top's ``clk`` distribution of release 1.3, drawn from the final
   layout by ``make clock-picture``: the matched trunk (green) from the pin
   to the four partition pins, the risers (cyan) with their repeaters up the
   channels, the group stages and delayed roots (magenta) and the local trees
   (grey), over the partitions' and SRAMs' outlines. The layout is that of
   the working build of commit 0f9d6c8, which the release 1.3 run rebuilt.

The top's clock cells are given by role in the following table. Cells are RVT
unless marked.

.. list-table::
   :header-rows: 1
   :widths: 18 12 32 38

   * - Role
     - Cells
     - Cell
     - Place
   * - root, repeaters, branch and pin cells
     - 9
     - BUFx16f SLVT
     - south strip
   * - partition pin delay
     - 4
     - BUFx2 SLVT
     - beside each pin cell
   * - risers and west feed
     - 11
     - BUFx12f SLVT
     - beside the pin cells, at the channels' feet and in the channels' rows
   * - group stages and later roots
     - 61
     - chains of BUFx2 ending in a BUFx6f, flavours set by the trim
     - at each group's tap (section 9.2)
   * - local trees
     - 426
     - BUFx4, BUFx6f, BUFx8, LVT (SLVT in the west column and over
       ``u_part1``)
     - over each group's registers
   * - clock gates
     - 37
     - ICGx3
     - with their registers, 19 of them clones

The profile stage and the profile data registers before it, the input
stream's skid registers and the register unit are clocked later than the
groups they lie in, each from a root of its own beside its group's root,
whose tree is built alone: the profile about 45 ps at FF later, so that the
broadcast leaves the top no earlier than it leaves a partition for its
neighbour; the skid registers about 20 ps at SS, because flat timing read
their port paths short against the budgets' reference register; the register
unit about 35 ps at SS, within sign-off's limit of 47 ps from the mean for
port registers. Release 1.2 did the same with 148 buffers at their leaves.

The APB slave and its two reset synchronizers are fenced beside the APB pins
on the west edge, so that ``pclk``'s tree stays short (64.0 ps at SS). The
core reset synchronizer stands in the same fence beside the ``rst_n`` pin
(section 12).

9.2 Register groups
-------------------

Every sink of the top's ``clk`` belongs to one group by place. A sink more
than 4 um west of ``u_part0`` is in the west column. Any other sink is in the
south or north strip of the partition nearest it in x, and a sink in a channel
goes to the strip nearer in y. The input stream's registers lie under the two
middle partitions and the output stream's over them, and each is split by
place and built with the groups that it lies in. A clock gate whose registers
lie in several groups is cloned once for each other group, with the same
enables, so that no group's tree reaches into another's, and every clock gate
is an ICGx3.

Each group is fed from its nearest trunk point through a designed stage: a
chain of BUFx2 that ends in a BUFx6f. The layout script sizes the chain for
the partition's insertion delay from a table of each group's own delay, and
the ECO stage sets each cell's threshold flavour on the extracted layout, which
moves a stage without changing its footprint or wire. The partition's tree
slows 1.51 times from FF to SS and a strip's stage and tree about 1.75 times,
so the partitions' registers are aimed 5 ps before the strip's at SS and 8 ps
after them at FF. They must stay within -15 to +35 ps of the strip's at SS,
and follow them by no more than 17.6 ps at FF, because the partitions'
minimum input delays rest on the top's launch there (section 9.3).

Each group's local tree is built by the tree builder for that group alone,
from the last cell of its stage. During the build each group's root carries a
clock of its own, unrelated to the others, and the builder runs without
timing, so that it neither buffers the trunk again nor delays one group to
suit another, and a group's latency follows its place and size.

The builder can hang a strip group from its root through one lone buffer,
which makes the group later than its stage was sized for and out of the
trim's reach. The clock stage takes such a buffer out. A tree that the
builder makes a level deeper than its stage allows can leave the group late
at either corner even in the fastest flavours, so the ECO stage's trim then
takes out the first cells of that stage before it trims the rest. Hold is
repaired at the ECO stage alone, after the trim, because a repair at the
clock stage pads paths into groups that the trim later moves earlier (run
record Reset branches of the top, release 1.5).

9.3 Minimum input delays of a partition
---------------------------------------

A partition's minimum input delays are its own budgets. Each is 0, or, where
the top's strip registers or the neighbouring partition launch later than the
mean clock arrival by their clock-to-output and wire at FF, that launch less
5 ps in steps of 5 ps, as given in the following table. The budgets were set
from flat timing of release 1.0 and stay. Flat timing of both levels proves
them on the final layouts, and reports the earliest launch at each budgeted
input of every copy against that copy's mean clock arrival; the release 1.3
column gives the least over the four copies at FF in every mode (run record
Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition inputs
     - Earliest launch at FF, release 1.0
     - Earliest launch at FF, release 1.3
     - Minimum input delay
   * - ``ld_valid``
     - 45.4 ps
     - 52.5 ps
     - 40 ps
   * - ``prof_in_data``
     - 44.9 ps
     - 50.7 ps
     - 40 ps
   * - ``ul_credit``
     - 41.9 ps
     - 71.4 ps
     - 35 ps
   * - ``prof_in_addr``
     - 36.1 ps
     - 54.8 ps
     - 30 ps
   * - ``prof_in_valid``
     - 26.9 ps
     - 81.0 ps
     - 20 ps
   * - ``cfg_power_shift``
     - 20.2 ps
     - 29.0 ps
     - 15 ps
   * - ``ld_kind``, ``ld_slot``, ``ld_last``
     - 12.6 to 14.5 ps
     - 18.4 ps
     - 5 ps
   * - ``prof_in_kind``
     - 14.2 ps
     - 78.7 ps
     - 5 ps
   * - ``rst_n``
     - 10.9 ps
     - 20.3 ps
     - 5 ps
   * - all other inputs
     - under 10 ps
     - not reported
     - 0

9.4 Partition distribution
--------------------------

The partition's ``clk`` distribution is drawn by its layout script, and the
tree builder makes only the local trees of its regions. The pin is at the
centre of the south edge. An SLVT BUFx16f at the pin drives the trunk up the
middle to the centre of the logic area, the 181 x 101 um of core below the
SRAM row. Six SLVT BUFx12f stand there: four drive one branch of an H each,
71 um to the centre of a quadrant, and two drive the feeds of the SRAM row's
logic. At each quadrant's centre four SLVT BUFx8 drive one branch each of a
half-size H, 36 um to a tap at the centre of one of sixteen regions (a 4 x 4
grid). Every tap thus sees the same cells and wire. Each net of the H-tree is
one point-to-point wire at the layers' own width and twice the spacing: one
H net for all four branches read up to 70 ps of slew at its ends.

The SRAM row leaves five columns of logic up to 84 um tall, one at each end
of the row and one in each pair's pin channel, which hold about a fifth of
the flip-flops. Each column has a tap of its own at its foot, fed like the
others from the centre of the quadrant below it.

A region's ungated flip-flops hang from an SLVT BUFx12f at its tap. Its
flip-flops behind ``u_fft_gate`` or ``u_gain_gate`` hang from a clone of that
gate beside the tap, with the gate's own enables (ICGx3 SLVT, one ICGx5 whose
tree the builder rooted far up a column). A region with fewer than 100
flip-flops of one kind joins the nearest region within 50 um that has
enough. The builder makes each root's tree alone, with LVT cells aimed at
55 ps of slew. A region whose registers arrive more than 30 ps at SS, or
15 ps at FF, before the latest large region is delayed at its root by SLVT
BUFx2 cells, balanced at both corners, since hold is timed at FF and the
budgets' reference register must be near the mean at every corner.

Each SRAM's clock pin, at the top of its pin channel and 25 fF, has an RVT
BUFx12f beside it, fed up the channel through two SLVT BUFx12f from the
column's quadrant cell. The SRAMs are clocked about 20 ps before the mean of
the registers at SS and 8 ps at FF, which covers most of their 50 ps input
hold window without padding.

.. figure:: images/fkns_part_clock.png
   :width: 400

   The partition's ``clk`` distribution of release 1.3, drawn from its final
   layout by ``make clock-picture``: the H-tree from the root at the pin to
   the regional taps and the SRAM row's columns (green and magenta for the
   gated clones' nets), the clock gates (yellow), the SRAM clock pins (cyan)
   and the local trees (grey). The layout is that of the working build of
   commit 4713528.

The partition's clock cells are given by role in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 40

   * - Role
     - Cells
     - Cell
     - Place
   * - root
     - 1
     - BUFx16f SLVT
     - at the ``clk`` pin
   * - trunk cells
     - 6
     - BUFx12f SLVT
     - centre of the logic area
   * - quadrant cells
     - 20
     - BUFx8 SLVT
     - centres of the quadrants, one per tap
   * - taps
     - 11
     - BUFx12f SLVT
     - at the taps of regions with ungated flip-flops
   * - clock gates
     - 20
     - ICGx3 SLVT (one ICGx5)
     - at the taps, 18 of them clones
   * - balance cells
     - 52
     - BUFx2 SLVT
     - ahead of the earlier regions' roots
   * - SRAM feeds
     - 12
     - BUFx12f SLVT and RVT
     - in the three pin channels
   * - local trees
     - 475
     - BUFx4 to BUFx12f LVT, two BUFx16f
     - over each region's flip-flops

10 Power grid and IR drop
=========================

Supply enters from bumps at 50 um pitch in x and y, VDD and VSS in a
checkerboard, with the array centred on the die. The four partitions therefore
sit at four different offsets to the bumps. Each bump is a 20 um square of M9
over the M8 straps of its net, joined to them by V8 cuts. The kit's rules allow
M9 no wider than 2 um, so the square is slotted into seven upright fingers of
2 um with 1 um slots, which the bump joins. The top's grid runs M9
and M8 straps, M7 straps that connect down to the partitions' M6 supply pins,
and M5, M6, M2 and M1 in its own standard-cell areas. A partition's grid runs M1
and M2 rails, M5 straps of 0.12 um at 1.44 um pitch for each net over its logic
and at 2.88 um over its SRAMs, and M6 straps of 0.288 um at 4.32 um pitch, which
are its supply pins. The SRAMs' M4 supply rails are joined from the M5 straps,
and the logic's straps keep 0.5 um from each SRAM. The denser M5 straps of the
logic area keep every cell within about 1.4 um of rail from a strap of its net,
also at the edges of the SRAM channels, where the strap nearest an SRAM lies
beside the rows and the SRAMs' control pins gather the clock and hold buffers.

VDD and VSS bumps alternate along every column, so no M9 strap can run through a
column of bumps without touching a bump of the other net. The M9 straps
therefore run in the gaps between the columns, one VDD and one VSS strap in
each gap, and join the M8 straps where they cross. Sign-off feeds each bump at
the middle of each of its seven fingers, where the bump contacts them, in
place of the plan's feed points where M9 straps cross the bump square. The
top's straps are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 42

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 
     - 0.54
     - rails of the top's own rows
   * - M5
     - 0.12
     - 0.072
     - 2.88
     - strips, west column and channels
   * - M6
     - 0.288
     - 0.096
     - 4.32
     - strips, west column and channels, aligned with the partitions' straps
   * - M7
     - 0.608
     - 0.5
     - 3.2
     - over the whole die, down to the partitions' M6 pins
   * - M8
     - 2.0
     - 1.0
     - 6.0
     - over the whole die, joined to the bumps above
   * - M9
     - 1.6
     - 3.4
     - 50
     - in the gaps between the columns of bumps

M8's widest wire is 2.0 um and wires of 1 um and wider need 1 um of spacing, so
the M8 straps cover a third of the area for each net, the most the rules allow.
M7 may be at most 0.64 um wide, and no whole multiple of its 64 nm track, so
its straps are 0.608 um wide and leave 1.48 um of every 3.2 um for signals.

The static drop must be at most 3% of the 0.63 V supply per rail at 1.25 times
the power of the peak workload, which is full-scale broadband noise on all eight
fibers at the full tile rate. The drops of the two levels add, so at 1.0 times
load they share 3% / 1.25 = 2.4%, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share at 1.0 times load
     - Drop at 0.63 V
   * - top
     - 1.9%
     - 12.0 mV
   * - partition
     - 0.5%
     - 3.2 mV
   * - sum
     - 2.4%
     - 15.1 mV
   * - sum at 1.25 times load
     - 3.0%
     - 18.9 mV

Sign-off measures the power of each level at the SS corner in ``func`` mode
over the steady window of the testbench's workload run, from the first to the
last tile of its rate measurement (41,148 to 66,201 ns of the run), in which
all eight fibers carry full-scale broadband noise at the full tile rate. The
run prints the window, and both levels' sign-off configurations read it. The
partition's power is that of ``u_part0`` in the same run. Each SRAM counts at the power that the
kit's SRAM Liberty gives it plus the specification's figure of 2.0 mW per
256x128 and 3.5 mW per 256x256 for an access every cycle (55 mW for all 26),
which the sign-off limits add to every instance of the macro. The flow hands
sign-off no Liberty of its own for the SRAMs. Sign-off finds the kit's SRAM
Liberty by the macro's name, and its power check reads a run-time copy whose
only change makes the read arc combinational, so that the read data carry
activity. The copy keeps the internal-power tables and the leakage. The clock
pin's 1.345 pJ at each edge therefore counts 2.86 mW at 1.0625 GHz, and the
leakage 0.13 mW. Each partition instance counts at the power of the
partition's own sign-off run, because its timing view has no power tables.
The SRAM power of the release 1.0 sign-off runs (content of commit 7814cb9)
is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 18 16 20

   * - SRAM
     - Liberty, internal
     - Liberty, leakage
     - Read data switching
     - Specification
     - Counted per SRAM
   * - 256x128
     - 2.86 mW
     - 0.13 mW
     - 0.00 to 0.11 mW
     - 2.0 mW
     - 4.99 to 5.10 mW, about 5.0 mW
   * - 256x256
     - 2.87 mW
     - 0.13 mW
     - 0.08 to 0.09 mW
     - 3.5 mW
     - 6.57 and 6.58 mW

The SRAM power is part of sign-off's ``power_mw`` and ``macro_power_mw`` of
each level, of sign-off's drop analysis, which draws each instance's power at
its place, and of the per-instance drop below, which draws each partition's
current as the partition's own run does. The Liberty's clock-pin energy and
the specification's figure both stand for an access every cycle, so the power
and drop figures are pessimistic by the Liberty's share, about 3.0 mW per
256x128 and 3.1 mW per 256x256. The drop has not been computed without it.
The power of the workload over its steady window in the sign-off runs of
release 1.6 (run record Release 1.6) is given in the following table, beside
the whole-run figures of release 1.5. The logic is sign-off's ``power_mw``
less its ``macro_power_mw``, and the block's logic is that of the four
partitions and the top's own.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - ``fkns_part``, 1.6
     - ``fkns_part``, 1.5 (whole run)
     - ``fkns`` with four partitions, 1.6
     - ``fkns`` with four partitions, 1.5 (whole run)
   * - power (``power_mw``)
     - 56.68 mW
     - 47.85 mW
     - 250.15 mW
     - 212.8 mW
   * - SRAMs
     - 30.49 mW (6)
     - 30.22 mW (6)
     - 135.14 mW (26)
     - 134.1 mW (26)
   * - logic
     - 26.18 mW
     - 17.63 mW
     - 115.01 mW, of which the top's own 10.29 mW
     - 78.73 mW, of which the top's own 8.21 mW

The project's own script (``make ir-instances``) adds, for each partition
instance and rail, the top's worst drop over that instance's M6 supply pins to
the partition's own worst drop, scales the sum by 1.25 and holds it to 3% of the
supply. It reports both worst points in the top's frame, the partition's placed
into the instance. The sum is an upper bound, because the two worst points need
not coincide. Sign-off's solver ties all supply pins of an instance to one node,
which averages over them, so the script solves the top's grid again on the top
run's database with that run's feed points, resistances and powers. In that
solve each partition draws its current at the points where its own sign-off run
takes it from its M6 pins, and the grid's voltage is read there and where the
M7 straps join the pins. The sign-off solver's one-node figure is listed beside
it.

The drop figures of the release 1.6 layouts at 1.25 times the power of the
workload's steady window are given in the following table (``make
ir-instances`` on the sign-off runs of commit afaa20a, run record Release
1.6). Each level alone meets its share at 1.0 times load: the partition
0.165% on VDD and 0.183% on VSS, and the top with the partitions' currents
1.491% on VDD and 1.444% on VSS. Over the whole run, in release 1.5, the top
read 1.259% and the worst instance 1.176% at ``u_part3`` VDD.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 14 25 25

   * - Instance
     - Rail
     - Drop at 1.25 x
     - Share of 0.63 V
     - Top's worst point (um)
     - Partition's worst point (um)
   * - ``u_part0``
     - VDD
     - 7.692 mV
     - 1.221%
     - (223.648, 176.436)
     - (197.244, 200.082)
   * - ``u_part0``
     - VSS
     - 7.768 mV
     - 1.233%
     - (178.214, 180.372)
     - (234.234, 200.352)
   * - ``u_part1``
     - VDD
     - 7.790 mV
     - 1.237%
     - (430.716, 189.396)
     - (387.900, 200.082)
   * - ``u_part1``
     - VSS
     - 8.132 mV
     - 1.291%
     - (384.284, 197.652)
     - (424.890, 200.352)
   * - ``u_part2``
     - VDD
     - 7.620 mV
     - 1.210%
     - (542.940, 193.716)
     - (578.556, 200.082)
   * - ``u_part2``
     - VSS
     - 7.926 mV
     - 1.258%
     - (588.246, 184.692)
     - (615.546, 200.352)
   * - ``u_part3``
     - VDD
     - 8.107 mV
     - 1.287%
     - (827.414, 193.716)
     - (769.212, 200.082)
   * - ``u_part3``
     - VSS
     - 7.981 mV
     - 1.267%
     - (781.596, 184.692)
     - (806.202, 200.352)
   * - ``fkns`` alone
     - VDD
     - 6.807 mV
     - 1.081%
     - (827.414, 193.716)
     - -
   * - ``fkns`` alone
     - VSS
     - 6.691 mV
     - 1.062%
     - (384.284, 197.652)
     - -

11 Test
=======

11.1 Scan
---------

All flip-flops but the spares of section 8.4 are on scan chains, and the clock
gates stay in place. The chains are mapped to the top-level scan ports as given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Clock
     - Chain
   * - ``scan_in[4p+i]``, ``scan_out[4p+i]``
     - ``clk``
     - chain i (0 to 3) of partition p (0 to 3)
   * - ``scan_in[16]`` to ``scan_in[18]``
     - ``clk``
     - the three ``clk`` chains of the top
   * - ``scan_in[19]``
     - ``pclk``
     - the ``pclk`` chain of the top

No chain mixes clocks or ends on the first stage of a synchronizer. Scan cells
are swapped in after the floorplan and stitched by location after the first
global placement, so the RTL ties the partition's ``scan_out`` low. Once the
clock tree is built, and before hold repair, the chains of each clock are
stitched again in the order of a depth-first walk of the tree, so that
consecutive flip-flops share a leaf or hang from sibling leaves, the later of
two sibling leaves first. Each chain takes the leaves in a sector around its
own pins, so that it starts and ends near them. Chain lengths and ports do
not change, and the order of every chain is handed off with the views. In the
top's RTL, ``scan_out[4p+i]`` is ``scan_en`` AND output i of partition p,
``scan_out[19:16]`` is 0 and ``scan_in[19:16]`` has no load, because the top's
own chains are added in layout. The project's own scan-shift simulation flushes
every chain. The spare flip-flops are the only flip-flops off the chains, with
their clock and data inputs tied low, and the scan flush accepts them by name
alone. A spare on a chain, or any other flip-flop off one, fails the flush.

11.2 Memory test
----------------

A March C- test runs on all 26 macros at once, the two profile SRAMs and the
six macros of every partition, with solid data backgrounds and ten operations
per word: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
``STATUS`` bit 2 rises exactly 2,575 ``clk`` cycles after the cycle in which
the start's write reaches the register unit, at either tile edge (RTL
simulation of the testbench's mbist run, run record Memory test length). It
is started by a write of 1 to ``BIST_CTRL`` bit 0 and read through
``STATUS`` and ``BIST_FAIL`` (Veranda-FKNS interface, section 4). One testbench
run performs it, so sign-off simulates it on the final netlists.

A start is refused, with ``ERR`` bit 3 set and no test, while ``CTRL.enable`` is
1, while ``STATUS.busy`` is 1, or while a test runs. The write of a refused start
ends without error. The refusal reads the same busy signal as ``STATUS``, which
follows the stream units by two cycles (section 6.6). The rule still holds,
because a start also needs ``CTRL.enable`` at 0. With enable at 0 ``in_ready``
is low, no tile can enter, and busy can only fall. A beat taken in the cycle in
which the enable falls raises busy within three cycles, long before the next
bus access can reach the register unit. A late busy signal can therefore only
refuse a start that would have been safe, never accept one while a tile is in
flight. While a test runs, ``in_ready`` is low, writes to ``CTRL`` and every
profile read and write end with ``PSLVERR``, and the broadcast stops at the
next slot boundary. Each partition also refuses any load beat that would open
a tile from its ``bist_start`` until its test ends, and pulses ``err_credit``
for it. A partition that has not reported the end of its
test within 8,191 cycles of the start is marked failed in all six of its bits,
so that a broken partition cannot hold the test open. A test, or a reset during
one, leaves the contents of every macro undefined, so
the profiles must be reloaded. Every noise estimate restarts after a test.

11.3 Clock slew
---------------

The constraints of every mode at both levels limit the slew on every clock
path to 60 ps (``set_max_transition -clock_path``). This is the trees' aim of
50 ps plus 10 ps for the routed wire and the slow corner, and it is also
sign-off's limit on clock pins at TT.

The own check ``make clock-slew``, one of the checks of ``make signoff``, reads
the slew at every pin of both levels' trees on the final layouts with
sign-off's parasitics, at SS, TT and FF in ``func``, ``shift`` and ``capture``.
It reads the buffers, inverters, clock gates and delay cells and the clock pins
of the registers, SRAMs and partitions, and it fails where a pin is over the
limit or a pin of a tree has no rising slew. In ``shift`` it holds ``scan_en``
at the flip-flops' scan-enable pins only and not at the clock gates' test-enable
pins, because the timer passes no rising edge through a gate whose test enable
is held at 1. The spare flip-flops, whose clock is tied low, are listed as
spares by name.

12 Reset paths of the top
=========================

The three gates of section 7.2 are in the top's RTL, and synthesis gives one
AND2 at each port. A reset's fall must reach each gated output within that
output's budget in each mode's period, counted from the fall at the mean
clock arrival: 533 ps to ``in_ready`` and 493 ps to ``out_valid`` in
``func`` and ``capture``, and 5.47 ns from ``presetn`` to ``pready``
(Veranda-FKNS interface, section 7.3). ``rst_n`` enters at the west edge,
about 540 um from ``in_ready`` at the south edge and about 615 um from
``out_valid`` at the north edge. The paths are therefore designed in the
placement stage rather than left to the repair.

Flat timing applies the 5% derates to the clock of the register that the
budgets count from, on both sides, which takes about 51 ps of these paths'
slack at SS. Sign-off applies no such difference. Each core path is therefore
designed for at least +60 ps of sign-off slack at SS, so that flat timing
passes too. A BUFx3 takes 100 to 148 ps at SS to drive 173 um of M6 and the
next input (run record ECO layout), and at that rate 615 um costs 355 to 530
ps in wire stages alone. A BUFx12f stage over 87 um reads 52 ps at SS on the
placed wire estimate, near the least delay per um for that cell, and 31 to 33
ps on the global routes (run record Reset branches of the top, release 1.5).
The branches are built from SLVT BUFx12f repeaters about 87 um apart.

Every cell is found by query after the ports are buffered, and placed as
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Cell
     - Place
     - Reason
   * - gate of ``in_ready`` and of ``out_valid``
     - one row inside its port buffer
     - keeps the wire from the gate to the port's buffer short
   * - port buffers of ``in_ready`` and ``out_valid`` (BUFx6f)
     - at their pins
     - sized for the port's 10 fF; the repair had left the one of
       ``in_ready`` a hold buffer (HB1xp67, 71 ps)
   * - ``pready``'s port buffer and gate
     - in the APB fence at the pin
     - ``presetn``'s pin lies a few um away in the same pin group, so no
       branch is needed
   * - ``rst_n``'s input buffer (BUFx4f)
     - at its pin, in the APB fence
     - drives the synchronizer's buffer and the two branches
   * - ``u_core_reset_sync``
     - in the APB fence, beside the ``rst_n`` pin
     - its bound of 941 ps counts from the mean clock arrival and keeps
       only about 500 ps at SS
   * - buffer of the synchronizer's first stage (BUFx2)
     - beside the first stage, in the fence
     - keeps the branches' load off the first stage
   * - branch to ``in_ready``: 6 BUFx12f, 539 um
     - east of the fence, down to the middle of the south strip, then east
       along it to the gate
     - the top's east-west wiring runs in the strips (section 8.1)
   * - branch to ``out_valid``: 7 BUFx12f, 613 um
     - up the west edge beside the profile SRAMs, then east along the upper
       quarter of the north strip to the gate
     - as above, and the west edge leads from the pin to the north strip

The first repeater of each branch stands just outside the fence. The gates,
the port buffers, the input buffer, the synchronizer's buffer and the
repeaters, with their output nets, are kept from resizing and removal, and
each is held in place once legal, so the repair at every stage leaves them
as placed. Each stage reports these cells and the reset paths, and stops if
a branch cell has been freed.

The bounds of the layout are given in the Veranda-FKNS interface, section
7.3. At SS in ``func`` the fall to ``in_ready`` keeps +191.3 ps of slack and
the fall to ``out_valid`` +142.3 ps with the reference register's on-chip
variation that flat timing applies, and about +250 and +201 ps without it,
as sign-off times them. The bound from ``rst_n`` to the core synchronizer's
first stage keeps +413.0 ps in sign-off at SS and +610.6 ps at FF, against
+63.6 ps at SS in release 1.4 (run record Release 1.5).

.. figure:: images/fkns_reset.png
   :width: 100%

   The reset paths over the top's outline, drawn from the final layout by
   ``make reset-picture`` (run record Release 1.5): the two branches and the
   net of the synchronizer's buffer in green, ``rst_n`` after its input
   buffer in cyan, and the repeaters, buffers and gates marked in red. The
   branch to ``in_ready`` runs down to the south strip and along it, and the
   branch to ``out_valid`` up the west edge and along the north strip.

Release 1.4 made the same gates as a metal-only ECO of release 1.3's top. It
wired spare NAND2 and inverter cells as the gates and three spare BUFx3 as
the repeaters of each branch, with its RTL, constraint and testbench changes
as patches to a copy of the design and a sign-off configuration of its own.
Its ``out_valid`` path read 562 ps at SS against 493 ps, since the spare
clusters held no stronger buffer (run record ECO layout). Release 1.5 lays
the top out again from its own scripts with the paths designed in. The
ECO's patches, script, sign-off configuration and limits stay in the tree
(``eco/``, ``flow/fkns_eco/``, ``signoff/fkns_eco*.toml``), outside the build
and CI, and run with make at release 1.4's commit 5f39583. The top's pins,
pin order and outline are those of the pin plan (section 8.1), as in release
1.3.
