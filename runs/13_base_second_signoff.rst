.. ===========================================================================
.. 13_base_second_signoff.rst : whole sign-off of the reworked base
.. ===========================================================================

===================================================
Run 13: whole sign-off of the reworked base
===================================================

1 Setting
=========

The base was rebuilt from its frozen RTL (three lanes, the RTL files
unchanged since the rework of runs 10 and 11) through the whole flow at
``FLOW_THREADS=8``, and the sign-off command ran on it in both modes at the
slow, typical and fast corners, with the main and extra DRC rules, and
recorded its figures in ``runs/signoff.csv`` (``--record``). The run took
about 45 minutes on 8 cores, 44 of them in DRC.

The first whole run of this base failed one check, as follows.

::

    FAIL  crossings    7 of 8 items passed, 92 s
            fail unlisted/shift: 2774 crossings with no [[crossing]] entry: rst_core_n
            (asynchronous) to u_core_up_sync.stage1 (clk_mem), rst_core_n (asynchronous)
            to u_xbar.x2_last (clk_core), rst_mem_n (asynchronous) to u_mem_up_sync.stage1
            (clk_core) and 1 more
    SIGNOFF FAIL mcr (not signed off): 28 passed; failed: crossings

With ``scan_en`` no longer held in the shift mode (run 12), the crossing
check follows the reset ports through the ``test_mode`` bypass to every
flop's reset. A shift-mode entry of scheme ``other`` now names the two ports
with its reason. Between the two runs the clock-tree stage also gained the
move of leaf buffers and single loads that lay across a macro from their
branch (run 14). The second run ended as follows.

::

    PASS  crossings    9 of 9 items passed, 99 s
    PASS  slack        39 of 39 items passed, 136 s
    PASS  clocks       16 of 16 items passed, 314 s
    PASS  ir           2 of 2 items passed, 1020 s
    PASS  gatesim      24 of 24 items passed, 1359 s
    PASS  mutants      2 of 2 items passed, 1422 s
    PASS  drc          3 of 3 items passed, 2640 s
    SIGNOFF PASS mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The main figures of the run are compared below with run 09, the sign-off of
the first freeze.

=================================== ================ ================
Figure                              Run 09           Run 13
=================================== ================ ================
LANES                               4                3
Synthesized cells / registers       35,821 / 7,421   36,608 / 7,814
Placed cells, fill left out         47,344 with fill 48,193
Cell area                           871,723 um2      907,026 um2
Utilization, routed (own script)    51.6%            53.7%
Setup, func, slow / typ / fast      +0.217 / +2.672  +0.430 / +2.457
                                    / +3.229 ns      / +3.109 ns
Setup, shift, slow / typ / fast     +1.273 / +3.649  +1.089 / +3.577
                                    / +4.988 ns      / +4.982 ns
Hold, worst (fast)                  +0.083 ns        +0.100 ns
TNS, every mode and corner          0                0
Static IR drop                      0.047%           0.070% (0.84 mV)
Power on the workload               57.6 mW          60.1 mW
Workload                            305 cycles/MB    310 cycles/MB
Lines / branches covered            99.9% / 99.2%    99.4% / 98.5%
Mutants caught, all / control       28 of 30 / 19    29 of 30 / 18
                                    of 20            of 20
DRC markers                         0                0
=================================== ================ ================

The clock report of the flow (``make clock-check`` on the routed layout,
``reports/6_final_clock.txt``) gives the insertion delay and skew, as below.

=========== ============== =========== ==========================
Clock       Insertion (ns) Skew (ns)   SRAM clock pins ahead of
                                       the mean leaf
=========== ============== =========== ==========================
clk_core    1.446 to 2.002 0.556       0.116 to 0.332 ns
clk_mem     0.877 to 0.979 0.102       no SRAM
=========== ============== =========== ==========================

3 What was not checked
======================

The kit's density rules were not run, because the flow places filler cells
but no metal fill. The SRAM macros are black boxes for DRC and LVS. The
static IR drop takes ideal supplies at the block's TopMetal1 pins and leaves
out the chip grid above them. The rtl check rests 117 of its 25,932 compare
points (the lane predictions ``t_pred``) on 20,000 random cycles rather
than a proof, as its note says.
