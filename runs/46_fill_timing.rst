.. ===========================================================================
.. 46_fill_timing.rst : timing of the base and ECO 3 with their metal fill
.. ===========================================================================

==========================================================
Run 46: timing of the base and ECO 3 with their metal fill
==========================================================

1 Run
=====

The fill stage adds metal fill to the GDS of the base and of ECO 3 and
writes it as a list of rectangles (``7_fill.txt``). The routed DEF and
database stay as released, and the sign-off extracts the DEF, so its timing
does not see the fill. ``make fill-timing`` and ``make eco3-fill-timing``
extract a level at the slow, typical and fast corners without fill and with
the fill's metal as boxes of a special wire of VSS, and time both modes,
one corner a session. Fill is floating metal. Taken as ground it adds the
most capacitance that it can, and the run without fill gives the least, so
the two runs bound the fill's effect.

The fill is that of run 45n, drawn on the kit's 5 nm grid with the gap
held at every corner: 488,868 metal rectangles on the base and 428,480 on ECO
3. The extraction and the capacitance scales are those of the hand-off
views, not of the sign-off, and read lower: the base's functional setup at
the slow corner is +0.071 ns here without fill, against +0.280 ns in the
sign-off of run 18. The first runs of the script, with a test fill of 400
boxes beside the worst paths' nets and with the fill stage's first file,
are not repeated here; they met every limit.

2 Probe
=======

``make fill-probe`` takes the longest straight wire of one net of ECO 3,
``net4616`` on Metal5 (756 um), puts a box 2 um wide either side at 0.6 um,
cut clear of other metal (868 um of the 1,512 um of both sides), and
extracts the net without fill, with the boxes as fill objects of the
database and with them as VSS wires. It runs once in the layout tool and
once in OpenROAD from the DEF, which is how the sign-off extracts.

============================= ============ ============ ============
Extraction                    No fill (pF) Fill objects VSS wires
============================= ============ ============ ============
OpenROAD from the DEF         0.213859     0.213859     0.238897
(as the sign-off)                          (+0.00%)     (+11.71%)
Layout tool from its database 0.212694     0.217575     0.237414
                                           (+2.29%)     (+11.62%)
============================= ============ ============ ============

The sign-off's extraction does not see fill objects at all, and both see
VSS wires as ground. Were the fill written into the routed DEF, the
sign-off would still time the block without it. The fill timing therefore
adds the fill as VSS wires.

3 Figures
=========

The tables give the worst slack and the clocks in ns, without and with
fill. TNS is 0 in every run, and hold is the same in both modes.

Base:

======= ======= ========= ========= ========= ========= ========================= =========================
Mode    Corner  Setup     Setup     Hold      Hold      clk_core min to max, skew clk_mem min to max, skew
                no fill   fill      no fill   fill      with fill                 with fill
======= ======= ========= ========= ========= ========= ========================= =========================
func    slow    +0.0706   +0.0493   +0.2548   +0.2357   1.4530 to 1.9523, 0.4993  1.2312 to 1.2772, 0.0460
func    typical +2.3801   +2.3226   +0.1369   +0.1388   0.9203 to 1.2535, 0.3332  0.7705 to 0.7984, 0.0279
func    fast    +3.0508   +3.0169   +0.0657   +0.0667   0.6183 to 0.8528, 0.2345  0.5087 to 0.5319, 0.0233
shift   slow    +0.4387   +0.3833   +0.2548   +0.2357
shift   typical +3.1809   +3.1569   +0.1369   +0.1388
shift   fast    +4.7458   +4.7307   +0.0657   +0.0667
======= ======= ========= ========= ========= ========= ========================= =========================

Without fill, ``clk_core`` spans 1.3552 to 1.8446 ns (skew 0.4894 ns) and
``clk_mem`` 1.1414 to 1.2024 ns at the slow corner. The fill delays the
clock pins by about 0.1 ns there.

ECO 3:

======= ======= ========= ========= ========= ========= ========================= =========================
Mode    Corner  Setup     Setup     Hold      Hold      clk_core min to max, skew clk_mem min to max, skew
                no fill   fill      no fill   fill      with fill                 with fill
======= ======= ========= ========= ========= ========= ========================= =========================
func    slow    +0.0671   +0.0208   +0.2685   +0.2659   1.7970 to 2.1915, 0.3944  1.1492 to 1.1957, 0.0465
func    typical +2.3777   +2.3196   +0.1457   +0.1459   1.1328 to 1.3614, 0.2286  0.7201 to 0.7481, 0.0280
func    fast    +3.0952   +3.0719   +0.0731   +0.0719   0.7463 to 0.8808, 0.1345  0.4737 to 0.4948, 0.0211
shift   slow    +0.5998   +0.5642   +0.2685   +0.2659
shift   typical +3.2372   +3.2210   +0.1457   +0.1459
shift   fast    +4.7531   +4.7448   +0.0731   +0.0719
======= ======= ========= ========= ========= ========= ========================= =========================

Without fill, ``clk_core`` spans 1.6862 to 2.0816 ns (skew 0.3954 ns) at the
slow corner. Every limit is met on both levels: slack at or above zero,
insertion delay at most 2.7 ns (2.1915 ns at worst) and skew at most
0.6 ns (0.4993 ns on the base). ECO 3's worst path with fill at the slow
corner is ``u_deblock.drain_plane[0]`` to ``u_deblock.seg_data[49]``; the
spare-gate paths of its patch, which the first committed-class fill took
to -0.316 ns, are guarded (run 45).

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

* Timing with fill is the project's own script, not part of the sign-off,
  whose extraction reads the unfilled DEF.
* Grounded fill is the worst case for setup. For hold and the clock skew
  the run without fill is the other bound, and both meet.
* The hand-off views of the base and ECO 3 take the fill in the same way
  (``HANDOFF_FILL``), so the slow SPEF of the hand-off equals the fill
  timing's.
