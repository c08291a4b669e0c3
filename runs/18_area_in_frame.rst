.. ===========================================================================
.. 18_area_in_frame.rst : layout area of both revisions in the frozen frame
.. ===========================================================================

=========================================================
Run 18: layout area of both revisions in the frozen frame
=========================================================

1 Setting
=========

The base of run 13 lands at 53.7% routed in the largest die, against 51%.
Run 16 reached 50.2% only with a smaller core margin, a frame in which the
final revision did not close, and 51.7% in the frozen frame. This run kept
the frozen frame of release 1.0 (core 1,849.92 x 1,319.22 um at 10.08 um and
11.34 um inside the die, macros, pins and grid unchanged) and looked again
at the cells that the layout adds. Every trial below ran from the same
synthesized netlist at 8 threads, to the global routes in under a minute.

2 Causes
========

The run 16 steps in this frame (shared SRAM ties, clock leaves of
``sg13g2_buf_2`` within 120 um, setup repair of failing paths only on the
global routes) gave 871,792 um2 on the global routes. Their cells are
broken down below, with the run 13 layout beside them.

=========================== ======= ========== ======= ==========
Kind                        Run 13  Run 13     Trial A Trial A
                            cells   area (um2) cells   area (um2)
=========================== ======= ========== ======= ==========
Scan flops                  7,814   496,756    7,814   496,374
Logic                       26,056  252,356    26,065  250,565
Repair and port buffers     6,323   48,550     6,314   47,300
Clock tree buffers          2,686   44,647     2,237   31,422
Clock gates                 813     25,077     813     25,077
Hold cells                  1,534   15,756     738     7,610
Tie cells                   1,716   12,454     285     2,068
``scan_en`` tree            1,241   11,376     1,241   11,376
Total                       48,183  906,971    45,507  871,792
=========================== ======= ========== ======= ==========

Two causes remained. Behind 145 of the 813 clock gates the tree started with
its root cell, an ``sg13g2_buf_16`` (45.4 um2), driving five or six
registers, because the same cell serves as the root of ``clk_core`` at the
pin and of every tree behind a gate. And the hold repair padded every end
that met the hold margin of 30 ps narrowly, about 2,600 um2 before
routing, although the ECO on the extracted routes repairs hold again.

3 Trials
========

Each trial below adds one change to the one above it. Area and
utilization are those on the global routes.

======= =============================================== ========== ======= ==============
Trial   Change                                          Area (um2) Util.   Skew, clk_core
                                                                           at the tree
======= =============================================== ========== ======= ==============
A       Run 16 steps in the frozen frame                871,792    51.62%  not read
E1      Hold aim just under zero before the ECO         869,205    51.47%  not read
R8      Root cell ``sg13g2_buf_8``                      868,640    51.44%  0.353 ns
R4      Root cell ``sg13g2_buf_4``                      863,018    51.10%  0.322 ns
R2      Root cell ``sg13g2_buf_2``                      858,629    50.84%  0.384 ns
R3      R2, ``sg13g2_buf_1`` in the ``scan_en`` tree,   855,290    50.64%  0.441 ns
        ECO keeps 30 ps of hold
======= =============================================== ========== ======= ==============

R2 routed to 859,293 um2 (50.9%), but its ECO left the worst hold at the
fast corner at +0.008 ns, so the ECO keeps its own hold aim of 30 ps (R3).
R3 routed to 857,061 um2 (50.7%).
A recovery of spare slack for area on the global routes of trial A gained
only 3,700 um2 and cut the worst setup slack from 0.44 to 0.16 ns, so it was
left out.

4 Final revision
================

The final revision was laid out with the R3 settings in the same frame,
keeping its leaves of ``sg13g2_buf_4`` within 60 um. The first layout (F1)
closed by the flow's own figures: 986,712 um2 (58.4%), channel B 55.9%,
``clk_core`` 1.857 to 2.372 ns with 0.516 ns of skew, and the ECO's worst
setup +0.035 ns. A second layout (F2), whose only change was that the
scan-out placeholders were taken out at the stitch (Section 5), did not:

::

    slow  setup WNS  -1.730 TNS   -77.052 ns   (routed, before the ECO)
    ECO: clk_core reaches 1.987 to 2.724 ns, past its limits
    slow  setup WNS  -0.111 TNS    -0.435 ns   (after three ECO rounds)

