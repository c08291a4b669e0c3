.. ===========================================================================
.. 11_opening_and_depth.rst : nets through the opening and logic depth
.. ===========================================================================

==================================================
Run 11: nets through the opening and logic depth
==================================================

1 Setting
=========

Run 06 found 404 nets through the tier-2 opening and paths of 31 to 35
levels in stage S of ``mcr_warp_gen`` and in the window resolution of
``mcr_ref_tags``, deeper than the 25 to 30 levels that the RTL rules allow.
The reworked RTL takes the cures that run 06 named. The writer keeps its own
copy of the output bases and strides, loaded after each picture start over
an 8-bit link from a sender beside the front end (``mcr_cfg_link``). The front
end reads one registered flag of the writer. The lane results cross to a
register beside the macroblock buffer in stage T, and the arithmetic of the
last stage runs there. The warp generator walks one position and the tag
unit adds the origin in a step of its own (run 10). The figures below compare
the layout of the first freeze (RTL of ``ffc6a81``, rebuilt with the flow of
that time) with the layout of commit ``6fe9b21``, both at ``FLOW_THREADS=8``.

2 Opening
=========

The flow counts the nets whose global routes cross the opening between CB2
and CB3 (``reports/4_place_opening.txt`` and ``6_1_grt_opening.txt``), as
follows.

=============================== ============== ==============
Item                            First freeze   Commit 6fe9b21
=============================== ============== ==============
Nets, placed estimate           357            186
Nets, global route              356            198
Overflow markers inside,        10             0
placed estimate
Overflow markers inside,        0              0
global route
Configuration into the writer   43             6
Residual queue words            21             0
Lane predictions                28             16
=============================== ============== ==============

The group counts are those of the placed report, which names each group by
the units at its two ends. The largest group left is 42 nets between the
writer's own cells, which the placer spreads on both sides of the opening.
The six configuration nets are the writer's copy shifting in from the link.

3 Depth and placed timing
=========================

The deepest paths and the slack after placement at the slow corner, with
scan flops, clock gates, derates and uncertainty, are given below
(``reports/4_place_deep.txt`` and ``4_place_timing.txt``).

=============================== ============== ==============
Item                            First freeze   Commit 6fe9b21
=============================== ============== ==============
Deepest path, levels            38             31
Paths over 30 levels            14             5
clk_core WNS / TNS              +0.474 / 0     +0.300 / 0
clk_mem WNS / TNS               +2.357 / 0     +2.324 / 0
=============================== ============== ==============

The deepest paths now read as follows.

::

    clk_core levels  slack ns  start -> end
             31     0.789  u_warp_gen.term_luma -> u_warp_gen.start_x[25]
             31     0.839  u_ref_tags.part_luma -> u_ref_tags.x_min_sum[25]
             31     0.881  u_ref_tags.part_luma -> u_ref_tags.x_min_sum[24]
             31     0.887  u_cmd_front.cfg_wxx[0] -> u_warp_gen.f_entry[22]
             30     0.734  u_warp_gen.s_luma -> u_warp_gen.f_entry[31]

Each of the five paths over 30 levels is one 26- or 27-bit add behind a
select, which synthesis builds as a slow ripple chain because the path has
about 0.8 ns to spare. The rule of 30 levels is therefore missed by one level
on these paths, and timing is met with margin. The placed clk_core slack is
0.17 ns lower than at the first freeze, and within the 5% of the period
(0.376 ns) that the specification asks for before routing.
