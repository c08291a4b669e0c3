.. ===========================================================================
.. 22_final_signoff.rst : whole sign-off of the final revision of run 21
.. ===========================================================================

===================================================
Run 22: whole sign-off of the final revision
===================================================

1 Run
=====

The final revision's layout of run 21 (trial V7), built by ``make final-gds``
at commit ``708c1e1`` (DEF digest ``7f967e8856b6659e``, the same as the
trial's), was signed off whole with
``signoff run signoff/mcr_final.toml --record``. It passed in 31 minutes,
with the ``frozen`` check holding its ports, pins, pin order and outline to
the base's routed layout of run 18.

::

    PASS  slack        39 of 39 items passed, 96 s
    PASS  frozen       4 of 4 items passed, 192 s
    PASS  routing      6 of 6 items passed, 499 s
    PASS  lvs          11 of 11 items passed, 570 s
    PASS  power        4 of 4 items passed, 614 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  gatesim      24 of 24 items passed, 739 s
    PASS  rtl          7 of 7 items passed, 811 s
    PASS  drc          3 of 3 items passed, 1826 s
    SIGNOFF PASS mcr_final: 30 passed; not applicable: rebuilt, levels, faults, record

An earlier whole sign-off of trial V3 had passed every check up to
``gatesim`` when it was stopped, since V7 was better before the ECO.

2 Figures
=========

The sign-off's figures, against the release 1.0 sign-off of the eight-row
RTL (run 15), are the following.

================================== ======================== ========================
Figure                             Run 15                   Run 22
================================== ======================== ========================
Setup, func, slow / typ / fast     +0.190 / +2.275 / +3.002 +0.265 / +2.563 / +3.187
Setup, shift, slow / typ / fast    +0.860 / +3.422 / +4.862 +0.891 / +3.447 / +4.901
Hold, worst (fast)                 +0.099                   +0.096
Standard-cell area (um2)           1,036,349                930,038
Utilization (own check)            61.4%                    55.1%
Channel B (own check)              60.2%                    52.7%
Static IR drop, VDD                0.068%                   0.043%
Power on the workload              66.6 mW                  59.0 mW
Workload (cycles per macroblock)   324                      333
DRC markers, router and kit decks  0                        0
================================== ======================== ========================

The worst setup path at the slow corner runs from the deblocker's
``drain_plane[0]`` to ``seg_data[49]`` (+0.265 ns), and the worst hold from
``axi_arready`` to the fill unit's ``axi_arvalid`` at the fast corner
(+0.096 ns). TNS is 0 in every mode and corner.

3 Own checks
============

``make final-checks`` on the same layout passed: scan shift through all 8
chains, the four-state reset check on RTL and netlist, utilization 55.1%
against 55% within 2 points, the floorplan and scan check (channel B 52.7%
against 51% within 6 points), and the clock report on the routed layout.

::

    clock       sinks  min (ns) mean (ns)  max (ns) skew (ns)    srams
    clk_core     7155     1.618     1.823     1.992     0.373       10
    clk_mem      1182     1.065     1.081     1.111     0.046        0

4 Not checked
=============

The kit's density rules were not run, since the flow adds no metal fill.
The SRAM macros are black boxes for DRC and LVS. The static IR drop takes
ideal supplies at the TopMetal1 pins. The rtl check rests 119 of its 27,465
compare points (the lane predictions) on 20,000 random cycles rather than a
proof.
