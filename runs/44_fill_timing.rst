.. ===========================================================================
.. 44_fill_timing.rst : timing of the base and ECO 3 with metal fill
.. ===========================================================================

====================================================
Run 44: timing of the base and ECO 3 with metal fill
====================================================

1 Run
=====

The fill stage adds metal fill to the GDS of the base and of ECO 3 and
writes it as a list of rectangles (``7_fill.txt``). The routed DEF and
database stay as released, and the sign-off extracts the DEF, so its timing
does not see the fill. ``make fill-timing`` and ``make eco3-fill-timing``
extract a level at the slow, typical and fast corners without fill and with
the fill's metal as boxes of a special wire of VSS, and time both modes.
Fill is floating metal. Taken as ground it adds the most capacitance that
it can, and the run without fill gives the least, so the two runs bound
the fill's effect.

The base ran with the fill stage's first file, 397,454 metal rectangles on
Metal1 to TopMetal1 (SHA-256 ``4a793b00059a41b8``), and with a test fill.
ECO 3 has no fill file yet and ran with its test fill alone. The test fill
of ``flow/fill_test.tcl`` holds 400 boxes 2 um wide, 0.6 um beside the
wires of the nets of the worst setup paths (300) and of the longest clock
nets (100), and 20 active and poly boxes that timing must pass over. Each
run of one corner takes about 6 s at four threads.

The extraction and the capacitance scales are those of the hand-off views,
not of the sign-off. The base's functional setup at the slow corner is
+0.071 ns here without fill, against +0.280 ns in the sign-off of run 18.
With the fill stage's file, the hand-off's slow SPEF (``HANDOFF_FILL``) is
the same file as the fill timing's.

2 Probe
=======

``make fill-probe`` takes the longest straight wire of one net, puts a box
2 um wide either side at 0.6 um, cut clear of other metal, and extracts
the net without fill, with the boxes as fill objects and with them as VSS
wires. The table gives the net's total capacitance.

=================== ============ ============ ============ =================
Net                 No fill (pF) Fill objects VSS wires    Fill beside it
=================== ============ ============ ============ =================
ECO 3, ``net4616``  0.212694     0.217575     0.237414     868 of 1,512 um
                                 (+2.29%)     (+11.62%)
Base, ``net16667``  0.295568     0.295568     0.319976     847 of 1,619 um
                                 (+0.00%)     (+8.26%)
=================== ============ ============ ============ =================

The extraction sees the VSS wires as ground. Fill objects add less, as
floating metal would, beside ``net4616`` and seven further nets probed, but
nothing beside ``net16667`` at the die edge. The fill timing therefore
adds VSS wires. An earlier probe with the sign-off's extraction put two
boxes 0.6 um beside a 423 um Metal5 wire of ECO 3's ``net1427``. Those
boxes cross the wires of 15 other nets, which this extraction refuses, and
the probe now finds no free room there.

3 Figures
=========

The first table gives the worst slack in ns. Hold is the same in both
modes, and TNS is 0 in every run.

=================== ========= ========= ========= ========= =========
Slack (ns)          Base      Base,     Base,     ECO 3     ECO 3,
                    no fill   fill file test fill no fill   test fill
=================== ========= ========= ========= ========= =========
Setup func slow     +0.0706   +0.0525   +0.0624   +0.0671   +0.0688
Setup func typical  +2.3801   +2.3724   +2.3857   +2.3777   +2.3732
Setup func fast     +3.0508   +3.0477   +3.0565   +3.0952   +3.0989
Setup shift slow    +0.4387   +0.4053   +0.4273   +0.5998   +0.5864
Setup shift typical +3.1809   +3.1634   +3.1748   +3.2372   +3.2294
Setup shift fast    +4.7458   +4.7355   +4.7424   +4.7531   +4.7489
Hold slow           +0.2548   +0.2448   +0.2556   +0.2685   +0.2682
Hold typical        +0.1369   +0.1395   +0.1386   +0.1457   +0.1455
Hold fast           +0.0657   +0.0672   +0.0663   +0.0731   +0.0744
=================== ========= ========= ========= ========= =========

The second table gives the clocks at the slow corner, the earliest and
latest arrival over every register and SRAM clock pin and the skew.

=============================== ========================== ==========================
Clock, slow corner (ns)         No fill                    With fill
=============================== ========================== ==========================
Base ``clk_core``, fill file    1.3552 to 1.8446, 0.4894   1.3972 to 1.8913, 0.4941
Base ``clk_mem``, fill file     1.1414 to 1.2024, 0.0610   1.1925 to 1.2405, 0.0480
ECO 3 ``clk_core``, test fill   1.6862 to 2.0816, 0.3954   1.6895 to 2.0840, 0.3945
ECO 3 ``clk_mem``, test fill    1.0913 to 1.1409, 0.0496   1.0922 to 1.1415, 0.0494
=============================== ========================== ==========================

Every limit is met. The fill stage's file costs the base 18 ps of
functional setup at the slow corner and 33 ps in shift, on the same paths
as without fill:

.. code-block:: text

   func   setup     0.0525    0.0000  u_fill.u_beat_fifo.rd_binary[0]$_DFF_PP0_/Q -> mb_start_half$_DFFE_PP0P_/D
   shift  setup     0.4053    0.0000  u_fill.u_beat_fifo.storage[1][66]$_DFFE_PP_/Q -> mb_start_half$_DFFE_PP0P_/D

It delays the clock pins by 38 to 51 ps at the slow corner. Hold loses
10 ps at the slow corner and gains a little at the typical and fast ones. With the same file as fill objects
the functional setup at the slow corner is +0.0626 ns and ``clk_core``
spans 1.3705 to 1.8614 ns, between the two bounds.

4 Bad inputs
============

Each check of the fill timing was seen to fail.

* A fill file with a line of four fields stopped each run with fill
  (``line 424 does not parse``). ``make fill-timing`` still ran the runs
  without fill, printed ``not run`` for the others and failed.
* A box laid over the Metal5 wire of ``clknet_leaf_0_clk_core`` touched
  that net and ``net15011``, and the extraction refused the layout.
* ``FILL_SLACK_MARGIN=0.1`` asked every slack to keep 0.1 ns. The slow
  corner's functional setup (+0.0706 and +0.0624 ns) and the fast corner's
  hold (+0.0657 and +0.0663 ns) missed it, the table marked those rows
  ``missed``, and the target failed.
* ECO 3's first test fill held a box partly below the die, which the fill
  timing refused. The test fill now keeps within the die.
* Without ``7_fill.txt`` make stops, since no rule makes the file.
* A copy of the probe that left the VSS boxes out failed on an unchanged
  capacitance.

5 Open points
=============

* ECO 3's fill file does not exist yet, and the base's may still change.
  Both levels must be run again with the files that go to the mask.
* Timing with fill is not part of the sign-off, and the hand-off views
  include the fill only once ``HANDOFF_FILL`` is passed by the hand-off
  rules of the two taped-out levels.
* The fill's own rules, its spacing to other metal and its density, are
  left to DRC. The fill timing only refuses metal that touches another net
  or lies outside the die.
