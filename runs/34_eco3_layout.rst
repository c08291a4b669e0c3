.. ===========================================================================
.. 34_eco3_layout.rst : ECO 3 with spare gates and spare flops, runs 34 to 39
.. ===========================================================================

==============================================================
Runs 34 to 39: ECO 3 with spare gates and spare flops on ECO 2
==============================================================

1 Change and stage
==================

ECO 3 replaces the status unit's three pending flags with counts of the
waiting memory errors (``read_waiting[4:0]``, ``write_waiting[2:0]``,
``reset_waiting``) and closes the command port while one waits (interface
specification, Section 8.1). The stage is ``make eco3-layout`` on ECO 2's
routed database, with ECO 2's scripts extended by parameter:

* ``scripts/eco_patch.py`` pairs the three pending flops with the counts'
  low bits (``--rename``), takes the six other count bits as new flops
  (``--new-registers``) and keeps registers outside the two changed units
  (``--unit``). Without that, the new synthesis had moved the enables of 66
  registers of the fill unit's read slice between a clock gate and their D
  pins, and the script copied 180 gates for them. The changed points are 12:
  the counts, ``sts_err_valid``, ``sts_err_code[0]``, ``cmd_ready`` and the
  enable of the clock gate of ``sts_err_code``.
* ``scripts/spare_map.py`` puts each new flop on the nearest free spare
  flop, joins its ``CLK`` to the nearest ungated ``clk_core`` leaf net of
  flops with a free load, its ``RESET_B`` and ``SCE`` to a spare BUF8 that
  takes over one load of a full net of the status unit's own reset and scan
  enable trees, and stitches the six flops into the chain in front of the
  nearest chain flop.
* ``flow/eco2_patch.tcl`` moves the pins and routes the changed nets
  globally, and the held route of ECO 2 routes them in detail.

The six flops and their joins (run 35), in chain order from
``u_ref_tags.queue_mv_y[2][10]`` to ``u_ref_tags.queue_mv_y[1][5]``:

======================= ======================== ==========================
Spare flop              Register                 Clock leaf
======================= ======================== ==========================
spare_g25_sdfrbpq_1_1   u_status.read_waiting[3] clknet_leaf_125_clk_core
spare_g25_sdfrbpq_1_0   u_status.read_waiting[4] clknet_leaf_125_clk_core
spare_g23_sdfrbpq_1_0   write_waiting[2]         clknet_leaf_129_clk_core
spare_g18_sdfrbpq_1_0   write_waiting[1]         clknet_leaf_108_clk_core
spare_g31_sdfrbpq_1_1   read_waiting[2]          clknet_leaf_121_clk_core
spare_g31_sdfrbpq_1_0   read_waiting[1]          clknet_leaf_121_clk_core
======================= ======================== ==========================

The reset BUF8 (``spare_g31_buf_8_0``) takes over ``u_cmd_front.head_valid``
from ``reset_tree_4_14919``, and the scan-enable BUF8 takes over
``u_ref_tags.y_max_sum[21]`` from ``scan_tree_6_12765``. Each then drives
that load and the six flops.
``build/mcr_final_eco3/eco3_map.json`` lists every spare and pin.

2 Run 34: route held to Metal4
==============================

The first route kept every layer from Via4 up, as ECO 2 did. The held
detailed route left violations on 11 changed nets, all at the west end of
CB2 between the die edge and the macro (x 1 to 10 um, y 588 to 710 um),
beside the command and status pins:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 967.
   [WARNING DRT-9910] 967 violations are left after 0 rounds; this call does not close the route.
   Error: eco_route.tcl, 49 ECO: routed nets with violations: eco3_net_0 eco3_net_15 eco3_net_27 ...

``sts_err_valid`` stands below CB2 and its next state comes from the counts
above it. Its old net crossed the macro on Metal5 (13 segments). With the
guides on Metal5 and the route held below it (a), and with the global route
held to Metal2 to Metal4 as well (b, 137 of global overflow, 1,134
violations), the nets went round CB2's west end and shorted there. The
spare map had also taken two groups below CB2 (g41, g45) for gates whose
nets lie above it.

Fix: the route uses Metal2 to Metal5, global and detailed, and
``--same-band`` makes the spare map take spares between the macro rows of
most of the changed registers first. The ``[frozen]`` table of ECO 3
therefore keeps TopVia1 and the layers above it, not Via4 and Metal5.

3 Run 35: route on Metal2 to Metal5
===================================

The held route closed with no violation on 91 nets: 48 new nets of the 50
used spares, 25 tie nets that they leave, 12 tapped and old next-state
nets, 4 clock leaf nets and the two tree nets that the BUF8s tap. 50
spares are used: 6 flops, 2 BUF8, 13 NOR2, 11 XNOR2, 8 NAND2, 6 XOR2, 2
AOI21 and 2 INV, from 12 groups in channel A; the farthest lies 249 um from
its gate's nets. ``signoff run --only frozen`` passes 11 of 11 items, the
six flops being the only clock-tree change. ``signoff run --only
lock,design,bench`` passes 16 of 16 bench items.

