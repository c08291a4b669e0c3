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
four-bank tile cache, interpolates them in ``LANES`` parallel lanes, adds the
residuals of the inverse-transform block, filters block edges and writes
finished pictures back over AXI4. The RTL accepts three to six lanes, and the
block is built with three. It is one flat block in IHP SG13G2 with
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
mcr_ref_tags        core     Tile tags in flops, window resolution up to four units ahead,
                             slot pinning, fill requests
mcr_warp_gen        core     Group sequencing inside a unit, per-lane reference
                             coordinates, tap footprint
mcr_ref_banks       core     Four cache bank wrappers, fill and read multiplexing,
                             bank-conflict check and the F-stage stall
mcr_issue           core     Issue rules of the datapath (``issue_ok``), counts of queued
                             samples not yet claimed
mcr_xbar            core     Crossbar transit (X1) and tap select (X2)
mcr_lane (x LANES)  core     Horizontal and vertical interpolation and rounding on the
                             channel A side, second-pass average, residual add and clip
                             beside the macroblock buffer
mcr_lane_ctrl       core     Group control from H to W, queue pops, packing of lane
                             results into buffer words
mcr_residual        core     Residual port, ping-pong buffer, residual sample queue,
                             credit return
mcr_first_pass      core     Read-back of first-pass words for the second pass, first-pass
                             sample queue
mcr_mb_buf          core     Macroblock buffer, port A arbitration, half ownership and
                             write progress
mcr_deblock         core     Block-edge filter, strength table, line buffer, output rows
mcr_fill            mem      AXI4 read master, fill request and fill data FIFOs
mcr_cfg_link        core     Sender of the writer's picture configuration, beside the
                             command front end
mcr_writer          both     Configuration copy, output FIFO, AXI4 write master,
                             write-response count, memory-side drain
mcr_status          core     Status outputs, error and loss counting
=================== ======== =============================================================

SRAMs, clock gates, synchronizers, reset synchronizers and asynchronous FIFOs
stand behind the wrappers ``mcr_sram_sp256x64``, ``mcr_sram_tp256x32``,
``mcr_clock_gate``, ``mcr_sync``, ``mcr_reset_sync`` and ``mcr_async_fifo``.

2.2 Work units, groups and parts
--------------------------------

Each pass of a macroblock is split into four work units, each eight rows of
one plane: luma rows 0 to 7 (unit 0), luma rows 8 to 15 (unit 1), Cb
(unit 2) and Cr (unit 3). A bidirectional macroblock has a forward pass and a
backward pass, eight units in all.

A unit is processed in groups, in raster order. Each sample row of a unit
(16 luma or 8 chroma samples) is cut from the left into ceil(W/LANES) groups
of ``LANES`` samples, and the last group of a row holds the samples that
remain. A group never crosses a row. The group sizes that follow are listed
below.

===== =================== ===================== =================
LANES Luma row            Chroma row            Groups in a pass
===== =================== ===================== =================
3     5 x 3 + 1           2 x 3 + 2             144
4     4 x 4               2 x 4                 96
5     3 x 5 + 1           5 + 3                 96
6     2 x 6 + 4           6 + 2                 80
===== =================== ===================== =================

Each group carries the pass sample index of its lane 0 (``16·y + x`` for luma
sample (x, y) of the macroblock, ``256 + 8·y + x`` for Cb and
``320 + 8·y + x`` for Cr) and its count of valid lanes, 1 to ``LANES``. The
lanes past the count repeat the taps of the last valid lane, so they cost no
bank beat, and their results are dropped.

A unit whose window (Section 4.2) needs more than ``WINDOW_TILES`` = 12
tiles is split into parts. Each of its eight rows is then tried as a part,
and a row whose own window still needs more than 12 tiles is split into its
groups, one part each. The parts of a unit follow in group order: rows 0 to
7, and within a split row its groups from left to right. Each part is
resolved, fetched, run and released like a unit, so the datapath sees the
same groups in the same order as without the split. Whether a unit or a row
is split depends on its actual window, not on a worst case, and intra and
vector units are never split.

2.3 Unit descriptor
-------------------

``mcr_cmd_front`` sends unit descriptors to ``mcr_ref_tags``, which splits a
unit into parts where needed, adds each part's window and slot table and
passes the parts on to ``mcr_warp_gen`` once every tile of the part is valid.
The descriptor of a part has the fields below.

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
mv_x, mv_y       12+12   Vector in 1/16 luma pel (kind 1). For Cb and Cr, a vector
                         whose bits 3:0 are 8 comes with bits 4:3 set to 2'b10,
                         so that halving it gives the H.263 chroma half pel
coded            1       Residuals present
half             1       Macroblock-buffer half
first            1       First part of the macroblock's first unit
last             1       Last part of the macroblock's last pass
cont             1       Not the first part of its unit
end_row          3       Row of the part's last group (7 for a whole unit)
end_group        3       Group in its row of the part's last group
tile_x0, tile_y0 4+6     Tile coordinates of the window's top-left tile
cols, rows       4+4     Window size in tiles, with cols·rows at most 12
slots            12x5    Slot of each window tile, in raster order of the window
================ ======= ==================================================================

The handshake from ``mcr_ref_tags`` to ``mcr_warp_gen`` is ``unit_valid`` and
``unit_take``. ``unit_valid`` is raised only when every slot of the window is
valid and, for a first part, the macroblock's half of the macroblock buffer
has been granted. ``mcr_warp_gen`` computes the start of a unit while the
part before it runs, and a part with ``cont`` set goes on from the position
where the part before it ended.

A part is taken (``unit_take``) in the cycle in which its first group moves
from S into F, and at no other time. S and F move together and only in a
cycle in which F does not stall, so a take falls in a cycle in which F is
empty or issues the last beat of its group, however many beats that group
needs. At the take the head's pins become the running pins, the pins of the
part before are released, and F loads the head's slot table with the group.
F keeps that table for every beat of the group, so the slots that F reads
always belong to the part of its own group and stay pinned until its last
beat. A part of one group leaves S at its own take, so the part after it
enters S a cycle later and F is empty for one cycle between the two.

A coded part is not held back for its residuals. Its groups wait in F, through
``issue_ok``, until their residuals are queued (Section 3.3), and the queue
holds only words of a residual half that has been written in full
(Section 3.4).

The S stage of ``mcr_warp_gen`` holds one position in 1/4096 pel, that of
lane 0 of the current group. Lane k adds k times the unit's x term, and the
next group adds ``LANES`` times it, or at the end of a row the y term less
``LANES·(groups - 1)`` times the x term. The terms hold for the whole picture
(the identity for vector units), so these multiples are shifted copies of
the configuration and no step is registered. The start of a unit is built in
one register per axis in eight cycles: the head's position, six steps that
each take one bit of the column and row numbers, and the origin. They start
when the part before is taken, so a unit can follow the first group of the
part before it by ten cycles at the earliest, and one that follows a part of
fewer than ten groups waits for the difference.

3 Hit path
==========

3.1 Stages
----------

The hit path is eight cycles from the footprint register to the
macroblock-buffer write. Every stage below F carries a valid bit and never
stalls, so no read in flight is lost and no skid register is needed. Only
the F stage, the group sequencer and the warp generators stop, and the
datapath throttles the path only through ``issue_ok`` at F (Section 3.3).
Each group carries the pass sample index of its lane 0 and its count of valid
lanes (``f_sample`` and ``f_count`` at F, ``h_sample`` and ``h_count`` at H,
and so on) down to W. The stages are the following.

===== ====== ==================================================================
Cycle Stage  Work
===== ====== ==================================================================
1     F      Footprint registers (bank, word and byte of each of the
             4·LANES taps, fractions, served mask) select one word a bank and
             drive the SRAM address pins through the fill/read multiplexer
2     R      SRAM read, captured in the bank output registers at each DOUT pin
3     X1     The four bank words, with the beat's capture mask, are registered at
             the centre of channel A
4     X2     Each tap whose capture bit is set takes its byte from its bank word,
             and the group is complete on its last beat
5     H      Horizontal interpolation of the top and bottom tap pairs
6     V      Vertical interpolation and rounding into the prediction register
             of each lane, in channel A
7     T      The predictions cross the tier-2 opening into registers beside the
             macroblock buffer, and the group's residuals and first-pass samples
             are taken from their queues into registers beside them
8     W      Second-pass average, residual add and clip, packing into buffer
             words and the port A write
===== ====== ==================================================================

The lanes straddle the tier-2 opening. Stage T does no logic, so the
prediction crosses from register to register, and stage W drives the port A
pins, which the SRAM samples at the end of the cycle like a register. The
group control crosses the same way, from the H-stage registers of
``mcr_xbar`` to the V-stage registers of ``mcr_lane_ctrl``.

Word k of a macroblock's half holds pass samples 4k to 4k+3, the leftmost in
bits 7:0. A row is 16 or 8 samples, so no word straddles two rows, and groups
reach W in sample order. Stage W therefore holds the first
(``w_sample`` mod 4) bytes of the current word from the group before, places
the group's samples behind them and writes each word in the cycle in which
its last sample arrives. A group whose fill (sample mod 4 plus count) reaches
four bytes completes one word, and one whose fill reaches eight completes
two. The second is written in the next cycle, which the issue rules keep
free. The groups of a row, given as first sample and count with the words
that each completes, are listed below.

====== ==================================== ===================================
LANES  Luma row (16 samples)                Chroma row (8 samples)
====== ==================================== ===================================
3      0:3, 3:3, 6:3, 9:3, 12:3, 15:1       0:3, 3:3, 6:2
       (words 0, 1, 1, 1, 0, 1)             (words 0, 1, 1)
4      0:4, 4:4, 8:4, 12:4 (one word each)  0:4, 4:4 (one word each)
5      0:5, 5:5, 10:5, 15:1 (one each)      0:5, 5:3 (one each)
6      0:6, 6:6, 12:4 (words 1, 2, 1)       0:6, 6:2 (one each)
====== ==================================== ===================================

Only six lanes complete two words in one group, once in each luma row. At
four lanes every group is one whole word and stage W holds no bytes.

3.2 Bank conflicts
------------------

A tap at integer coordinates (xi, yi) of its plane lies in tile
(xi >> 5, yi >> 3), in bank ``{yi[0], xi[3]}``, at word address
``{slot, yi[2:1], xi[4]}`` and byte ``xi[2:0]``. Stage S turns the tile into
its entry ``col + row·cols`` of the part's slot table, with col and row
counted from the window's top-left tile, and F holds the 4-bit entry, so two
taps name one word when their entries, ``yi[2:1]`` and ``xi[4]`` agree. The
bank looks up the slot of the chosen entry only for its address. In each beat every bank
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

The F stage completes a group (its last beat) only when ``issue_ok`` is
high. ``mcr_issue`` forms it from the F-stage fields and its own registers,
and it is high when all of the following hold.

* For a coded unit, at least ``f_count`` residuals are queued and not yet
  claimed by a group between F and T.
* For a second-pass unit, at least ``f_count`` first-pass samples are queued
  and not yet claimed.
* At six lanes, the group completed in the cycle before did not fill eight
  bytes, because such a group writes its second word in this cycle's slot at
  W.

A group claims its samples in the cycle in which it completes, and stage T
takes them six cycles later. Each count adds the samples of a queue word at
the edge that writes the word into the queue (three residuals or four
first-pass samples) and subtracts each claim. It therefore equals what the
queue holds beyond the claims of the groups between F and T, and it never
goes below zero. Both counts and the gap flag are registers, so ``issue_ok``
is a compare of a 6-bit register with ``f_count`` and two gates, which keeps
it shallow on the stall loop.

Port A of the macroblock buffer serves the writes of stage W and the reads of
the first-pass stream by one rule: a write always takes the port, and a read
is issued only in a cycle without a write (``read_grant`` is
``read_request`` and not ``write_en``). A write comes either from the group
at W or from the second word of the group before it, and the third rule
above makes these two exclusive, because a group reaches W exactly seven
cycles after it completes in F. Port A therefore never carries two accesses
in one cycle. The stream reads the words of a half in order and only below
the count of first-pass words written, so every read follows the write of
its word. It cannot hold the hit path for ever: while a second-pass group
waits for samples no group is issued, port A is free of writes within eight
cycles, and the stream reads on.

