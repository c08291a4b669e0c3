.. ===========================================================================
.. 50_reset_release.rst : synthesis's SV-265 warnings and the reset release
.. ===========================================================================

=========================================================
Run 50: synthesis's SV-265 warnings and the reset release
=========================================================

1 Run
=====

Synthesis prints warning SV-265 on every level: 20 lines and "282 more
like these" on the base, each of the form "a change of clk_core turns a
clock, gate, set or reset of X and, by way of a register or latch, turns
it back; the pulse may be too short for cells". The lines name
registers that the synchronized core reset clears, ``q`` and ``stage1`` of
``mcr_sync`` and the output registers of the units (``cmd_ready``,
``res_ready``, ``err_write_resp`` and others). Their reset is released by
a register on the same clock (``u_core_reset_sync.stage2`` or
``core_release``, design plan, Section 6.1), so one ``clk_core`` edge
clocks them and, through that register, lets go of their reset. The tool's
help gives that case as its first meaning. The release is then safe when
its recovery and removal checks are met.

The run timed those checks on run 49's build with the layout tool, at the
slow and fast corners, in the functional mode, with the flow's SDC, and
with each filled level's parasitics, fill taken as grounded metal
(``7_fill_<corner>.spef``). The script was written for this run and is not
a project check. It is given here in full:

.. code-block:: tcl

   source flow/common.tcl
   source flow/timing.tcl
   read_libraries slow          ;# fast for the fast corner
   read_db $build/6_final.odb
   read_flow_constraints
   read_spef $build/7_fill_slow.spef
   set_propagated_clock [all_clocks]
   report_checks -path_group asynchronous -path_delay max -group_path_count 3 -format end
   report_checks -path_group asynchronous -path_delay min -group_path_count 3 -format end

It ran with ``FLOW_BUILD`` set to the level's folder and four threads.

2 Result
========

=========== ======= ===================================== =====================================
Level       Corner  Worst recovery (max)                  Worst removal (min)
=========== ======= ===================================== =====================================
Base        slow    +0.97 ns, ``u_lane_ctrl.t_valid``     +0.75 ns, ``u_writer.copy[85]``
Base        fast    +4.30 ns, ``u_core_reset_sync``       +0.27 ns, ``u_writer.copy[85]``
ECO 3       slow    +3.38 ns, ``u_deblock.slot_sample``   +0.62 ns, ``u_mem_up_sync.stage1``
ECO 3       fast    +4.55 ns, ``u_core_reset_sync``       +0.23 ns, ``u_mem_up_sync.stage1``
=========== ======= ===================================== =====================================

Every recovery and removal check is met on both levels that tape out. At
the slow corner on the base, ``report_check_types -min_pulse_width
-violators`` listed no violation. The warnings give no finding beyond the
release timing. The typical corner, the shift mode and the four levels
that do not tape out were not timed in this run. The warnings' other
meanings (races between two clocks, inputs that meet before a clock) were
not examined line by line, because synthesis prints only the first 20 of
its 302 lines.
