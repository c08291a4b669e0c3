.. ===========================================================================
.. 15_final_signoff.rst : whole sign-off of the final revision
.. ===========================================================================

=================================================
Run 15: whole sign-off of the final revision
=================================================

1 Setting
=========

The final revision was built from an empty build folder with ``make
final-gds`` (the layout of run 14 i, byte for byte) and signed off with its
own configuration, which includes the locked limits and a ``[frozen]`` table
whose start is the base's routed layout, keeping ports, pins, pin order and
outline. The run covered both modes at the slow, typical and fast corners,
with the main and extra DRC rules, and recorded its figures in
``runs/signoff.csv`` beside the base's. It took about 45 minutes on 8 cores.

A first run of this sign-off was stopped, because a picture target run in
the same minutes rebuilt the final's build folder with the base's settings
under it. The picture now has a target of its own (``make final-picture``),
the patched RTL copy is only replaced when its content changes, and the
whole final folder was rebuilt from nothing before this run.

2 Verdict
=========

The run ended as follows.

::

    PASS  frozen       4 of 4 items passed, 214 s
    PASS  slack        39 of 39 items passed, 134 s
    PASS  ir           2 of 2 items passed, 1347 s
    PASS  gatesim      24 of 24 items passed, 1473 s
    PASS  mutants      2 of 2 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 2299 s
    SIGNOFF PASS mcr_final: 30 passed; not applicable: rebuilt, levels, faults, record

3 Figures
=========

The main figures of the run are given below beside those of the base's
second sign-off (run 13).

=================================== ================ ================
Figure                              Base (run 13)    Final (run 15)
=================================== ================ ================
Synthesized cells / registers       36,608 / 7,814   42,112 / 8,619
Placed cells, fill left out         48,193           56,517
Cell area                           907,026 um2      1,036,349 um2
Utilization, routed (own script)    53.7%            61.4%
Setup, func, slow / typ / fast      +0.430 / +2.457  +0.190 / +2.275
                                    / +3.109 ns      / +3.002 ns
Setup, shift, slow / typ / fast     +1.089 / +3.577  +0.860 / +3.422
                                    / +4.982 ns      / +4.862 ns
Hold, worst (fast)                  +0.100 ns        +0.099 ns
TNS, every mode and corner          0                0
Static IR drop                      0.070%           0.068%
Power on the workload               60.1 mW          66.6 mW
Workload                            310 cycles/MB    324 cycles/MB,
                                                     strong filter on
Lines / branches covered            99.4% / 98.5%    99.5% / 98.7%
Mutants caught, all / control       29 of 30 / 18    29 of 30 / 18
                                    of 20            of 20
DRC markers                         0                0
=================================== ================ ================

The clock report of the flow on the routed final layout (``make
final-checks``) gives ``clk_core`` 1.678 to 2.194 ns with 0.516 ns of skew
and ``clk_mem`` 0.977 to 1.438 ns with 0.461 ns, within the 2.7 ns and
0.6 ns limits. The pin files that ``make handoff`` and ``make
final-handoff`` write are identical.

4 Own checks
============

``make final-checks`` ran the own checks on the routed final layout, as
follows.

================ ======= ====================================================
Check            Result  Figure
================ ======= ====================================================
Scan shift       pass    8 chains: 1,239 to 1,240 flops on clk_core, 591 on
                         clk_mem
Four-state reset pass    RTL and synthesized netlist
Clock report     pass    as above
Utilization      fail    61.4% against 55% within 4 points
Floorplan        fail    utilization as above, channel B 60.2% against 51%
                         within 6 points; every other item passed
================ ======= ====================================================

The two misses come from the size of the drop, about twice its estimate
(run 14), and stay listed. The kit's density rules were not run, the SRAM
macros are black boxes for DRC and LVS, and the rtl check rests 117 compare
points on random cycles, as on the base.
