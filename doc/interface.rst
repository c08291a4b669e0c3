.. ===========================================================================
.. interface.rst : ports, packets and observable behaviour of Biscuit-MCR
.. ===========================================================================

=====================================
Biscuit-MCR interface specification
=====================================

1 Overview
==========

Biscuit-MCR reconstructs H.263-family pictures one macroblock at a time. The
bitstream decoder sends configuration and macroblock packets on the command
port, the inverse-transform block sends residuals on the residual port, the
block reads reference pixels over an AXI4 read master and writes finished,
deblocked pictures over an AXI4 write master. This document gives everything
that is visible at the ports, to the level needed to verify the block from
outside. The internal organisation is in the design plan.

The block has two revisions. The base revision was built for first
samples. The final revision, which goes to production, adds the strong
filter of Section 6.2, a wider rule for damaged pictures (Section 8), error
10 for a BASE packet that selects no plane (Section 4.2), and a report of
every failed memory response, where the base merges a report with a waiting
one of its code (Section 8.1). A rule given with no revision holds for
both.

Every port except the clocks, the resets, ``scan_en``, ``test_mode`` and
``axi_wstrb`` is registered at the block boundary, and ``axi_wstrb`` is a
gate of three ``clk_mem`` flops (Section 7.2).
The ready and valid outputs of each domain then pass one AND gate with the
domain's reset, so that they fall with the reset port (Section 7.1).
All signals are active high unless the name ends in ``_n``.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are the following.

============== ===== ======= ===========================================================
Port           Dir   Width   Function
============== ===== ======= ===========================================================
clk_core       in    1       Core clock, 133 MHz (7.518 ns)
rst_core_n     in    1       Core-domain reset, asynchronous assertion, active low
clk_mem        in    1       Memory clock, 100 MHz, asynchronous to ``clk_core``
rst_mem_n      in    1       Memory-domain reset, asynchronous assertion, active low
scan_en        in    1       Scan shift enable
test_mode      in    1       Test mode: reset ports drive the flops directly
scan_in        in    8       Scan chain inputs
scan_out       out   8       Scan chain outputs, undefined in functional operation
============== ===== ======= ===========================================================

The block is rated at the nominal clocks. Either clock may run slower as long
as ``clk_core`` is at least 1.33 times ``clk_mem``. Figures in ns and the
bounds of Section 8.1 are given at the nominal clocks.

2.2 Command port (``clk_core``)
-------------------------------

The command port is a valid/ready stream of 64-bit packets.

============== ===== ======= ===========================================================
Port           Dir   Width   Function
============== ===== ======= ===========================================================
cmd_valid      in    1       Packet valid
cmd_ready      out   1       Packet accepted when both are high at a rising edge
cmd_data       in    64      Packet
============== ===== ======= ===========================================================

2.3 Residual port (``clk_core``)
--------------------------------

The residual port is a valid/ready stream of 32-bit words with a credit return.

============== ===== ======= ===========================================================
Port           Dir   Width   Function
============== ===== ======= ===========================================================
res_valid      in    1       Residual word valid
res_ready      out   1       Word accepted when both are high at a rising edge
res_data       in    32      Three signed 10-bit residuals in bits 29:0, bits 31:30 ignored
res_credit     out   1       One-cycle pulse: one residual half has been released
============== ===== ======= ===========================================================

2.4 Status port (``clk_core``)
------------------------------

The status outputs are registered in the core domain.

================= ===== ======= ========================================================
Port              Dir   Width   Function
================= ===== ======= ========================================================
sts_busy          out   1       A picture is in progress (first macroblock to completion)
sts_pic_done      out   1       One-cycle pulse: a picture is complete in memory
sts_pic_id        out   8       Picture id of the last picture started, held
sts_pic_damaged   out   1       Valid with ``sts_pic_done``: writes of the picture were lost.
                                The final revision also marks a picture that had a
                                response not OKAY (Section 8)
sts_err_valid     out   1       One-cycle pulse: an error was detected
sts_err_code      out   4       Code of the last error, held until the next one. Code 10
                                is reported by the final revision only (Section 8)
sts_lost_bursts   out   16      Write bursts lost to memory-domain resets, saturating
================= ===== ======= ========================================================

For a picture's first MB packet accepted at rising edge n, ``sts_busy`` is
high and ``sts_pic_id`` shows the picture's id at edge n + 3. ``sts_busy`` is
low in the ``sts_pic_done`` cycle.

2.5 AXI4 read master (``clk_mem``)
----------------------------------

