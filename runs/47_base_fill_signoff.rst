.. ===========================================================================
.. 47_base_fill_signoff.rst : whole sign-off of the base with its fill
.. ===========================================================================

==================================================
Run 47: whole sign-off of the base with its fill
==================================================

1 Run
=====

``signoff run signoff/mcr.toml --record`` on the base, with the routed DEF
as released (digest ``995653d87d7ab2e2``) and the filled GDS
(``build/mcr/7_fill.gds``), with ``[decks] density = true``. Run 47a took the
fill of run 45m, run 47b that of run 45n, which is the committed stage.
Each took about 32 minutes, most of it in drc (1,892 and 1,843 s).

2 Verdicts
==========

.. code-block:: text

   47a: SIGNOFF FAIL mcr (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
   47b: SIGNOFF OPEN mcr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Run 47a's drc found the fill spacing and grid faults that run 45n mends
(run 45, Section 5). Run 47b's drc lines:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1843 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (935.04, 670.95) in mcr [open: ...]
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The deck item reads ``ran 862 KLayout rules, density``, with the main and
the extra rules, and ``gds/wires`` and ``gds/cells`` pass: the GDS holds
every shape and cell of the database, and the fill lies in the top cell
alone. The only marker is the global TopMetal2 minimum, which stands in the
pending list (the block draws nothing on TopMetal2).

3 Figures
=========

Every other check passed, lvs among them (``top/mcr``: 108,991 instances,
45,836 nets and 399 ports compared, 0 opens, 0 shorts). The DEF is the
released one, so the timing, power and IR figures are those of run 18, and
the 14 figures recorded in ``runs/signoff.csv`` came out unchanged.

================================== ==================== ====================
Figure                             Run 18 (no fill)     Run 47b (fill)
================================== ==================== ====================
Setup, func, slow / typ / fast     +0.280 / +2.510 /    +0.280 / +2.510 /
                                   +3.146 ns            +3.146 ns
Hold, worst (fast)                 +0.089 ns            +0.089 ns
IR drop                            0.053%               0.053%
Power                              57.4 mW              57.4 mW
DRC markers                        0                    1 (TM2.c, pending)
Density rules run                  no                   yes
LVS                                clean                clean
================================== ==================== ====================

The sign-off times the DEF, which has no fill. The timing with the fill
taken as grounded metal is the project's own script (run 46).
