.. ===========================================================================
.. 29_eco2_layout.rst : ECO 2 with spare cells and metal alone
.. ===========================================================================

===============================================
Run 29: ECO 2 with spare cells and metal alone
===============================================

1 Run
=====

ECO 2 reports a BASE packet with picture or plane select 3 as error 10
(interface specification, Sections 4.2 and 8). It starts from the spare
level's routed database as ``make spares-layout`` builds it (run 28) and
runs as ``make eco2-layout``: the patch, its mapping onto spare types, the
choice of spares, the connections, the held route and the extraction
(design plan, Section 17).

2 Patch
=======

The patch script takes the spare cells as no part of the design. Its first
version compared the registers' D pins on random values, and found
``cmd_err_code[0]``, ``[1]``, ``[3]`` and ``cmd_err_valid``. The whole
sign-off of that layout (run 32) failed ``equiv`` and ``rtl``: "4 of 8327
registers' next states differ from the synthesised netlist:
u_cmd_front.cmd_err_code[0] ... [3]". Synthesis builds the enable of
``cmd_err_code`` as a clock gate, and the change widens that enable (the
select-3 packet now writes the code), so the gate's ``GATE`` input had to
move too, which no D pin shows. The script now pairs each layout clock gate
with the new netlist's by the registers that it clocks and compares their
enables as well, and it proves every register and clock gate of a changed
unit (844 in ``u_cmd_front``) and every net that it takes from the layout
by SAT, since random values rarely build a BASE packet with select 3.
Against the spare level's netlist the proof fails for exactly the four
registers and the gate, and against ECO 2's finished netlist it passes for
all of them.

==================================================== =========================
Item                                                 Count
==================================================== =========================
Registers and gates changed                          4 registers,
                                                     ``cmd_err_code[0]``,
                                                     ``[1]``, ``[3]`` and
                                                     ``cmd_err_valid`` of
                                                     ``u_cmd_front``, and the
                                                     enable of the clock gate
                                                     of ``cmd_err_code``
Gates in their new cones (new netlist)               67 on 120 nets
Gates in their old cones (layout)                    78 on 130 nets
Gates copied, as synthesized                         19 of 11 types (nor3,
                                                     and2, a22oi, or2, nand3b,
                                                     a21o, nor4, nand2b, and3,
                                                     nand4, nand2, nor2b, nor2)
The same, mapped onto spare types                    31: 13 NAND2, 8 NOR2, 5
                                                     INV, 3 AOI21, 2 OAI21
Layout nets tapped                                   26
Farthest spare from the nets of its gate             224.1 um
==================================================== =========================

The synthesis of the copied gates to the spare types needs a buffer among
the types it may use, so BUF8 is given; the patch did not take one.

3 Routes and kept layers
========================

======================================= ======== ============================
Layout                                  Rerouted Result
                                        nets
======================================= ======== ============================
a Nearest net of the right value        74       Via4 and Metal5 changed on 3
                                                 tapped nets
b Nets wired on Via4 or Metal5 tapped   73       layers kept; sign-off
  only where no other carries the value          ``equiv`` and ``rtl`` fail on
                                                 ``cmd_err_code`` (run 32)
c As b, with the clock-gate enable and  73       layers kept; ``equiv``,
  the SAT proofs                                 ``rtl``, ``frozen`` pass
d As c, a tapped net placed by its pin  74       as c; setup +0.243 ns at
  nearest the changed registers                  sign-off, patch path +0.74 ns
======================================= ======== ============================

In a the patch tapped the buffered copies ``net17734``, ``net2326`` and
``net2344`` of ``u_cmd_front.head_data[29]``, ``[27]`` and ``[31]``. A
tapped net is routed again whole, and these had Metal5 segments, which the
route below Metal5 removed (``frozen``: "layer/Metal5: 3 changes ...
Via4_YX gone"). In b the patch script takes a net with wiring on a kept
layer only where no other net carries the same value; it took
``head_data[27]`` and ``[31]`` themselves and ``net17989`` for ``[29]``.

In b and c the spares were chosen nearest to the middle of every pin of
each net that a gate joins, so a tapped net that runs across the block drew
its gates away: the 31 gates stood in six groups, up to 224 um from their
nets, and the whole sign-off of b (run 32) read the patch path from
``u_cmd_front.head_data[29]`` to ``cmd_err_code[1]`` at +0.006 ns, through
``fanout17988`` (a buf_1 on 215 fF, slew 1.36 ns). In d a tapped net counts
by its pin nearest to the changed registers; the farthest spare stands
184 um from its gate's nets, and the patch path has +0.74 ns in the flow's
report.

Only one group, ``spare_g31``, stands within 200 um of the changed
registers (78 to 95 um, 729 to 760 um, above CB2 at the west edge), so the
patch takes 11 of its cells and the rest from groups 213 um and more away
(design review, row SP-6, for the reach by cell type).

The 74 nets of d are the patch's difference: the 31 output nets of the
spare gates, the 26 layout nets that they tap, the 13 tie nets that the used
spares leave, and the 4 old next-state nets of the changed registers, one of
which also fed the clock gate's enable. Five of them (two old next-state
nets and three tie nets whose loads all left) keep their driver alone and
lose their wiring; 69 are routed, on Metal2 to Metal4, with every other net
held. The old cones' gates stay in place. The layout of d has DEF digest
``2d6440c2e74ff27f``.

``signoff run --only frozen,equiv,rtl`` on c: equivalence with the patched
RTL's netlist and with the RTL proved (the rtl check rests 122 lane compare
points on random cycles, as on every level); ports, pins, pin order, outline, base
layers and clock tree unchanged; Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2 unchanged; cells added, removed, resized and moved 0;
nets rerouted 73. The masks that change are Metal1 to Metal4 and Via1 to
Via3.

4 Timing
========

The flow's extracted timing at the slow corner: clk_core WNS +0.265 ns,
clk_mem +1.185 ns, hold +0.08 ns (the flow's report). The sign-off's slack
check on d (``--only slack,frozen``): func +0.243 / +2.563 / +3.187 ns,
shift +0.891 / +3.447 / +4.901 ns, hold +0.096 ns at the fast corner, as on
the spare level; frozen 12 of 12, nets rerouted 74.
