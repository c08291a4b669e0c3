.. ===========================================================================
.. 06_final.rst : final outline through clock tree, routing and GDS
.. ===========================================================================

============================================
Run 06: final outline, routed to the GDS
============================================

1 Setting
=========

The gated netlist of run 05 (35,826 cells, 7,420 registers) was taken from
synthesis to the GDS in ``build/mcr`` with ``FLOW_THREADS=8``, in the outline
of 1,849.92 x 1,319.22 um. Every stage wrote its own database and DEF, and the
whole flow took under a minute.

2 Floorplan
===========

The tier channels and the opening are given below, with the cell density of
each band after the global route.

================= ============ ===========================================
Item              Value        Remark
================= ============ ===========================================
Tier-2 opening    280.64 um    90.56 um in the trial outline of the plan
Channel A         503.32 um    57.4% placed, 60.7% routed
Middle band       143.64 um    49.9% placed, 55.7% routed
Channel B         173.88 um    31.7% placed, 34.9% routed, 65% cap
Utilization       51.0%        After the tree, 51.6% routed
================= ============ ===========================================

A lower channel B (158.76 um, cap 55%) left it at 26.7% placed, put 470
nets through the opening and missed clk_core by 0.24 ns after extraction. A
cap of 75% took it to 36.1% placed but missed clk_core by 0.40 ns, and one
clk_mem chain ended on the first stage of a reset synchronizer. The 65% cap
was kept.

3 Placed timing
===============

The slow-corner figures with scan flops, clock gates, 5% derates and the
clock uncertainty are compared below with run 01.

=============== ==================== ====================
Group           Run 01 (ns)          Run 06 (ns)
=============== ==================== ====================
clk_core        -0.807 / -18.8       +0.862 / 0
clk_mem         +2.445 / 0           +2.528 / 0
asynchronous    -0.629 / -27.1       +1.524 / 0
path delay      not reported         +1.212 / 0
=============== ==================== ====================

Every clock is met at placement, so no path has to be fixed for timing.
Some paths are deeper than the 25 to 30 levels that the RTL rules allow, and
they meet only because repair sized them. The deepest are listed first, and
the table after them gives their modules.

::

    clk_core levels  slack ns  start -> end
             35     1.001  u_warp_gen.s_warp$_DFFE_PP_/Q -> u_warp_gen.f_ypos[3][4]$_DFF_P_/D
             33     1.149  u_cmd_front.unit_index[1]$_DFFE_PP0P_/Q -> u_ref_tags.y_low[12]$_DFFE_PP_/D
             32     0.989  u_warp_gen.s_warp$_DFFE_PP_/Q -> u_warp_gen.s_acc_x[21]$_DFFE_PP_/D
             31     0.980  u_cmd_front.unit_index[1]$_DFFE_PP0P_/Q -> u_ref_tags.y_max_sum[23]$_SDFFE_PP0P_/D

The paths belong to two modules, as follows.

=============================== ======== ====================================================
Start                           Levels   Module and what it computes
=============================== ======== ====================================================
``u_warp_gen.s_warp``           32 to 35 ``mcr_warp_gen``, stage S. The step chosen by
                                         ``s_warp``, the three-term 26-bit sum of the next
                                         group (``next_x``), then ``s_acc_x + step_xx *
                                         lane`` and the clamp into ``f_xpos`` and ``f_ypos``.
``u_cmd_front.unit_index``      31 to 33 ``mcr_ref_tags``, window resolution. The Horner
                                         step of the corner sums (``horner_step``, indexed
                                         by ``step_bit``) into ``y_max_sum``, and the clamp
                                         into ``y_low``.
=============================== ======== ====================================================

4 Clock trees
=============

Both trees have a fanout of at most 8, the SRAM clock pins are tapped ahead
of the register leaves, and ``scan_en`` has a tree of its own. The clock
report after extraction reads as follows.