3.4 Sample queues and credits
-----------------------------

The residual port writes the 128 words of a coded macroblock into its half in
order. The half is marked full (``half_full``) when its word 127 is accepted,
and ``mcr_residual`` reads only from a full half. Every read of a half
therefore follows the write of its word, and no count of words written is
kept. Word 127 itself is written in the first cycle in which the half reads
as full, and the reader reaches it 127 reads later. The reader takes the words
one per cycle and in order into a queue of 12 words of three residuals. A word
is read only when the words queued and the reads in flight leave an entry for
it. Stage T takes the next ``t_count`` residuals for a coded group, from up
to three words. When the last word of a half has been read, the half is
released and ``res_credit`` pulses in the next cycle. The residuals of a
macroblock are thus used only after all 128 of its words have arrived.

``mcr_first_pass`` reads the first-pass words of a bidirectional macroblock
back from port A, in order and in cycles without a write, into a queue of 8
words of four samples, and stage T takes the samples of each second-pass
group from it. The first-pass write of word 0 starts the stream of the next
macroblock. By then the stream before it has been read to its end, because
its second pass has claimed all 384 samples. Both read paths register the
SRAM output before it enters the queue.

An entry is held for ten cycles from its read to its release (two cycles of
read, one to the count of Section 3.3, six from F to T and one to free the
entry). Twelve words therefore keep one residual word a cycle flowing with
room for partly taken words.

The first-pass stream reads only in cycles in which port A carries no write.
At three lanes the first pass leaves 48 such cycles, so the stream is eight
words ahead when the second pass starts, and the second pass reads one word
every second cycle as its 192-cycle bound allows. From four lanes the first
pass writes port A in nearly every cycle, so the stream is only three or four
words ahead. Eight entries held for ten cycles then fall behind, and the
second pass takes longer than its bound (Section 7.1).

3.5 Crossing of the tier-2 opening
----------------------------------

Every net between channel A and the middle band passes the opening between
CB2 and CB3 (Section 10.2). The RTL keeps these nets few and registered at
both ends, as follows.

* The lane predictions and the group control cross from register to register
  at stage T (Section 3.1).
* The issue rules in channel A take one registered push pulse from each
  sample queue.
* The writer keeps its own copy of the output bases and strides.
  ``mcr_cfg_link``, beside the command front end, sends these 94 bits as
  12 bytes over an 8-bit link with a valid bit in the 14 cycles after each
  ``pic_start``, and the writer shifts them into its copy.
* The command front end reads one registered flag of the writer,
  ``pic_complete``, and nothing of the output FIFO.

The copy is always complete before the writer needs it. A picture starts only
after the previous picture is complete in memory, so the writer holds no
segment when the new bytes arrive. The first segment of the new picture
leaves the filter only after all 96 final-pass words of its first macroblock
have been written, and port A writes at most one word a cycle, so that is at
least 96 cycles after the picture start.

The copy is a register of the core domain in ``mcr_writer``, ahead of the
output FIFO, and only the core reset clears it (to bases of zero and strides
of 64 bytes). A memory reset leaves it as it is. Every burst descriptor that
the writer puts into the output FIFO carries the whole byte address of its
burst, so the bursts that remain of a picture after a memory reset still go
to that picture's planes.

The nets through the opening at the built count of three lanes, estimated
from the RTL, are listed below.

============================================== ==========
Nets                                           Count
============================================== ==========
Lane predictions (8·LANES)                     24
Group control, stage H to stage V              18
Queue push pulses to the issue rules           2
Writer configuration link                      9
Picture events and errors to the status unit   14
Picture complete to the front end              1
Macroblock start to the buffer and the filter  20
Buffer halves free to the unit sequencer       2
Filter configuration (sizes, deblock)          13
Synchronized levels and resets                 about 5
Clock and scan nets                            about 30
All nets                                       about 140
============================================== ==========

The configuration of the writer (67 nets in the routed base), the residual
groups and queue count, and the writer's FIFO state no longer cross. Each
further lane adds 8 nets. These figures are estimates from the RTL and not
from a placed run.

4 Reference cache
=================

4.1 Tiles and slots
-------------------

A tile is 32 by 8 samples of one plane of one reference picture, so a tile row
is 32 bytes, four 64-bit words and one 4-beat burst. The cache has 32 slots,
each holding one tile as eight words in each of the four banks. A tag holds
valid, pending, reference, plane and tile coordinates. A chroma plane has at
most 8 tile columns and 32 tile rows, so the key is 12 bits: the reference,
a chroma bit, the tile column, and either the luma tile row or the Cr bit
with the chroma tile row. Tags are cleared at each picture start.

4.2 Window resolution
---------------------

For each unit, ``mcr_ref_tags`` computes the tile window that its taps can
touch. For a vector unit this follows from the vector and the unit's
position. For a warp unit it follows from the coordinates of the four corner
samples, which bound an affine map, so the extremes of each axis are taken
at the corners chosen by the signs of the terms. The integer window is
widened by one for the second tap, clamped to the plane and turned into
tiles. A warp window takes 14 cycles (setup, nine steps of the corner sums,
corner, clamp, size and push), and a vector window 4.

The four corner sums are the only wide registers of this computation. Each
step takes one bit of the corner coordinates from the part rectangle, which
holds while the part is resolved, and the corner step adds the origin, and
one sample to the high edges. The clamp then reads whole samples from the
top bits of the sums. A vector part loads its sums with its rectangle moved
by its vector in the setup step and takes no steps.

The size of a window follows from the distance s, in samples, between the
lowest and the highest tap of an axis. A window holds at most ceil(s/32) + 1
tile columns and ceil(s/8) + 1 tile rows. For a unit of W × 8 samples
(W = 16 for luma, 8 for chroma), with terms in 1/4096 pel, the distances
are::

    s_x = ceil(((W-1)·|wxx| + 7·|wxy|) / 4096) + 1
    s_y = ceil(((W-1)·|wyx| + 7·|wyy|) / 4096) + 1

A row part has the same distances without the second terms, and a group of
``LANES`` samples has ``ceil((LANES-1)·|wxx| / 4096) + 1`` and
``ceil((LANES-1)·|wyx| / 4096) + 1``. Some luma cases are listed below.

============================================ ======= ======= =========
Case                                         s_x     s_y     Tiles
============================================ ======= ======= =========
Vector unit, or identity transform           16      8       2 x 2
Unit at a 2:1 reduction (wxx = wyy = 8192)   31      15      2 x 3
Unit at 2:1 with a shear of 0.25             33      19      3 x 4
Group of 3 lanes, both steps 32768           17      17      2 x 4
Group of 4 lanes, both steps 32768           25      25      2 x 5
Group of 5 lanes, both steps 32768           33      33      3 x 6
Group of 6 lanes, both steps 32768           41      41      3 x 7
============================================ ======= ======= =========

A window of more than ``WINDOW_TILES`` = 12 tiles (cols·rows over 12, on the
actual clamped window) splits its unit into parts as Section 2.2 gives. Each
part's window is computed like a unit's, from the corners of its own
samples, and may take any shape up to 12 tiles, such as 1 x 12 or 6 x 2. Up
to four lanes a group window is at most 2 x 5 tiles, so every split ends in
parts that fit. At five and six lanes the window of a group of the largest
steps is up to 3 x 6 or 3 x 7 tiles. The slot table holds the whole window,
columns times rows, so the window decides even where the taps of the group
touch fewer of its tiles. The column count can reach 3 only when
``(LANES-1)·|wxx| > 31·4096``, and the row count exceeds 4 only when
``(LANES-1)·|wyx| > 23·4096`` and exceeds 6 only when
``(LANES-1)·|wyx| > 39·4096``. The WARP1 packets whose terms allow such a group
are refused with error 5, as the interface specification gives in
Section 4.2, and every other transform is executed.

Resolved parts wait in a queue of four entries behind the running part. Each
entry holds its descriptor, its slot table and its own pin mask. Parts are
resolved in queue order, one lookup a cycle. A hit records its slot. A miss
takes a victim slot in round-robin order among the slots that are neither
pending nor pinned, writes its tag as pending, and queues eight row fills at
once. A slot is pinned by its entry in the cycle that its tile is looked up.
When the F stage takes the head part, its mask becomes the running part's
pins and the previous running part's pins are released. The head is
presented to the hit path when its lookups are done and every slot that it
pins is valid. A tile becomes valid when beat 3 of its row 7 has been
written, since fills return in order. Consecutive parts of a unit share
tiles, which the later part finds as hits in the slots that the running part
pins.

The head part starts its lookups at once. Any other part starts only when at
least 12 slots are neither pinned nor pending, counted in a cycle without a
lookup. Every miss then finds a victim, for the following reasons.

* Every pending slot is pinned by a queued entry, and lookups run in queue
  order. While the head resolves, the only pins are the running part's (at
  most 12) and the head's own (at most 11 before its last lookup), so at
  least 9 of the 32 slots are free.
* A part behind the head starts with at least 12 free slots. While it
  resolves no other entry looks up, and a take only releases pins, so the
  free count falls only by its own lookups, at most 12.

On a memory reset every queued part is resolved again from its first tile
with its pins cleared.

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
lanes write on port A through the packing of stage W, and the first-pass
stream reads on port A in the cycles between writes (Section 3.3). The filter
reads on port B. ``mcr_mb_buf`` counts the final-pass words written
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

Each vertical macroblock edge is therefore filtered twice, once by the
macroblock on each side, and each keeps the results on its own side. Both
see the same unfiltered samples and the same quantizer, and in the final
revision the same intra bits, so the two halves agree. With the strong
filter of the final revision the column store holds luma columns 12 to 15
and chroma columns 4 to 7, and the whole first word of the next macroblock is
used (Section 14.2).

5.3 Line buffer
---------------

The line buffer holds, for each macroblock column, the last four luma rows
(eight words, LB0) and the last four rows of each chroma plane (four words
each, LB1). With 32 columns both macros are full. The rows are stored after
the vertical edges and before the horizontal ones. The filter reads all four
back for the macroblock below and then writes them out. The base filter
changes the last two of them, and the strong filter changes the last three.

6 Clocks, resets and crossings
==============================

6.1 Reset synchronizers
-----------------------

Each domain has two reset synchronizers. The first
(``mcr_reset_sync``) asserts asynchronously and releases after two edges.
It only closes the domain's handshake outputs (``cmd_ready``,
``res_ready`` and the five AXI4 valid and ready outputs are ANDed with it)
and clears the core release flop and the core's synchronizer of the drained
level, so that the release waits for a fresh sample of it. The second
(``mcr_reset_align``) is three
flops without a clear, so its outputs change only at clock edges, in
assertion as in release. Its last flop resets every other flop of its
domain, at the third or fourth edge after the port falls, so the clocks must
run while a reset is low. The second flop gives an early level one edge
ahead, which closes the writes into the crossing FIFOs (Section 6.2).
``test_mode`` bypasses both synchronizers, and the reset ports then drive
the flops directly. The core domain's internal reset is also held until the
memory side reports its drain as complete (interface specification,
Section 7.2), and it releases three ``clk_core`` edges after the release
flop.

6.2 FIFO resets
---------------

Each side of an asynchronous FIFO is reset only by the clocked reset of its
own domain (Section 6.1). Its write index, full flag and peer level, and the
valid of the unit that writes it, therefore change only at its own clock
edges, whenever the reset port falls. The early level of Section 6.1 takes
the write side's ready down one edge before the reset, over a path that is
timed like any other, so no write is enabled while the clears spread
through the reset tree, whose arrival at the flops' outputs is not timed
and can take more than a cycle in the core domain. Every storage write is
therefore whole.
Storage has no reset, because the other side may still be taking an entry
when a reset arrives.

A side learns of the other domain's reset through a two-flop synchronizer of
that reset's level (``mem_down`` samples ``rst_mem_n`` in the core domain,
``core_in_reset_m`` samples the core release in the memory domain). While
this input is high, the side clears and holds its pointers and the last two
stages of its pointer synchronizer, and shows neither ready nor valid. The
input is high by the third edge of the receiving clock after the port falls,
so the side takes nothing from the fourth.

