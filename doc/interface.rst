===================================================
Veranda-FKNS adaptive f-k noise suppressor
===================================================

-----------------------
Interface
-----------------------

1 Top-level ports
=================

The block is built with a tile edge (``TILE_EDGE``) of 32, so a tile is 32
pulses by 32 channels and travels as 256 beats. A tile edge of 64 is also legal
and gives tiles of 1,024 beats, as given in section 1.1. Every other rule of
this document is the same at both edges.

The top level ``fkns`` has three interfaces in the core clock and one in the APB
clock. Each interface is placed on the edge that faces its neighbor, with the
external delay given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - Interface
     - Edge
     - External delay
     - Clock
   * - input stream
     - south, centre
     - 380 ps
     - ``clk``
   * - output stream
     - north, centre
     - 420 ps
     - ``clk``
   * - APB
     - west
     - 4.5 ns
     - ``pclk``
   * - test
     - west
     - 4.5 ns
     - ``clk``, and ``pclk`` for chain 19
   * - resets
     - west
     - asynchronous
     - synchronized inside

The ports are listed in the following table. ``out_data`` and every other
output come from a flip-flop through a port buffer, except the three
handshake outputs, which are gated by their resets at the pins.
``in_ready`` and ``out_valid`` are their flip-flops AND ``rst_n``, and
``pready`` is its flip-flop AND ``presetn``. These three are the only
combinational paths from an input to an output (section 7.3).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.941 ns (10 ns in shift mode)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized into ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized into ``pclk`` and ``clk``
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - the input carries a beat
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the block takes a beat at this edge
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - four samples of one pulse, sample i in bits 16i+15:16i
   * - ``in_fiber``
     - in
     - 3
     - ``clk``
     - fiber tag, 0 to 7
   * - ``in_tile``
     - in
     - 16
     - ``clk``
     - tile tag
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - last beat of a tile
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - the output carries a beat
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the neighbor takes a beat at this edge
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - four cleaned samples, same layout as ``in_data``
   * - ``out_fiber``
     - out
     - 3
     - ``clk``
     - fiber tag of the tile
   * - ``out_tile``
     - out
     - 16
     - ``clk``
     - tile tag of the tile
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - beat 256 of the tile
   * - ``psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``penable``
     - in
     - 1
     - ``pclk``
     - APB access phase
   * - ``pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``pready`` on a read without error
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 1 in ``shift`` mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift`` and ``capture`` modes
   * - ``scan_in``
     - in
     - 20
     - ``clk``, ``pclk``
     - chain inputs, bit 19 in ``pclk``
   * - ``scan_out``
     - out
     - 20
     - ``clk``, ``pclk``
     - chain outputs, forced low unless ``scan_en`` is high

The scan chains and the mode settings are given in the Veranda-FKNS
specification, sections 7.1 and 11.1.

1.1 Figures that follow the tile edge
-------------------------------------

The beat counts and profile addresses seen at the ports follow the tile edge as
given in the following table. The text of this document gives the figures at
32.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``TILE_EDGE`` = 32
     - ``TILE_EDGE`` = 64
   * - beats per tile, beat that carries ``in_last``, ``out_last``,
       ``ld_last`` and ``ul_last``
     - 256
     - 1,024
   * - closing beat of a long tile on the load stream
     - 257
     - 1,025
   * - beats per pulse
     - 8
     - 16
   * - beat credits per tile
     - 256
     - 1,024
   * - profile entries that serve bins, e = 0 to
     - 511
     - 2,047
   * - profile word addresses on the bus, a = 0 to
     - 63
     - 255

2 Streams at the top
====================

2.1 Input
---------

A beat is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_data``, ``in_fiber``, ``in_tile`` and
``in_last`` are sampled only in such a cycle, so the block places no rule on the
input in other cycles. ``in_ready`` does not depend on ``in_valid`` in the same
cycle. A tile is 256 beats of one fiber, pulse by pulse, eight beats to a
pulse, with ``in_last`` on its last beat, and beats of different tiles never interleave. The framing rules
for short, long and mixed tiles are given in the Veranda-FKNS specification,
section 6.1.

