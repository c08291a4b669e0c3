.. ===========================================================================
.. 16_area_and_frame.rst : layout area of the base and a smaller margin
.. ===========================================================================

=========================================================
Run 16: layout area of the base and a smaller core margin
=========================================================

1 Setting
=========

The base of run 13 lands at 53.7% routed in the largest die. The RTL was
frozen, so this run looked for the area that the layout adds after the scan
swap (786,000 um2 of cells) and for free area in the die. The routed cells of
run 13 are broken down below by kind (DEF of the routed layout, LEF sizes).

=========================== ======= ========== ======= ==========
Kind                        Run 13  Run 13     Run 16  Run 16
                            cells   area (um2) cells   area (um2)
=========================== ======= ========== ======= ==========
Scan flops                  7,814   496,756    7,814   496,433
Logic                       25,935  251,091    25,903  248,729
Repair and port buffers     6,454   49,869     6,487   48,366
Clock tree buffers          2,686   44,647     2,222   30,622
Clock gates                 813     25,077     813     25,077
Hold cells                  1,534   15,756     934     9,346
Tie cells                   1,716   12,454     285     2,068
``scan_en`` tree            1,241   11,376     1,240   11,358
Total                       48,193  907,026    45,698  871,999
=========================== ======= ========== ======= ==========

Three causes stood out. Repair gave each of the 1,716 tied SRAM inputs a
tie cell of its own, where the plan shares them. With a
cluster span of 60 um, 692 of the 813 clock gates drove two leaf buffers of
about three registers each, because a gate's registers spread wider than
that. The setup repair on the global routes sized every cell of the design
once a few ``clk_mem`` ends failed there. The core also sat 10.08 um and
11.34 um inside the die, although the block has no supply ring.

2 Changes
=========

The changes were commits ``ab6431d``, ``2cc03ff``, ``e7a76b7`` and
``fae5453``.

- Tied inputs of one macro and one level share a tie, up to eight within
  40 um along the pin edge, and the shared ties are kept from later repairs
  (275 ties).
- The core margin became 2.88 um and 3.78 um, which adds 47,000 um2 of free
  area in the same die.
- Every macro stands 7.2 um inside the core's west or east edge. Without
  these lanes the final revision's global route stopped, with 209% of the
  tracks asked for near the east end of MBB, where its wires between
  channel B and the east pins had passed in the old 10 um margin.
- Clock leaves may be ``sg13g2_buf_2``, clusters span 120 um, and the leaves
  aim at 150 ps of slew at the slow corner.
- The setup repair on the global routes changes only the cells of failing
  paths.

3 Base
======

The base was laid out with these changes (layout of commit ``fae5453``) and
the whole sign-off passed, as follows.

::

    PASS  slack        39 of 39 items passed, 87 s
    PASS  clocks       16 of 16 items passed, 218 s
    PASS  drc          3 of 3 items passed, 1907 s
    SIGNOFF PASS mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are compared below with run 13.

=================================== ================ ================
Figure                              Run 13           Run 16
=================================== ================ ================
Core                                1,849.92 x       1,864.32 x
                                    1,319.22 um      1,334.34 um
Cell area, routed                   907,026 um2      871,999 um2
Utilization, routed (own script)    53.7%            50.2%
Setup, func, slow / typ / fast      +0.430 / +2.457  +0.395 / +2.313
                                    / +3.109 ns      / +3.020 ns
Setup, shift, slow / typ / fast     +1.089 / +3.577  +1.068 / +3.548
                                    / +4.982 ns      / +4.958 ns
Hold, worst (fast)                  +0.100 ns        +0.100 ns
``clk_core`` insertion, skew        1.446 to 2.002,  1.261 to 1.776,
                                    0.556 ns         0.515 ns
``clk_mem`` insertion, skew         0.877 to 0.979,  0.872 to 0.974,
                                    0.102 ns         0.102 ns
Power on the workload               60.1 mW          57.4 mW
Static IR drop                      0.070%           0.053%
Nets through the tier-2 opening     201              258
after the global route
=================================== ================ ================

4 Final revision in the new frame
=================================

The final revision must be laid out in the base's frame, and there it did
not close. Its runs are listed below with the flow's own clock report and
the ECO's timing at the slow corner with the sign-off's scaled extraction.
Runs marked (4) ran at 4 threads from a saved stage, so they do not repeat
at the flow's 8 threads.

==== ========================================= ============ ==============
Run  Change                                    Skew (ns)    Setup, hold
                                                            after the ECO
==== ========================================= ============ ==============
a    New frame without the side lanes          not routed   global route
                                                            stopped
b    Side lanes                                1.079        +0.085, +0.031
c    Leaves behind a clock gate stay put (4)   0.703        -0.067, -0.008
d    As c, SRAM clock lead 0.15 ns (4)         0.628        +0.052, +0.085
e    As c, SRAM clock taps chosen again on     0.691        +0.112, +0.059
     the routes by the ECO (4)
f    Tree settings of release 1.0 (4)          0.775        +0.051, +0.055
g    As f with e, full setup repair on the     0.561        +0.065, -0.008
     global routes (4)
h    The router's own rebalancing of the       rounds       as e
     routed tree, and of the tree on the       undone
     global routes (4)
i    Copies of the 15 clock gates whose        within the   -1.690 before
     registers straddle a macro                limits       repair, route
                                                            left 6 markers
j    As e with buf_4 leaves within 60 um       insertion    -0.091, -0.024
                                               2.731
==== ========================================= ============ ==============

In run b a leaf buffer that had been moved across CB3 to its registers left
its clock gate (``sg13g2_slgcp_1``) driving 0.174 pF at 1.1 ns of slew, and
the registers arrived at 2.575 ns. After that was cured (run c) the late
tail stayed, 0.3 to 0.6 ns behind the mean. About 50 clock nets of the final
revision have a load across a macro from their driver, against 21 in the
base, and they route three to six times their span, round CB2, CB3 or MBB,
while the tree is balanced on estimates that go straight over the macros.
The channels of the final revision are also full (global route up to 139%),
which detours the clock nets further. The same steps in the old frame, at
4 threads, gave the base 51.7% and the final revision a skew of 0.623 ns.

5 Result
========

The final revision could not be closed in the new frame, and both revisions
must share their frame and pins, so the layout scripts went back to those
of release 1.0, which rebuild the signed-off layouts of runs 13 and 15. The
base stays at 53.7% against 51%. This run, the area rework of the RTL
(run 10) and the same layout steps in the old frame are the three attempts
that missed the target. What would close it is a clock tree built and
balanced on routes that go round the macros, or less logic in the final
revision's channel B, whose strong filter came out at twice its estimate.