The writing side goes on for up to three of its own edges after its port
falls, until its early level closes it. A pointer that it moves in that
time passes four flops and the not-empty flop of the reading side, so it can
reach the compare at the sixth reading edge at the earliest, when the side
has been closed for two cycles. No entry written after the port falls is
ever taken. The indications lie well inside the 8-cycle minimum reset
(interface specification, Section 7.1), so a domain never leaves reset
before its peer side is clear. Nothing in one domain is reset by the other
domain's reset.

6.3 Crossings
-------------

The crossings are the following.

=================== ============ =========================================================
Crossing            Direction    Content
=================== ============ =========================================================
Fill requests       core to mem  Tile-row address, slot and row
Fill data           mem to core  64-bit beats with slot, row and beat
Output data         core to mem  Burst descriptors and 64-bit beats
Write responses     mem to core  One token per burst, with its error flag
Memory reset        mem to core  ``mem_down`` level, two-flop synchronizer
Drain done          mem to core  Level, two-flop synchronizer
Core reset          core to mem  Level, two-flop synchronizer
=================== ============ =========================================================

7 Throughput
============

7.1 Hit-path rate
-----------------

A pass has 384 samples. A luma row of 16 samples takes ceil(16/L) groups and
a chroma row of 8 samples ceil(8/L), where L is ``LANES``, and the F stage
completes one group a cycle when every read hits. Three narrower paths set
the rate of most passes, whatever the lane count.

* Port A writes one word a cycle, so a pass takes at least 96 cycles. At six
  lanes the free cycle after each two-word group brings the 80 groups of a
  pass to 96 cycles.
* A residual word carries three residuals and the residual buffer gives one
  word a cycle, so a coded pass takes at least 128 cycles.
* The second pass of a bidirectional macroblock reads its 96 first-pass words
  and writes its 96 words on port A, so it takes at least 192 cycles. Three
  lanes reach this bound. From four lanes the first-pass stream starts only
  three or four words ahead (Section 3.4), and the second pass was measured
  at 206 cycles at four lanes and 217 at five and six, on passes in which
  every read hits.

The hit-only time of each macroblock type follows from these bounds, with
24 cycles of fixed overhead for each macroblock, as below (coded macroblocks
unless stated otherwise).

========================== ======= ======= ======= ======= ========================
Item                       L = 3   L = 4   L = 5   L = 6   Bound
========================== ======= ======= ======= ======= ========================
Groups of a pass           144     96      96      80      Rows of 16 and 8 samples
F cycles of an uncoded     144     96      96      96      Groups, at six lanes the
pass                                                       port A writes
Uncoded predicted          168     120     120     120     F cycles
Intra, predicted           168     152     152     152     Groups at three lanes,
                                                           else residual words
Resampled                  168     152     152     152     As predicted, plus one
                                                           beat per extra word
Bidirectional              360     326     337     337     First pass, second pass
                                                           of 192, 206, 217, 217
Workload mix average       206     187     189     189
========================== ======= ======= ======= ======= ========================

The mix is 60% predicted, 20% bidirectional, 10% intra and 10% resampled
macroblocks, all coded. Lanes beyond four gain nothing on a single-pass
macroblock, because port A and the residual stream bound every pass, and
they lose 11 cycles on a bidirectional one. Three lanes cost 16 cycles on a
coded single-pass macroblock and 34 on a bidirectional one, since a luma row
then takes six groups, the last of one sample.

7.2 Fill bandwidth
------------------

A tile row is one INCR burst of four 64-bit beats. At 16 ``clk_mem`` cycles
of read latency a burst occupies its slot for 20 cycles, so five bursts in
flight keep the read data channel busy and the limit of eight outstanding
never throttles it. The channel then moves one beat per ``clk_mem`` cycle,
and a whole tile (8 rows, 32 beats) takes 320 ns or 42.6 ``clk_core``
cycles.

In raster order a luma unit window is 17 samples wide and 9 rows high, so the
two luma units of a macroblock touch three tile rows. Successive macroblocks
move 16 samples, half a tile, so about 1.5 new luma tiles are needed for each
macroblock and reference. Each chroma plane moves 8 samples, a quarter of a
tile, over two tile rows, which adds 0.5 tiles a plane. A predicted
macroblock therefore fetches about 2.5 tiles (107 ``clk_core`` cycles of
read channel) and a bidirectional one about 5 tiles (213 cycles). A resampled
macroblock at a 2:1 reduction covers twice the width and also fetches about
5 tiles. A CIF luma
tile row is 11 tiles wide, so 32 slots cannot hold a macroblock row of three
tile rows and vertical reuse is not counted.

7.3 Sustained workload
----------------------

Twenty-four CIF channels at 30 pictures a second are 285,120 macroblocks a
second, which leaves 466 ``clk_core`` cycles for each. The goal of 400
cycles a macroblock keeps 14% in hand. Weighted by the workload mix, the read
channel is busy for about 128 cycles a macroblock, and the first fill of each
unit waits about 21 cycles of read latency, 93 cycles a macroblock on
average. With no overlap at all, the hit-only average plus 128 and 93 cycles
gives about 408 cycles at four lanes and 427 at the three lanes built, over
the goal.
Windows are resolved up to four units ahead, so the fills of a unit overlap
the units before it, and this overlap is what brings the average under 400.
These figures are derived here and are not measured. The workload run gives
the measured figure ``bench_cycles_per_mb``, which is listed below for
each lane count (one CIF picture of 396 macroblocks in the workload mix).

======== ===================== =====================
LANES    Hit-only average      Workload run
======== ===================== =====================
3        206                   310
4        187                   307
5        189                   307
6        189                   307
======== ===================== =====================

The fills hide most of the hit path, so three lanes cost 3 cycles a
macroblock on the workload against 19 on the hit-only average.

8 Memories
==========

The block contains eight macros, which are listed below. Every write is a
whole word, so the bit-mask inputs are tied high, the BIST inputs are tied
inactive and ``A_DLY`` and ``B_DLY`` are tied high.

============ ===== ================================ ===================================
Role         Count Macro                            Use
============ ===== ================================ ===================================
Cache banks  4     RM_IHPSG13_1P_256x64_c2_bm_bist  CB0 to CB3, 32 slots of 8 words each
Line buffer  2     RM_IHPSG13_1P_256x64_c2_bm_bist  LB0 luma, LB1 chroma, 4 rows for
                                                    32 macroblock columns
Residuals    1     RM_IHPSG13_2P_256x32_c2_bm_bist  RES, two halves of 128 words
Macroblocks  1     RM_IHPSG13_2P_256x32_c2_bm_bist  MBB, two halves of 96 words used
                                                    of 128
============ ===== ================================ ===================================

A tile is 256 bytes, so each bank holds 8 words of each of the 32 slots and
is full. LB0 holds 4 rows of 16 luma bytes for each of 32 columns (2 KiB) and
LB1 4 rows of 8 bytes for each chroma plane and column (2 KiB), so both are
full at the largest picture width of 512. The base filter changes two rows on
each side of an edge and the strong filter of the final revision three. All
four rows are read back and written out with the macroblock below.

The single-port macro is 784.48 x 118.78 um (93,181 um2) and the two-port
macro 702.83 x 136.97 um (96,267 um2), so the eight macros take 751,616 um2.
At the slow corner the clock-to-output time of these macros is 5.15 to 5.4 ns
and their input hold time 0.85 to 1.05 ns. These values come from the
macros' timing models (Section 11).

9 Resets
========

9.1 Minimum length
------------------

A reset port must be low for at least 8 cycles of ``clk_mem`` and 8 cycles of
``clk_core`` (80 ns at the nominal clocks), with both clocks running. The
longest chain that a reset must complete before the core can sample it is
the drain handshake of Section 9.3. ``rst_core_n`` clears the core release
flop at once, the memory side's two-flop synchronizer sees it by the third
``clk_mem`` edge, the drain flag is set at the next edge, the drained level
follows in the joining flop ``drained_m`` an edge later, and it reaches the
core through two ``clk_core`` flops. The core reset
synchronizer only releases two ``clk_core`` edges after the port rises. The port must therefore stay low for
about one ``clk_mem`` and one ``clk_core`` cycle, or two of each with
metastability allowed for (about 35 ns). The rule of eight cycles of each
clock covers this more than twice and also covers the clocked reset
synchronizers, which need the port low for one edge of their clock, or two
with metastability allowed for.

9.2 Memory-domain reset alone
-----------------------------

The memory domain and the fabric are reset together, so every transfer in
flight is lost. The AXI4 valid and ready outputs fall with the port, and the
memory side, its FIFO sides among it, is cleared at the third or fourth
``clk_mem`` edge. ``mem_down`` is high by the third ``clk_core`` edge after
the port falls. It closes and clears the core's FIFO sides, and the
write-response count is cleared while it is high. The core then does the
following.

* Every pending slot becomes invalid and the row requests not yet sent are
  dropped. Every queued part keeps its descriptor and window, loses its pins
  and is looked up again from its own first tile. A unit is never split
  again, so its queued parts stay as they are and the parts not yet queued
  follow as before. Resolution and fill requests wait while ``mem_down`` is
  high.
* Every write burst not yet answered when ``mem_down`` rises, and every
  segment that the writer drops while ``mem_down`` is high, is counted on
  ``sts_lost_bursts`` and marks the picture damaged. Error 8 is reported
  once for the reset, in the cycle after its first lost write, and a reset
  that loses no write reports none. The responses of the lost bursts are
  retired, so the picture can still end. The final revision also marks a
  picture for a failed response (Section 15).
* The command and residual ports keep accepting while their queues have room.

``mem_down`` falls two or three ``clk_core`` edges after the port rises, and the lost
tiles are then requested again. The running part goes on with its slots,
which are valid and pinned. A part whose first group waits in S loses
``unit_valid`` and is not taken, and its group waits there until the part is
presented again with its new slot table.

9.3 Core-domain reset alone
---------------------------

A core reset closes ``cmd_ready`` and ``res_ready`` at once and clears the
core domain at the third or fourth ``clk_core`` edge. The memory side sees
it by the third ``clk_mem`` edge and from the fourth pops no crossing FIFO
and raises no AWVALID or ARVALID. It drains every transfer that it has
started. Every write beat that it shows from the edge at which it sees the
reset has ``axi_wstrb`` zero, and a beat already shown with its strobes
keeps them until WREADY takes it, because AXI4 holds a waiting payload
stable. The remaining beats of a started write burst are therefore sent
with ``axi_wstrb`` zero, and every outstanding read beat and write response
is taken and dropped without being counted. Draining is held in a flag of
each memory-side unit (``mcr_fill`` and ``mcr_writer``). The flag is set when
the memory side sees the core reset, and it is cleared only when the memory
side has seen the core reset end and nothing is outstanding. While the unit
sees the core reset or drains, its drained level follows whether nothing is
outstanding, and it keeps its value otherwise. The two levels are joined in
the flop ``drained_m``, which is high while the memory domain is itself in
reset, because the fabric then holds nothing. The core release flop is set
when the synchronized ``rst_core_n`` and the synchronized AND of both
``drained_m`` are high, and the core leaves reset three ``clk_core`` edges
later, through the clocked synchronizer.

The drain must outlast the reset pulse, because a minimum-length pulse is
shorter than one read round trip. A flag that followed the synchronized reset
level alone would end the drain while reads are still outstanding. Their
beats would then reach the restarted core for slots that are not pending.
Section 12 gives the counterexample.

The drain takes at most the fabric's longest response time for the transfers
outstanding, plus 8 cycles of each clock for the synchronizers. With eight
reads outstanding at 16 cycles of latency this is 16 + 32 = 48 ``clk_mem``
cycles, about 540 ns with the synchronizers. ``cmd_ready`` and ``res_ready``
stay low throughout. The inverse-transform block shares ``rst_core_n``, so
both sides restart with two residual credits.

9.4 Both resets
---------------