The read master fetches reference tile rows. ID, lock, cache, protection,
QoS and region signals are not present, so the interconnect supplies fixed
values and every transaction has the same ID.

============== ===== ======= ===========================================================
Port           Dir   Width   Function
============== ===== ======= ===========================================================
axi_arvalid    out   1       Read address valid
axi_arready    in    1       Read address ready
axi_araddr     out   32      Byte address, 32-byte aligned
axi_arlen      out   8       Beats minus one, always 3
axi_arsize     out   3       Always 3 (8 bytes)
axi_arburst    out   2       Always 1 (INCR)
axi_rvalid     in    1       Read data valid
axi_rready     out   1       Read data ready
axi_rdata      in    64      Read data
axi_rresp      in    2       Read response
axi_rlast      in    1       Last beat of a burst
============== ===== ======= ===========================================================

2.6 AXI4 write master (``clk_mem``)
-----------------------------------

The write master stores finished picture rows. The same omissions as on the
read master apply.

============== ===== ======= ===========================================================
Port           Dir   Width   Function
============== ===== ======= ===========================================================
axi_awvalid    out   1       Write address valid
axi_awready    in    1       Write address ready
axi_awaddr     out   32      Byte address, 8-byte aligned
axi_awlen      out   8       Beats minus one, 1 for luma rows and 0 for chroma rows
axi_awsize     out   3       Always 3 (8 bytes)
axi_awburst    out   2       Always 1 (INCR)
axi_wvalid     out   1       Write data valid
axi_wready     in    1       Write data ready
axi_wdata      out   64      Write data
axi_wstrb      out   8       Byte strobes, all ones (all zeros only in a drain, Section 7.2)
axi_wlast      out   1       Last beat of a burst
axi_bvalid     in    1       Write response valid
axi_bready     out   1       Write response ready
axi_bresp      in    2       Write response
============== ===== ======= ===========================================================

3 Pictures in memory
====================

A picture is 4:2:0 with 8-bit samples in three planes, Y, Cb and Cr. A
picture of ``width_mb`` by ``height_mb`` macroblocks has a luma plane of
``W = 16·width_mb`` by ``H = 16·height_mb`` samples and chroma planes of
``W/2`` by ``H/2``. Sample (x, y) of a plane is the byte at
``base + y·stride + x``. The luma planes of all three pictures (forward
reference, backward reference, output) share the luma stride, and the six
chroma planes share the chroma stride. Every base and stride is a multiple of
64 bytes, so no burst crosses a 4 KiB boundary (Section 6.3).

4 Command packets
=================

4.1 Packet types
----------------

Each packet is one 64-bit word. Bits 63:60 give its opcode, as listed below.
A packet with any other opcode is dropped with error 1. Bits that Sections 4.2
and 4.3 mark as reserved or give no field are ignored.

====== ========= ===========================================================
Opcode Name      Content
====== ========= ===========================================================
0x1    PICTURE   Sizes, strides, rounding, filter modes and picture id
0x2    BASE      One plane base address of one picture
0x3    WARP0     Resampling origin
0x4    WARP1     Resampling matrix, first three terms
0x5    WARP2     Resampling matrix, fourth term
0x8    MB        One macroblock
====== ========= ===========================================================

4.2 Configuration packets
-------------------------

The PICTURE packet has the fields below. A packet with ``width_mb`` or
``height_mb`` outside 1 to 32 is dropped with error 2. A packet whose luma
stride is less than ``W`` bytes or whose chroma stride is less than ``W/2``
bytes is dropped with error 3. A packet with both faults gives error 2.

========= ================== =================================================
Bits      Field              Meaning
========= ================== =================================================
5:0       width_mb           Picture width in macroblocks, 1 to 32
11:6      height_mb          Picture height in macroblocks, 1 to 32
12        rounding           Rounding type ``rnd`` of the interpolation (0 or 1)
13        deblock            Block-edge filter on
14        strong             Strong filter at intra macroblock edges, with ``deblock`` set
                             (Section 6.2). The base revision ignores it.
15        reserved
23:16     luma_stride        Luma stride in units of 64 bytes
31:24     chroma_stride      Chroma stride in units of 64 bytes
39:32     picture_id         Reported on ``sts_pic_id``
59:40     reserved
========= ================== =================================================

The BASE packet sets one plane base. Bits 57:56 select the picture (0 output,
1 forward reference, 2 backward reference), bits 55:54 the plane (0 Y, 1 Cb,
2 Cr) and bits 31:0 the byte address. A base whose bits 5:0 are not zero is
dropped with error 4.

