.. ===========================================================================
.. 45_fill_runs.rst : fill of the base and ECO 3, runs 45a to 45m
.. ===========================================================================

===========================================
Run 45: fill of the base and ECO 3 (a to m)
===========================================

1 Runs
======

Each run drew the fill of ``flow/density_fill.py`` on the routed GDS of the
base or of ECO 3, and most then timed it with ``flow/fill_timing.tcl`` at
the slow corner, the fill taken as grounded metal. Runs 45e to 45l ran in
scratch folders with settings files of their own, and only 45m is the
committed stage. Global densities below add the fill to the figures of run
44. Setup is the functional mode's worst slack at the slow corner in the
fill timing, whose extraction scales capacitance by 1.12 and reads lower
than the sign-off's: without fill it gives +0.071 ns on the base and
+0.067 ns on ECO 3, where the sign-off gives +0.280 and +0.243 ns.

2 Density
=========

Runs 45a to 45d, on the base. Run 45a followed the plan as first written:
squares on a grid fixed to the die's corner, 1.0 um from signal wires, a
5 um edge band.

========= =============================================== ====== ====== ====== ====== ====== ====== =========
Run       Change                                          Activ  Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
========= =============================================== ====== ====== ====== ====== ====== ====== =========
44        before fill                                     33.24  29.42  16.82  21.00  19.22  17.34  12.28
45a       as first planned (13 min)                       34.67  33.58  25.12  27.79  30.55  33.00  31.33
45b       0.5 um to signals, bands 2 and 4 um, strips     35.61  32.85  29.39  31.14  36.97  39.29  33.36
45c       tiles aligned to each free polygon              35.55  32.74  33.63  33.52  42.08  42.90  42.57
45d       a polygon that takes no tile goes to the next   35.61  42.53  37.25  36.64  44.44  46.59  42.74
========= =============================================== ====== ====== ====== ====== ====== ====== =========

A picture of Metal1 after 45c showed empty filler cells with no tile,
although the free region held them. KLayout's fill_region returns the
polygons in which no tile of a size fits apart from the remaining parts,
and 45b and 45c dropped them, so only polygons that took a 4 um tile were
offered the smaller sizes. Kept (45d), every metal layer passed on both
levels. Aligning the tiles to each polygon (45c) raised Metal2 by 4 points,
since free room between routed wires is narrow and a grid fixed to the die
seldom lines up with it. A 4 um tile grid on the die's corner (45l below)
lost 5 points of Metal2 on ECO 3 again.

3 Timing with fill
==================

Run 45d's fill met every density rule, and the base kept +0.002 ns, but
ECO 3 fell to -0.316 ns on ``u_cmd_front.head_data[29]`` to
``cmd_err_valid``, a path of spare gates on long wires. Its nets gained 10
to 20% of capacitance, and each stage's delay about 8%, so a path of 6.6 ns
lost 0.5 ns. The runs below, on ECO 3 unless the base is named, found the
cause: fill above and below a wire adds more than fill beside it.

========= ========================================================== ========= ====== ====== ======
Run       Change from 45d                                            Setup ns  Metal2 Metal3 Metal4
========= ========================================================== ========= ====== ====== ======
45d       listed nets 1.0 um beside                                  -0.316    35.36  35.15  42.96
45e       listed nets 2.0 um beside                                  -0.216    32.98  34.20  41.22
45f       listed nets 1.0 um beside, and 1.0 um round their wires    -0.080    33.53  33.89  37.91
          on the metal layers above and below
45g       guarded nets (under 0.5 ns, nominal extraction) 2.0 um     -0.316    35.21  35.10  43.48
          beside and cleared 1.0 um over two layers each way
45h       as 45g, the list from the slow extraction without fill     -0.107    34.20  34.49  41.65
45i       as 45h over one layer; 1.0 um to signals on Metal1,        -0.029    34.93  35.00  36.63
          Metal4 and Metal5; TopMetal1 tiles of 5 x 10 um; SRAM
          pin-edge band 2 um on Metal2 and Metal3 only