When both ports are low the memory side reports drained while it is in
reset, because the fabric is reset with it. The core can then leave reset as
soon as its own port rises, whichever port rises first. A core reset that is
asserted during a memory reset and released before it is never seen by the
memory side, which is safe because nothing is outstanding.

10 Floorplan
============

10.1 Outline
------------

The outline was first estimated from the plan's cell count and then set from
a trial run of the real design through the clock tree and hold repair. The
specification also limits the die to 1,870.08 x 1,341.90 um (2,509,461 um2),
the outline of the first signed-off base. After the rework of the RTL the
trial was run again at three lanes, as follows (runs 03, 05 and 10 of the
run records).

========================================== ==========================
Item                                       Value
========================================== ==========================
Macros (6 single-port, 2 two-port)         751,616 um2
Estimate: 5,000 scan flops at 63.5 um2     317,500 um2
Estimate: 25,000 other cells at 11 um2     275,000 um2
Estimated core at 51% and 1.4:1            1,637 x 1,169 um
Trial run: cells after tree and repair     891,382 um2
Core at 51%                                2,499,421 um2
Die at 51% and 1.4:1                       1,890.7 x 1,358.9 um
Largest die allowed                        1,870.08 x 1,341.90 um
Core in the largest die, on sites and rows 1,849.92 x 1,319.22 um
========================================== ==========================

The die at 51% from that trial is 2.4% larger than the largest allowed, so
the outline is that largest die. The base's layout then cut the cells that
it adds (run 18): tied SRAM inputs share tie cells, the tree behind each
clock gate starts with a small buffer, and hold is not padded before the
ECO. The base lands at 50.9% routed in this outline. The final revision
takes the same steps, with the clock entries, gate moves and reset trees of
Section 11.1, and lands at 55.1% (run 21). The
trial area is above the estimate because the design has 7,814 registers and
about 36,600 cells after synthesis with clock gating at three lanes, against
the estimate of 5,000 and 30,000 (run 10 breaks the count down by unit).
Utilization is the standard-cell area of the routed layout (clock tree and
repair buffers in, fill, taps and decap out) over the core area less the
macro area. The outline is frozen with the RTL for both revisions, and the
final revision is laid out in it with the base's pins, macros and grid.

10.2 Tiers
----------

Every SRAM pin lies on one long edge of its macro on Metal2, and the macros
are 703 to 784 um wide. They are therefore placed in horizontal tiers with
their pin edges facing the logic that uses them, in R0 (pins south) or MX
(pins north) only, since the macro supply rails run upright on Metal4. The
tiers are listed below from north to south.

============= ============================================================ ==========
Tier          Content                                                      Pins face
============= ============================================================ ==========
North edge    CB0, CB1                                                     South
Channel A     Command front end (west), warp generators, tags, bank        
              output registers, crossbar, lanes X2 to V, F-stage issue
              logic, fill write path (east)
Tier 2        CB2 at the west edge, CB3 at the east edge                   North
Middle band   Residual control (west), lane stage T and macroblock-buffer  
              control (centre), output FIFO and write master (east)
Tier 3        RES (west), MBB (east)                                       North
Channel B     Deblocking filter, line-buffer control, strong filter        
South edge    LB0, LB1                                                     North
============= ============================================================ ==========

Two single-port macros abreast need 1,569 um, so the 1,849.92 um core leaves
280.64 um between CB2 and CB3. This opening is reserved by name and must stay
at least 40 um wide. About 200 nets cross it in the routed base (198 after
the global route, run 11): the lane predictions, the writer's own cells on
both sides, the configuration link, clock branches and single control bits,
against 408 usable tracks on each vertical layer, and global routing
finishes without overflow there. The four tiers of macros are 493 um high together, which
leaves about 826 um for the three channels and the macro halos (channel A
503 um, middle band 144 um, channel B 174 um). Channel B is kept near 35%
density in the base (38.9% routed) so that the strong filter fits beside the
line buffers.

10.3 Pins and layers
--------------------

``cmd_*`` sit on the west edge beside the command front end, ``res_*`` and
``sts_*`` on the west edge facing the middle band, and the test ports on the
west edge facing channel B. ``axi_ar*`` and ``axi_r*`` sit on the east edge
facing channel A, and the write channels with ``clk_mem`` and ``rst_mem_n``
on the east edge facing the middle band. ``clk_core`` and ``rst_core_n`` sit
at the centre of the north edge between CB0 and CB1, which keeps every sink
within about 2.0 mm of wire of the clock pin. Signals route on Metal2 to
Metal5. TopMetal1 carries the power grid and, where needed, the clock trunk.
TopMetal2 is left to the chip grid.

11 Budgets
==========

11.1 Clock tree
---------------

Each clock must reach every flop and SRAM clock pin within 2.7 ns of its
block pin, with at most 0.6 ns of skew in each domain. ``clk_core`` runs as
a trunk from the north pin down the gap between CB0 and CB1 to the centre of
channel A in at most 1.0 ns, then as leaf trees of at most 1.2 ns including
the clock gate, with a fanout of at most 8. That gives 2.2 ns and leaves
0.5 ns below the cap. In the base the leaf buffers serve up to eight
registers within 120 um, and behind a clock gate the tree starts with an
``sg13g2_buf_2``, since most gates drive five or six registers. ``clk_mem``
has about 1,500 sinks within 500 um of the east edge.

The rows open only at the openings of tier 2 and tier 3, so a clock net
from channel B to the middle band under a tier-3 macro runs round that
macro, which the tree builder's estimates do not see. In the final
revision, whose channel B is full, such nets made the routed tree 0.4 to
0.7 ns later than estimated. Its tree is therefore built with three more
steps, which the base, laid out before them, goes without.

* The root's sinks in channel B hang on one ``sg13g2_buf_16`` in tier 3's
  opening, and those of the middle band on one in tier 2's opening, before
  the tree is built, so the tree enters each band through its opening.
* A clock gate that placement left across a macro row from its registers
  moves to their side, so that only its enable crosses.
* Each synchronized reset with 64 or more loads is distributed by a buffer
  tree clustered by place, as ``scan_en`` is (Section 11.4), in place of the
  chains of buffers that repair builds, which reached 30 cells.

The final revision's routed tree then lies within 0.1 ns of the tree
stage's estimate in every band (run 21).

11.2 SRAM paths
---------------

The read path from an SRAM clock pin to the bank output register is the
tightest path of the block. With the slowest clock-to-output time of 5.4 ns
derated by 5% (5.67 ns) and 225 ps of uncertainty, 1.62 ns of the 7.518 ns
period remain, about 1.5 ns after the capture flop's setup. The bank output
register therefore sits at the DOUT pins with no logic in between.

Hold into the SRAM inputs needs 0.85 to 1.05 ns at the slow corner. The SRAM
clock pins are tapped up to 0.4 ns ahead of the register leaves, within the
skew budget, which helps both the read path and this hold check. The
remaining 0.45 to 0.65 ns, plus 50 ps of hold uncertainty, is met by one
delay cell on each SRAM input.

Stage W drives the port A pins of the macroblock buffer through the lane
arithmetic, with no register in between: the second-pass average, the
residual add and clip, the packing into words and the choice between the
write and the read address. At the slow corner the macro's setup time is at
most -0.34 ns on the data pins and -0.07 ns on the address pins, and at most
0.97 ns on the enable pins, which are driven by the valid bits and the read
request without the arithmetic. With the clock pin tapped 0.4 ns early, a
delay cell of up to 0.65 ns and 225 ps of uncertainty, about 6.3 ns of the
period remain for the data and address paths and 5.2 ns for the enables.

11.3 Ports and margins
----------------------

The port budgets are counted from the mean clock arrival at the port
registers, as given below.

=============================== ========== ========== ===========================
Ports                           External   Internal   Reference
=============================== ========== ========== ===========================
``cmd_*``, ``res_*``, ``sts_*`` 3.0 ns     4.29 ns    ``clk_core``, 7.518 ns
Test ports                      3.0 ns     4.29 ns    ``clk_core``, 7.518 ns
``axi_*``                       5.0 ns     4.70 ns    ``clk_mem``, 10.0 ns
=============================== ========== ========== ===========================

The internal figure is the period less the external delay and the setup
uncertainty. Every such port except ``scan_en`` and ``test_mode`` has a
register at the boundary. An output passes at most one gate after its
register (the reset AND gate of a ready or valid output, or the strobe gate
of ``axi_wstrb``), so only that gate, the pin buffer and the wire from the
edge use the internal figure. ``scan_en`` is timed as in Section 11.4.
Timing is signed off with 5% OCV at the slow corner (1.08 V, 125 C), and
hold also at the fast corner. Placed timing at the slow corner, with scan
flops, clock gates, OCV and uncertainty in, must be within 5% of the period
before routing starts (0.376 ns on ``clk_core`` and 0.5 ns on ``clk_mem``).
Long paths found then are fixed in the RTL.

11.4 Scan enable
----------------

``scan_en`` falls to capture and rises back to shift while the shift clocks
run, so it is timed in shift mode from its port to every scan enable. It
reaches 8,627 SCE pins, those of 7,814 scan flops and 813 clock gates, spread
over the whole core of 1,849.92 x 1,319.22 um. Liberty allows a fanout of 8,
so the enables need 5 levels of buffers (8^4 = 4,096 is too few and 8^5 =
32,768 enough). The pin sits on the west edge, about 1.5 mm of wire from the
top of the tree near the centre of the enables, and that run gets a buffer of
its own at the pin. The tree therefore has 6 levels, and every enable lies
exactly 6 buffers below the port.

The tree is built after global placement from the locations of the enables.
Each level splits its loads into groups of at most 8, at the median of the
wider side, and places a buffer at the centre of each group. A group with
loads above and below an SRAM is split at the SRAM first. Its net would
otherwise run round the macro, which is up to 785 um wide, and a leaf net
that does so reaches about 1.9 mm of wire and 1.1 ns of slew. The levels are
given below, with their worst slew and load at placement at the slow corner.

===== ======= ========================================== ========== ==========
Level Buffers Cells                                      Slew (ns)  Load (pF)
===== ======= ========================================== ========== ==========
1     1       ``sg13g2_buf_16`` at the pin               0.53       0.29
2     1       ``sg13g2_buf_8`` near the centre           0.37       0.36
3     4       ``sg13g2_buf_2`` to ``sg13g2_buf_8``       0.36       0.35
4     19      ``sg13g2_buf_1`` to ``sg13g2_buf_4``       0.47       0.20
5     136     ``sg13g2_buf_1`` and ``sg13g2_buf_2``      0.49       0.09
6     1,080   ``sg13g2_buf_1`` and ``sg13g2_buf_2``      0.45       0.09
===== ======= ========================================== ========== ==========

The base's tree holds 1,241 buffers in about 9,200 um2 (run 18). Its nets
and buffers are marked dont_touch as soon as it is built, so no later repair
can buffer or resize them, and the tree is sized by its own script instead.
From the leaves up, each buffer starts as ``sg13g2_buf_1`` (``sg13g2_buf_2``
in the final revision, as signed off) and takes the next size until every load of its net sees at most 0.5 ns of slew. The build fails
when a net is left above 1.0 ns, which is 40% of the Liberty limit of
2.5 ns, or above half of the load limit of its driver. The margin covers
routed nets, which can come out longer than the placement estimate. The
clock report holds the routed tree to the same 1.0 ns.

Setup is checked at the slow corner. ``scan_en`` has 3.0 ns of input delay
against each clock, counted from the mean arrival of that clock, and the
sinks of each clock are timed against its own delay. A shift period of 40 ns
less the input delay, 225 ps (``clk_core``) or 300 ps (``clk_mem``) of
uncertainty and up to 0.6 ns of SCE setup leaves about 36 ns for the tree.
The flow reads the functional constraints with ``scan_en`` freed, and so
times the tree at the functional period as well. There the same terms leave
3.7 ns, less the lead of the sink's clock over the mean arrival, which is up
to 1.2 ns at a clock gate. The tree must therefore stay under about 2.5 ns at
the slow corner. Hold is checked at the fast corner with the minimum input
delay of zero. The tree must then be slower than the lag of the sink's clock
behind the mean arrival plus its hold time and 50 ps of uncertainty, about
0.3 ns, and six levels give at least 0.5 ns. A launch on one clock seen at
the sinks of the other is no transfer, and is held to one shift period
without a hold check.

