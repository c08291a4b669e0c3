.. ===========================================================================
.. 03_outline.rst : outline sized from the trial run
.. ===========================================================================

==================================
Run 03: outline from the trial run
==================================

1 Setting
=========

The first outline from run 02, 1,820 x 1,300 um, was taken through the whole
flow to fill. The RTL had changed in between (``mem_down`` became a
synchronized level, and the tag and writer units grew), and synthesis now
gave 43,417 cells, 7,420 of them registers.

2 Outline
=========

Utilization counts the standard cells, with the clock tree and repair buffers
and without fill, over the core less the macros. The outline holds the area
that this run measured after the clock tree and hold repair at 51%, at 1.4:1.

========================================== ====================
Item                                       Value
========================================== ====================
Standard cells after tree and hold repair  887,015 um2
Macros (6 single-port, 2 two-port)         751,616 um2
Core at 51%                                2,490,861 um2
Core at 1.4:1                              1,867.4 x 1,333.9 um
Core on sites and rows                     1,867.20 x 1,330.56 um
Utilization of that core                   51.2%
Tier-2 opening (core less two banks)       297.92 um
========================================== ====================

The figures are kept in ``flow/settings.tcl`` (``trial_cell_area_um2`` and the
core size), and the floorplan check holds the core to within 2% of them.

3 Results of this run
=====================

The run reached fill with no router violation and no global-route overflow.
Timing is given below at the slow corner, placed and after extraction.

=============== ================ ================ ===============
Group           Placed (ns)      Routed (ns)      Hold (ns)
=============== ================ ================ ===============
clk_core        +0.606 / 0       +0.046 / 0       +0.08
clk_mem         +2.458 / 0       +1.704 / 0
asynchronous    +2.089 / 0       +1.208 / 0
=============== ================ ================ ===============

The 5.0 ns bound on the reset ports now held with 0.95 ns to spare once the
RTL change had removed the path into ``mem_down``. The channels were
unbalanced, however, with channel B at 26.5% and channel A at 69.2%.

::

    channel_b    228.98 um high  cells   110522 um2  density  26.5%
    middle       138.97 um high  cells   160718 um2  density  63.6%
    channel_a    435.28 um high  cells   547963 um2  density  69.2%

4 Unchecked
===========

Hold after the global route missed by up to 0.31 ns before a second repair
pass was added to the global-route stage. The RTL kept changing during the
work, so the trial area belongs to the synthesis of this run.