45j       as 45i over two layers                                     -0.029    34.65  34.71  36.49
45k       guarded under 0.7 ns, listed 0.75 um, 0.45 um to signals   +0.021    35.38  36.62  36.49
          and between tiles on Metal2 and Metal3, cover 0.5 um
45l       as 45k on a grid fixed to the die's corner                 +0.057    30.03  32.21  31.96
45m       as 45k, tiles nearer than the gap dropped (committed)      +0.021    35.22  36.59  36.38
45m base  the same on the base                                       +0.049    37.83  38.82  38.62
========= ========================================================== ========= ====== ====== ======

In 45g the failing path had 0.70 ns of slack at nominal and was not in the
list, and in 45h to 45j the path ``in_x[0]`` to ``cmd_ready`` (+0.592 ns
without fill at the slow corner) was not either. It lost 0.70 ns with fill
over and under it, so the guarded list reaches 0.7 ns of slow-corner slack.
A second layer of cover each way (45j) gained nothing. The guarded class
costs Metal2 density, and Metal2 of ECO 3 is the tightest figure of all,
so Metal2 and Metal3 keep 0.45 um to ordinary signal wires and the other
metal layers 1.0 um, where there is room.

4 Fill spacing
==============

The drc of the sign-off with the density rules on run 45d's fill of the
base (build/signoff/fill-drc-try5, 25 minutes) found no marker of the main
rules, which holds the fill to every wire, cell and SRAM, and the density
deck found only TM2.c. The extra rules found fill tiles closer than 0.42 um
to each other: M1Fil.b 1, M2Fil.b 97, M3Fil.b 25, M4Fil.b 31 and M5Fil.b 7.
Aligned to each polygon, fill_region also places a tile nearer than the
gap to another tile of its pass, where a free polygon bends. Fixing the grid
to the die's corner (45l) cured it but cost Metal2 5 points on ECO 3, so
45m keeps the alignment and drops each tile nearer than the gap to a tile
of an earlier pass or of its own pass, before the next pass fills the room.

5 Sign-off drc of run 45m
=========================

The whole sign-off of the base with run 45m's fill (run 47a) passed every
check but drc, which found fill tiles closer than 0.42 um to each other
(M1Fil.b 16, M2Fil.b 1,050, M3Fil.b 1,020, M4Fil.b 344, M5Fil.b 376) and
fill off the kit's 5 nm grid on every fill layer but TopMetal1 (for example
15,668 on Metal1), besides TM2.c. The main rules and the density deck found
nothing else, and lvs passed with the fill.

Two causes were found. KLayout's Region.sized with mode 0 cuts each corner
at 45 degrees, so the margin round the tiles of an earlier pass let a
later tile come within 0.36 um of a corner, for example the tiles at
(1,402.63, 975.93) to (1,403.63, 979.93) and (1,403.975, 980.035) to
(1,404.975, 982.035) um on Metal2. And fill_region aligned to a polygon puts
tiles on any 1 nm step. Run 45n sizes with square corners and snaps each
tile to the 5 nm grid before the gap is checked. A count of the filled GDS
of both levels then gave no pair of fill tiles under 0.42 um (3.0 um on
TopMetal1) and no vertex off the 5 nm grid, on every fill layer.

6 Committed settings
====================