::

    clock       sinks  min (ns) mean (ns)  max (ns) skew (ns)    srams
    clk_core     6249     1.463     1.818     1.961     0.498       10
        u_deblock.u_line0.u_macro/A_CLK                     1.463 ns,  0.355 ns ahead
        u_deblock.u_line1.u_macro/A_CLK                     1.654 ns,  0.164 ns ahead
    clk_mem      1181     0.875     0.891     0.905     0.030        0

    scan_en tree: 1439 buffers, 20 levels, fanout at most 8

The ten SRAM clock pins run 0.164 to 0.355 ns ahead of the mean leaf. Each
is tapped from the buffer tree above the clock gates, never from a gated
branch.
Insertion delay stays under 2.7 ns and skew under 0.6 ns in each domain.
The ``scan_en`` tree is built with 4 levels of clusters, and repair adds
repeaters on its long upper wires.

5 Routing
=========

The results of the routing stages are given below.

======================= ==========================================================
Stage                   Result
======================= ==========================================================
Global route            No overflow. 401 gcell edges are over the capacity left
                        by the 0.30 adjustment, all with free tracks.
Opening                 404 nets, 408 usable tracks a layer, 7 such edges
                        inside
Antennas                13 diodes on the global routes, 0 violations after
                        detailed routing
Detailed route          0 violations, 3,147,484 um of wire, 359,748 vias
Fill                    Filler cells only, no decap
GDS                     ``build/mcr/6_final.gds``, 59 MB, streamed by KLayout
======================= ==========================================================

Timing after extraction is given below, at the slow corner for setup and at
both corners for hold.

=============== =================== ==================
Group           WNS / TNS (ns)      Worst hold (ns)
=============== =================== ==================
clk_core        +0.348 / 0          +0.04 (all)
clk_mem         +2.195 / 0
asynchronous    +1.503 / 0
path delay      +1.038 / 0
=============== =================== ==================

Extraction read long nets about a fifth heavier than the global-route
estimate, and the first routed runs missed by up to 0.76 ns on a few nets of
1.5 mm or more. The repair at the global route now keeps 20% margins on
slew and load and 0.3 ns on setup. A limit of 400 um on unbuffered wires
was tried as well and was worse.

6 Nets through the opening
==========================

The opening carried 355 nets in 90.56 um with 241 overflow markers in run 01.
Most of them were logic of the command front end and the tag unit that a
full channel A had pushed into the middle band. In the final outline 404
nets cross it after the global route, with no overflow. The flow groups
them by the registers and ports at both ends, as below (from
``reports/6_1_grt_opening.txt``).

================================================ ====== =====================================
Ends                                             Nets   Content
================================================ ====== =====================================
u_cmd_front to u_writer                          34     Picture configuration
                                                        (``cfg_base``, ``cfg_chroma_stride``)
u_cmd_front and u_deblock to u_writer            33     Logic into the writer's registers
Lanes and u_lane_ctrl                            75     Lane predictions (``t_pred``) with
                                                        their valid and pass bits, as planned
u_ref_banks, u_xbar and u_residual               105    Bank and crossbar words, residual
                                                        groups and the residual queue count
u_writer                                         61     Output FIFO state, ``pending``,
                                                        ``row_offset``
Clock trees                                      22     Trees behind inferred clock gates
Others                                           74     Ports, synchronized levels and
                                                        single control bits
================================================ ====== =====================================

Metal5 is free over the SRAMs apart from the grid's straps, but the router
puts only 4,681 um of its 877,551 um of Metal5 signal wire there, since the
crossing is upright and Metal5 runs across. Fences that would hold each
unit on its side failed (run 04), so the remaining cure is in the RTL. The
writer should keep its own copy of the picture configuration, loaded once a
picture over a narrow bus, and the front end should read the writer's state
from a few registered flags, not from the output FIFO. The hit-path buses
split because the lanes straddle the opening, which a register stage for the
lane results on the middle-band side would make explicit.

7 Unchecked
===========

Sign-off has not been run on this layout, nor KLayout's DRC, antenna and LVS
decks. Metal fill, static IR drop and the shift mode are not checked by the
flow. Hold at the SRAM inputs is repaired with a 0.10 ns margin that only the
flow sees.
