.. ===========================================================================
.. plan.rst : design specification of Biscuit-MCR
.. ===========================================================================

================================
Biscuit-MCR design specification
================================

1 Design
========

Biscuit-MCR is the motion-compensation and reconstruction unit of a 24-channel
H.263-family decoder. It takes macroblock commands and configuration packets
from the bitstream decoder, fetches reference pixels over AXI4 into a
four-bank tile cache, interpolates them in ``LANES`` parallel lanes (4), adds
the residuals of the inverse-transform block, filters block edges and writes
finished pictures back over AXI4. It is one flat block in IHP SG13G2 with
eight SRAM macros and two asynchronous clocks, ``clk_core`` at 133 MHz and
``clk_mem`` at 100 MHz. The ports and the behaviour seen at them are given in
the interface specification. This document gives the internal organisation
that the RTL follows.

2 Units
=======

2.1 Unit list
-------------

The RTL has one module per unit, below the top ``mcr``.

=================== ======== =============================================================
Module              Clock    Function
=================== ======== =============================================================
mcr_cmd_front       core     Command port, packet decode, configuration registers,
                             macroblock queue, picture sequencing, unit sequencer
mcr_ref_tags        core     Tile tags in flops, window resolution one unit ahead,
                             slot pinning, fill requests
mcr_warp_gen        core     Group sequencing inside a unit, per-lane reference
                             coordinates, tap footprint
mcr_ref_banks       core     Four cache bank wrappers, fill and read multiplexing,
                             bank-conflict check and the F-stage stall
mcr_xbar            core     Bank output registers, crossbar transit (X1) and tap
                             select (X2)
mcr_lane (x4)       core     Horizontal and vertical interpolation, rounding, second-pass
                             average, residual add and clip
mcr_residual        core     Residual port, ping-pong buffer, residual group queue,
                             credit return
mcr_mb_buf          core     Macroblock buffer, half ownership and write progress
mcr_deblock         core     Block-edge filter, strength table, line buffer, output rows
mcr_fill            mem      AXI4 read master, fill request and fill data FIFOs
mcr_writer          both     Output FIFO, AXI4 write master, write-response count,
                             memory-side drain
mcr_status          core     Status outputs, error and loss counting
=================== ======== =============================================================

SRAMs, clock gates, synchronizers, reset synchronizers and asynchronous FIFOs
stand behind the wrappers ``mcr_sram_sp256x64``, ``mcr_sram_tp256x32``,
``mcr_clock_gate``, ``mcr_sync``, ``mcr_reset_sync`` and ``mcr_async_fifo``.

2.2 Work units and groups
-------------------------

Each pass of a macroblock is split into four work units, each eight rows of
one plane: luma rows 0 to 7 (unit 0), luma rows 8 to 15 (unit 1), Cb
(unit 2) and Cr (unit 3). A bidirectional macroblock has a forward pass and a
backward pass, eight units in all. A unit is processed as groups of four
horizontally adjacent samples, in raster order, so a luma unit has 32 groups
and a chroma unit 16. Over a pass the group index runs from 0 to 95 in the
order of the residuals, and group g is word g of the macroblock's half of the
macroblock buffer (four samples, the leftmost in bits 7:0).

2.3 Unit descriptor
-------------------

``mcr_cmd_front`` sends unit descriptors to ``mcr_ref_tags``, which adds the
window and slot table and passes them on to ``mcr_warp_gen`` once every tile
is valid. The descriptor has the fields below.

================ ======= ==================================================================
Field            Bits    Meaning
================ ======= ==================================================================
kind             2       0 intra (no taps), 1 vector, 2 warp
mode             2       0 single pass, 1 bidirectional first pass (bare prediction, no
                         residual), 2 bidirectional second pass (average, residual),
                         3 intra
ref              1       0 forward, 1 backward reference
plane            2       0 Y, 1 Cb, 2 Cr
band             1       Luma rows 0 to 7 (0) or 8 to 15 (1)
mb_x, mb_y       6+6     Macroblock position
mv_x, mv_y       12+12   Vector in 1/16 luma pel (kind 1)
coded            1       Residuals present
half             1       Macroblock-buffer half
last             1       Last unit of the macroblock's last pass
tile_x0, tile_y0 5+6     Tile coordinates of the window's top-left tile
cols, rows       2+3     Window size in tiles, at most 3 by 4
slots            12x5    Slot of each window tile, in raster order of the window
================ ======= ==================================================================

The handshake from ``mcr_ref_tags`` to ``mcr_warp_gen`` is ``unit_valid`` and
``unit_take``. ``unit_take`` pulses when the F stage starts the unit.
``unit_valid`` is raised only when every slot of the window is valid, the
macroblock's half of the macroblock buffer has been granted, and, for a coded
unit, the macroblock's residual half is complete.

3 Hit path
==========

3.1 Stages
----------

The hit path is eight cycles from the footprint register to the
macroblock-buffer write. Every stage below F carries a valid bit and never
stalls, so no read in flight is lost and no skid register is needed. Only
the F stage, the group sequencer and the warp generators stop.

===== ====== ==================================================================
Cycle Stage  Work
===== ====== ==================================================================
1     F      Footprint registers (bank, word and byte of each of the 16 taps,
             fractions, served mask) select one word a bank and drive the SRAM
             address pins through the fill/read multiplexer
2     R      SRAM read, captured in the bank output registers at each DOUT pin
3     X1     The four bank words, with the beat's capture mask, are registered at
             the centre of channel A
4     X2     Each tap whose capture bit is set takes its byte from its bank word;
             the group is complete on its last beat
5     H      Horizontal interpolation of the top and bottom tap pairs
6     V      Vertical interpolation and rounding; residual group and first-pass
             word read
