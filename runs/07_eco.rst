.. ===========================================================================
.. 07_eco.rst : electrical ECO on the routed layout
.. ===========================================================================

==========================================
Run 07: electrical ECO after routing
==========================================

1 Cause
=======

Sign-off's electrical check failed on the layout of run 06 at every corner
and in both modes. The slow corner read as follows.

::

    slew/func/slow_1p08V_125C: 9 pins over, worst u_cmd_front.cmd_err_code[3]$_DFFE_PP0P_/D 4.073 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 55 pins over, worst _36641_/Y 393.6 fF (at most 300)
    fanout/func/slow_1p08V_125C: 1 pins over, worst clkbuf_leaf_35_clk_core/X 9 (at most 8)

Two effects add up on the slew and load misses. The last repair runs on
global-route estimates, and setup and hold repair follow ``repair_design``
there, so their resized cells and 579 hold buffers are never checked for
load again. The global-route report already listed 11 of these pins. After
detailed routing, extraction then reads the long nets heavier, and sign-off
adds 12% of capacitance at its slow corner. The net of
``u_writer.held_data[1][33]`` was estimated at 0.24 pF and extracted at
0.35 pF, which is 0.39 pF at sign-off.

The fanout miss is not in the tree itself. ``clkbuf_leaf_35_clk_core`` left
the tree builder with 7 sinks, and the SRAM tap chooser then hung the taps of
both ports of ``u_mb_buf.u_buffer.u_macro`` on it, because it weighed only
arrival and distance.

2 Fix
=====

A new stage (``flow/eco.tcl``, ``make eco``) sits between detailed routing
and fill, and writes ``6_3_eco.odb``. The fill stage reads it in place of
``6_2_route.odb``. The stage extracts the routed layout with the flow's
rules, reads the result at 1.12 times the capacitance for the slow corner
and 0.88 times for the fast one, as sign-off does, and then repeats a round
until nothing fails, at most three times. In each round, a clock buffer over
8 sinks gives its nearest sinks to a sibling on the same parent net.
``repair_design`` keeps 10% of every limit in hand. Setup and hold are
repaired only where a miss is left. Unchanged cells are locked while the
legalizer runs, every net whose pins or cells changed loses its wires, and
the global and detailed routes are updated incrementally.

The clock tree stage now passes over tree nets that already drive 8 sinks
when it places the SRAM taps. The clock report (``make clock-check``) fails
on any clock net over 8.

3 Results
=========

The ECO was run on two layouts. On a copy of the layout of run 06, it found
exactly the misses that sign-off reported (9, 56 and 1 at the slow corner).
The first round moved ``clockgate$_360/CLK`` to ``clkbuf_leaf_36_clk_core``,
sized 76 cells, added 66 buffers and rerouted 167 nets. Two new buffers
still drove 0.33 and 0.31 pF after routing, and the second round cleared
them with 2 more buffers. That result was checked by the stage's own
extraction only.

The flow was then run to the GDS with ``FLOW_THREADS=8``, which gives a
slightly different netlist from synthesis. Its first round sized 95 cells,
added 85 buffers and rerouted 215 nets with no router violation left, and
no second round was needed. Sign-off (``slack``, ``electrical``, ``clocks``,
``routing`` and ``antenna``) gave the figures below. The before column is
the failed run on the layout of run 06. Slack is setup and hold at the
register ends, in ns, with TNS 0 wherever it is not given.

======================== ================= =================
Item                     Before            After
======================== ================= =================
func, slow, setup        +0.177            +0.217
func, typical, setup     +2.349            +2.672
func, fast, setup        +3.055            +3.229
shift, slow, setup       +0.384            +1.273
shift, slow, recovery    -1.441 / -211.4   +13.689
Hold, worst corner       +0.083 (fast)     +0.083 (fast)
Slew, slow               9 pins            0
Capacitance, slow        55 pins           0
Capacitance, typical     24 pins           0
Capacitance, fast        4 pins            0
Fanout, every corner     1 pin             0
Router violations        0                 0
Antenna                  pass              pass
Clocks                   pass              pass
Standard cells (um2)     865,543           871,723
======================== ================= =================

The shift-mode recovery miss came from a revision of the shift constraints
that the copy had already taken in, not from the ECO. The clock report of
the tree stage gives a skew of 0.328 ns on ``clk_core`` and 0.054 ns on
``clk_mem``, a fanout of at most 8 on every clock net, and every SRAM tap
within its lead.

4 Unchecked
===========

Only the five groups above were run. The rest of sign-off, with DRC, LVS,
gate-level simulation and the IR drop check, was not run on this layout. The
clock tree change did not alter the layout built here, because no tap landed
on a full leaf, so it has been checked only by the clock report.
