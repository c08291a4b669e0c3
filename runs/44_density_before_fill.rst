.. ===========================================================================
.. 44_density_before_fill.rst : density of the routed GDS before fill
.. ===========================================================================

========================================
Run 44: density of the two taped-out GDS
========================================

1 Run
=====

The kit's density deck (KLayout, four threads) and ``scripts/density_table.py``
were run on the routed GDS of the base (DEF digest ``995653d87d7ab2e2``) and
of ECO 3 (``bff5c7986096422c``), before any fill. The deck took 342 s a
level. Both gave the same global figures. The deck reports a window only
when it misses, so the window figures come from the script.

2 Deck
======

Lines of the deck's report on the base:

.. code-block:: text

   Activ      Density % = 33.24%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.24%  [Min = 15.00%]
   Metal1     Density % = 29.43%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 16.82%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 21.00%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 19.22%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 17.34%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 12.28%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Markers on the base: AFil.g, M1.j to M5.j, TM1.c and TM2.c once each
(global rules), M2Fil.h 12, M3Fil.h 11, M4Fil.h 12 and M5Fil.h 12 (windows).
On ECO 3: the same global rules, and M2Fil.h 12, M3Fil.h 10, M4Fil.h 11 and
M5Fil.h 11.

3 Density by layer and window
=============================

The windows are numbered from the lower left, four across and three up:
w00 to w03 start at y = 0, w04 to w07 at y = 400 um and w08 to w11 at
y = 541.9 um, and each row starts at x = 0, 400, 800 and 1,070.1 um. The
table gives the base, in percent.

=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Layer       Global w00   w01   w02   w03   w04   w05   w06   w07   w08   w09   w10   w11
=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Activ       33.24  33.9  31.1  31.3  33.9  35.8  34.7  34.8  35.5  34.7  31.8  31.9  34.4
GatPoly     20.24  21.0  19.3  19.5  20.9  21.4  20.6  20.7  21.5  20.5  18.9  19.0  20.9
Metal1      29.42  29.9  28.0  28.1  30.1  30.7  30.0  30.3  30.6  30.9  28.9  29.1  30.6
Metal2      16.82  20.6  15.8  16.1  20.9  14.1  12.5  12.5  14.0  16.9  13.9  13.7  16.6
Metal3      21.00  25.0  20.6  21.9  27.2  18.2  16.7  17.2  19.1  20.5  17.4  17.2  20.4
Metal4      19.22  23.1  18.3  18.8  24.3  15.8  13.9  13.4  15.5  19.9  16.1  15.3  19.1
Metal5      17.34  20.3  17.5  19.5  23.5  14.3  14.7  15.6  16.3  16.5  15.6  15.3  16.9
TopMetal1   12.28  12.2  12.4  12.6  12.2  12.4  12.6  12.8  12.4  12.2  12.4  12.6  12.2
TopMetal2   0.00   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0
=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

ECO 3, in percent:

=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Layer       Global w00   w01   w02   w03   w04   w05   w06   w07   w08   w09   w10   w11
=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Activ       33.75  34.6  31.8  32.0  34.6  36.0  35.0  35.0  35.8  34.9  32.0  32.0  34.7
GatPoly     19.48  19.9  18.2  18.5  20.0  20.9  20.1  20.5  21.1  20.2  18.5  18.9  20.5
Metal1      30.49  31.5  29.4  29.4  31.4  31.2  30.6  30.5  31.2  31.3  29.3  29.2  31.1
Metal2      17.72  21.7  17.6  17.6  21.9  14.6  13.3  13.4  14.6  17.2  14.2  14.2  17.0
Metal3      23.10  27.6  24.4  24.6  28.8  20.6  19.7  19.4  20.7  22.3  19.4  18.6  21.7
Metal4      20.64  24.7  23.7  23.3  25.4  16.0  16.1  15.5  15.6  19.8  17.0  16.3  19.0
Metal5      19.34  23.4  23.9  25.0  26.5  15.5  17.4  17.4  17.3  16.9  16.6  15.9  17.3
TopMetal1   12.28  12.2  12.4  12.6  12.2  12.4  12.6  12.8  12.4  12.2  12.4  12.6  12.2
TopMetal2   0.00   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0   0.0
=========== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

4 What it decided
=================

Every metal layer needs fill to reach 35%, and Metal2 needs the most, about
18 points. The SRAMs hold 37 to 47% on Metal1 to Metal4 inside their
outlines (measured on the kit's SRAM layouts), so the rows must carry more
than the average. Activ needs 44,100 um2 on the base and 31,400 um2 on ECO 3,
which only the ring and the macro halos can give, since the rows keep their
filler cells. GatPoly meets its rule. TopMetal2 is the chip grid's. These
figures start the design plan, Section 19.