The routed base gives the figures below, from the sign-off extraction at
the slow corner unless stated otherwise.

========================================== ==================================
Item                                       Result
========================================== ==================================
Delay from the port to the enables         1.59 to 2.26 ns, flow extraction
Worst slew in the tree, flow extraction    0.66 ns
Setup slack in shift mode, ``clk_core``    33.18 ns, at a clock gate
Setup slack in shift mode, ``clk_mem``     34.03 ns
Hold slack in shift mode, fast corner      0.51 ns on ``clk_core``,
                                           0.58 ns on ``clk_mem``
Setup slack at the functional period       0.86 ns, flow extraction
========================================== ==================================

12 Protocol model
=================

12.1 Models
-----------

The tag and fill protocol is checked with two Murphi models before its RTL is
written. ``make model`` runs them with rumur outside CI, each with a limit of
five minutes. Both models use the smallest sizes at which requests collide:
4 slots, 3 tiles, windows of 2 tiles, tiles of 2 rows of 2 beats and 2 reads
outstanding. At these sizes two pinned windows leave exactly one free slot
when the last tile of a window misses. The models are the following.

====================== ================= ============ ==========================
Model                  Level             States       Time with 2 threads
====================== ================= ============ ==========================
mcr_fill_messages.m    Messages          5,984,120    100 to 120 s
mcr_tag_pipeline.m     Cycle by cycle    672,002      about 235 s
====================== ================= ============ ==========================

The message model contains the tag states, fill requests and in-order fill
beats over channels, eviction against fills in flight, the pins of the
running and next windows, picture-start invalidation, one write burst a
picture with its response, the memory reset and the core reset with its
drain. A message that the receiving state does not expect is an error. The
victim is chosen freely among the allowed slots, which covers round-robin
order.

The pipeline model steps the tag table, the queue of resolved units (two
entries beyond the running unit, each with its pin mask and window table), the
running pins, the victim pointer, the miss queue with its row counter, the
read queue, the bank write register and the F stage once a cycle, at 4 slots
and 3 tiles. A queued window is either a unit of two distinct tiles or a part
of one tile (Section 4.2), in any mix, so parts that share a tile with the
running window are included. It includes the admission rule of Section 4.2,
which counts a whole window of free slots for parts too. With the rule
removed and 5 tiles, a unit behind the head finds no victim. With the rule and
5 tiles the run did not finish within five minutes, so that size is not
proved. It has only the stalls and bypasses of this plan. The F stage is held
by a fill write to the same bank, one lookup is made a cycle, and the lanes
may read any word of the running window in any cycle.

12.2 Properties
---------------

Both models check the properties below. Idle fields are undefined, so a read
of a word that was never written is itself an error.

=========== ====================================================================
Property    Check
=========== ====================================================================
Data        Every word that the lanes read is in a valid slot that holds the
            tile its window names, and in the message model it belongs to the
            reference picture of the current picture
Ownership   Every pending slot is pinned by the window being resolved, and
            every request, read and beat in flight targets a pending slot that
            holds its tile
Order       Beats arrive in request order, across slots and within a tile
Progress    From every state, once resets stop, every unit is taken and
            finished and the picture ends (liveness, and no deadlock)
=========== ====================================================================

12.3 Findings and decisions
---------------------------

The models found one fault in the reset handshake and fixed several rules
that the RTL must keep. Each counterexample is a bench case in the design
review.

* The drain flag of the memory side must outlast the reset pulse
  (Section 9.3). With a flag that follows the synchronized reset, a read
  still outstanding when the memory side sees the reset end delivers beats to
  a slot that is not pending. The core can also wait for ever for a drained
  level that has already fallen, for example when the core reset falls inside
  a memory reset.
* Write responses taken during a drain are not counted, and the response
  count is reset on both sides by either reset. Otherwise a response arrives
  at a core that has no write outstanding.
* A slot is pinned in the cycle that its tile is looked up, hit or miss.
  Pins written only when the window is complete let a later miss of the same
  window evict an earlier hit, and the lanes then read another tile.
* The cache must have at least two largest windows of slots. With 3 slots
  and windows of 2 tiles a miss finds no victim. With windows of at most 12
  tiles, 32 slots leave at least 9 free.
* A tile may be marked valid when beat 3 of its row 7 is accepted, before
  the bank write of that beat, only because the bank writes within one cycle
  and the fill write holds a lane read of the same bank. With a write two
  cycles late, or without that hold, the F stage reads the last word before
  it is written in the cycle that it takes the unit.
* After a memory reset the window is resolved again from its first tile, with
  its pins cleared. A window that keeps its slots names invalid slots and is
  never taken.
* A picture starts only after every write response of the previous picture.
  Without this, fills read the reference before its writes land. Tags are
  invalidated at picture start, and no fill can be in flight then because
  every unit of the previous picture has been taken.
* Parts need no rule of their own. With windows of one and two tiles mixed in
  the queue the pipeline model found no error, so a part is resolved, pinned,
  taken and released exactly like a unit, and the admission count stays at a
  whole window.

12.4 Limits of the models
-------------------------

The models leave out the following, which the testbench covers instead.

* Real sizes. Windows of up to 12 tiles, 32 slots, 8 rows of 4 beats and 8
  reads outstanding are covered only by the bench runs. The ``resample`` run
  splits units into row and group parts.
* Long runs. With parts of one tile the pipeline model ran past five minutes
  at two groups a window, so the running window is read for one group, and
  for longer only while a fill write holds it. Two groups a window were
  checked before parts were added, with windows of two tiles only.
* Timing. The minimum reset length is assumed in the message model as a
  guard (the core port rises only after the memory side has seen the reset),
  and synchronizer delays are not counted.
* Pictures in the pipeline model. It has tile numbers only, and no writes,
  responses or core reset.
* The hit path below F, bank conflicts between taps, residuals, credits and
  the macroblock buffer. Both references and all planes are folded into tile
  numbers.
* Picture content. The message model labels data by the parity of the
  picture that wrote it, with one write burst a picture.

13 Departures from the architecture plan
========================================

This plan departs from the Biscuit-MCR architecture plan (Sections 3.1, 3.2
and 4) in the points below. Each was reviewed like the plan itself, the
split of work units into parts together with the lane groups (design review,
Section 6).

* The hit path below F never stalls. Every stage carries a valid bit, and a
  group that needs several words of one bank takes one beat for each word,
  with earlier beats passing down as bubbles. There are no skid registers,
  and the stall reaches only the group sequencer, the warp generators and the
  footprint registers.
* Fills are single tile rows of four beats. The 8-beat bursts across two
  tiles are dropped because they cross 4 KiB on odd tile columns.
* A work unit is an eight-row band of one plane, not a whole macroblock, and
  windows are resolved up to four units or parts ahead (Section 4.2).
* A work unit whose window needs more than 12 tiles is split into its rows,
  and a row that still needs more into its groups, each part resolved and
  run like a unit (Sections 2.2 and 4.2). Every transform that the 16-bit
  terms can express is executed up to four lanes. At five and six lanes the
  steps whose group window can exceed 12 tiles are refused with error 5.

14 Final revision
=================

14.1 Scope
----------

The final revision adds the strong filter of the interface specification,
Section 6.2, to ``mcr_deblock``. The filter is used only in pictures with
both ``deblock`` and ``strong`` set. A picture with ``strong`` clear gives
the same output in both revisions. The final revision also holds the RTL
changes of Sections 15, 17 and 18, which were first made as ECOs on its
routed layout, in the status unit, the writer and the command front. The
outline, pins, macros and clocks stay as in the base.

Its RTL is built by make as a copy of the base's RTL with four patches
applied in order: the final drop (``rtl/final/``), the RTL patches of ECO 1,
ECO 2 and ECO 3 (``eco/``), and the final revision's repair patch
(``eco/repair_final_rtl.patch``), which carries the H.263 chroma vectors,
the clocked reset assertion and the error 8 rule (Sections 2.3, 6 and 9).
The base's RTL is its frozen RTL with the base's repair patch
(``eco/repair_base_rtl.patch``), which carries the same three repairs. Both
revisions are laid out from their RTL in the base's floorplan, with no
spare cells.

14.2 Schedule
-------------

The filter still finishes each macroblock one macroblock behind the lanes,
in the row order of Section 5.2, with the changes below.

* Vertical edges. For its left edge a row takes p3 to p0 from the column
  store and q0 to q3 from its own first word. For its right edge it takes p3
  to p0 from its own last word and q0 to q3 from the first word of the next
  macroblock, which the base schedule already reads. The strong line unit
  filters each of these lines in the row's own step. The left macroblock's
  intra bit is kept in a flag, and the next macroblock's quantizer and intra
  bit are in its buffer entry.
* Column store. Each row reads the last four columns of the macroblock to
  the left and writes its own unfiltered last four columns, one 32-bit word a
  row. These are luma columns 12 to 15 in words 96 to 111 of half 0 of the
  macroblock buffer, and chroma columns 4 to 7 in words 112 to 119 (Cb) and
  120 to 127 (Cr). The 16 luma and 16 chroma rows fill exactly words 96 to
  127, which the lanes never write. This is one more port-B access a row
  than in the base, which reads two columns of two rows in an even row and
  writes them in an odd row.
* Horizontal edges. The row window keeps the base's four rows (slot = row
  mod 4). A normal group (rows -2 to 1, or 6 to 9 in luma) sits in slots 2,
  3, 0 and 1 as in the base, and the luma edge at row 8 keeps the four
  normal units. For a strong top edge the fill reads no rows from the line
  buffer, and rows 0 to 3 take the four slots. Rows -4 to -1 stay in the
  line buffer, which already holds them, and pass through a hold register of
  four rows of 8 samples, one line-buffer word each. The group is described
  below. The intra bit of the macroblock above comes from one flag a
  macroblock column. It is read as each macroblock's fill starts and
  written as its drain starts.
* Normal result. A line that fails the activity check takes the filter of
  Section 6.1 from a normal line unit fed with p1, p0, q0 and q1 in the same
  cycle as the strong line unit, which then selects between the two results.
  A vertical line takes it from the vertical unit, which sees exactly these
  samples. In a strong group the first of the four horizontal units takes
  rows -2 to 1 of the column being filtered, because all four are idle during
  the group. The strong line unit therefore has no normal line of its own.
* Line buffer. Its content is that of the base. It holds rows 12 to 15
  (chroma 4 to 7) of each macroblock after the vertical edges. For a normal
  top edge the fill reads all four back into the slots, as in the base. For
  a strong top edge the group reads them and writes luma rows -3 to -1 of
  columns 8 to 15 back to the same words.

A strong top group starts once rows 0 to 3 are complete in the slots and
runs one 8-column half at a time, luma columns 8 to 15 first. Its steps are
counted from the start of each half, as below.

========= ==================================================================
Steps     Work
========= ==================================================================
0 to 3    Line-buffer reads of rows -4 to -1 of the half
2 to 5    Returned words into the hold register
6 to 13   One column a cycle: q0 to q3 from the slots, through the select
          of the horizontal units
7 to 14   p3 to p0 from sample 0 of the hold register into the strong line
          unit, the hold register shifting one sample a cycle
8 to 15   p2' to p0' into sample 7 of the hold register, q0' to q2' into
          slots 0 to 2
17 to 19  Luma columns 8 to 15 only: rows -3 to -1 written back
========= ==================================================================

A luma group therefore takes 20 + 16 = 36 cycles and a chroma group 16. The
hold register ends the group with rows -4 to -1 of the last half filtered,
which are luma columns 0 to 7 or the whole chroma row. The drain then writes
rows -4 to -1 out in the base's order, row by row and beat 0 before beat 1.
Beat 0 of a luma row and every chroma row come from the hold register, and
beat 1 of a luma row from the line buffer, read again for each row and
held in the registered read word until the writer takes it. No row of the
group is held twice.