The ingress takes beats into a two-entry input buffer, and ``in_ready`` comes
from a flip-flop, gated by ``rst_n`` at the pin. ``in_ready`` is low in the
following cases:

* while ``rst_n`` is low, from its fall (section 7.3),
* while ``CTRL.enable`` is 0,
* while a memory test runs,
* while the core is in reset,
* while the input buffer is full.

The input buffer fills while a tile waits for a tile credit of its partition,
and it can fill while a dropped tile is closed on its partition, because the
ingress takes no beat from it in those cycles. Every accepted beat of a good
tile is delivered. A stall at ``in_ready`` never
loses data.

2.2 Output
----------

A beat is transferred at a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it stays high and
``out_data``, ``out_fiber``, ``out_tile`` and ``out_last`` stay unchanged until
the beat is transferred. A core reset is the one exception: ``out_valid`` falls
with ``rst_n`` (section 7.3), and no beat is transferred while ``rst_n`` is
low. Tiles leave whole,
in the order in which they closed at the input, with ``out_last`` on beat 256.
``out_fiber`` and ``out_tile`` repeat the tags of the input tile on every beat.
Every output sample is the cleaned sample of the same pulse and channel.

``out_ready`` reaches only the hold select of the output registers and one
flip-flop that marks a delivered tile. A beat that the block reads while the
output is held waits in a skid register behind the output registers.

The block sustains two samples per cycle when tiles arrive in rotation over the
fibers and ``out_ready`` stays high. ``out_ready`` held low stalls the output
and, once the buffers are full, the input, without loss.

3 APB
=====

The APB slave takes 32-bit accesses at byte addresses, without byte strobes.
``pready`` stays low in the access phase until the ``clk`` side has answered,
which takes a few ``pclk`` cycles, and its count is not fixed. ``pready`` is
gated by ``presetn`` at the pin, so no access completes while ``presetn`` is
low (section 7.3). The ``clk`` side
copies the held address, write flag and write data into its own flip-flops when
the request arrives and starts the access one ``clk`` cycle later. A profile access
takes a few ``clk`` cycles more for the read-modify-write. ``pslverr`` is valid
with ``pready``, and an access that ends with ``pslverr`` has no effect.
``prdata`` has no meaning in such an access. An access ends with ``pslverr`` in
the following cases:

* ``paddr[1:0]`` is not 0,
* the address is not in the register map of section 4,
* the access writes ``CTRL`` or reads or writes a profile entry while a memory
  test runs,
* its request reaches the ``clk`` side while the core is in reset.

A write to a read-only register is ignored and ends without error. A read of a
write-only register returns 0. Bits that are not listed read as 0 and are
ignored on write.

4 Registers
===========

The registers are listed in the following table. Access types are RO (read
only), RW (read and write), W1C (write 1 to clear) and WO (write only).

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x464B_0100
     - [31:0] block identification
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] enable, 1 lets the input take beats
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [3:0], see below
   * - 0x000C
     - ``ERR``
     - W1C
     - 0x0000_0000
     - [4:0], see below
   * - 0x0010
     - ``FIBER_KIND``
     - RW
     - 0x0000_0000
     - [f] profile kind of fiber f (0 subsea, 1 highway), f = 0 to 7
   * - 0x0014
     - ``NOISE_SHIFT``
     - RW
     - 0x0000_0004
     - [3:0] averaging shift s, 0 to 15
   * - 0x0018
     - ``POWER_SHIFT``
     - RW
     - 0x0000_0000
     - [4f+3:4f] power shift ps of fiber f, 0 to 15
   * - 0x001C
     - ``NOISE_RESTART``
     - WO
     - reads 0
     - [f] write 1 to restart the noise estimate of fiber f
   * - 0x0020
     - ``TILES_IN``
     - RO
     - 0x0000_0000
     - [15:0] good tiles accepted, wraps
   * - 0x0024
     - ``TILES_OUT``
     - RO
     - 0x0000_0000
     - [15:0] tiles delivered, wraps
   * - 0x0028
     - ``TILES_DROPPED``
     - RO
     - 0x0000_0000
     - [15:0] tiles dropped, wraps
   * - 0x0030
     - ``BIST_CTRL``
     - WO
     - reads 0
     - [0] write 1 to start the memory test
   * - 0x0034
     - ``BIST_FAIL``
     - RO
     - 0x0000_0000
     - [25:0] fail map, see below
   * - 0x8000 + 4e
     - ``PROFILE_SUBSEA[e]``
     - RW
     - kept
     - subsea profile entry e, e = 0 to 2,047
   * - 0xA000 + 4e
     - ``PROFILE_HIGHWAY[e]``
     - RW
     - kept
     - highway profile entry e, e = 0 to 2,047

