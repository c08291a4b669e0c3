.. ===========================================================================
.. 28_spare_level.rst : spare groups in ECO 1's routed layout
.. ===========================================================================

===============================================
Run 28: spare groups in ECO 1's routed layout
===============================================

1 Run
=====

The spare-cell level places groups of unused cells into the free sites of
ECO 1's routed layout (DEF digest ``be25403ca2a09515``) without moving or
resizing a cell of it, and routes only their tie nets, with every other
wire held (design plan, Section 16). ``make spares-layout`` runs the plan,
the placement, the held route, the splice and the extraction. Four ways of
placing the cells were tried; the fourth is the level.

2 Placement
===========

================================= ====== ======= ========= ============================
Placement                         Groups Cells   Worst     Result
                                                 reach
================================= ====== ======= ========= ============================
a Legalizer into free sites       58     1,447   not read  detailed route stopped: 401
                                                           pins without access
b Runs of fill clear of Metal1    58     1,447   140.2 um  groups spread up to 287 um;
  and Metal2 wiring                                        whole bands read as closed
c Pin sites clear of Metal2,      56     1,398   129.1 um  over the reach of 120 um
  flop within twice the span
d As c, flop place within 20 um   66     1,441   116.8 um  level of this run
  of the centre, cover aimed at
  110 um
================================= ====== ======= ========= ============================

In a the legalizer put the spares on the nearest free sites, as it did the
three gates of ECO 1. The router, which may route only the tie nets, found
no access point for 401 pins (``DRT-0073``: "Fixed metal, fill, blockages,
neighbours or the die's edge shut them in"). The held Metal2 wires of other
nets ran over the spares' pins, and the router may not move them. Such a
spare would be of no use to a later metal-only change either, which routes
the same way.

In b only runs of fill with no Metal1 or Metal2 wire of a signal net above
them were taken. The map of open sites read zero over the whole middle band,
the tier-3 opening and the rows above tiers 2 and 3, at every x, which the
wiring there did not explain. A wire left of a row's first site gave a
negative slice end, which marked almost the whole row. With that fixed, the
open share of free sites is 64 to 80% in the channels. The groups still
spread, because a flop needs 35 contiguous free sites, which the runs
rarely hold.

In c a site counts where no Metal1 wire passes within 0.3 um, and a pin
where no Metal2 wire does; the widest cells are placed first and each tie
cell beside the pins that it ties. A flop found no place within 60 um of
some centres and took one up to 120 um away, and the groups' middles moved
with it. In d a candidate centre must have a free place for a flop within
20 um, and the cover aims 10 um inside the reach. The cover then needs 66
groups; to stay within 3% of the placed cells the standard mix lost its
second inverter, its second NOR2 and its TIEHI, and the dense mix one
inverter, one NAND2 and one NOR2 (plan, Section 16.2).

3 Level
=======

=============================== ==================================================
Figure                          Value
=============================== ==================================================
Groups                          66, 35 dense and 31 standard
Cells                           1,441, of which 334 tie-low cells; 2.91% of the
                                49,576 placed cells of ECO 1
Reach over 8,327 registers      worst 116.8 um (``u_deblock.slot_sample``), mean
                                61.3 um; widest group 74.9 um from its middle
Fill                            2,215 cells removed under the spares, 1,866 added
                                in the gaps
Tie nets routed                 334, the only nets routed; the router reports
                                20 markers, all on joints of the held wiring in
                                the copy, none on a tie net
Cell area                       949,563 um2 (930,041 before)
Utilization, routed             56.2% (``make spares-checks``)
Channel B                       54.4% (``make spares-checks``)
Setup, func slow / hold         +0.243 / +0.096 ns (sign-off, ``--only
                                logic,timing,layout``); ECO 1: +0.245 / +0.096
=============================== ==================================================

``make spares-checks`` passed: scan shift through all 8 chains with the 101
spare flops left off them, the four-state reset check on the RTL and on the
routed netlist, the routed clock report (clk_core 1.619 to 1.992 ns, skew
0.373 ns; clk_mem 1.065 to 1.111 ns, skew 0.046 ns, as ECO 1), utilization,
the floorplan and scan check with the spare flops' tied pins, and the spare
check against the plan. The spare check was seen to fail on ECO 1's layout,
which holds no spares, and on five doctored layouts in its tests.

4 Not checked
=============

A spare's use is not tried here beyond ECO 2 (run 29). Regions where held
Metal2 covers every free site hold no group (plan, Section 16.8).
