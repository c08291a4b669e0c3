.. ===========================================================================
.. 26_eco1_signoff.rst : whole sign-off of ECO 1
.. ===========================================================================

===================================
Run 26: whole sign-off of ECO 1
===================================

1 Run
=====

The ECO revision of run 24 (variant c), built by ``make eco1-layout`` from
the final revision's routed database (DEF digest ``be25403ca2a09515``), was
signed off whole with
``signoff run signoff/mcr_final_eco1.toml --record``. It passed in 30
minutes. The ``frozen`` check held ports, pins, pin order, outline,
placement and the clock tree to the final revision's routed layout, with the
three dead gates of the old cones as its only exceptions, and the ECO's
targets passed as goals.

::

    PASS  bench        16 of 16 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 229 s
    PASS  frozen       7 of 7 items passed, 259 s
            note: placement: frozen.except allows 3 changes
    PASS  routing      6 of 6 items passed, 595 s
    PASS  power        4 of 4 items passed, 625 s
    PASS  lvs          11 of 11 items passed, 695 s
    PASS  ir           2 of 2 items passed, 802 s
    PASS  gatesim      24 of 24 items passed, 888 s
    PASS  rtl          7 of 7 items passed, 1019 s
    PASS  drc          3 of 3 items passed, 1766 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS mcr_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

    goals cells_moved pass 0 (at most 0)
    goals cells_resized pass 0 (at most 0)
    goals cells_added pass 3 (at most 18)
    goals cells_removed pass 3 (at most 24)
    goals nets_rerouted pass 12 (at most 68)

An earlier run of the logic, timing, layout and deck groups on variant a
passed every check but power and ir, which stopped because the bench patch
was not yet in place.

2 Figures
=========

The sign-off's figures, against the final revision's of run 22, are the
following.

================================== ======================== ========================
Figure                             Final (run 22)           ECO 1 (run 26)
================================== ======================== ========================
Setup, func, slow / typ / fast     +0.265 / +2.563 / +3.187 +0.245 / +2.563 / +3.187
Setup, shift, slow / typ / fast    +0.891 / +3.447 / +4.901 +0.891 / +3.447 / +4.901
Hold, worst (fast)                 +0.096                   +0.096
Cells added / removed / moved      none                     3 / 3 / 0
Nets rerouted                      none                     12
Synthesized cells                  41,127                   41,099
Standard-cell area (um2)           930,038                  930,041
Static IR drop, VDD                0.043%                   0.043%
Power on the workload              59.0 mW                  59.0 mW
Workload (cycles per macroblock)   333                      333
Lines, branches covered            99.5%, 98.7%             99.5%, 98.7%
Mutants caught, all and control    29/30, 18/20             29/30, 18/20
DRC markers, router and kit decks  0                        0
================================== ======================== ========================

TNS is 0 in every mode and corner. The worst setup path is still the
deblocker's ``drain_plane[0]`` to ``seg_data[49]``, 20 ps slower for the
reason given in run 24. The three surviving mutants are the final
revision's.

3 Own checks
============

``make eco1-checks`` on the same layout passed: scan shift through all 8
chains, the four-state reset check on the RTL and on the routed netlist,
utilization 55.1% against 55% within 2 points, the floorplan and scan check
(channel B 52.7%), and the clock report on the routed layout, which equals
the final revision's, since the tree is untouched.

::

    clock       sinks  min (ns) mean (ns)  max (ns) skew (ns)    srams
    clk_core     7155     1.618     1.823     1.992     0.373       10
    clk_mem      1182     1.065     1.081     1.111     0.046        0

``make eco1-handoff`` wrote the ECO's views, and its pin file equals the
final revision's and the base's byte for byte.

4 Not checked
=============

As for the final revision: the kit's density rules, the insides of the SRAM
macros, the supplies outside the TopMetal1 pins, and 122 of the 27,465
compare points of the rtl check, which rest on random cycles.