Nothing else uses the line buffer during the group or the drain of rows -4
to -1, so the group's steps never stall. The fill is at row 4 of the same
plane and waits for slot 0. The fill of the next macroblock cannot start
before the drain is past row 3 of its last plane, and the drain of the
macroblock before has ended. Rows 12 to 15 of the same macroblock (chroma 4
to 7), which overwrite the group's words, are written only after rows -4 to
-1 of that plane have been drained, because the drain keeps row order.
The line-buffer address select gives the group and the drain priority and
does not stall the fill, so this order alone keeps a fill read from meeting
their accesses. The own check ``make final-strong-check`` asserts in every
cycle that the two do not meet, and that the registered read word holds
while a held beat 1 waits for the writer.

While the group is being filtered every row slot is held, so the vertical
step waits for a slot and never needs the strong line unit in the same
cycle. One unit therefore serves both directions. With ``strong`` clear
the row window, the line buffer, port B and the output follow the base
schedule, so the output and the filter's cycles are those of the base. With
``strong`` set the column store is read and written in every row of every
macroblock, with or without a strong edge, so each macroblock takes 7 luma
and 5 chroma steps a row on port B, 32 cycles more than the base. In a
macroblock without a strong top edge the row window, the line buffer and
the output still keep the base schedule.

The stores hold the following with the strong filter on.

==================== ========================================== ==========================================
Store                Base                                       Strong filter on
==================== ========================================== ==========================================
Column store         Luma columns 14 and 15 and chroma columns  Luma columns 12 to 15 and chroma columns
                     6 and 7 of the left macroblock, words 96   4 to 7 of the left macroblock, words 96
                     to 111 of half 0                           to 127 of half 0
Line buffer          Four rows a column, all read, two changed  Four rows a column, all read, three changed
Row window (flops)   Four rows of 16 samples                    Four rows of 16 samples
Hold register        None                                       Four rows of 8 samples
Intra flags          None                                       32 for the row above, 1 for the left
==================== ========================================== ==========================================

14.3 Cycles per macroblock
--------------------------

The filter's cycles per macroblock are set by port B of the macroblock
buffer, the line-buffer reads, the horizontal groups and, after each strong
top group, the writer. After a group the fill waits at row 4 for slot 0, so
it goes on only when rows -4 to 0 of the plane have gone out. The writer
takes 4 cycles a luma segment (idle, descriptor and two data beats) and 3 a
chroma segment even without back-pressure, and it idles during the 68 group
cycles of a macroblock (36 luma, 16 in each chroma plane). The output of the
held rows therefore no longer overlaps line-buffer reads, as the output of
these rows does in the base. Even with a writer that is always ready a held
luma row takes 3 cycles, not 1, because beat 1 of a row is read again only
after beat 1 of the row before has been taken.

The phases of a macroblock with a strong top edge are listed below. The
count takes the steps of port B, the line buffer and the groups alone, with
no overlap between the vertical step and the groups. The measured figures
are averages over the macroblocks below the first row of an all-intra CIF
picture with ``deblock`` and ``strong`` set, in the traffic of the workload
run.

=================================================== ============== ==========
Phase                                               Count          Measured
=================================================== ============== ==========
Luma rows 0 to 3, before the group                  4 x 7 = 28     45.4
Luma top group                                      20 + 16 = 36   36.0
Luma rows -4 to 0 out, the fill waiting at row 4    4 x 1 = 4      28.0
Luma rows 4 to 15, group at row 8, Cb rows 0 to 3   108            118.7
Cb top group, then rows -4 to 0 out                 16 + 0         16 + 14
Cb rows 4 to 7, Cr rows 0 to 3                      8 x 5 = 40     41.4
Cr top group, then rows -4 to 0 out                 16 + 0         16 + 14
Cr rows 4 to 7                                      4 x 5 = 20     18.3
Total                                               268            347.8
=================================================== ============== ==========

Of the 80 cycles above the count, 52 are the output of the held rows at the
writer's pace (24 in luma and 14 in each chroma plane). The other 28 are
waits of the fill for row slots whose rows have not yet gone out, 17 of them
before the luma group. Over the whole picture, first row included, the
all-intra picture gives 342 cycles a macroblock.

The filter therefore meets the goal of 400 cycles a macroblock with about 52
to spare. It limits every run of macroblocks that the lanes finish in fewer
than about 345 cycles. This includes the base workload at 310 (Section 7.3),
which the strong filter brings to 333, and coded intra macroblocks at 168.

The final revision's ``workload`` run (``+revision=final``) sends the stream
of the workload case with ``deblock`` and ``strong`` set (case
``workload_strong``), and its figure is the one held to the goal of 400
cycles. Its noisy lines all fail the activity check, so its picture is that
of the workload case. The run therefore measures the strong schedule, and
the ``strong`` run with ``+revision=final`` (cases ``strong`` and
``strong_edges``) covers the arithmetic. The workload run gives 333 cycles a
macroblock. The workload case with ``strong`` clear gives the base's 310 on
the final revision.

14.4 Placement and cells
------------------------

The strong logic sits in channel B beside LB0 and LB1, next to the row
window and line-buffer control that it extends. The final revision is laid
out in the base's frame: its floorplan stage reads the base's outline, rows,
tracks, pins, macro places and power grid from the base's floorplan and
makes none of them again. The base's density cap over channel B is lifted,
and the registers of the strong filter (``u_deblock.u_strong*``, the only
cells of it that synthesis names) join a region of 270 x 60 um at the top of
channel B, below the opening of tier 3 between RES and MBB, which is where
its inputs from the macroblock buffer come down. The filter's logic follows
its registers. The region is created after the scan swap, which makes the
flops anew.

The first RTL of the final revision held rows -4 to 3 of a strong group in
an eight-row window of flops, and its routed layout lands above the planned
55% in the base's outline (run 14 of the run records). The present RTL keeps
the base's four-row window and the hold register of Section 14.2. Flat trial
syntheses at ``FLOW_THREADS=4`` gave the figures below, added to the base's
36,616 cells, 7,814 registers and 1,424,715 um2, against the estimate that
came before the RTL.

================================================ =========== ======== ===========
Item                                             Registers   Cells    Area (um2)
================================================ =========== ======== ===========
Estimate                                         640         2,500    61,000
Eight-row window                                 805         5,504    87,270
Four-row window and hold register                513         4,519    63,356
================================================ =========== ======== ===========

The counts by unit, from syntheses that keep the module borders, are the
following (cells / registers / area in um2, without the SRAM macros).

========================== ======================== ======================== ========================
Unit                       Base                     Eight-row window         Four-row window
========================== ======================== ======================== ========================
``u_deblock``, own logic   4,334 / 900 / 78,296     8,567 / 1,595 / 148,601  7,524 / 1,303 / 125,423
``u_strong``               none                     1,127 / 109 / 15,524     1,122 / 109 / 15,396
Five normal line units     2,101 / 260 / 30,820     2,134 / 260 / 31,445     2,139 / 260 / 31,283
``u_deblock``, all         6,441 / 1,160 / 109,157  11,834 / 1,964 / 195,610 10,791 / 1,672 / 172,142
Block                      37,046 / 7,820 / 677,101 42,294 / 8,624 / 761,172 41,290 / 8,332 / 738,558
========================== ======================== ======================== ========================

