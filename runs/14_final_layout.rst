.. ===========================================================================
.. 14_final_layout.rst : final revision in the base's frame
.. ===========================================================================

===============================================
Run 14: final revision in the base's frame
===============================================

1 Setting
=========

The final revision is the base with the strong filter: ``make final-rtl``
copies the base's RTL into the build folder and applies the drop's patch
(``rtl/final/base.patch``) and its new file (``mcr_strong_filter.sv``).
Its floorplan stage reads the base's floorplan, reduced to outline, rows,
tracks, pins, the eight macros and the power grid (``flow/frame_def.py``),
and makes none of them again. Every run below went from synthesis to the GDS
at ``FLOW_THREADS=8``.

2 Runs
======

The runs that decided the flow of the final revision are given below, with
the figures of the flow's own reports (``reports/6_3_eco_round*.txt`` at the
slow corner with the sign-off's scaled extraction, and the clock report).

==== ====================================== ============= ============= ============
Run  Change                                 Setup after   Insertion,    Result
                                            the ECO (ns)  skew (ns)
==== ====================================== ============= ============= ============
a    Region over the whole of channel B for not routed    not routed    Channel B
     the deblocker's named cells                                        empty,
                                                                        global
                                                                        route
                                                                        overflow
b    Region made after the scan swap, all   -4.475 placed not routed    Stopped
     of the deblocker in channel B
c    No region                              +0.362 placed not routed    Filter in
                                                                        the middle
                                                                        band
d    Filter registers in 270 x 60 um at the -0.367        2.770, 0.875  Clock,
     foot of channel B                                                  setup and
                                                                        scan_en
                                                                        slew fail
d2   As d in 450 x 120 um                   -0.811 placed not routed    Global
                                                                        route
                                                                        overflow
e    Region at the top of channel B, below  +0.063        2.770, 0.875  Insertion
     the tier-3 opening                                                 and skew
                                                                        fail
f    Leaf buffers across a macro moved to   +0.093        2.535, 0.665  Skew fails
     their loads
g    As f, and single loads moved to a      +0.058        2.715, 0.832  Insertion
     sibling                                                            and skew
                                                                        fail
h    Channel B cap raised to 80%, or 40%    not routed    not routed    Global
     under MBB                                                          route
                                                                        overflow
i    As g, ECO sizes up late clock branches -0.010        2.194, 0.516  Closed in
                                                                        the flow
==== ====================================== ============= ============= ============

Runs a and b showed that the scan swap makes the flops anew, so that a group
made in the floorplan lost its members and its region became a keep-out
that emptied channel B. The region is now made after the swap, at the start
of global placement. Holding every named cell of the deblocker in channel B
(run b) pulled the cells beside the macroblock buffer's pins, which face the
middle band, down into channel B and missed by 4.5 ns. Without a region (run
c) the filter's registers sat in the middle band and the bottom of channel
A, near the macroblock buffer's pins, against the plan. The region of run e,
at the top of channel B below the opening of tier 3 between RES and MBB,
keeps the filter in channel B and its wires short.

The clock report then failed. The latest registers were cells of the
writer's output FIFO that the placer had put into channel B under the
macroblock buffer, once the base's cap on channel B was lifted. Their clock
branch came from the middle band and went round the macro, and a buffer of
the tree drove 0.38 pF. Moving leaf buffers to their loads (run f) cut the
insertion delay, and the ECO of run i sizes up the buffers on the late
branches after routing, which brought both clocks within their limits.
Caps on channel B that would keep the FIFO out (run h) overflowed the middle
band at global route.

3 Result
========

The layout of run i is the final revision's layout, built by ``make
final-gds``. Its figures are given below (flow reports and own scripts).

=================================== ==========================
Figure                              Value
=================================== ==========================
Synthesized cells / registers       42,112 / 8,619
Utilization, placed / routed        55.8% / 61.4%
Channel B, placed / routed          53.2% / 60.2%
Strong filter registers in channel  109 of 109
B
clk_core setup after the ECO, slow  -0.010 ns (scaled), +0.230
                                    ns (nominal)
clk_core insertion, skew            1.678 to 2.194 ns, 0.516 ns
scan_en tree                        1,380 buffers, 6 levels,
                                    worst slew 0.677 ns
=================================== ==========================

The routed utilization is 6.4 points above the planned 55%, and channel B
9.2 points above its target of 51%, because the drop added about twice the
cells of its estimate (Section 14.4 of the specification). Both stay listed
as missed.
