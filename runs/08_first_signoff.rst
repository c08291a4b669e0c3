.. ===========================================================================
.. 08_first_signoff.rst : first whole sign-off of the routed base
.. ===========================================================================

========================================
Run 08: first whole sign-off of the base
========================================

1 Setting
=========

The layout of run 06 (commit ``3d35ca1`` RTL, before the ECO stage of run 07)
was judged by a whole run of the sign-off command in both modes, with the
main and extra DRC rules. The run took 33 minutes on 8 cores, most of it the
extra DRC rules on one core each.

2 Results
=========

Twenty-two checks passed, among them equiv, rtl, drc (main and extra
rules), lvs, routing, antenna, grid, clocks, sdc, constrained, exceptions,
coverage and mutants. The checks that failed are listed below with their
report lines.

=========== ====================================================================
Check       Report
=========== ====================================================================
structure   ``2 unread inputs not listed ... res_data[30], res_data[31]``
crossings   ``14268 crossings with no [[crossing]] entry``
electrical  ``slew/func/slow 9 pins over; worst u_cmd_front.cmd_err_code[3] D
            4.073 ns (at most 2.507)``, ``capacitance/func/slow 55 pins over``,
            ``fanout 1 pins over; clkbuf_leaf_35_clk_core/X 9 (at most 8)``
slack       ``recovery/shift/slow -1.4411 ns, rst_core_n to
            u_cmd_front.cfg_wy0[3]/RESET_B; 420 of 2659 endpoints miss``
gatesim     ``final/test=workload ... scan_out 0xe0 in functional operation``
            on every run of the final netlist (the synthesized netlist passed)
power, ir   could not run, because the workload failed on the final netlist
record      ``runs/signoff.csv has no row for mcr``
=========== ====================================================================

3 Causes and fixes
==================

Each miss was traced to one cause, and each got one fix.

=========== ============================================ ==================================
Check       Cause                                        Fix
=========== ============================================ ==================================
structure   Residual bits 31:30 carry nothing by the     Listed under [[allow]] with that
            interface specification.                     reason.
crossings   No entry had been written yet.               Crossings listed by scheme.
            The joined drained level fed a synchronizer  A memory-domain flop joins the
            from two flops through a gate.               two levels first.
electrical  Repair at global route was followed by       ECO stage after detailed routing
            setup and hold repair with no later load     (run 07).
            check, and extraction reads long nets
            heavier. Two SRAM clock taps landed on a
            full leaf.
slack       In shift mode the reset ports drive every    Shift-mode bound of 20 ns, half
            flop through the synchronizer bypass, and    the 40 ns shift period at which
            the functional 5.0 ns bound does not fit     the tester changes them.
            that tree.
gatesim     The bench required scan_out low in           scan_out is undefined in
            functional operation, which the stitched     functional operation; the check
            chains cannot give.                          is removed.
record      First run.                                   The next run records.
=========== ============================================ ==================================

4 Figures
=========

The run reported ``setup_slack_ns=-1.4411`` (the shift recovery miss),
``hold_slack_ns=0.083474``, ``synth_cells=35691``,
``cell_area_um2=8.6554e+05``, ``core_area_um2=2.4405e+06`` and
``bench_cycles_per_mb=305``. Functional setup slack at the slow corner was
+0.177 ns. DRC density was not checked, and the SRAM macros are black boxes
for DRC.
