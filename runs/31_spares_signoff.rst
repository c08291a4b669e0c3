.. ===========================================================================
.. 31_spares_signoff.rst : whole sign-off of the spare level
.. ===========================================================================

==============================================
Run 31: whole sign-off of the spare level
==============================================

1 Run
=====

``signoff run signoff/mcr_final_eco1_spares.toml`` on the layout of run 28
(DEF digest ``25f821c26081a908``), without ``--record``. The level's RTL,
bench and synthesized netlist are ECO 1's.

2 Result
========

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 314 s
           note: clock_tree: frozen.except allows 101 changes
           note: netlist: frozen.except allows 1340 changes
   FAIL  goals        7 of 8 items passed, 0 s
           fail cells_added/min: 1340 (at least 1441)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mcr_final_eco1_spares: run once with --record, and commit it
   SIGNOFF FAIL mcr_final_eco1_spares (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels, faults

Every check of the layout passed, DRC and LVS included. The goal asked for
the plan's 1,441 added cells, but the sign-off counts the 101 spare flops
as changes of the clock tree, which the ``except`` entry allows, and the
other 1,340 as cells added. The goal now bounds 1,340 and names the flops in
its reason (design review, row SP-3). The record check needs a row of the
level in ``runs/signoff.csv``, which the recorded run of ``make signoff``
writes (run 33).

============================== ========================== ===================
Figure                         Spare level                ECO 1 (run 26)
============================== ========================== ===================
Setup, func slow / typ / fast  +0.243 / +2.563 / +3.187   +0.245 / +2.563 /
                               ns                         +3.187 ns
Setup, shift slow / typ / fast +0.891 / +3.447 / +4.901   the same
                               ns
Hold, fast / typ / slow        +0.096 / +0.175 / +0.307   +0.096 / +0.175 /
                               ns                         +0.308 ns
Cells added / moved / removed  1,340 and 101 flops / 0 /  3 / 0 / 3
                               0
Nets rerouted                  334                        12
Cell area                      949,563 um2                930,041 um2
Power on the workload          59.0 mW                    59.0 mW
IR drop (VDD)                  0.043%                     0.043%
DRC, LVS                       0 markers, clean           0 markers, clean
============================== ========================== ===================
