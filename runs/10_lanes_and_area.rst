.. ===========================================================================
.. 10_lanes_and_area.rst : lane count, area rework and outline
.. ===========================================================================

================================================
Run 10: lane count, area rework and the outline
================================================

1 Setting
=========

The RTL was reopened for arbitrary-ratio resampling (units split into parts
down to single groups), for ``LANES`` from 3 to 6 (rows cut into groups of
``LANES`` samples, results packed into 32-bit macroblock-buffer words,
residual and first-pass sample queues) and for the cures of the tier-2
opening. The lane count was then chosen as the value nearest 30,000 cells
whose workload stays at or below 400 cycles a macroblock, and the outline was
derived again by the trial-run method of the specification (Section 10.1).
Every synthesis below ran with ``FLOW_THREADS=4`` on the RTL of commit
``6fe9b21``, with the lane count set by the define ``MCR_LANES``.

2 Counts at each lane count
===========================

The flat synthesized counts and the workload figure of each lane count are
given below. Cells exclude the eight SRAM macros. The workload is the
``workload`` bench run (one CIF picture), in cycles a macroblock.

====== ========= =========== ============ ==========
LANES  Cells     Registers   Clock gates  Workload
====== ========= =========== ============ ==========
3      36,608    7,814       813          310
4      38,643    7,981       814          307
5      42,958    8,238       829          307
6      46,536    8,493       835          307
====== ========= =========== ============ ==========

Three lanes come nearest to 30,000 cells and keep the workload under 400, so
``LANES = 3`` is built. More lanes buy almost nothing, because port A of the
macroblock buffer and the residual stream bound every pass (Section 7.1 of
the specification). The counts by unit, from a synthesis that keeps the
module borders (about 1% more cells than the flat runs), are the following
(cells / registers).

====================== ============== ============== ============== ==============
Unit                   LANES = 3      LANES = 4      LANES = 5      LANES = 6
====================== ============== ============== ============== ==============
u_ref_tags             7,731 / 1,455  7,660 / 1,455  7,806 / 1,455  7,713 / 1,455
u_deblock              6,441 / 1,160  6,424 / 1,160  6,391 / 1,160  6,406 / 1,160
u_warp_gen             4,318 / 363    4,433 / 403    5,393 / 443    6,479 / 483
u_fill                 4,210 / 1,070  4,208 / 1,070  4,212 / 1,070  4,216 / 1,070
u_writer               3,097 / 985    3,103 / 985    3,094 / 985    3,105 / 985
Lanes, all             2,733 / 186    3,652 / 248    4,544 / 310    5,518 / 372
u_xbar                 2,393 / 646    3,052 / 752    4,224 / 858    4,853 / 964
u_ref_banks            1,677 / 268    2,025 / 272    2,861 / 276    2,825 / 280
u_residual             1,420 / 469    1,437 / 469    1,760 / 469    1,944 / 469
u_cmd_front            1,302 / 714    1,307 / 714    1,318 / 714    1,417 / 714
u_first_pass           899 / 317      988 / 317      1,063 / 317    1,153 / 317
u_lane_ctrl            253 / 78       80 / 45        300 / 78       505 / 120
u_status               123 / 35       125 / 35       124 / 35       125 / 35
u_cfg_link             118 / 14       116 / 14       117 / 14       121 / 14
u_issue                96 / 12        96 / 12        94 / 12        104 / 13
u_mb_buf               94 / 16        102 / 16       94 / 16        92 / 16
Top and synchronizers  141 / 32       148 / 32       157 / 32       151 / 32
Total                  37,046 / 7,820 38,956 / 7,999 43,552 / 8,244 46,727 / 8,499
====================== ============== ============== ============== ==============

The count stays 22% above the estimate of about 30,000 cells. The estimate
took 5,000 registers, and the block has 7,814: the tag unit (1,455, of which
384 are the tile keys of the 32 slots and 240 the slot tables of the four
resolved parts), the fill and writer FIFOs between the clocks (2,055 with
their synchronizers), the deblocker's column store, row window and line
buffer addressing (1,160), and the configuration and macroblock queue of the
front end (714). Each register is a scan flop with a reset of 63.5 um2,
which the estimate also took, so the register count alone explains most of
the difference. Nothing was padded and no function was cut.

3 Area rework
=============

The first reworked RTL at three lanes had 37,493 cells and 8,410 registers.
A trial run through the clock tree and hold repair then needed 945,199 um2 of
standard cells, 56.0% of the free area of the largest outline that the
specification allows. The warp generator had grown from 329 to 699 registers
and the tag unit from 1,423 to 1,711, mostly with per-lane position
registers, registered steps and wider window registers added for depth.
The warp generator now keeps one position and forms the other lanes from
shifted copies of the terms, and the tag unit adds the origin into the
corner sums in a step of its own and keeps a 12-bit tile key. The counts
before and after are given below.

============================== ============ ============
Item                           First rework Final RTL
============================== ============ ============
u_warp_gen registers           699          363
u_ref_tags registers           1,711        1,455
All registers                  8,410        7,814
Cells, flat synthesis          37,493       36,608
Trial cell area after the tree 945,199 um2  891,382 um2
Utilization in the largest die 56.0%        52.8%
Workload, cycles a macroblock  311          310
============================== ============ ============

Smaller sample queues (8 residual words and 4 first-pass words) would save
another 251 registers, about one point, for about 10 cycles a macroblock.
They were not taken, because the queues of the specification are what keeps
the residual stream at one word a cycle.

4 Outline
=========

At 51% the trial area needs a core of 891,382 / 0.51 + 751,616 =
2,499,421 um2. At 1.4:1 that is 1,870.6 x 1,336.2 um, and the die,
1,890.7 x 1,358.9 um (2,569,243 um2), is larger than the largest die of the
specification (1,870.08 x 1,341.90 um, 2,509,461 um2). The outline therefore
stays at that die, with the same pin edges and macro tiers, and the base
lands above 51%, as given below (figures of the layout built from commit
``6fe9b21``, ``make utilization``).

================================== ===================
Item                               Value
================================== ===================
Core                               1,849.92 x 1,319.22 um
Die                                1,870.08 x 1,341.90 um
Trial cell area after the tree     891,382 um2 (52.8%)
Routed cell area                   907,519 um2 (53.7%)
Channel B, routed                  38.9% (target 35%)
================================== ===================

The 51% target of the base is therefore missed by 2.7 points. The own
floorplan check now holds the core to the trial run's 51% core, or to the
largest die where that core does not fit, which is the case here.

5 Counts as placed
==================

The routed base has 48,325 standard cells without fill, tap cells and
antenna diodes, with the clock trees, the ``scan_en`` tree (1,241 buffers),
repair and hold buffers and tie cells, beside the 36,616 cells of its
synthesis. Five antenna diodes and 60,304 fill cells come on top. The
layout has no tap cells.
