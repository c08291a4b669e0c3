.. ===========================================================================
.. 32_eco2_signoff.rst : whole sign-off of ECO 2's layout b
.. ===========================================================================

==============================================
Run 32: whole sign-off of ECO 2's layout b
==============================================

1 Run
=====

``signoff run signoff/mcr_final_eco2.toml`` on layout b of run 29, the
first with every layer from Via4 up unchanged, without ``--record``.

2 Result
========

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco2/tb/mcr_tb_axi_check.sv
   PASS  frozen       12 of 12 items passed, 214 s
   FAIL  equiv        5 of 6 items passed, 351 s
           fail registers: 4 of 8327 registers' next states differ from the synthesised netlist: u_cmd_front.cmd_err_code[0], u_cmd_front.cmd_err_code[1], u_cmd_front.cmd_err_code[2], u_cmd_front.cmd_err_code[3]
   FAIL  rtl          5 of 6 items passed, 460 s
   PASS  lvs          11 of 11 items passed, 544 s
   PASS  drc

The bench, coverage, mutant, gate-simulation, power and drop checks could
not run: the patched bench copy was being replaced by ``make eco2-tb`` when
the run started, after the bench patch changed. ``make eco2-signoff`` and
``make signoff`` build the copy first.

``equiv`` and ``rtl`` failed on ``cmd_err_code``: the patch had moved its D
pins but not the enable of its clock gate, which the change also widens.
The patch script now compares clock-gate enables and proves the changed
units by SAT (run 29, layout c).

The setup slack of layout b was +0.006 ns, on the patch path from
``u_cmd_front.head_data[29]`` to ``cmd_err_code[1]``, through spares spread
over six groups; layout d places the gates by each tapped net's pin
nearest the changed registers and reads +0.243 ns (run 29). Routing,
antennas, the grid, DRC, LVS, slack in every mode and corner, clocks and
the frozen check (cells added, removed, moved and resized 0, layers from
Via4 up unchanged) passed on b.
