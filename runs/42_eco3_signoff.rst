.. ===========================================================================
.. 42_eco3_signoff.rst : whole sign-off of ECO 3's layout of run 41f
.. ===========================================================================

===================================================
Run 42: whole sign-off of ECO 3's layout of run 41f
===================================================

1 Run
=====

``make eco3-signoff`` on the layout of run 41f (DEF digest
``bff5c7986096422c``), built by ``make eco3-layout`` from commit
``8b74383`` with the bench of its merge parent ``3828c15``. It ran without
``--record``, which ``make signoff`` gives.

2 Result
========

Every check of the sign-off passes. The run ends in ``SIGNOFF FAIL`` only on
the pending rows of run 40, which it finds empty, and on the missing record:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  frozen       11 of 11 items passed, 296 s
           note: clock_tree: frozen.except allows 8 changes
   FAIL  electrical   19 of 20 items passed, 114 s
           fail pending/*: nothing fails under the pending row mcr_final_eco3:electrical: remove the row
   FAIL  slack        39 of 40 items passed, 120 s
           fail pending/*: nothing fails under the pending row mcr_final_eco3:slack: remove the row
   FAIL  gatesim      24 of 25 items passed, 930 s
           fail pending/*: nothing fails under the pending row mcr_final_eco3:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 1921 s
   PASS  goals        7 of 7 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mcr_final_eco3 (not signed off): 27 passed; failed: gatesim, slack, electrical; open: record; not applicable: rebuilt, levels, faults

The other checks passed as well: lock, design, size, placement, structure,
grid, antenna, parasitics, corners, crossings, macros, coverage, clocks,
exceptions, constrained, sdc, mutants (the three known survivors),
routing, power, LVS, IR and rtl. The pending rows of ECO 3 were removed in
commit ``082d276``, from which ``make signoff`` runs with ``--record``.

3 Figures
=========

The table below compares ECO 3 with ECO 2 (run 33).

============================== ========================== ==========================
Figure                         ECO 2 (run 33)             ECO 3 (run 42)
============================== ========================== ==========================
Setup, func slow / typ / fast  +0.243 / +2.563 / +3.187   +0.243 / +2.446 / +3.179
                               ns                         ns
Setup, shift slow / typ / fast +0.891 / +3.447 / +4.901   +0.890 / +3.446 / +4.901
                               ns                         ns
TNS, every mode and corner     0                          0
Hold, fast / typ / slow        +0.096 / +0.175 / +0.307   +0.096 / +0.175 / +0.307
                               ns                         ns
Cells added / removed / moved  0 / 0 / 0 / 0              0 / 0 / 0 / 0
/ resized
Nets rerouted                  74 (at most 74)            155 (at most 155)
Static IR drop, VDD / VSS      0.043% / 0.039%            0.043% / 0.039%
Power on the workload          59.0 mW                    59.1 mW
Synthesized cells              41,134                     41,037
Registers compared             8,327                      8,335
DRC, LVS                       0 markers, clean           0 markers, clean
============================== ========================== ==========================

The worst functional path at the slow corner is ECO 2's, in the deblocker.
At the typical and fast corners it is now ``cmd_valid`` to ``cmd_ready``,
whose next state takes ``report_wait`` (+2.446 ns at the typical corner).
Equivalence proves all 8,335 registers' next states, clocks and resets
against the patched RTL's synthesis. The check pairs the eight used spare
flops with the count bits and the renamed pending flops with the flags by
their next-state functions, with no setting. ``frozen`` holds the base
layers, the clock tree but for the eight flops, and TopVia1 and up. It
counts 155 nets rerouted, as the toml derives. The bench passes its 16
items, and the gate-level runs pass on both netlists from every start state
that the sign-off draws, run reset_core included, with the bench of commit
``3828c15``.