A BASE packet whose picture select or plane select is 3 sets no base in any
revision. The base revision ignores it without an error, so the plane that
the decoder meant keeps its old base and the status port does not show it.
The final revision drops it with error 10. A packet with a select of 3 and a
base whose bits 5:0 are not zero is dropped with error 4 alone, in every
revision.

The WARP packets set the resampling transform of Section 5.3. All terms are
signed two's-complement values in units of 1/4096 pel (1/16 pel with eight
more fraction bits), and every value of each field is accepted, with the one
exception given after the table.

====== ========= ========= =====================================================
Packet Bits      Field     Range
====== ========= ========= =====================================================
WARP0  23:0      wx0       Any
WARP0  47:24     wy0       Any
WARP1  15:0      wxx       Any (-32768 to 32767)
WARP1  31:16     wxy       Any
WARP1  47:32     wyx       Any, with wxx as below
WARP2  15:0      wyy       Any
====== ========= ========= =====================================================

The RTL takes ``LANES`` from 3 to 6 lanes, and the block is built with 3.
With 3 or 4 lanes no WARP packet is refused. With 5 or 6 lanes the lanes of
one group can need more reference tiles than the cache can pin for them when
wxx and wyx are both large, and a WARP1 packet whose terms meet the rule
below is dropped whole with error 5. WARP0 and WARP2 are never refused.

===== =================================================================
LANES WARP1 refused when
===== =================================================================
5     ``|wxx| > 31744`` and ``|wyx| > 23552``
6     ``|wyx| > 31948``, or ``|wxx| > 25395`` and ``|wyx| > 18841``
===== =================================================================

The bounds follow from the span of one group of ``LANES`` samples, which is
``ceil((LANES-1)·|wxx|/4096) + 1`` samples across and the same with
``|wyx|`` down. The window of a group is the rectangle of tiles of 32 by 8
samples that bounds all its taps, columns times rows, whether or not the
taps touch every tile in it. A packet is refused exactly when the window of
such a group can exceed 12 tiles at some position, and the bounds of the
table are exact for this rule on both sides and for either sign. The taps
themselves can touch fewer tiles (at most 10 at five lanes with
``wxx = wyx = 32767``). A refused packet leaves all three terms as they
were. After reset the configuration is a 1 by 1 macroblock
picture, strides of 64 bytes, bases of zero, rounding 0, both filters off,
picture id 0 and the identity transform (``wxx = wyy = 4096``, other terms 0).

4.3 Macroblock packets
----------------------

The MB packet has the fields below. Macroblocks arrive in raster order, and
the block counts them to find each one's position, so a picture is exactly
``width_mb·height_mb`` MB packets.

========= ======== ================================================================
Bits      Field    Meaning
========= ======== ================================================================
59:58     type     0 intra, 1 predicted, 2 bidirectional, 3 resampled
57        coded    Residuals present (taken as 1 for intra)
56:52     quant    Quantizer 1 to 31 (0 is reported as error 9 and used as 1)
51:40     mvf_x    Forward vector, signed, 1/16 luma pel
39:28     mvf_y
27:16     mvb_x    Backward vector, signed, 1/16 luma pel (bidirectional only)
15:4      mvb_y
3:0       reserved
========= ======== ================================================================

4.4 Picture boundaries
----------------------

A picture starts with its first MB packet and ends when its last row is in
memory with every write response returned (``sts_pic_done``). Configuration
packets are applied in order with the macroblocks, and the values in force
at a picture's first MB hold for the whole picture. The decoder must send
whole pictures. The configuration packets of a picture go before its first
MB packet, and no configuration packet may be sent between two MB packets
of one picture.

The port is closed from the acceptance of a picture's last MB packet until
its ``sts_pic_done``, so the configuration packets and the first MB packet
of the next picture wait at the port with ``cmd_ready`` low. ``cmd_ready``
is high again in the ``sts_pic_done`` cycle, and a packet that waited is
accepted at the earliest at the rising edge that ends that cycle. The
reference tags are invalidated at each picture start. Because a picture
starts only after the previous one is complete, a picture written by the
block can be used as a reference by the next picture without further
ordering.

The block does not detect a configuration packet sent between two MB
packets of one picture. Such a packet is accepted with ``cmd_ready`` high
and gets no error, whatever its content. It waits inside the block for the
picture to end and holds the port closed behind it, so the remaining MB
packets of the picture are never accepted, the picture never ends and the
port stays closed until a core reset (Section 7.2). This is the same in
every revision.

5 Reconstruction
================

5.1 Sample values
-----------------