Setup fails. The flow's report (``reports/6_final_timing.txt``):

.. code-block:: text

   clk_core      WNS  -11.001 ns  TNS    -56.233 ns  failing endpoints 8
   clk_mem       WNS    1.185 ns  TNS      0.000 ns  failing endpoints 0

The worst path runs from ``u_status.memory_pending[1]`` through 14 spare
gates in 10 groups to ``spare_g25_sdfrbpq_1_0``, 19.6 ns. Each group holds
one XOR2 and one XNOR2, so the 17 sum gates of the counts spread the cone
over most of channel A's west half, and single-drive spares carry nets of
up to 0.32 pF with slews of up to 2.9 ns. The electrical report also shows
four slew misses (2.92 ns against 2.51, on ``sts_err_valid``'s next state),
one capacitance miss on ``memory_pending[0]`` and two nets tapped to 9
loads (``u_cmd_front.cmd_err_valid`` and ``_41492_``), since the spare map
does not hold a tapped net to the fanout limit. Hold meets (+0.23 ns, the
flow's report).

4 Run 36: no XOR spares
=======================

Mapping the patch without XOR2 and XNOR2 took 64 spares from more groups
(farthest 472 um) and did not help: WNS -11.576 ns, TNS -48.062 ns, 8
failing endpoints. The types were set back to run 35's.

5 Run 37 is the bench
=====================

Run 37 is the bench's record (``37_eco3_bench.rst``).

6 Run 38: two drivers on one net
================================

ECO 3's own checks on run 35's layout passed the scan shift (8,333 flops on
8 chains), utilization, the RTL's four-state reset check, the floorplan and
scan check and the spare check, but failed two:

.. code-block:: text

   XPROP 3657.507 ns core controls unknown: cmd_ready=x ... sts_err_valid=x ...
   ERROR: tools/xprop_tb.sv:331: XPROP FAIL: 1 changes left a control output unknown
   FAIL scan_en tree reaches an enable through 7 levels, 6 derived
   FAIL scan_en tree holds 1 buffers that repair put in, such as spare_g25_buf_8_0

A probe of the routed netlist found the next state of ``write_waiting[1]``
(``eco3_net_29``) unknown while every input of its cone was known: the net
had two drivers, a spare XOR2 and a spare INV2. The spare map numbered the
nets inside the mapped patch from the count of its ports up, and the patch's
own nets, which share the prefix, already held that number. Equivalence and
the sign-off's structure check would have failed on it as well. The map now
skips a number that a port holds and fails on a net with two drivers. It
gives ECO 2's map byte for byte, so ECO 2 did not change.

The scan-enable findings came from the own clock check, which took the
spare BUF8 below a full tree net for a repair buffer. It now counts a spare
BUF8 as one more level and still fails on any other buffer. ECO 2's patch
stage also named the chain net that a pin leaves with escaped brackets and
the one that a pin joins without, so it counted that net twice; it now
strips the escapes, and ECO 2's list is the same.

The layout of run 38 (DEF digest ``f4a657d24b15ac72``) routes 92 nets with
no violation. Every own check of ECO 3 passes (``make eco3-checks``):

.. code-block:: text

   8333 flops on 8 chains, 2458 shift cycles, build 51 s, run 4 s
   PASS scan shift
   utilization               56.2 %   target 55 +- 2
   XPROP PASS (RTL and routed netlist)
   clk_core     7161     1.619     1.826     1.992     0.373       10
   clk_mem      1182     1.065     1.081     1.111     0.046        0
   scan_en tree: 9231 enables, 1326 buffers, 6 to 7 levels (7 derived), fanout at most 8
   scan_chains: {0: 'clk_core 1190', 1: 'clk_core 1191', 2: 'clk_core 1191', 3: 'clk_core 1197', ...}
   spare check passed

Setup still fails (the flow's report):

.. code-block:: text

   clk_core      WNS  -10.717 ns  TNS    -53.176 ns  failing endpoints 7

7 Run 39: spare BUF8s on long nets
==================================

A trial gave each new net whose farthest load lay over 120 um from its
driver the nearest free spare BUF8. The BUF8s of the groups round the status
unit were already taken, so the buffers came from groups farther away, and
the weak drivers then drove long wires to them: 89 spares, WNS -15.042 ns,
slews up to 4.51 ns. The trial was dropped and its code removed.

8 Where this leaves ECO 3
=========================

The layout of run 38 is the one that make builds. It is not signed off:
the counts' logic, 14 gates between two flops, is too deep for spares
spread over 250 um at 133 MHz. The next steps, in order:

* Choose spares by the wire that they add along the patch's paths rather
  than by each gate's nearest free spare.
* Hold tapped nets to 8 loads in the spare map.
* Restructure the counts in the RTL patch so that fewer gates lie between
  two flops (for example a registered increment and decrement), and check
  the bound of Section 8.1 again.

Not tried in these runs: keeping a tapped net's old wiring and adding only
a branch (every changed net is routed again whole, as in ECO 1 and ECO 2).