7     T      Second-pass average, residual add, clip, packing of four samples
8     W      Macroblock-buffer write
===== ====== ==================================================================

3.2 Bank conflicts
------------------

A tap at integer coordinates (xi, yi) of its plane lies in tile
(xi >> 5, yi >> 3), in bank ``{yi[0], xi[3]}``, at word address
``{slot, yi[2:1], xi[4]}`` and byte ``xi[2:0]``. In each beat every bank
serves the word of its lowest-numbered unserved tap, and every unserved tap
that names the same bank and word is served with it. The group stays in F
until every tap is served, so a group takes one beat for each distinct word
that its busiest bank must supply. Taps clamped onto one word are one word
and cost nothing. Earlier beats of a group pass down as bubbles with their
capture masks, and only the last beat makes a valid group from X2 on.

A fill beat has priority over a lane read on its bank. In that cycle the
bank serves no tap, and the group takes one more beat.

3.3 Issue rules
---------------

The F stage completes a group (its last beat) only when all of the following
hold.

* For a coded unit, the residual queue holds more complete groups than the
  coded groups already between F and T.
* For a second-pass unit, no group completed in the previous cycle, so the
  first-pass read at V never meets a write at W on port A.

3.4 Residual queue and credits
------------------------------

``mcr_residual`` reads the macroblock's words from its half one per cycle, in
order, and assembles residual groups of four into a queue of eight groups,
which stage T pops. When the last word of a half has been read, the half is
released and ``res_credit`` pulses in the next cycle.

4 Reference cache
=================

4.1 Tiles and slots
-------------------

A tile is 32 by 8 samples of one plane of one reference picture, so a tile row
is 32 bytes, four 64-bit words and one 4-beat burst. The cache has 32 slots,
each holding one tile as eight words in each of the four banks. A tag holds
valid, pending, reference, plane and tile coordinates. Tags are cleared at
each picture start.

4.2 Window resolution
---------------------

For each unit, ``mcr_ref_tags`` computes the tile window that its taps can
touch. For a vector unit this follows from the vector and the unit's
position, and for a warp unit from the coordinates of the unit's four corner
samples, which bound an affine map. The integer window is widened by one for
the second tap, clamped to the plane and turned into tiles. With the warp
limits of the interface specification a window is at most 3 by 4 tiles.
Each tile is then looked up in order. A hit records its slot. A miss takes a
victim slot in round-robin order among the slots that are neither pending nor
pinned, writes its tag as pending, and queues eight row fills. A unit holds
its window's slots pinned from resolution until the F stage takes the next
unit, so at most two windows (24 slots) are pinned at once and a victim always
exists. A tile becomes valid when beat 3 of its row 7 has been written, since
fills return in order.

4.3 Fill path
-------------

Fill requests carry the tile-row address, the slot and the row. The fill unit
issues one 4-beat INCR burst a request, with at most eight outstanding, and
returns each beat with its slot, row and beat number through the fill data
FIFO. Beat b of row r is written to bank ``{r[0], b[0]}`` at
``{slot, r[2:1], b[1]}``. Only single tile rows are fetched, so a burst
covers 32 bytes at a 32-byte aligned address and never crosses a 4 KiB
boundary.

5 Macroblock buffer and filter
==============================

5.1 Halves
----------

Macroblock n uses half ``n mod 2``, 96 words at ``{half, word[6:0]}``. The
lanes write on port A, and a second pass reads its first-pass word on port A.
The filter reads on port B. ``mcr_mb_buf`` counts the final-pass words written
into the newest half, and a half is free again when the filter has finished
the macroblock in it.

5.2 Filter order in hardware
----------------------------

The filter result is defined on the whole picture (interface specification,
Section 6.1). The hardware reaches it one macroblock behind the lanes. When
macroblock (x, y) is being written, the filter finishes macroblock (x-1, y):
its vertical edges use the unfiltered columns 14 and 15 of macroblock
(x-2, y), which it keeps in a column store, and columns 0 and 1 of macroblock
(x, y), which it reads from the other half as soon as each row has been
written. Its horizontal edges use the four rows above from the line buffer.
It then writes out the four rows held for the macroblock above and the first
twelve luma rows (four chroma rows), and stores the last four rows in the line
buffer for the row below. The last macroblock of a row is finished on its
own, and after the last macroblock row the rows held in the line buffer are
written out.

5.3 Line buffer
---------------

The line buffer holds, for each macroblock column, the last four luma rows
(eight words, LB0) and the last four rows of each chroma plane (four words
each, LB1). With 32 columns both macros are full.

6 Clocks, resets and crossings
==============================

6.1 Reset synchronizers
-----------------------

Each domain has a reset synchronizer with asynchronous assertion and
synchronous release. ``test_mode`` bypasses it. The core domain's internal
reset is also held until the memory side reports its drain as complete
(interface specification, Section 7.2).

6.2 FIFO resets
---------------

Each asynchronous FIFO is reset on both sides by either reset: each side has
its own reset synchronizer fed by the AND of the two reset ports, so both
pointers are cleared at the same instant and neither side reads stale
entries. The core side learns of a memory reset through ``mem_down``, a
synchronized copy of the memory domain's reset, and recovers as the interface
specification describes.

6.3 Crossings
-------------

The crossings are the following.

=================== ============ =========================================================
Crossing            Direction    Content
=================== ============ =========================================================
Fill requests       core to mem  Tile-row address, slot and row
Fill data           mem to core  64-bit beats with slot, row and beat
Output data         core to mem  Burst descriptors and 64-bit beats
Write responses     mem to core  Gray-coded count of completed bursts
Memory reset        mem to core  ``mem_down`` level, reset synchronizer
Drain done          mem to core  Level, two-flop synchronizer
Core reset          core to mem  Reset synchronizer
=================== ============ =========================================================