For every sample of the macroblock in every plane, with ``r`` its residual
(0 when the macroblock is not coded) and ``clip`` limiting to 0 to 255:

=============== ================================================================
Type            Reconstructed value
=============== ================================================================
intra           ``clip(r)``
predicted       ``clip(Pf + r)``
resampled       ``clip(Pw + r)``
bidirectional   ``clip(((Pf + Pb + 1) >> 1) + r)``
=============== ================================================================

``Pf`` and ``Pb`` are the bilinear predictions of Section 5.2 from the
forward and backward references, and ``Pw`` the prediction from the forward
reference at the resampled coordinate of Section 5.3. Note that the two
predictions of a bidirectional macroblock are averaged before the residual is
added.

5.2 Bilinear prediction
-----------------------

The reference coordinate of a sample is ``(X16, Y16)`` in 1/16 pel of the
plane. For a predicted macroblock and a luma sample at (x, y),
``X16 = 16·x + mv_x`` and ``Y16 = 16·y + mv_y``. A chroma sample takes the
chroma vector of H.263. A luma vector component that is an odd number of
luma half-pels (``mv_x & 15`` equal to 8) gives the chroma half pel,
``X16 = 16·x + ((mv_x >>> 1) & ~15) + 8``, and every other component is
halved with an arithmetic shift, ``X16 = 16·x + (mv_x >>> 1)``. Likewise for
y, and for both vectors of a bidirectional macroblock. The integer and fractional parts are ``xi = X16 >>> 4``,
``fx = X16 & 15``, ``yi = Y16 >>> 4`` and ``fy = Y16 & 15``. The four taps
are A = (xi, yi), B = (xi+1, yi), C = (xi, yi+1) and D = (xi+1, yi+1), and
each tap's coordinates are clamped to the plane (0 to width-1, 0 to
height-1) before it is read, so vectors may point outside the picture. The
prediction is::

    top = (16 - fx)·A + fx·B
    bot = (16 - fx)·C + fx·D
    P   = ((16 - fy)·top + fy·bot + 128 - rnd) >> 8

At half-pel positions this equals the H.263 averages with rounding control.

5.3 Resampled coordinates
-------------------------

For a resampled macroblock the luma coordinate of sample (x, y) is::

    X16 = (wx0 + x·wxx + y·wxy) >>> 8
    Y16 = (wy0 + x·wyx + y·wyy) >>> 8

with x and y the sample's picture coordinates. Chroma uses the same terms
with the origin halved, ``(wx0 >>> 1)`` and ``(wy0 >>> 1)``, in chroma
coordinates. Taps and interpolation are as in Section 5.2.

5.4 Residual order
------------------

A coded macroblock has 384 residuals in 128 words: the luma samples in raster
order, then Cb, then Cr, each in raster order. Word k carries residuals
3k, 3k+1 and 3k+2 in bits 9:0, 19:10 and 29:20. Residuals are signed 10-bit
values. Macroblocks that are not coded take no words.

6 Deblocking and output
=======================

6.1 Filter
----------

When ``deblock`` is set, the picture is filtered across every 8x8 block edge
of every plane, apart from the picture borders. All vertical edges are
filtered first, on the unfiltered picture. All horizontal edges are then
filtered, on the result of the first step. Each line across an edge has the
samples A, B on the left (upper) side and C, D on the right (lower) side, B
and C next to the edge, and is filtered as::

    d   = (A - 4·B + 4·C - D) >>> 3
    d1  = sign(d) · max(0, |d| - max(0, 2·(|d| - S)))
    B'  = clip(B + d1)
    C'  = clip(C - d1)
    lim = |d1| >> 1
    d2  = min(lim, max(-lim, (A - D) >>> 2))
    A'  = A - d2
    D'  = D + d2

The strength S is looked up from the quantizer of the macroblock that holds
sample C, with the table below (quantizer 1 to 31). In the final revision,
when ``strong`` is set as well, the lines across a strong edge are filtered
as given in Section 6.2 instead, within the same two steps.

=============== ==================================================================
Quantizer       1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16
S               1  1  2  2  3  3  4  4  4  5  5  6  6  7  7  7
Quantizer       17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
S                8  8  8  9  9  9 10 10 10 11 11 11 12 12 12
=============== ==================================================================

6.2 Strong filter
-----------------

The final revision adds a strong filter at macroblock edges next to intra
macroblocks. It is used when both ``deblock`` and ``strong`` are set. The
base revision ignores ``strong`` and filters as in Section 6.1 alone.

