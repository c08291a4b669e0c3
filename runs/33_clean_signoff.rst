.. ===========================================================================
.. 33_clean_signoff.rst : make signoff from a clean checkout of release 1.3
.. ===========================================================================

=====================================================
Run 33: make signoff from a clean checkout of 48e7f6b
=====================================================

1 Run
=====

``make signoff`` in a fresh clone of commit ``48e7f6b`` with an empty build
folder, as one call. It rebuilt the five levels to GDS, ran the whole
sign-off of each with ``--record``, wrote the hand-off views and ran every
own check. It exited with success after 168 minutes.

2 Layouts
=========

Every level rebuilt byte for byte.

============== ==================== ==========================================
Level          DEF digest           Built from
============== ==================== ==========================================
Base           ``995653d87d7ab2e2`` the RTL
Final          ``7f967e8856b6659e`` the final RTL, in the base's frame
ECO 1          ``be25403ca2a09515`` the final revision's routed database
Spare level    ``25f821c26081a908`` ECO 1's routed database
ECO 2          ``2d6440c2e74ff27f`` the spare level's routed database
============== ==================== ==========================================

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco1_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off and own checks passed for every level

The base, final and ECO 1 figures equal those of runs 18, 22 and 26. The
rows of the spare level and ECO 2 are new in ``runs/signoff.csv``.

============================== ========================== ==========================
Figure                         Spare level                ECO 2
============================== ========================== ==========================
Setup, func slow / typ / fast  +0.243 / +2.563 / +3.187   +0.243 / +2.563 / +3.187
                               ns                         ns
Setup, shift slow / typ / fast +0.891 / +3.447 / +4.901   +0.891 / +3.447 / +4.901
                               ns                         ns
Hold, fast / typ / slow        +0.096 / +0.175 / +0.307   +0.096 / +0.175 / +0.307
                               ns                         ns
Cells added / removed / moved  1,340 and 101 flops / 0 /  0 / 0 / 0 / 0
/ resized                      0 / 0
Nets rerouted                  334 (at most 334)          74 (at most 74)
Frozen                         8 of 8                     12 of 12, base layers and
                                                          Via4 to TopMetal2 kept
Synthesized cells              41,099 (ECO 1's netlist)   41,134
Power on the workload          59.0 mW                    59.0 mW
IR drop (VDD)                  0.043%                     0.043%
DRC, LVS                       0 markers, clean           0 markers, clean
Bench                          99.5% lines, 98.7%         99.5% lines, 98.7%
                               branches, 29/30 and 18/20  branches, 29/30 and 18/20
                               mutants                    mutants
============================== ========================== ==========================

4 Own checks and hand-off
=========================

On both new levels: scan shift through all 8 chains of 8,327 flops with the
101 unused spare flops off them, the four-state reset check on the RTL and
on the routed netlist, the routed clock report (clk_core 1.619 to 1.992 ns,
skew 0.373 ns; clk_mem 1.065 to 1.111 ns, skew 0.046 ns), utilization 56.2%,
the floorplan and scan check (channel B 54.4%), and the spare check (1,441
spare cells, worst reach 116.8 um). Both hand-offs wrote GDS, LEF, Liberty
and SPEF at three corners, netlists and SDC, and their pin files equal the
base's byte for byte. ECO 2's spare list marks 31 spares used.
