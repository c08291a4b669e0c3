.. ===========================================================================
.. 41_eco3_closure.rst : ECO 3 closes setup, runs 41a to 41h
.. ===========================================================================

===================================
Runs 41a to 41h: ECO 3 closes setup
===================================

1 Cause
=======

In run 40 the counts' paths missed setup by 12.353 ns. The worst path ran
from ``memory_pending[1]`` (the write count's low bit) through the compare
of the write count, the report priority and the read count's adder to a
read count bit, 14 spare gates in 10 groups. Two things made it long. The
reports waited for a compare of the counts, and the patch was built for
area with nothing timed. Its gates then took the nearest free spare one by
one, so a cone spread over the groups that still held a spare of its type,
and single-drive spares carried nets of up to 0.32 pF.

2 Changes
=========

* RTL patch. A flag beside each count, ``read_any`` and ``write_any``, is
  set while the count is not zero. The reports read the flags, so the
  status unit's report logic is ECO 2's, and a new error that meets a
  report of higher rank adds to its count. ECO 2's pending flops become the
  flags, and the eight count bits are new spare flops. The bench's 12 runs
  pass on the new RTL (``make eco3-sim``).
* Synthesis of the patch. A delay limit of 0.3 ns on every path of the patch
  builds it for depth: 66 gates in at most 7 levels, against 48 gates in 12
  levels for area.
* Spare choice. The nearest-spare choice is refined by simulated annealing
  on an estimate of the patch's arrivals, slews and loads (design plan,
  Section 18.3).
* Fanout buffers. A layout net that the patch would take over 8 loads, or a
  single-drive cell's net with three or more patch loads, feeds the patch
  through a spare BUF8.
* Branches. The router's copy carries ECO 2's wiring of each tapped net that
  only gains pins.

3 Runs
======

Each run is ``make eco3-layout``, judged by the flow's reports
(``reports/6_final_timing.txt``, ``6_final_electrical.txt``).

==== ============================================ ============ ============================================
Run  Change                                       clk_core WNS Electrical misses
==== ============================================ ============ ============================================
40   Run 38's layout, sign-off                    -12.353 ns   13 slew, 3 capacitance, 2 fanout
41a  Flags, patch built for area, nearest spares  -5.104 ns    not read
41b  Patch built for depth, annealed spare choice +0.265 ns    9 slew (2.62 ns), cmd_err_valid at 11 loads
41c  BUF8 on nets over 8 loads                    +0.264 ns    cmd_err_valid at 9, ``memory_pending[1]``
                                                               0.38 pF, ``memory_pending[0]`` 0.37 pF
41d  The BUF8 takes over a load of a full net,    +0.265 ns    9 slew (2.64 ns), ``memory_pending[1]``
     loads in the estimate                                     0.43 pF, ``memory_pending[0]`` 0.31 pF
41e  BUF8 also on single-drive nets with three or +0.265 ns    ``memory_pending[0]`` 0.35 pF,
     more patch loads, wire model recalibrated                 ``memory_pending[1]`` 0.30 pF
41f  Tapped nets keep ECO 2's wiring              +0.265 ns    none
41g  41f held to Metal2 to Metal4                 +0.265 ns    ``memory_pending[0]`` 0.32 pF,
                                                               ``memory_pending[1]`` 0.31 pF
41h  41g, far loads of a buffered net moved to    +0.264 ns    none
     its BUF8
==== ============================================ ============ ============================================

Run 41a's worst path still held 13 gates, from ``memory_pending[2]``
through an adder built for area. In run 41b the patch's paths meet with
0.72 ns to spare. The slew misses lie on ``memory_pending[1]``'s net, which
now drove six spares in three groups beside its old loads.

In run 41e the flags' nets, with one BUF8 as the only new load, still
came to 0.30 to 0.35 pF, against 0.070 and 0.065 pF in ECO 2. Each
runs from its flop above CB2 to the next chain flop below it. In ECO 2 the
route went round CB2's west end. Routed again whole, it went round the east
end, 670 um each way:

.. code-block:: text

   NEW Metal5 ( 133920 587160 ) ( 804480 * )
   NEW Metal2 ( 807360 588840 ) ( * 703920 )
   NEW Metal5 ( 133920 712320 ) ( 727200 * )

4 The branch (run 41f)
======================

The router keeps sound wiring that it finds in its copy and routes only
what is missing. ``scripts/hold_routes.py --keep-from`` therefore puts the
ECO 2 wiring of each tapped net that only gains pins into the copy. 15
nets qualify: the flags' and the reset flag's nets, five other tapped
nets, and seven clock leaf nets that new flops join. Each keeps every
segment and gains a branch:

========================== ============ ============ ============ ============
Net                        ECO 2 shapes ECO 3 shapes Kept         Load (pF)
========================== ============ ============ ============ ============
``memory_pending[1]``      32           48           32           0.065 to 0.102
``net2056``                48           58           47           0.135 to 0.140
``clknet_leaf_120_clk_core`` 63         74           61           0.011 to 0.019
========================== ============ ============ ============ ============

Every electrical miss is gone, and clk_core meets with +0.265 ns. That is
the same path as in ECO 2, and the patch's paths have +0.70 ns. Hold meets
on the patch's paths with +0.18 ns. Layout digest ``bff5c7986096422c``.

5 Layers (runs 41g and 41h)
===========================

Held to Metal4, the route closed with no violation on the changed nets.
Seven tapped nets have Metal5 wiring in ECO 2, so the router could not keep
it and routed them again whole: four clock leaf nets, ``net2056`` and the
two flags' nets. In run 41g the flags' nets missed the capacitance limit
by up to 0.02 pF. In run 41h the flags' far loads, the chain flops below
CB2, moved to the BUF8s, and the electrical report was clean. Either way
those seven nets lose their Metal5 shapes. The layer comparison was run on
41g only, where exactly those seven nets differ on Via4 and Metal5. Since
Via4 and Metal5 change in every variant, run 41f's Metal2 to Metal5 route
stands, with its branches. Run 41h's change to the spare map was taken out.

6 Own checks of run 41f
=======================

``make eco3-checks`` passes:

.. code-block:: text

   8335 flops on 8 chains, 2462 shift cycles, build 56 s, run 5 s
   PASS scan shift
   utilization               56.2 %   target 55 +- 2
   XPROP PASS  (RTL and routed netlist)
   clk_core     7163     1.619     1.824     1.992     0.373       10
   floorplan and scan checks passed
   spare_flops_used: 8
   spare check passed

The chain that takes the eight flops holds 1,199 flops. Spares used: 8
flops, 9 BUF8 (two for reset, two for scan enable, five fanout buffers),
21 NOR2, 16 NAND2, 11 AOI21, 9 INV, 6 XNOR2, 2 XOR2 and 1 OAI21. Nets
rerouted: 147 routed again and 8 whose wiring is removed. The derivation is
in ``signoff/mcr_final_eco3.toml``.

The flops, in chain order from ``u_warp_gen.start_y[26]`` to
``u_warp_gen.s_y[13]``, are listed in the table below.

======================= ============================ ==========================
Spare flop              Register                     Clock leaf
======================= ============================ ==========================
spare_g04_sdfrbpq_1_0   ``read_waiting[0]``          clknet_leaf_120_clk_core
spare_g06_sdfrbpq_1_0   ``read_waiting[4]``          clknet_leaf_112_clk_core
spare_g12_sdfrbpq_1_0   ``read_waiting[3]``          clknet_leaf_108_clk_core
spare_g18_sdfrbpq_1_0   ``read_waiting[2]``          clknet_leaf_108_clk_core
spare_g13_sdfrbpq_1_0   ``write_waiting[2]``         clknet_leaf_192_clk_core
spare_g27_sdfrbpq_1_0   ``write_waiting[0]``         clknet_leaf_150_clk_core
spare_g30_sdfrbpq_1_0   ``write_waiting[1]``         clknet_leaf_152_clk_core
spare_g15_sdfrbpq_1_0   ``read_waiting[1]``          clknet_leaf_129_clk_core
======================= ============================ ==========================

Reset comes through ``spare_g15_buf_8_0`` for seven flops, which takes over
``u_cmd_front.cfg_wx0[23]`` from ``reset_tree_4_14963``. The eighth,
``spare_g30``, takes its reset through ``spare_g30_buf_8_0``, which takes
over ``u_ref_tags.look_col[1]`` from ``reset_tree_4_14993``. Scan enable
comes in the same way through ``spare_g04_buf_8_0`` and
``spare_g27_buf_8_0``, which take over ``u_warp_gen.start_x[7]`` and
``u_xbar.x1_group[16]``.

7 Not checked
=============

The estimate of the spare choice is not calibrated beyond the nets of run
41d (0.11 to 0.20 fF/um routed, against 0.15 in the model). Its worst
arrival of 8.64 ns compares with about 7.86 ns in the flow's report.