A strong edge is a macroblock edge (luma x or y a multiple of 16, chroma a
multiple of 8) that is not on the picture border and has an intra macroblock
on at least one side. Strong edges are found in both directions and in all
three planes. The luma edges inside a macroblock and the macroblock edges
between two macroblocks that are not intra keep the filter of Section 6.1.
Vertical strong edges are filtered with the other vertical edges on the
unfiltered picture, and horizontal strong edges with the other horizontal
edges on the result of that step.

A line across a strong edge has four samples on each side: p3, p2, p1 and p0
on the left (upper) side and q0, q1, q2 and q3 on the right (lower) side, with
p0 and q0 next to the edge. Q is the quantizer of the macroblock that holds
q0, as for S in Section 6.1, and the strong strength T is looked up with Q
from the table below. The activity check reads all eight samples::

    a = |p3 - p2| + |p2 - p1| + |p1 - p0| + |q1 - q0| + |q2 - q1| + |q3 - q2|
    g = |q0 - p0|

A line with ``a < T`` and ``g < 2·T`` takes the strong filter. Any other line
takes the filter of Section 6.1 with A = p1, B = p0, C = q0, D = q1 and the
strength S of Q, and its p3, p2, q2 and q3 are unchanged. The strong filter
is::

    s   = sign(q0 - p0)
    r1  = (g + 4) >> 3
    r2  = (2·g + 4) >> 3
    r3  = (3·g + 4) >> 3
    p2' = clip(p2 + s·r1)        q2' = clip(q2 - s·r1)
    p1' = clip(p1 + s·r2)        q1' = clip(q1 - s·r2)
    p0' = clip(p0 + s·r3)        q0' = clip(q0 - s·r3)

Here ``sign`` gives -1, 0 or +1, and p3 and q3 are never changed. The
corrections are one, two and three eighths of the step, rounded to the
nearest value with halves away from zero, so the strong filter treats both
sides alike and a line given back to front has its result back to front.
Because ``r3 <= g`` the clip of p0' and q0'
never acts, but p2', p1', q1' and q2' can reach 0 or 255. For example, the
line 100, 100, 100, 100, 110, 110, 110, 110 with Q = 9 (T = 12) has
``a = 0`` and ``g = 10``, and becomes 100, 101, 103, 104, 106, 107, 109, 110.

The strength T is given for each quantizer in the table below. It rises by
one a step up to quantizer 8, by two up to 20 and by one every second
quantizer above that.

=============== ==================================================================
Quantizer       1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16
T               3  4  5  6  7  8  9 10 12 14 16 18 20 22 24 26
Quantizer       17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
T               28 30 32 34 35 35 36 36 37 37 38 38 39 39 40
=============== ==================================================================

Any two edges of one direction are at least 8 samples apart, and a line
across an edge at position e reads and writes only samples e-4 to e+3. The
samples used by two edges of one direction are therefore disjoint, and no
edge reads a sample that another edge of its direction writes. The edges of
one direction may thus be filtered in place and in any order with the result
of the two-step definition. In chroma, where edges are 8 samples apart, the
strong lines of neighbouring edges meet exactly. The line at x = 8 reads
samples 4 to 11 and the line at x = 16 reads samples 12 to 19.

6.3 Writes
----------

The output picture is written as row segments: 16 luma samples (two beats)
or 8 chroma samples (one beat) of one macroblock column, each as one burst
with all strobes set. Every segment of the picture is written exactly once.
Segments are not written in raster order, because the filter delays the last
rows of each macroblock until the macroblock below is known, and the order
of bursts within a picture is free. A segment is at most 16 bytes at a
16-byte aligned address, so no burst crosses a 4 KiB boundary.

7 Resets
========

7.1 Minimum length and start-up
-------------------------------

Each reset must be held low for at least 8 cycles of ``clk_mem`` and 8
cycles of ``clk_core`` (80 ns), and both clocks must run while it is low.
Release is synchronized inside the block. While a domain is in reset its
ports accept nothing: ``cmd_ready`` and ``res_ready`` are low from the fall
of ``rst_core_n``, and every AXI4 valid and ready output is low from the fall
of ``rst_mem_n``. The state of the domain is cleared at the third or fourth
rising edge of its own clock after the fall. A transfer may be offered in the first cycle after a reset
ends and is accepted when the ready output rises.

7.2 Core-domain reset alone
---------------------------

