.. ===========================================================================
.. 09_base_signoff.rst : whole sign-off of the base revision
.. ===========================================================================

=========================================
Run 09: whole sign-off of the base layout
=========================================

1 Setting
=========

The layout was rebuilt from commit ``a95c72f`` with every fix of run 08: the
ECO stage after routing, the shift-mode reset bound, the crossing list, the
registered drained level and the bench without the scan_out check. The whole
sign-off ran in both modes at the slow, typical and fast corners, with the
main and extra DRC rules, and recorded its figures in ``runs/signoff.csv``.
It took 27 minutes on 8 cores.

2 Verdict
=========

The run ended as follows.

::

    PASS  slack        39 of 39 items passed, 154 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  crossings    6 of 6 items passed, 102 s
    PASS  power        4 of 4 items passed, 519 s
    PASS  ir           2 of 2 items passed, 748 s
    PASS  gatesim      22 of 22 items passed, 1009 s
    PASS  drc          3 of 3 items passed, 1614 s
    SIGNOFF PASS mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 Figures
=========

The main figures of the run, with run 08 for comparison, are given below.

=================================== ============ ============
Figure                              Run 08       Run 09
=================================== ============ ============
Setup slack, func slow (ns)         +0.177       +0.217
Setup slack, shift slow (ns)        -1.441       +1.273
Hold slack, fast (ns)               +0.083       +0.083
Slew / capacitance / fanout misses  9 / 55 / 1   0 / 0 / 0
Router violations                   0            0
DRC markers                         0            0
Clock latency, clk_core (ns)        not read     1.906
Clock skew (ns)                     not read     0.346
Static IR drop (%)                  not run      0.047
Power (mW)                          not run      57.6
Standard-cell area (um2)            865,540      871,723
Synthesized cells                   35,691       35,821
=================================== ============ ============

4 Not checked
=============

DRC density was not checked, and the SRAM macros are black boxes for DRC
and LVS. The IR drop is fed ideally over the 36 VDD and 37 VSS TopMetal1 pin
shapes, so it leaves out the chip grid's own drop above them. Power comes from
a workload run without cell delays, so glitch power is left out.