The deblocker's own logic still adds 3,190 cells and 403 registers to the
base. Of the registers, 313 serve the strong top group (the hold register's
256, the four slot samples of the column being filtered, the group's steps
and the drain's read-ahead), and 90 the vertical strong edges and the
decision (the wider carry, limits, intra flags of the row above and the
left, and their request tags). The strong line unit adds 1,122 cells.
Registers and area are now near the estimate, but the cells stay 1.8 times
it, because the drop is made of small cells (selects of the slots and the
hold register, and the inverters and adders of the strong line unit) at
about 14 um2 a cell against the estimate's 24. The estimate is therefore
corrected to 520 registers, 4,500 cells and 64,000 um2: about 1,100 cells
for the strong line unit and 3,200 cells with 400 registers for the
deblocker's own logic. This RTL is the one laid out in run 21, without the
later changes.

15 ECO 1
========

15.1 Change
-----------

ECO 1 is the first late change to the final revision. A picture is also
marked damaged when a write response of its bursts or a read beat of its
fills is not OKAY (interface specification, Section 8). The writer's
picture flag ``damaged`` takes the two error pulses beside the lost writes,
and ``pic_damaged`` takes them in the completion cycle too, so the response
that completes a picture marks it. ``err_write_resp`` is the writer's own
register and ``err_read_resp`` comes from the fill unit, so no register is
added and the scan chains stay as they are. The change is the patch
``eco/eco1_rtl.patch`` to a copy of the final revision's RTL, and the
bench's is ``eco/eco1_bench.patch``.

15.2 Layout
-----------

The ECO was made on the final revision's routed database of release 1.5,
and its stages stay in the tree and run at that release (commit
``ca7e9b4``). The final revision is now laid out with the change in its RTL
(Section 14.1). The released layouts held no spare cells, so the ECO
changed the base layers. Its stages are the following.

===== ================================ ===========================================
Stage Script                           Work
===== ================================ ===========================================
1     ``scripts/eco_patch.py``         Finds the registers whose next state
                                       changed by simulating the layout's netlist
                                       and the resynthesized one, and lists the
                                       gates of their new cones that the layout
                                       does not already compute
2     ``flow/eco1_patch.tcl``          Adds those gates, moves the registers' D
                                       pins, removes the gates left dead, places
                                       the new cells in sites freed of fill with
                                       every start cell locked, refills the gaps
                                       and routes the changed nets globally
3     ``scripts/hold_routes.py``,      Routes the changed nets in a copy in which
      ``flow/eco_route.tcl``           every other net holds its wires as special
                                       wiring, and splices their wires back
4     ``flow/eco_final.tcl``           Antenna check, netlist, extraction and
                                       timing
===== ================================ ===========================================

The ECO adds three gates next to the writer, removes three and routes 12
nets again, and no start cell moves (run 24). Its sign-off configuration
``signoff/mcr_final_eco1.toml`` holds ports, pins, pin order, outline,
placement and the clock tree to the final revision's routed layout, and
bounds the cells and nets by the synthesized difference.


16 Spare cells
==============

16.1 Purpose
------------

This section describes the spare-cell level of release 1.5 (commit
``ca7e9b4``), where its stage runs. The final revision is now laid out from
its RTL and carries no spare cells. ECO 1 changed base layers, so the
production masks were made anew for it. The spare-cell level placed groups
of unused cells into the free sites of ECO 1's routed layout in that same
respin, so that a later change could be made in metal alone. No cell of ECO 1 moves or changes size, its netlist is
kept, and the only new wires are the spares' tie nets. The level's function,
RTL and bench are ECO 1's.

16.2 Group contents
-------------------

A group holds the cells below. Two mixes are used: the dense mix stands
among the units where late changes fall, and the standard mix elsewhere.

===================== ======== ===== ==============================================
Cell                  Standard Dense Use
===================== ======== ===== ==============================================
``sg13g2_inv_2``      1        2     Inversion, and a constant 1 from a tied input
``sg13g2_nand2_1``    2        3     General logic
``sg13g2_nor2_1``     1        3     General logic
``sg13g2_a21oi_1``    1        2     AND-OR terms of a decode or an enable
``sg13g2_o21ai_1``    1        2     OR-AND terms
``sg13g2_mux2_1``     1        2     A select in a data path
``sg13g2_xor2_1``     1        1     Parity, compares
``sg13g2_xnor2_1``    1        1     Compares
``sg13g2_buf_8``      1        1     A new long net, or a load too large for a gate
``sg13g2_sdfrbpq_1``  1        2     A new register: scan flop with reset
``sg13g2_tiehi``      0        1     A constant 1 for a new pin
``sg13g2_antennanp``  1        1     A diode for a new long net, which a metal-only
                                     change cannot add
``sg13g2_tielo``      4        6     Ties every input low, at most 8 loads each
===================== ======== ===== ==============================================

Every input is tied low through the group's ``sg13g2_tielo`` cells, the
flop's reset included, so an unused spare holds a constant and an unused
flop holds 0. A constant 0 for a new pin is taken from the nearest tie net
with fewer than 8 loads; 303 of the 334 tie nets are full, but every spare
that an ECO uses frees the loads of its inputs. A constant 1 comes from the
nearest ``sg13g2_tiehi`` cell with a free load. ``scripts/spare_map.py``
makes both choices. Any cone
can be mapped onto NAND2, NOR2 and inverters alone; the AOI21, OAI21, MUX2
and XOR cells keep a mapped cone short.

16.3 Group places
-----------------

The groups are placed by ``scripts/spare_plan.py`` from the register map of
ECO 1's routed layout, with the settings of ``flow/spare_settings.tcl``.

1. A candidate centre lies on a 10 um grid, clear of the macros' halos,
   with room for a dense group within 30 um, and a free place for a flop
   within 20 um.
2. A free site counts only where no Metal1 wire of a signal net passes
   within 0.3 um, and a spare's pin only where no Metal2 wire does, because
   the tie nets are routed with every other wire held in place, and a later
   metal-only change routes the same way. A site under held Metal2 gives
   its pins no access (run 28).
3. The centres are chosen by a greedy cover: each step takes the centre
   that reaches the most registers not yet reached within 110 um, and a
   local search then drops any centre that reaches no register alone and
   merges two centres whose registers one centre reaches. The cover aims
   10 um inside the reach of 120 um, because a group's cells spread round
   its centre as they are placed.
4. A group takes the dense mix when half of the registers nearest to it, or
   at least 25, belong to the command front end, the status unit, the writer
   or the deblocker with its strong filter.
5. The cells are placed on free sites nearest to the centre, the widest
   first, and each tie cell then nearest to the pins that it ties.

16.4 Figures
------------

The plan and the routed spare level (run 28) give the figures below, which
a later ECO can count on. Reach is the distance from a functional register
to the middle of the nearest group's cells.

============================== ================================================
Figure                         Value
============================== ================================================
Groups                         66, 35 dense and 31 standard
Spare cells                    1,441 with their 334 tie cells, 2.91% of the
                               49,576 placed cells of ECO 1
By type                        167 NAND2, 136 NOR2, 101 each of INV, AOI21,
                               OAI21, MUX2 and scan flops, 66 each of XOR2,
                               XNOR2, BUF8 and diodes, 35 TIEHI, 334 TIELO
Reach to a group's middle      worst 116.8 um, mean 61.3 um, over 8,327
                               registers
Reach to a cell of one type    36 registers lie over 120 um from every spare
                               flop (worst 135.7 um), 21 from every BUF8, 16
                               from every XOR2, 5 from every MUX2 and 3 from
                               every diode (design review, row SP-6)
Cell area added                19,522 um2
Utilization, routed            56.2% (55.1% before; bound 55 +- 2)
Channel B, routed              54.4% (52.7% before; bound 51 +- 6)
New nets                       334 tie nets, the only nets routed
============================== ================================================

16.5 Clock and reset of a spare flop
------------------------------------

A spare flop's clock is tied low with its other inputs. Joining it to the
nearest leaf net of the tree now would add a sink to about a hundred leaf
nets of up to eight sinks, route those clock nets again and change their
skew, for flops that may never be used. When a later ECO uses a spare flop,
its ``CLK`` pin joins the nearest ungated leaf net with a free fanout slot
(or the leaf net of the gate that the change needs), ``RESET_B`` the
nearest net of the matching reset tree with fewer than 8 loads, and ``D``
the patch. Free clock slots lie close (197 ungated ``clk_core`` leaves and
125 ``clk_mem`` ones have one), but 352 of the 355 core reset nets are full,
so the nearest free reset load can be over 100 um away; a spare BUF8 that
takes one load of a full net and drives the flop serves too. That changes
the clock tree, so the ECO's ``[frozen]`` table names the flop under
``except`` for ``clock_tree``, and the routed clock check (``make
clock-check`` on that level) must hold the insertion delay and skew limits
again. This tree change at use is listed with every such ECO.

16.6 Scan
---------

Spare flops are not on the scan chains. An unused one has its clock stopped
and its reset held, so it has no state to test. The own scan checks
(``scripts/check_floorplan.py`` and ``scripts/scan_shift.py`` with
``--spare-prefix spare_g``) leave the spare flops out of the count of
flops that must be on a chain, and the floorplan check fails if a spare
flop's ``CLK``, ``D``, ``SCD``, ``SCE`` or ``RESET_B`` is on a net that no
tie-low cell drives, since a flop in use must be stitched. An ECO that uses
a spare flop stitches it into the nearest chain of its clock in metal:
``SCD`` takes the previous flop's ``Q``, the next flop's ``SCD`` moves to
the new ``Q``, and ``SCE`` joins a ``scan_en`` tree net with fewer than 8
loads (1,151 of the 1,154 are full, so a spare BUF8 may be needed there
too). The own checks then count the flop with the others.

16.7 Stages
-----------

The stage is scripted on ECO 1's routed database as make builds it.

===== ================================ ===========================================
Stage Script                           Work
===== ================================ ===========================================
1     ``scripts/spare_plan.py``        Chooses the centres, the mixes and every
                                       cell's site, and the tie nets
2     ``flow/spares.tcl``              Adds the cells at their sites, takes out
                                       the fill under them, ties their inputs,
                                       refills the gaps and routes the tie nets
                                       globally
3     ``scripts/hold_routes.py``,      Routes the tie nets with every other net
      ``flow/eco_route.tcl``           held, as ECO 1 does
4     ``flow/eco_final.tcl``           Antenna check, netlist, extraction and
                                       timing
===== ================================ ===========================================

``scripts/check_spares.py`` holds the routed level to the plan: every cell
at its planned site, the count and share, the tie nets' loads, each spare
free or wholly in use, and the reach. It writes the list of spare cells for
the hand-off.

A spare flop in use is also held to Sections 16.5 and 16.6. Its ``CLK`` must
be on a leaf net that already clocks ``clk_core`` flops and that leads back
through buffers and inverter pairs, with no clock gate, to the ``clk_core``
port. ``RESET_B`` must be on a net that already resets ``clk_core`` flops, or
on a spare BUF8 fed from such a net. That net must lead back through buffers
to a root whose loads are all ``clk_core`` flops (the core reset
synchronizer's path or ``rst_core_n``), with the same sense as theirs. A root
that only ties a reset high does not count. ``SCE`` is held the same way to
the ``scan_en`` port, and ``D`` must not come from a tie cell. Each of these
nets, and the net that feeds a spare BUF8, can have at most 8 loads. The
check prints each used flop with its clock, reset and scan-enable nets, and
leaves the chain itself to ``scripts/scan_shift.py``. A spare flop on
``clk_mem`` fails the check, since no ECO has used one yet.

16.8 Limits
-----------

Where held Metal2 covers every free site, as along the SRAM pin edges of
tiers 2 and 3 and in the tier-3 opening, no spare pin can be reached, so
no group stands there and the registers there are reached from groups
beside them. A later change there may need to route more than its own nets.
ECO 1 and ECO 2 route a used spare's input nets again whole. ECO 3's stage
keeps the wiring of a tapped net that only gains pins and adds a branch
(Section 18.2); a net that also loses a pin is still routed again whole.

A new net across a macro row cannot cross the macro below Metal5: the
lower half of the status unit is reached from channel A only through the
tier-2 opening, about 1,610 um with a buffer, where the command front end
stands 207 um away across CB2 (design review, row SP-7).

The ECO stages of Section 17.2 map combinational patches only. ECO 3
(Section 18) adds the mapping of new registers onto spare flops with the
connections of Sections 16.5 and 16.6. No stage connects a spare diode: an antenna violation on a
rerouted net fails the sign-off's antenna check, and the diode then needs a
further scripted step.

17 ECO 2
========

17.1 Change
-----------

ECO 2 drops a BASE packet whose picture or plane select is 3 with error 10
(interface specification, Sections 4.2 and 8). Only the command front end's
error code and its valid flag change: the registers
``u_cmd_front.cmd_err_code[0]``, ``[1]``, ``[3]`` and ``cmd_err_valid``
take new next-state cones, and so does the clock gate that synthesis
builds for the enable of ``cmd_err_code``. No register is added. The change is
``eco/eco2_rtl.patch`` on a copy of ECO 1's patched RTL, and the bench's is
``eco/eco2_bench.patch``.

17.2 Metal-only stage
---------------------

The ECO was made on the spare level's routed database of release 1.5 with
spare cells and metal alone, and the stage runs at that release (commit
``ca7e9b4``). No cell is added, removed, moved or resized, and the gates of
the old cones stay in place, driving nothing.

===== ================================ ===========================================
Stage Script                           Work
===== ================================ ===========================================
1     ``scripts/eco_patch.py``         Finds the changed registers and clock-gate
                                       enables by simulation, as for ECO 1, proves
                                       every register and gate of a changed unit
                                       and every net that it takes by SAT, and
                                       writes the missing gates of the new cones
                                       as equations. It taps a net with wiring on
                                       a kept layer only where no other net
                                       carries the same value
2     synthesis (``tools/``)           Maps those equations onto the spare
                                       types alone
3     ``scripts/spare_map.py``         Gives each gate the nearest free spare of
                                       its type, nearest to the nets that it
                                       joins
4     ``flow/eco2_patch.tcl``          Moves the spares' pins from their tie nets
                                       to the patch, moves the registers' D pins,
                                       and routes the changed nets globally
5     ``scripts/hold_routes.py``,      Routes the changed nets on Metal2 to
      ``flow/eco_route.tcl``           Metal4 with every other net held
6     ``flow/eco_final.tcl``           Antenna check, netlist, extraction and
                                       timing
===== ================================ ===========================================

The patch takes 31 spare gates (13 NAND2, 8 NOR2, 5 INV, 3 AOI21, 2 OAI21)
in place of the 19 gates of other types that synthesis gave the new cones
(run 29). It changes Metal1 to Metal4 and Via1 to Via3, where its new vias
land on the spares' pins and its wires run. Via4, Metal5, TopVia1 and
TopMetal1, which hold the grid's straps, keep every shape, as do all base
layers. Its sign-off configuration ``signoff/mcr_final_eco2.toml`` holds
ports, pins, pin order, outline, base layers, the clock tree and those
layers to the spare level's routed layout.

18 ECO 3
========

18.1 Change
-----------

ECO 3 reports every failed read beat, write response and memory reset that
lost writes once (interface specification, Section 8.1). The status unit
keeps counts of the waiting errors in place of ECO 2's pending flags: five
bits of read beats and three of write responses, beside the flag of a
memory reset. The counts hold 31 and 7 against the bounds of 15 and 3 that
Section 8.1 derives from the ports' rates. The command front end holds
``cmd_ready`` low while any error waits (``report_wait``), which bounds the
counts, since command errors could otherwise take every other cycle.

Two flags, ``read_any`` and ``write_any``, are set while their count is not
zero, and the reports read them in place of a compare of the counts. A new
error that meets a report of higher rank adds to its count, and the report
of a waiting error takes from it. A flag is cleared only when its count
steps down from 1. The flags keep ECO 2's pending flops, renamed, since they
mean what ECO 2's flags meant, so ``sts_err_valid`` and ``sts_err_code``
keep their logic. The eight count bits are new registers.

18.2 Metal-only stage with spare flops
--------------------------------------

The stage ran on ECO 2's routed database of release 1.5 with ECO 2's
scripts, extended by parameter, and runs at that release (commit
``ca7e9b4``). It adds, moves, removes and resizes no cell.

===== ================================ ===========================================
Step  Script                           Work
===== ================================ ===========================================
1     ``scripts/eco_patch.py``         As for ECO 2 on the two changed units
                                       (``--unit``), with the renamed registers
                                       paired (``--rename``) and the new ones
                                       given as new flops (``--new-registers``)
2     synthesis (``tools/``)           Maps the new cones onto the spare types
                                       for the least depth (a delay limit of
                                       0.3 ns on every path of the patch)
3     ``scripts/spare_map.py``         Puts each new register on a free spare
                                       flop and each gate on a free spare of its
                                       type (Section 18.3), joins each flop's
                                       ``CLK`` to the nearest ungated
                                       ``clk_core`` leaf net of flops with a free
                                       load, its ``RESET_B`` and ``SCE`` to a
                                       spare BUF8 for up to seven flops that
                                       takes over one load of a full net of the
                                       unit's reset and scan-enable trees, and
                                       stitches the flops in front of the
                                       nearest chain flop
4     ``flow/eco2_patch.tcl``          Moves the pins and routes the changed
                                       nets globally on Metal2 to Metal5
5     ``scripts/hold_routes.py``,      Routes the changed nets on Metal2 to
      ``flow/eco_route.tcl``           Metal5 with every other net held. A
                                       tapped net that only gains pins keeps
                                       its wiring from ECO 2 and gains a branch
6     ``flow/eco_final.tcl``           Antenna check, netlist, extraction and
                                       timing
===== ================================ ===========================================

18.3 Spare choice
-----------------

The first choice takes the nearest free spare for each gate, between the
same macro rows as the changed registers. The map then moves gates and
flops between free spares of their type by simulated annealing (60,000
steps from a fixed seed) on an estimate of the patch's timing. Each net's
load is its half-perimeter wire at 0.15 fF/um, grown by 30% for each pin
beyond two, plus 3 fF a pin, and each cell has an intrinsic delay and a
drive resistance. The cost is the latest arrival at the patch's endpoints,
the arrivals beyond 7 ns, estimated slews above 2 ns and loads above 80%
of the driver's limit, and a small share of the wire.

A layout net that the patch would take over its fanout limit of 8, or a
single-drive cell's net that the patch loads three times or more, feeds
the patch's loads through a spare BUF8, which also takes over one held load
where the net is full. The waiting flags' nets are such nets. They run from
above CB2 round its west end to the next chain flop below it, and loaded
directly they came to 0.43 pF against the limit of 0.3 pF (run 41).

18.4 Layers and frozen shapes
-----------------------------

Seven nets that the patch taps have Metal5 wiring in ECO 2: four clock leaf
nets, ``net2056`` and the two flags' nets. A new pin changes their Metal5
shapes whether the net keeps its wiring and gains a branch on Metal2 to
Metal5, or is routed again below Metal5. Held to Metal4, the route was clean
but the two flags' nets were routed again whole and missed the capacitance
limit by up to 0.02 pF (run 41). The ``[frozen]`` table of
``signoff/mcr_final_eco3.toml`` therefore keeps TopVia1 and the layers above
it, with the base layers, the clock tree but for the eight used flops,
ports, pins, pin order and outline. The own spare check holds each used
flop's clock, reset and scan-enable joins and their loads, and the scan
checks count the used flops on their chain.

19 Fill
=======

19.1 Layers and rules
---------------------

Both revisions tape out and are filled to the kit's density rules after
their last routed stage. The block owns every layer up to
TopMetal1 and fills the layers in the table below. TopMetal2 belongs to the
chip grid, and the block draws nothing on it, fill included. Its two global
rules (25% to 70%) are therefore left to the chip, which fills TopMetal2
above the block with its own grid and fill (integration notes).

The table gives the kit's rules and each layer's density in the routed GDS
before fill (``scripts/density_table.py`` on the base and on ECO 3 of
release 1.5, run 44).
The global figure is taken over the die, and the windows are the kit's
twelve 800 x 800 um windows at a step of 400 um, with one more row and column
that end on the die's top and right edges.

=========== ============ =========== ============ ============ ==============
Layer       Global rule  Window rule Base global  ECO 3 global Windows, base
=========== ============ =========== ============ ============ ==============
Activ       35 to 55%    25 to 65%   33.24%       33.75%       31.1 to 35.8%
GatPoly     at least 15% none        20.24%       19.48%       18.9 to 21.5%
Metal1      35 to 60%    25 to 75%   29.42%       30.49%       28.0 to 30.9%
Metal2      35 to 60%    25 to 75%   16.82%       17.72%       12.5 to 20.9%
Metal3      35 to 60%    25 to 75%   21.00%       23.10%       16.7 to 27.2%
Metal4      35 to 60%    25 to 75%   19.22%       20.64%       13.4 to 24.3%
Metal5      35 to 60%    25 to 75%   17.34%       19.34%       14.3 to 23.5%
TopMetal1   25 to 70%    none        12.28%       12.28%       12.2 to 12.8%
TopMetal2   25 to 70%    none        0%           0%           0%
=========== ============ =========== ============ ============ ==============

Every metal layer misses its global minimum, and Metal2 to Metal5 miss the
window minimum in most windows. The SRAMs carry 37 to 47% on Metal1 to
Metal4 inside their outlines, so the rows must carry more than the average:
on Metal2 the area outside the macros holds only about 8% today and must
reach about 34%. Activ misses its global minimum by 1.76 points on the base
(44,100 um2) and 1.25 points on ECO 3 (31,400 um2). GatPoly meets its rule
and gets no fill, so that every free front-end site is left to Activ.

19.2 Where fill goes
--------------------

Fill is drawn only in the design's top cell of the GDS, as plain rectangles
on each layer's filler datatype. The following places are kept free.

================== ===================================================== ===================
Place              Rule                                                  Layers
================== ===================================================== ===================
Block edge         A band inside the die edge of 2.0 um (4.0 um on       every layer
                   TopMetal1), wider than the kit's spacing of fill to
                   an abutting neighbour's shapes (3.0 um on
                   TopMetal1, 1.1 um in the front end, 0.42 um on
                   Metal1 to Metal5)
Pins               A box from the die edge to 4 um inside it and 1 um    the pin's layer and
                   wider than the pin on each side, where the top's      the layers beside it
                   wire or the neighbour's pin lands
Rows               No front-end fill over a row or within 0.6 um of      Activ
                   one, and 0.6 um from Activ and 1.2 um from GatPoly,
                   contacts, NWell, nBuLay and TRANS of the cells and
                   SRAMs (the kit's 0.42, 1.1 and 1.0 um)
Macros             No fill inside a macro outline on Metal1 to Metal4,   all but Metal5 and
                   which its abstract obstructs, and no front-end fill   TopMetal1
                   within 1.5 um of it
SRAM pin edges     No fill within 2 um of a macro's pin edge, where the  Metal2 and Metal3
                   router reaches the SRAM pins on Metal2 and Metal3
================== ===================================================== ===================

The rows keep their filler cells, so that a later metal-only change keeps
the base layers, and front-end fill can go only where there is no row: the core ring between the die edge and the
core, the 6 um macro halos and the gaps beside the macros. That area is
about 153,600 um2 (69,000 um2 of ring and 84,600 um2 of halo). After the
edge band and the clearances to rows and macros, 102,800 um2 is free, and
its tiles give 59,500 um2 of Activ, 2.37 points of the die, which meets the
global minimum on both revisions (runs 45 and 51).

Metal fill keeps a spacing beyond the kit's 0.42 um to every shape of its
layer, chosen by the shape's class. The classes come from the routed DEF
(the net of each wire) and from committed lists, never from the timing of
the run that draws the fill, so the fill rebuilds exactly.

=================== ============================================== ==================
Class               Found as                                       Spacing
=================== ============================================== ==================
Supply              VDD and VSS wiring of the DEF                   0.5 um
Cell, macro and     Shapes of the cell and SRAM layouts, and        1.0 um on Metal1,
signal              wiring of every other net of the DEF            Metal4 and Metal5,
                                                                    0.45 um on Metal2
                                                                    and Metal3
Clock and listed    Nets with ``USE CLOCK`` in the DEF, and nets    0.75 um
                    in the level's list of setup paths under
                    1.0 ns of slack
Guarded             Nets in the level's list of setup paths under   2.0 um beside,
                    0.7 ns of slack at the slow corner              and 0.5 um round
                                                                    the wire on the
                                                                    metal layers just
                                                                    above and below
TopMetal1 supply    The TopMetal1 straps                            4.0 um
=================== ============================================== ==================

Metal2 and Metal3 take the smallest spacing, because they miss the global
minimum by the most, and Metal2 met it with little to spare in the ECO 3
layout of release 1.5.
Metal1, Metal4 and Metal5 have room, so they keep 1.0 um and carry less
capacitance onto the signal wires.

The listed nets are those of every setup path of the functional mode at the
slow corner with less than 1.0 ns of slack on the routed layout's nominal
extraction, one path an endpoint (2,373 nets on the base, 3,553 on the final
revision). The guarded nets are those of every such path with less than
0.7 ns on the slow corner's extraction without fill (1,845 and 3,090 nets).
Both lists are written by ``make fill-nets`` and ``make final-nets``
(``flow/fill_nets.tcl``) and committed. Fill above or below a
wire adds more to its capacitance than fill beside it, so a guarded net
keeps the metal layers just above and below its wires clear (run 45).

19.3 Shapes
-----------

Fill is drawn in passes of falling size. Each pass aligns its tiles to
the free polygon that it fills, which fills the narrow room between routed
wires far better than one grid for the die, and depends on the polygon
alone, so the same free area always gets the same shapes. Every tile is
snapped to the kit's 5 nm grid, and a tile nearer than the gap to another
tile is dropped before the next pass fills what is left. A free polygon
that takes no tile of one size is offered to the next.

=========== ================================ ============ ================================
Layer       Tiles, width x height (um)       Gap (um)     Kit's limits
=========== ================================ ============ ================================
Activ       4 x 4, 2 x 2, 1 x 3, 3 x 1,      0.5          width 1 to 5 um, space 0.42 um
            1 x 1
Metal1-5    4 x 4, 2 x 2, 1 x 4, 4 x 1,      0.45         width 1 to 5 um, space 0.42 um
            1 x 2, 2 x 1, 1 x 1
TopMetal1   5 x 10                           3.0          width 5 to 10 um, space 3.0 um
=========== ================================ ============ ================================

No tile reaches 35 um, so no fill needs slits.

19.4 Fill and metal-only changes
--------------------------------

The routed databases keep their digests, since a later metal-only change
starts from them. Fill lives in the filled GDS alone, ``7_fill.gds`` beside
the routed layout, with a list of its rectangles (``7_fill.txt``) for the
timing and the hand-off. A later metal-only change starts from the unfilled
database and fills again.

Fill on each layer is drawn from that layer's own shapes, the net classes,
the rows, the macros and the pins, and on Metal1 to Metal5 also from the
guarded nets' wires on the metal layers just above and below. Front-end
fill then depends on the cell placement only, and TopMetal1 fill on
TopMetal1 alone, so a change in metal alone keeps the base masks. A change
that rewires a guarded net on one metal layer can change the fill of the
metal layers beside it.

19.5 Timing with fill
---------------------

The sign-off extracts its parasitics from the routed DEF, which carries no
fill, and its extractor ignores fill objects of a database. It counts the
wiring of a supply net as grounded metal. A project script therefore adds
the fill to a copy of the routed database as VSS wiring, which is the
pessimistic case for floating fill, extracts it with the kit's rules and the
corner scaling of the hand-off views, and times it in both modes at the
three corners with the constraints' OCV and uncertainty, one corner a
session. It also measures the insertion delay and skew of both clocks.
Setup and hold slack must stay at or above zero in every mode and corner,
insertion delay at most 2.7 ns and skew at most 0.6 ns. A miss is mended at
its cause, by the spacing or keep-out of the nets that lose, never by
margin. The hand-off SPEF and Liberty views of both revisions are
extracted with the fill in the same way.

19.6 Stage
----------

===== ================================ ===========================================
Step  Script                           Work
===== ================================ ===========================================
1     ``flow/fill_query.tcl``          Finds the die, rows, macros and their pin
                                       edges, pins, supply and clock nets in the
                                       routed database and writes them out
2     ``flow/density_fill.py``         Reads the routed GDS, the routed DEF with
                                       net names, the query and the net list,
                                       and draws the fill of each layer
3     ``scripts/density_table.py``     Density of each layer, global and by
                                       window, before and after fill
===== ================================ ===========================================

Both revisions' sign-off configurations read the filled GDS, with
``[decks] density = true``, and keep the routed DEF.