A core reset clears the command queue, configuration, cache tags, residual
buffer, macroblock buffer state and status. The memory side sees it at the
latest at the third rising edge of ``clk_mem`` after ``rst_core_n`` falls.
From the fourth edge on it starts no burst (no AWVALID or ARVALID rises), and
every write beat that it presents from the edge at which it sees the reset
has ``axi_wstrb`` zero. A beat presented earlier keeps its strobes until
WREADY takes it, as AXI4 requires. The memory side completes every AXI4
transfer that it has started: the remaining beats of a started write burst
are sent with ``axi_wstrb`` zero, and every outstanding read beat and write
response is taken and dropped. It then idles. The core leaves reset
only when the memory side reports that drain as complete, so ``cmd_ready``
and ``res_ready`` stay low until then. The drain takes at most the fabric's
longest response time for the transfers outstanding, plus 8 cycles of each
clock. The inverse-transform block shares ``rst_core_n``, so after it both
sides start again with two residual credits.

7.3 Memory-domain reset alone
-----------------------------

A memory reset clears the AXI4 masters and both sides of every FIFO between
the domains. The fabric is reset with the block, so transfers in flight are
lost. The core side sees the reset at the latest at the third rising edge of
``clk_core`` after ``rst_mem_n`` falls, takes nothing from the crossing from
the fourth edge on, and never takes an entry written after the fall. It
then:

* takes every fill in flight as lost, and requests those tiles again once the
  memory domain is out of reset;
* counts every write burst not yet answered as lost on ``sts_lost_bursts``,
  reports error 8 and marks the picture in progress as damaged. Write bursts
  that the core produces while it sees the memory domain in reset are
  dropped, counted on ``sts_lost_bursts`` and mark the picture damaged as
  well. Error 8 is raised once for each memory reset that loses writes, in
  the cycle after its first lost burst, whichever of the two kinds it is, and
  a reset that loses no write raises none;
* keeps accepting commands and residuals while its queues have room, and
  continues the picture, so the next picture starts normally.

The damaged picture ends with ``sts_pic_done`` and ``sts_pic_damaged``, once
its remaining writes have been answered. Its content in memory is undefined
for the lost bursts.

In the base revision the lost writes of a memory reset are the only cause
of ``sts_pic_damaged``. The final revision also marks a picture for a
response that is not OKAY (Section 8).

A read beat or write response is taken at the rising edge of ``clk_core``
at which it leaves the crossing. Its error 6 or 7, when no other error meets
it, has ``sts_err_valid`` high at the second rising edge after the take.
The core takes a read beat from the crossing within 3 cycles of
``clk_mem`` and then 7 cycles of ``clk_core`` after the port accepts it, and
a write response within 7 cycles of ``clk_mem`` and then 6 cycles of
``clk_core`` (115.1 ns). The write responses cross in a FIFO of four
entries whose full flag sees the core's reads up to 5 cycles of ``clk_mem``
late. When responses arrive back to back, the fifth and sixth
are accepted while that FIFO is full and wait in the port's register slice
until the core's reads of the first two have crossed back. A response that the port accepted but the core has not yet
taken when ``rst_mem_n`` falls is lost with the crossing, whatever its
code. A write response lost so counts as a lost write (error 8, and the
picture is damaged in every revision). A read beat lost so is requested
again with its tile, and gives no error 6 and no mark. A bench that works
from the ports must allow either outcome for a response accepted inside
that window before the reset.

8 Status and errors
===================

The error codes are the following. An error pulses ``sts_err_valid`` and
sets ``sts_err_code``.

==== ==================================================================
Code Cause
==== ==================================================================
1    Unknown opcode, packet dropped
2    PICTURE size out of range, packet dropped
3    PICTURE stride smaller than the width, packet dropped
4    BASE not a multiple of 64 bytes, packet dropped
5    WARP1 terms that the lanes cannot execute (Section 4.2), dropped
6    AXI4 read response not OKAY (data still used)
7    AXI4 write response not OKAY
8    Memory-domain reset that lost writes (Section 7.3)
9    MB quantizer 0, used as 1
10   BASE picture or plane select 3, packet dropped (final revision only)
==== ==================================================================

Errors 6 and 7 leave a picture in memory that differs from the one decoded.
The segment of a failed write is undefined, and the samples of a failed fill
are used by every macroblock of the picture that reads the tile, until the
tags are invalidated at the next picture start. Whether these errors also
mark the picture depends on the revision. A picture is reported with
``sts_pic_damaged`` high in its ``sts_pic_done`` cycle for the events below.

=============== =================================================================
Revision        Events of the picture that mark it damaged
=============== =================================================================
Base            A write burst lost to a memory-domain reset (Section 7.3)
Final           A write burst lost to a memory-domain reset, a write response
                not OKAY (error 7) or a read beat not OKAY (error 6)
