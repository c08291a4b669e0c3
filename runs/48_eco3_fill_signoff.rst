.. ===========================================================================
.. 48_eco3_fill_signoff.rst : whole sign-off of ECO 3 with its fill
.. ===========================================================================

=================================================================
Run 48: whole sign-off of ECO 3 with its fill, and the mask check
=================================================================

1 Run
=====

``signoff run signoff/mcr_final_eco3.toml --record`` on ECO 3, with the
routed DEF as released (digest ``bff5c7986096422c``) and the filled GDS of
run 45n (``build/mcr_final_eco3/7_fill.gds``), with ``[decks] density =
true``. It took 37 minutes, 2,052 s of it in drc.

2 Verdict
=========

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2052 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (935.04, 670.95) in mcr [open: ...]
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN mcr_final_eco3 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Every check passed but drc, whose only marker is the global TopMetal2
minimum, which stands in the pending list. The deck ran the main, extra and
density rules (``ran 862 KLayout rules, density``), ``gds/wires`` and
``gds/cells`` passed, and lvs compared 110,120 instances, 51,641 nets and 399
ports with no fault. The ``frozen`` check against ECO 2's layout and the
ECO goals passed as in run 42, since the DEF is unchanged. Setup (+0.243 ns
at the slow corner), hold (+0.096 ns), power (59.1 mW) and IR drop (0.043%)
are those of run 42, and the recorded figures came out unchanged.

3 Filled production levels
==========================

``make fill-compare`` filled the spare level and ECO 2 with the stage and
ECO 3's lists, as ECO 3 is filled, and compared the filled GDS files layer
by layer: cells as a list of masters and places, the top's own shapes and
the vias flat.

.. code-block:: text

   cells: the same 110120 cells in the same places
   fill_compare: build/mcr_final_eco1_spares/7_fill.gds and build/mcr_final_eco2/7_fill.gds differ only on Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3
   cells: the same 110120 cells in the same places
   fill_compare: build/mcr_final_eco2/7_fill.gds and build/mcr_final_eco3/7_fill.gds differ only on Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The table gives the area that differs, in um2, by layer and datatype (0
drawing, 22 fill). Layers not in the table are equal, Activ fill and
TopMetal1 fill among them.

=========== ================ ================
Layer       Spare to ECO 2   ECO 2 to ECO 3
=========== ================ ================
Metal1/0    3.9              10.8
Metal1/22   16.0             0
Metal2/0    334.0            489.9
Metal2/22   3,492.4          2,277.3
Via1/0      2.2              6.1
Via2/0      11.3             23.1
Metal3/0    1,280.1          1,266.2
Metal3/22   4,156.9          3,123.4
Via3/0      6.0              9.7
Metal4/0    692.4            1,570.1
Metal4/22   4,398.1          6,328.4
Via4/0      0                5.4
Metal5/0    0                1,448.4
Metal5/22   2,111.2          13,080.9
=========== ================ ================

The three production levels share their front end, fill included, so the
production base masks are those of the spare level. ECO 3's filled GDS
differs from ECO 2's only on the layers that ECO 3 rewired. ECO 2 rewired
Metal1 to Metal4, and its Metal5 fill differs as well (2,111 um2), because
guarded nets rerouted on Metal4 carry their cover onto Metal5, as the
design plan, Section 19.4, states.