The addresses 0x002C, 0x0038, 0x003C, 0x0040 to 0x7FFF and 0xC000 to 0xFFFF
are not mapped. Every entry of both profile SRAMs is mapped at either tile
edge, because the memories keep their size. Entries 0 to 511 serve the bins of a
tile of edge 32, and entries 512 to 2,047 are written and read back like the
others but serve no bin. The profile entries keep their contents through a
reset and are undefined after a memory test. Their fields (beta, floor and pass) and the bins
that entry e serves are given in the Veranda-FKNS specification, sections 3.4
and 3.5.

The bits of ``STATUS`` are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - a tile is in flight in the ingress, the egress or any partition buffer,
       or a tile credit has not yet returned to the ingress, as seen two
       ``clk`` cycles earlier. An open tile is in flight until its last beat,
       also while the input is stopped. The later beats of a long tile, which
       are dropped, are not in flight.
   * - 1
     - bist running
     - a memory test runs
   * - 2
     - bist done
     - a memory test has finished since the last start or reset
   * - 3
     - bist pass
     - bist done, and ``BIST_FAIL`` is 0

The bits of ``ERR`` are given in the following table. Each is set by its event
and cleared by writing 1 to it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 0
     - short tile
     - a tile closed with ``in_last`` before beat 256
   * - 1
     - long tile
     - beat 256 of a tile came without ``in_last``
   * - 2
     - tag change
     - a beat's fiber or tile tag differed from that of the open tile, or of
       the long tile whose beats are being dropped (this ends the dropping
       and opens a new tile, and the long tile is not counted again)
   * - 3
     - bist refused
     - a memory test start was refused
   * - 4
     - partition protocol
     - a partition refused a load beat, because no buffer could take it or
       its memory test was running, or a beat
       reached the egress from a partition that is not at the head of the
       order, or a beat's ``ul_last`` disagreed with the egress's count of
       the beats of its tile

Every dropped tile adds one to ``TILES_DROPPED``, whatever the reason. A long
tile whose discarded beats end in a tag change is counted once. ``TILES_IN`` and
``TILES_DROPPED`` change two ``clk`` cycles after the framing closes the tile,
and ``TILES_OUT`` three ``clk`` cycles after the last beat of the tile is taken
at the output.

The bits of ``BIST_FAIL`` are given in the following table. They are valid
while ``STATUS`` bit 2 is set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Macro
   * - 0
     - subsea profile SRAM
   * - 1
     - highway profile SRAM
   * - 2 + 6p + m
     - macro m of partition p: m = 0 and 1 tile buffer 0, m = 2 and 3 tile
       buffer 1, m = 4 and 5 noise SRAMs of fiber slots 0 and 1

5 Partition ports
=================

