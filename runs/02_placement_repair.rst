.. ===========================================================================
.. 02_placement_repair.rst : repair after global placement, first trial
.. ===========================================================================

========================================
Run 02: repair after global placement
========================================

1 Setting
=========

The design of run 01 was placed again in the same outline with a repair pass
after global placement (``repair_design``, then ``repair_timing -setup``), and
taken through the clock tree and hold repair at the slow and fast corners as
the first trial for the outline.

2 Cause of the placed misses
============================

The clk_core miss of run 01 came from paths that no repair had touched yet.
The worst ran from ``u_ref_tags.unit_kind[1]`` to ``u_warp_gen.s_acc_x[23]``
through 30 levels and two long nets of 1.27 and 0.88 ns, where a single
``sg13g2_a22oi_1`` drove a fanout tree across the channel. In
``mcr_warp_gen`` the unit kind of the descriptor chooses the origin (warp
origin or motion vector), which is added to the warp terms and loaded into
``s_acc_x`` in the cycle that the unit is accepted. The origin can be
registered during the six cycles of the term computation.

The asynchronous group held two kinds of path. Flow scripts freed
``test_mode`` as well as ``scan_en``, so the test bypass of the reset
synchronizers put ``rst_mem_n`` straight onto the reset tree and into core
data pins. In functional mode this bypass is held off. The flow now frees
``scan_en`` alone. The remaining paths ran from ``rst_mem_n`` through a
restructured bypass gate into ``mem_down`` and the tag logic, bounded by the
5.0 ns set on the reset ports. The RTL has since made ``mem_down`` a
synchronized level, which removed these paths (run 03).

3 Results
=========

The slow-corner figures before and after the repair pass are given below.

=============== ==================== ====================
Group           Run 01 (ns)          Repaired (ns)
=============== ==================== ====================
clk_core        -0.807 / -18.8       +0.160 / 0
clk_mem         +2.445 / 0           +2.782 / 0
asynchronous    -0.629 / -27.1       +1.170 / 0
path delay      not reported         -0.270 / -30.0
=============== ==================== ====================

After the clock tree and hold repair the standard cells took 823,362 um2, and
the clock report read the following.

::

    clock       sinks  min (ns) mean (ns)  max (ns) skew (ns)    srams
    clk_core     5725     1.206     1.461     1.533     0.327       10
    clk_mem      1090     0.828     0.837     0.859     0.031        0

4 Notes
=======

Global placement left ``scan_en`` behind chains of buffers and inverter pairs
33 levels deep. The placement stage now replaces them with a tree built by
location (``flow/scan_tree.tcl``), 4 levels of fanout 8.

The trial area gave a first outline of 1,820 x 1,300 um.