=============== =================================================================

A response belongs to the picture whose burst it answers, which is the
picture in progress when the core takes it. Pictures never overlap
(Section 4.4), and fills are issued only for macroblocks of the picture in
progress, so every response taken between a picture's first MB and its
completion belongs to that picture. Every beat of a fill is judged on its
own response, so one failed beat marks the picture. The last write response
of a picture completes it, and when that response is not OKAY it marks the
picture that it completes. Read beats and write responses drained after a
core reset (Section 7.2) are taken and dropped by the memory side and never
reach the core. They mark no picture, and the first picture after the reset
starts unmarked. The error codes, the order in which they are reported and
``sts_lost_bursts`` are the same in both revisions, except that only the
final revision reports error 10 and reports every memory error
(Section 8.1). Error 10 marks no picture.

Errors are reported one a cycle. A command error goes first, and memory
errors that meet it wait, the memory reset (8) ahead of a write response
(7) ahead of a read beat (6). Packets with an unknown opcode (error 1) are
dropped as they arrive, even while a picture is in progress, so their
errors can meet the errors of a picture's last responses. Error 7 of a
picture's last write response is reported one cycle before that picture's
``sts_pic_done``, or one cycle later for each command error that meets it,
so it can come with ``sts_pic_done`` or after it. The final revision's mark
does not wait for the report, and always comes with the picture's own
``sts_pic_done``.

A memory error that waits is held as one flag for its code. An error 6, 7
or 8 that arrives while an error of the same code waits, behind a command
error or a memory error ahead of it, is merged with the waiting one, and
both are reported once (a failed read beat that waits behind error 1 and a
second failed beat in the next cycle give codes 1 and 6). The number of
reports of errors 6 and 7 is therefore a lower bound of the failed read
beats and write responses, not their count, and the number of errors 8 is a
lower bound of the memory resets that lost writes. Responses that fail in
consecutive cycles are reported one for each while none of them waits.
``sts_pic_damaged`` and ``sts_lost_bursts`` take the events before they
reach the wait, so they are not affected. This holds in the base revision,
which is released with it. The final revision reports each one
(Section 8.1).

In a stream that keeps Section 4.4, a packet dropped for its opcode, or a
configuration packet dropped with error 2, 3, 4, 5 or 10, is reported three
cycles after it is accepted. For a packet accepted at rising edge n of
``clk_core``, ``sts_err_valid`` is high at edge n + 3 with the code on
``sts_err_code``, and a configuration packet that is applied gives no
error. Error 9 is a command error. For an MB packet accepted at edge n it is
reported at edge n + 3, or later while the macroblock queue is full and the
packet waits in the port's register. A configuration packet sent after a
picture's last MB waits at the port until the picture has ended (Section
4.4), so its error comes at the earliest three cycles after that picture's
``sts_pic_done`` and is never reported inside the picture. A configuration packet sent between two MB
packets of one picture breaks Section 4.4. It is accepted but never
reported, even when its content would be dropped with an error, because it
waits for a picture that cannot end.

Error 10 is a command error and takes the order above. A memory error that
meets it is reported in the next cycle, so ``sts_err_valid`` stays high for
two cycles, with code 10 and then the memory error's code. Note that in a
stream that keeps Section 4.4 a configuration packet is accepted only while
no picture is in progress, when no read or write of the block is
outstanding, so errors 2 to 5 and 10 never meet a memory error.

8.1 Every memory error reported (final revision)
------------------------------------------------

The final revision reports every failed read beat (error 6) and every failed write
response (error 7) that the core takes, and every memory reset that lost
writes (error 8), exactly once on ``sts_err_valid`` and ``sts_err_code``, in
every stream that this specification allows. Responses lost with the
crossing (Section 7.3) or dropped by a drain (Section 7.2) are not taken, and
a core reset clears the errors that wait (below). The order of Section 8 is
kept: one report a cycle, a command error first, then error 8, error 7 and
error 6. A memory error that meets no other error is reported in the same
cycle as in the base revision. One that meets another error waits, and the
errors of one code that wait are reported one in each later cycle that no error ahead of them
takes. ``sts_pic_damaged``, ``sts_lost_bursts``, the command errors with
their edges and error 10 are as in Section 8.