Every partition port is registered inside the partition, and every port is in
the ``clk`` domain. The ports of ``fkns_part`` are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, already synchronized by the top, piped
       through three more stages inside
   * - ``ld_valid``
     - in
     - 1
     - a load beat
   * - ``ld_data``
     - in
     - 64
     - four windowed samples
   * - ``ld_slot``
     - in
     - 1
     - fiber slot (fiber mod 2), valid on every beat
   * - ``ld_kind``
     - in
     - 1
     - profile kind of the fiber, valid on every beat
   * - ``ld_tile``
     - in
     - 16
     - tile tag, valid on every beat
   * - ``ld_last``
     - in
     - 1
     - closes the tile, which is kept only if this is its beat 256, and
       discarded on any other beat (section 6.1)
   * - ``ld_free``
     - out
     - 1
     - one pulse each time a tile buffer becomes free
   * - ``ul_valid``
     - out
     - 1
     - an unload beat
   * - ``ul_credit``
     - in
     - 1
     - one pulse for each beat that the egress can take
   * - ``ul_data``
     - out
     - 64
     - four cleaned samples
   * - ``ul_slot``
     - out
     - 1
     - fiber slot of the tile
   * - ``ul_tile``
     - out
     - 16
     - tile tag
   * - ``ul_last``
     - out
     - 1
     - beat 256 of the tile
   * - ``prof_in_valid``
     - in
     - 1
     - broadcast word valid, from the west. The broadcast must run for at
       least two cycles after ``rst_n`` falls, since the gain unit enters
       reset three cycles after the pin
   * - ``prof_in_kind``
     - in
     - 1
     - 0 subsea, 1 highway
   * - ``prof_in_addr``
     - in
     - 8
     - profile word address a, 0 to 63
   * - ``prof_in_data``
     - in
     - 256
     - profile word a, entries 8a to 8a+7
   * - ``prof_out_valid``, ``prof_out_kind``, ``prof_out_addr``,
       ``prof_out_data``
     - out
     - 1, 1, 8, 256
     - the broadcast one register later, to the east
   * - ``cfg_noise_shift``
     - in
     - 4
     - averaging shift s (``NOISE_SHIFT``)
   * - ``cfg_power_shift``
     - in
     - 8
     - power shift of slot 0 in [3:0] and slot 1 in [7:4]
       (``POWER_SHIFT[8p+7:8p]`` for partition p)
   * - ``cfg_noise_restart``
     - in
     - 2
     - one-cycle pulse per slot, restarts that slot's estimate from the
       slot's next gain pass (section 6.4)
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, runs the March test of the six macros
   * - ``bist_done``
     - out
     - 1
     - level, high from the end of a test until the next ``bist_start`` or
       reset
   * - ``bist_fail``
     - out
     - 6
     - one bit per macro m, valid with ``bist_done``
   * - ``err_credit``
     - out
     - 1
     - one-cycle pulse for each refused load beat, a beat that would open a
       tile while the next buffer is not free or while the memory test runs
   * - ``busy``
     - out
     - 1
     - level, a tile buffer is not free
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 4
     - inputs of chains 0 to 3
   * - ``scan_out``
     - out
     - 4
     - outputs of chains 0 to 3, tied low in the RTL until the chains are
       stitched in layout, and gated by ``scan_en`` at the top

6 Streams between the top and the partitions
============================================

6.1 Load stream
---------------

The load stream has no ready signal, and a partition takes a beat in every cycle
in which ``ld_valid`` is high. The top opens a tile on partition p only while it
holds a tile credit for p, and holds two credits per partition after reset. The
partition loads one buffer at a time, in load order. A tile is kept when
``ld_last`` comes on its beat 256. A tile closed by ``ld_last`` on any other
beat is discarded, its buffer is freed, and ``ld_free`` pulses. Beats after the
256th are not written. The top closes a good or short tile with ``ld_last`` on
its own last beat. A long tile gets its beat 256 without ``ld_last`` and then
a closing beat with ``ld_last`` as beat 257. When a tag change ends a tile
after 255 beats, the top sends a padding beat without ``ld_last`` first, so
that the closing beat is again beat 257. The rules are given in the
Veranda-FKNS specification, section 6.1. ``ld_free`` also pulses
when the unload of a buffer ends. Each pulse returns one tile credit.

A partition refuses a load beat that would open a tile when the next buffer in
load order is not free, and from ``bist_start`` until its memory test ends.
It pulses ``err_credit`` for each refused beat, and the top sets ``ERR`` bit 4.
Both cases are protocol errors that the top's credits and ``in_ready`` rule
out.

6.2 Unload stream
-----------------