Run 45n is the committed stage: bands of 2.0 um (4.0 um on TopMetal1), pin
boxes 4 um deep and 1 um to each side, Activ 0.6 um from rows and from the
cells' Activ and 1.2 um from their GatPoly, contacts and wells, SRAM
pin-edge band 2 um on Metal2 and Metal3, supply 0.5 um, signal 1.0 um on
Metal1, Metal4 and Metal5 and 0.45 um on Metal2 and Metal3, clock and
listed 0.75 um, guarded 2.0 um beside and 0.5 um round their wires one
metal layer up and down, TopMetal1 4.0 um; metal tiles from 4 x 4 to 1 x
1 um with a 0.45 um gap, Activ tiles 4 x 4 to 1 x 1 um with 0.5 um,
TopMetal1 tiles 5 x 10 um with 3.0 um. A level's fill takes about 5
minutes, and a second fill of the base in another folder gave the same
GDS byte for byte (before the snap; ECO 3's fill after it did too).

The table gives the density after run 45n in percent, global and in the
windows of run 44.

=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Base        Global w00   w01   w02   w03   w04   w05   w06   w07   w08   w09   w10   w11
=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Activ       35.61  37.0  33.3  33.4  37.0  37.4  35.5  35.5  37.0  37.1  33.4  33.4  36.6
GatPoly     20.24  21.0  19.3  19.5  20.9  21.4  20.6  20.7  21.5  20.5  18.9  19.0  20.9
Metal1      41.78  42.1  41.7  41.9  42.5  42.0  41.6  41.7  42.5  41.6  41.3  41.5  42.3
Metal2      38.02  39.6  39.2  39.9  38.8  34.7  34.5  35.1  35.8  35.2  37.5  38.3  37.0
Metal3      38.87  40.1  39.7  39.1  37.3  36.2  35.9  35.8  35.8  36.9  38.9  39.4  37.8
Metal4      38.77  44.1  38.2  38.1  40.8  36.5  33.2  33.3  35.6  37.1  36.5  37.2  37.7
Metal5      42.66  46.7  42.2  40.9  42.3  38.6  33.6  34.1  37.1  41.4  37.9  39.5  41.9
TopMetal1   42.36  42.4  43.1  43.0  42.8  42.6  43.3  43.2  43.0  42.0  42.7  42.6  42.4
TopMetal2   0.00   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0
=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
ECO 3       Global w00   w01   w02   w03   w04   w05   w06   w07   w08   w09   w10   w11
=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Activ       36.12  37.7  33.9  34.1  37.6  37.6  35.8  35.7  37.3  37.3  33.6  33.5  36.9
GatPoly     19.48  19.9  18.2  18.5  20.0  20.9  20.1  20.5  21.1  20.2  18.5  18.9  20.5
Metal1      41.51  41.5  41.6  42.2  41.9  41.3  41.6  42.2  42.1  41.1  41.6  42.1  41.9
Metal2      35.38  36.2  34.4  35.3  35.3  32.9  31.9  32.8  33.7  34.0  36.0  37.1  35.5
Metal3      36.62  37.1  35.8  36.2  36.0  33.8  33.2  33.8  33.9  35.5  37.2  37.7  35.9
Metal4      36.49  39.6  33.6  34.0  37.5  33.8  30.6  31.3  33.8  35.6  35.0  36.1  36.9
Metal5      42.18  43.4  38.3  38.8  42.1  38.4  33.5  35.8  39.6  42.6  39.4  41.5  44.3
TopMetal1   42.36  42.4  43.1  43.0  42.8  42.6  43.3  43.2  43.0  42.0  42.7  42.6  42.4
TopMetal2   0.00   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0
=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Every rule of the kit is met on both levels but TopMetal2's, which the
block leaves to the chip. ``runs/fill_window.png`` (``make fill-picture``)
shows a window of the base, 60 x 40 um at (780, 180) um, from the logic
into open channel B, with Metal2 in blue and Metal3 in red, wiring solid
and fill hatched. The tightest figures are Metal2 of ECO 3 (35.38%
against 35%) and Activ of the base (35.61%).

7 Checks seen to fail
=====================

``flow/density_fill.py`` stopped with ``line 3379 does not parse: macro
broken 1 2`` on a copy of the base's query with a bad line appended, and
exited with 1. ``scripts/fill_compare.py`` exited with 1 on two small GDS
files that differ on Activ fill, with only Metal1 and Metal2 named as
changed (``differ on layers outside the change: Activ/22``).