While a memory error waits, the command port takes no packet. If a memory
error is left waiting at rising edge e of ``clk_core`` (another error is
reported at e), ``cmd_ready`` is low at every edge from e + 1 up to and
including the edge at which the last waiting error is reported, so the last
packet that can be accepted is the one at edge e. The port then follows its
other rules again, and ``cmd_ready`` can be high at the next edge. A packet
that the port had already taken is reported as in Section 8. This
handshake is what bounds the waiting errors, since command errors could
otherwise take every other cycle for as long as the decoder sends bad
packets, while failed read beats can arrive at three quarters of the core's
rate.

The bound follows from the rates at the ports, counted in cycles of
``clk_core`` (7.518 ns) over any N consecutive cycles in which errors wait.

=========================== ====================================================
Source                      Reports that can arrive in N cycles
=========================== ====================================================
Read beats (error 6)        At most one beat per ``clk_mem`` cycle (10 ns), taken
                            from the crossing as it arrives: 0.752 N + 2
Write responses (error 7)   One per burst. The write master starts a burst at
                            most every 4 ``clk_mem`` cycles and has at most 8
                            outstanding, which the memory may answer back to
                            back: the lesser of 0.752 N + 2 and 0.188 N + 11
Memory resets (error 8)     None net. A reset stops reads and write responses
                            for at least 8 ``clk_mem`` cycles (Section 7.1), in
                            which 10 cycles report waiting errors and none
                            arrive, against its one error 8
Command errors              Three, counting the one at edge e. One packet
                            every two cycles, and none taken after edge e
=========================== ====================================================

Every cycle that no command error takes reports one waiting error. After N
cycles at most 1.504 N + 4 + 3 - N errors wait while write responses come at
the ``clk_mem`` rate (N up to 16), and at most 0.94 N + 13 + 3 - N after
that. Both give at most 15 waiting errors, reached near N = 16, and the wait
ends within 270 cycles because reports outrun arrivals by 0.06 a cycle.
Error 7 is reported ahead of error 6, so a write response waits only while
a command error or error 8 takes its cycle, at most 3 of them. The block
holds up to 31 waiting read beats and 7 waiting write responses, each count
one bit above its bound, and one waiting memory reset.

A core reset clears every waiting error without a report, as it clears the
rest of the status port. A memory reset alone leaves the waiting errors to
be reported, and adds error 8 when it lost writes.

9 Residual credits
==================

The residual buffer has two halves of 128 words. After a core reset the
inverse-transform block holds two credits and may send one coded
macroblock's 128 words for each credit. The block uses no word of a half
before all 128 words of it have been accepted, so a coded macroblock waits
until its last residual word has arrived. A half is released when its last
word has been read out of the buffer into the lanes' residual queue, and
``res_credit`` pulses for one cycle in the next cycle. The residual
words of coded macroblocks are used in order, whatever the types of the
uncoded macroblocks between them. ``res_ready`` is high whenever the core is
out of reset and a half is free.

10 Requests that meet on one resource
=====================================

The cases below are the places where two requests can meet on one address
or resource, with the outcome that the block guarantees.

============================================ ================================================
Case                                         Outcome
============================================ ================================================
A fill beat and a lane read on one cache     The fill is written, and the lane read waits one
bank in one cycle                            cycle. No data is lost and the result is
                                             unchanged.
Lanes that need two or more words of one     The group is read in one beat for each word,
bank in one group                            and the result is unchanged.
A fill into a slot and a read of that slot   Cannot occur: a slot is read only while valid
                                             and pinned, and only invalid slots are filled.
A picture's writes and its use as a          The next picture starts only after every write
reference                                    response of the previous one (Section 4.4).
Reuse of a residual half                     The half is refilled only after its credit has
                                             been returned.
The two macroblock-buffer halves             A macroblock is started only when its half has
                                             been emptied by the filter of the macroblock
                                             two before it.
A memory reset with fills or writes in       Fills are requested again, writes are counted
flight                                       as lost (Section 7.3).
The last write response of a picture, not    The response counts for the picture that it
OKAY, and that picture's completion          completes (Section 8).
A BASE packet with a select of 3 and a later The later packet sets the base. The first sets
BASE packet for the plane that it meant      none, so the plane keeps its old base until the
                                             later packet is taken. The final revision
                                             reports error 10 for the first (Section 4.2).
Error 10 and a memory error in one cycle     Error 10 is reported first and the memory error
                                             in the next cycle. Cannot occur in a stream
                                             that keeps Section 4.4 (Section 8).
A memory error and a waiting error of the    Base: the two are reported once. Final:
same code                                    each is reported (Section 8.1). The
                                             damage mark and ``sts_lost_bursts`` are not
                                             affected (Section 8).
============================================ ================================================