The unload stream is credit-based in beats. Each pulse of ``ul_credit`` allows
the partition one beat, and the partition sends at most one beat per credit,
in any later cycle. The egress gives credits only to the partition whose tile is
at the head of the order FIFO, exactly 256 per tile and never more than its
output FIFO of 16 entries can take. The next tile gets its first credit only
after every beat of the head tile has arrived. The partition unloads its tiles
in load order, with ``ul_last`` on beat 256. The egress counts the beats of
each tile and sets ``ERR`` bit 4 for a beat from another partition or a
``ul_last`` that disagrees with its count.

6.3 Profile bus
---------------

The top drives the profile bus into ``u_part0``. Each partition registers the
bus once and drives it on ``prof_out_*`` to the next partition, and the
``prof_out_*`` ports of ``u_part3`` are left open. In every four-cycle slot the
bus carries the subsea word in the first cycle and the highway word in the
second, as given in the Veranda-FKNS specification, section 5.1. The word
address runs from 0 to 63 and wraps, so one sweep takes 256 cycles. The bus starts
and stops only at slot boundaries.

6.4 Noise restart
-----------------

A pulse on ``cfg_noise_restart`` is registered at the partition port. A pulse
that reaches the noise unit in or before the cycle in which the slot's gain
pass starts applies to that pass, which then uses N' = P and t = 0. A later
pulse applies to the slot's next pass, and the running pass completes with the
old estimate and writes it back. A memory test start restarts both slots in
the same way.

7 Resets
========

7.1 Resets during a transfer
----------------------------

No port accepts a transfer while the logic behind it is in reset. The outcome of
a reset that meets a transfer is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Transfer
     - Core reset (``rst_n``)
     - APB reset (``presetn``)
   * - input tile
     - every accepted beat is discarded, and ``in_ready`` falls with
       ``rst_n`` (section 7.3)
     - no effect
   * - output tile
     - ``out_valid`` falls with ``rst_n`` (section 7.3), and the tile ends
       without ``out_last``
     - no effect
   * - tiles in the partitions
     - discarded
     - no effect
   * - APB access
     - ends with ``PSLVERR`` and no effect, unless its answer was decided at a
       ``clk`` edge before the reset
     - ``pready`` falls with ``presetn`` (section 7.3), both ends of the
       handshake return to idle, and a write in flight may or may not take
       effect
   * - profile write in flight
     - ends with ``PSLVERR``, and the entry holds the old or the new value
     - may or may not take effect
   * - credits
     - the top holds two tile credits per partition, the egress holds no
       beat credit, credit pulses in flight are discarded, every partition
       buffer is free
     - no effect
   * - memory test
     - stops, every macro is undefined, ``STATUS`` bits 1 to 3 clear
     - no effect

When both resets are asserted together, each has its own outcome from the table.
The minimum lengths are given in the Veranda-FKNS specification, section 7.3.

7.2 First access after a reset
------------------------------

After a core reset the registers hold their reset values, so ``CTRL.enable`` is
0 and ``in_ready`` stays low until a write sets it. The first beat accepted
afterwards opens a tile, so the remainder of a tile that was cut by the reset is
framed as a new tile and is dropped by the framing rules. An APB request that
reaches the ``clk`` side in the first cycle after the core reset ends is carried
out normally, and one that reached it during the reset ended with ``PSLVERR``.
The first tile of every fiber after a core reset is a first tile for its noise
estimate.

After an APB reset the ``clk`` end of the handshake leaves reset two ``clk``
cycles after ``presetn`` rises, and the ``pclk`` end two ``pclk`` cycles after.
An access whose access phase starts before the ``pclk`` end has left reset waits
and then completes normally. When both resets end together, the first APB access
is carried out normally if the core has left reset when its request reaches the
``clk`` side, and ends with ``PSLVERR`` otherwise.

7.3 Handshake outputs at a reset's assertion
--------------------------------------------

