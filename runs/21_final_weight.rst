.. ===========================================================================
.. 21_final_weight.rst : final revision laid out at the base's weight
.. ===========================================================================

=========================================================
Run 21: final revision laid out at the base's weight
=========================================================

1 Cause
=======

The final revision of release 1.0 kept the heavier layout settings of its
first sign-off, because with the base's run 18 settings its routed clock tree
came out 0.4 to 0.7 ns later than the tree stage had estimated, and only the
ECO closed it (run 18, layouts F1 and F2). The trials below were judged on the
global routes, each in under five minutes, with the clock arrivals of the
registers split by floorplan band (channel A, tier-2 opening, middle band,
tier 3, channel B), once on the tree stage's estimates and once on the global
routes.

The eight-row RTL with the run 18 settings (trial F3) showed where the time
went. The latest registers, the writer's output FIFO, sat at 3.54 ns on the
global routes against a mean of 2.03 ns at the tree stage. Their clock path
ran as follows.

::

    clkbuf_2_2__f_clk_core   middle band  (1772, 550)   0.981 ns
    clkbuf_3_5_0_clk_core    channel B    (1723, 252)   1.254 ns
    clkbuf_leaf_133_clk_core channel B    (1714, 297)   1.545 ns
    clockgate$_363/CLK       middle band  (1710, 493)   2.839 ns

The tree builder clusters sinks by distance and does not see that a net
from channel B to the middle band under MBB must run round the macro, since
the rows open only at the openings of tier 2 and tier 3. On the tree
stage's database, 43 buffer nets and one gated net had a load on the other
side of a macro row from their driver.

2 Fixes
=======

Each fix below was tried on its own and kept only where the global routes
showed it at work.

* Band entries. The clock root's sinks in channel B and in the middle band
  hang on one ``sg13g2_buf_16`` in the opening into their band, tier 3's for
  channel B and tier 2's for the middle band, before the tree is built. The
  tree then enters each band there (trial E1). Crossing nets fell from 44 to
  18, and the worst setup slack on the global routes before repair went from
  -1.94 to -0.19 ns.
* Clock gate moves. A clock gate that placement left across a macro row
  from its registers moves to their side before the tree is built, and only
  its enable crosses. E1 had failed its clock report on a gate of the output
  FIFO in channel A whose six registers were in the middle band (skew
  0.827 ns).
* Reset trees. On the eight-row RTL the core reset reached its 3,120 flops
  through 628 buffers, 30 deep, that repair had strung one by one. Each
  synchronized reset with 64 or more loads now gets a tree clustered by
  place, as ``scan_en`` has (451 buffers in 4 levels for the core reset),
  and the worst recovery slack on the global routes rose from +0.54 ns (E1)
  to +3.01 ns (E4).
* The strong filter's region at the top of channel B under tier 3's opening,
  where the specification places it, instead of at the foot of channel B
  (trial V7). From the foot, the filter's inputs from port B of the
  macroblock buffer were routed round MBB's east end (``buffer_word[17]`` at
  (1589, 453) to an inverter at (1857, 272), 1.45 ns), and the strong
  activity sum missed setup before the ECO.

Three other trials were dropped. ``-clone_clock_gates`` in the tree stage
changed nothing (E2). A region for the output FIFO above MBB (E3), and one
for the whole writer above channel B (V4), failed: a region in this flow
also keeps every other cell out, so the first congested the middle band and
the second left channel B for the rest of the design (GPL-0301, 292%). A
density cap over channel B of 65% and 55% (V5, V6) pushed the deblocker
into the middle band and made setup worse on the global routes.

3 Results
=========

The trials on the four-row RTL of run 20 gave the figures below, from the
flow's own report on the global routes before their repair
(``6_1_grt_before_repair.txt``) and the standard-cell area after it.

====== =========================================== ============== ==================
Trial  Settings                                    clk_core WNS   Area after global
                                                   (failing)      route (um2)
====== =========================================== ============== ==================
V0     Run 18 settings only                        -4.918 (12)    945,731
V1     V0 and band entries                         -1.830 (223)   941,086
V2     V1 and reset trees                          -0.095 (8)     939,583
V3     V2 and clock gate moves                     -0.838 (218)   928,311
V7     V3 and the strong region under the opening  +0.125 (0)     927,681
====== =========================================== ============== ==================

V3 and V7 were taken to the filled layout.

=============================== ==================== ====================
Item                            V3                   V7
=============================== ==================== ====================
Setup before the ECO, slow      -0.690 / -9.002 ns   -0.217 / -1.119 ns
Setup after the ECO, slow       +0.072 ns            +0.066 ns
Standard-cell area              931,025 um2          930,038 um2
Utilization (make utilization)  55.1%                55.1%
Channel B                       52.9%                52.7%
clk_core, routed                1.425 to 1.939 ns    1.618 to 1.992 ns
clk_mem, routed                 1.073 to 1.098 ns    1.065 to 1.111 ns
=============================== ==================== ====================

In V7 the routed tree lies within 0.1 ns of the tree stage's estimate in
every band. In channel B the registers reach 1.726 to 1.953 ns routed
against 1.827 to 2.002 ns estimated, where release 1.0's routed tree was 0.4
to 0.7 ns later than its estimate. V7 is the layout that ``make final-gds``
builds, and its whole sign-off is run 22. The whole sign-off of V3 had passed
every check up to ``gatesim`` when it was stopped for V7.

4 Left open
===========

The writer still spreads over both sides of MBB: of its cells 478 lie in the
middle band and 371 in channel B under MBB, and before the ECO its nets
there carried slews up to 3.3 ns, which the ECO repaired. No region could
hold it without fencing other logic out (E3, V4). Channel B lands at 52.7%,
1.7 points over the 51% planned for it, within the 6 points that the floorplan
check allows.

The registers that capture the line buffers' read words (``line_word``) were
not placed at the macros' pins. Each of the 64 takes bit i of LB0 or of LB1
through one mux level, and the two DOUT pins of a bit lie 1,065 um apart
along the tops of LB0 and LB1, so a register can stand at only one of them.
Placement put them between the two (x 518 to 1,151 um), and the read paths
meet setup by +0.55 ns (LB0) and +0.50 ns (LB1) on the routed layout at the
slow corner (flow timing, nominal extraction). Placing them at the pins would
take a capture register for each macro in the RTL. The base keeps its own settings, so its routed DEF is
unchanged (``995653d87d7ab2e2``).
