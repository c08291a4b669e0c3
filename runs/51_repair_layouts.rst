.. ===========================================================================
.. 51_repair_layouts.rst : both revisions laid out anew with the repairs
.. ===========================================================================

================================================
Run 51: both revisions laid out with the repairs
================================================

1 Runs
======

The repairs of release 2.0 change the RTL of both revisions (design
review, Section 14): H.263 chroma vectors, a reset with clocked assertion in
each domain, no new burst and zero strobes after a core reset, and error 8
for every memory reset that loses writes. The clocked reset adds flops and
moves the reset pins of every flop, which the spare cells of ECO 3 cannot
carry, so both revisions were laid out anew from their RTL in the base's
floorplan, the final revision from ECO 3's RTL with its repairs. These runs
went through the flow at ``FLOW_THREADS=8`` and were judged with
``signoff run --only`` on the listed groups, with the flow's reports, the
fill timing and one-off runs of the layout tool. Each fix below went into
the next run.

2 Tied SRAM inputs
==================

A first layout of ECO 3's RTL in the final revision's flow (``trial``)
passed the whole sign-off but for ``electrical`` (and ``record``, which has
no row for a trial):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_mb_buf.u_buffer.u_macro/B_BM[27] 0.841 ns (at most 0.5952)

Synthesis drives every constant 1 of the design from one tie cell, a net of
5,577 pins. Timing-driven global placement buffered it as a signal, and two
mask bits of the macroblock buffer ended on a chain of eight inverters and
buffers from the tie at x = 474 um to the macro at x = 1,777 um. The
detailed placement stage shares ties only among inputs that have a tie of
their own, so these two kept the chain. ``flow/sram_tie_split.tcl`` now
gives each tied SRAM input on a shared net a tie at its pin before global
placement (1,714 inputs), and detailed placement shares them as before (275
ties for 1,431 removed). ``electrical`` passed on every later layout.

3 Scan outputs and chain ends
=============================

The first base with the repaired RTL failed ``structure`` and ``equiv``:

.. code-block:: text

   fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[5], scan_out[6], scan_out[7]
   fail registers: 9 of 7833 registers' next states differ from the synthesised netlist: u_ref_tags.queue_mb_x[0][5], ...

Synthesis drives each scan output from a buffer of a constant 0. Stitching
moved the ports to the chain ends and left those buffers driving nets that
kept the ports' names. Detailed placement's repair then took them as
sources of constant 0 for nine flops, and the sign-off reads the DEF, where
such a net and the port of the same name meet. Stitching now removes the
buffers and ties that drove only the scan outputs.

The next base failed ``crossings``: chain 6, of ``clk_mem``, ended on
``u_core_up_sync.stage1``, whose output then fed ``scan_out[6]``. Its D
comes from the core release through the test-mode select, which the rule
for chain ends did not look through. A flop whose D comes from the other
clock, a reset port or a constant, directly or through that select, no
longer closes a chain. Every later layout passed both groups.

4 Clears after a clocked reset
==============================

With the first clocked reset (two flops driving the reset tree), a one-off
run of the layout tool on the routed base, at the slow corner with
OpenSTA's preset and clear arcs enabled (``sta_preset_clear_arcs_enabled``,
which are not timed by default nor by the sign-off), timed the clears from
the synchronizer's last flop through the reset tree and the flops' outputs
into the crossing FIFOs:

============================================== ===========================
Path (clocked reset to the FIFO's D pins)      Worst slack at the next edge
============================================== ===========================
``clk_core`` to output FIFO storage            -2.63 ns
``clk_core`` to output FIFO write controls     -0.89 ns
``clk_core`` to request FIFO write controls    -0.14 ns
``clk_mem`` to beat and token FIFOs            +2.62 ns or more
============================================== ===========================

The core's reset tree reaches about 7,800 flops and takes up to 6.9 ns, so a
write at the edge after the reset could again be cut (design review, row
R-5). The synchronizer has a third flop now, and its second flop's level
takes the write side's ready down one edge before the clears start. The
same run on the later base gave:

============================================== ===========================
Path                                           Worst slack
============================================== ===========================
Early level to output FIFO storage and         +1.24 ns (timed by the
controls                                       sign-off as any path)
Early level to the other three FIFOs           +4.26 ns or more
Clocked reset to output FIFO storage           -2.27 ns, with the writes
(clear arcs)                                   already closed
============================================== ===========================

The script was written for these runs and is not a project check. It read
the level's database, the slow libraries, the functional SDC and the slow
extraction without fill, set the arcs on, and reported ``report_checks
-from`` the synchronizer's flops ``-to`` the D pins of each FIFO's storage
and write controls.

5 Clock skew with fill
======================

``make fill-timing`` on the base failed one limit:

.. code-block:: text

   FAIL slow with fill: func clk_core skew 0.6024 ns is over 0.6 ns

The latest ``clk_core`` sinks were the eight flops of the output FIFO's
read-pointer synchronizer, 1.874 ns at the layout's own extraction against
1.340 ns at the earliest SRAM clock pin, a skew of 0.534 ns that the slow
extraction and the fill raise by 0.07 ns. The ECO stage repaired late
clock branches only on the final revision, so that the base's database of
earlier releases stayed as signed off. It now does so on both revisions, to
a skew of 0.5 ns at its own extraction. The base's ECO resized 9 clock
buffers in two rounds, the final revision's 25 in one.

=========== ================================ ================================
Level       Before (slow, with fill)         After (slow, with fill)
=========== ================================ ================================
Base        1.531 to 2.133 ns, skew 0.602    1.400 to 1.834 ns, skew 0.434
Final       1.557 to 2.073 ns, skew 0.516    1.560 to 2.060 ns, skew 0.500
=========== ================================ ================================

6 Result
========

The committed layouts (``make gds`` and ``make final-gds``) end as below.
Setup is the flow's slow figure at ``6_final``, the fill timing is ``make
fill-timing`` and ``make final-fill-timing`` at the slow corner, and the
deep paths are those of ``4_place_deep.txt`` over the RTL's rule of 30
levels.

=========== =========== ===================== ===================== ===============
Level       Setup       Fill timing, setup    Fill timing, hold     Deep paths
=========== =========== ===================== ===================== ===============
Base        +0.246 ns   +0.043 ns             +0.066 ns (fast)      9, up to 34
Final       +0.181 ns   +0.0003 ns            +0.079 ns (fast)      11, up to 33
=========== =========== ===================== ===================== ===============

The final revision's setup with fill is met by 0.3 ps on the stall loop
(``u_fill.u_beat_fifo.rd_binary[0]`` to the warp generator's clock-gate
enable), a margin too thin to absorb any change of the layout. The whole
sign-off of both revisions is run 52.

Not run: the fill timing of the intermediate layouts, and the preset and
clear arcs at the fast corner or on the final revision.