The three handshake outputs fall with their reset pins, in any phase of the
clock, and do not wait for the synchronized reset to reach their registers.
The bounds from the pin's fall to the output's fall are given in the
following table, measured in ``func`` on the release 1.6 layout with its
final extraction (run record Release 1.6). The budget is the period of the
output's clock less the output's external delay and the clock uncertainty,
counted from the reset's fall at the mean clock arrival. Every bound is
within its budget at both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Budget in ``func``
     - SS
     - FF
   * - ``rst_n`` falls to ``in_ready`` falls
     - 533 ps
     - 296.7 ps
     - 205.9 ps
   * - ``rst_n`` falls to ``out_valid`` falls
     - 493 ps
     - 291.4 ps
     - 197.2 ps
   * - ``presetn`` falls to ``pready`` falls
     - 5.47 ns
     - 145.0 ps
     - 69.1 ps

The outputs' registers are cleared by the synchronous reset well within the
minimum reset lengths (Veranda-FKNS specification, section 7.3), so no output
rises as its reset ends. Each rises only at a clock edge after that.

The fall is asynchronous, so it can land inside a neighbour's setup and hold
window. It is a condition of use that the front end's and the classifier's
stream logic are reset by the same assertion of ``rst_n``, and the APB master
by the same assertion of ``presetn``, as a chip's reset tree gives them. A
neighbour that keeps running through the block's reset is not supported.

8 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given in
the following table, or it is stated that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - APB profile write and the broadcast read of the same word
     - The write is a read-modify-write of the whole 256-bit word in the three
       cycles of each slot that the broadcast leaves free on that SRAM. The broadcast reads a whole word in one
       cycle, so it carries the old or the new word, never a mix within one
       entry. The order is free.
   * - APB profile read and the broadcast
     - The read returns the entry as written last. The order is free.
   * - profile write during a gain pass
     - A tile takes each profile word once, and every bin of that word uses
       the same version. A tile whose gain pass spans profile writes may use
       the old entry for some bins and the new one for others. For a defined
       result the profiles are written while ``CTRL.enable`` is 0 and
       ``STATUS.busy`` is 0.
   * - ``NOISE_SHIFT`` or ``POWER_SHIFT`` written while tiles are in flight
     - A tile whose gain pass is running may use the old or the new value for
       each bin. Tiles whose gain pass starts after the write use the new value.
   * - ``FIBER_KIND`` written while a tile of that fiber is loading
     - A tile takes the kind that ``FIBER_KIND`` holds two ``clk`` cycles
       before the framing sends the tile's first beat, which is after any wait
       for a tile credit.
   * - ``NOISE_RESTART`` during a gain pass of that fiber slot
     - The running tile completes with the old estimate and writes it back. The
       restart takes effect at the slot's next tile, which uses N' = P and t = 0.
       A restart that reaches the partition before the pass starts applies to
       that pass (section 6.4). A restart of the other slot has no effect on
       the running pass.
   * - ``CTRL.enable`` cleared during a tile
     - ``in_ready`` falls. The open tile stays open and continues when enable is
       set again. Tiles already accepted are processed and delivered.
   * - ``BIST_CTRL`` start while ``CTRL.enable`` is 1, ``STATUS.busy`` is 1 or
       a test runs
     - The start is refused and sets ``ERR`` bit 3. No test runs, and the write
       itself ends without error. The refusal sees busy with the same delay as
       ``STATUS``, which can only refuse a start in the first cycles after the
       block has become idle (Veranda-FKNS specification, section 11.2).
   * - memory test and stream traffic
     - A test starts only with the block idle and disabled. While it runs,
       ``in_ready`` is low and the broadcast stops at a slot boundary. The
       sweep address keeps counting, and the broadcast resumes at a slot
       boundary after the test.
   * - memory test and APB
     - Writes to ``CTRL`` and every profile read and write end with
       ``PSLVERR`` and no effect. Other registers are accessed normally.
   * - memory test end and ``NOISE_RESTART``
     - Every estimate restarts after a test, so the order is free.
   * - ``ERR`` write of 1 and a new event of the same bit in the same cycle
     - The bit stays set.
   * - read of ``TILES_IN``, ``TILES_OUT`` or ``TILES_DROPPED`` while it counts
     - The read returns the value before or after the count.
   * - two tiles in a row for one partition without a free buffer
     - ``in_ready`` stays low until ``ld_free`` returns a credit. No beat is
       lost.