Both routed trees came out 0.4 to 0.7 ns worse than the tree stage had
estimated, with the late branches in channel B, where the strong filter's
clock nets go round LB0, LB1 and MBB. F1 and F2 began from the same state
before the ECO (setup -2.2 and -1.7 ns), so F1's closure rested on the ECO
alone and is not a result that a rebuild can be trusted to repeat. The final
revision therefore keeps the settings with which it was signed off in run
15: its own ties, clock root and leaves, hold margin, ``scan_en`` cells and
global-route repair, set as ``final_*`` values in the settings. It rebuilds
byte for byte as in run 15 (DEF digest ``63848f88c32507b4``), at 61.4%.

5 Placeholders
==============

The first whole sign-off of the R3 layout failed one check:

::

    FAIL  structure    6 of 7 items passed, 19 s
        fail drivers: 8 nets with drivers that can fight not listed under
        [[allow]] what = "drivers": scan_out[0], scan_out[1], ...

Each scan output is tied low through a buffer until the chains are
stitched. Repair had always removed these buffers, but in R3 they stayed,
behind an inverter that setup repair had put in, driving nets that kept the
ports' names. The netlist that the sign-off writes from the DEF then gave
each port a second driver. Removing the buffers at the stitch changed the
final revision's layout (F2 above), and removing them at the fill stage
left a routed stub on the tie's net (``rules/Min_Area/Metal1``, one marker).
The flow now removes every buffer, inverter and tie whose output reaches no
pin right after the setup repair of the placement. It removed 10 cells on
the base and none on the final revision, whose layout is unchanged.

6 Result
========

The base was laid out with the flow of commits ``d2c542b`` and ``2cbb73e``.
Its figures are compared below with run 13. Clock figures are the flow's own
report on the routed layout at the slow corner, and the ECO's timing is at
the sign-off's scaled extraction.

=================================== ================ ================
Figure                              Run 13           Run 18
=================================== ================ ================
Cell area, routed (sign-off)        907,026 um2      858,841 um2
Placed cells, fill left out         48,193           45,154
Utilization, routed (own script)    53.7%            50.9%
Channel B density (own script)      39.1%            35.7%
``clk_core`` insertion, skew        1.446 to 2.002,  1.302 to 1.775,
                                    0.556 ns         0.473 ns
``clk_mem`` insertion, skew         0.877 to 0.979,  1.111 to 1.170,
                                    0.102 ns         0.059 ns
ECO setup slow, hold fast           not recorded     +0.071, +0.066 ns
Setup, func, slow / typ / fast      +0.430 / +2.457  +0.280 / +2.510
                                    / +3.109 ns      / +3.146 ns
Setup, shift, slow / typ / fast     +1.089 / +3.577  +0.673 / +3.343
                                    / +4.982 ns      / +4.862 ns
Hold, worst (fast)                  +0.100 ns        +0.089 ns
Power on the workload               60.1 mW          57.4 mW
Static IR drop                      0.070%           0.053%
Nets through the tier-2 opening     201              219
on the global routes
=================================== ================ ================

The whole sign-off of this layout, with ``--record``, ended as follows.

::

    PASS  structure    7 of 7 items passed, 40 s
    PASS  slack        39 of 39 items passed, 130 s
    PASS  routing      6 of 6 items passed, 546 s
    PASS  drc          3 of 3 items passed, 2104 s
    SIGNOFF PASS mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final revision's layout, rebuilt unchanged, then passed its whole
sign-off again against this base, with the same recorded figures as in run
15.

::

    PASS  frozen       4 of 4 items passed, 245 s
    PASS  drc          3 of 3 items passed, 3086 s
    SIGNOFF PASS mcr_final: 30 passed; not applicable: rebuilt, levels, faults, record

The base's own checks passed on its layout: scan shift through all 8 chains, the
four-state reset check on the RTL and on the netlist, the clock report and
the floorplan and scan check. ``make handoff`` wrote the base's views, and its
pin file is identical to the final revision's. The base now meets its 51% (50.9%), and the
final revision stays at 61.4% and 60.2% in channel B, which remain listed.

7 Not checked
=============

The R3 layout's sign-off was stopped after its structure check failed, and
the later one with the placeholders cut at the fill stage after its routing
check failed; neither ran to the end. The kit's density rules were not run,
the SRAM macros are black boxes for DRC and LVS, and the IR drop takes ideal
supplies, as in run 13.
