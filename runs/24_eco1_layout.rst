.. ===========================================================================
.. 24_eco1_layout.rst : ECO 1 on the routed final revision
.. ===========================================================================

==============================================
Run 24: ECO 1 on the routed final revision
==============================================

1 Run
=====

ECO 1 marks a picture damaged also for a write or read response that is not
OKAY (interface specification, Section 8). The RTL patch changes the
writer's picture flag alone and adds no register. The ECO starts from the
final revision's routed database as ``make final-gds`` builds it (DEF digest
``7f967e8856b6659e``, run 22) and runs as three stages of ``make
eco1-layout``: the patch and its placement, the routes of the patched nets,
and the netlist with its extraction.

2 Patch
=======

The patched RTL was synthesized by the flow's own script. The whole
netlist changes shape with it (41,127 cells before, 41,099 after, in other
proportions), so the patch is not read from a netlist difference. The patch
script simulates the routed layout's netlist and the new netlist on the
same 4,096 random values of every register, macro output and input port,
and a register whose next state differs is changed. It found exactly the two
registers of the RTL change. Each new cone is then copied from the register
back, and every net whose values equal those of a net in the layout is taken
from the layout instead. The sign-off's equivalence check proves the result.

==================================================== =========
Item                                                 Count
==================================================== =========
Registers changed                                    2
Gates in their new cones (new netlist)               18 on 32 nets
Gates in their old cones (layout)                    24 on 36 nets
Nets of the new cones found in the layout            6
Gates copied (a21oi, nor3, nor2)                     3
Gates of the old cones left dead and removed         3
Fill cells removed under the new cells               6
Fill cells added in the gaps beside them             9
Nets whose pins changed, new nets included           9
==================================================== =========

The nets taken from the layout include the buffered copies of
``u_writer.err_write_resp`` and ``u_fill.err_read_resp`` that already run to
the status unit beside the writer, so the new gates stand next to the
writer (x 56 to 100 um, y 578 to 718 um). Each new cell starts at the middle
of the nearest pins of its nets, the fill is taken out, every start cell is
locked and the legalizer places the new cells. The start fill that they do
not overlap goes back with its name and place.

3 Routes
========

Three ways of routing the changed nets were tried. Each was judged by the
sign-off's frozen and routing checks and by the extracted timing.

============================== ======== =========== ========= ==============
Routing                        Rerouted Setup slow  Slew      Router DRC
                               nets     (ns)        misses
============================== ======== =========== ========= ==============
a Router free, wires of the    19       +0.264      0         0
  changed nets removed
b Held copy, new global route  12       -1.924      1         0
c Held copy, incremental       12       +0.245      0         0
  global route's guides
============================== ======== =========== ========= ==============

In a, the detailed router also moved seven nets that the patch had not
touched, to make room next to the new pins and along the two long nets
from the fill unit, for example ``u_xbar.x2_word[226]`` at x 1,028 um. The
copy from a memory of those wires does not hold them. In b and c, every
other routed net is written as special wiring in a copy of the layout, the
router routes the nine nets there, and their wires are spliced back into the
patched layout. In b the global route of that copy took the special wiring
as full blockage, and ``eco1_net_1`` went round the channel for 1,904 um
(slew 6.65 ns at ``eco1_cell_2/A``, setup -1.924 ns). In c the guides are
those of the incremental global route in the patched layout, and the nets
keep their lengths (``eco1_net_1`` 315 um, ``u_writer.damaged`` 372 um
against 297 um before). The held wiring is drawn in the copy with square
ends, so the copy's checker reports 20 joints of its own on held nets. None
names a routed net, which the stage checks, and the router's checker finds
no violation in the spliced layout. Variant c is the stage.

4 Figures
=========

The figures of variant c against the final revision, from the sign-off's
timing on its own extraction (run 22 and a partial run of the ECO level),
are the following.

================================== ======================== ========================
Figure                             Final (run 22)           ECO 1 (run 24 c)
================================== ======================== ========================
Setup, func, slow / typ / fast     +0.265 / +2.563 / +3.187 +0.245 / +2.563 / +3.187
Setup, shift, slow / typ / fast    +0.891 / +3.447 / +4.901 +0.891 / +3.447 / +4.901
Hold, worst (fast)                 +0.096                   +0.096
Standard-cell area (um2)           930,038                  930,041
Cells added / removed / moved      none                     3 / 3 / 0
Nets rerouted                      none                     12
================================== ======================== ========================

The worst setup path is the final revision's, from the deblocker's
``drain_plane[0]`` to ``seg_data[49]``. It lost 20 ps because the new route
of ``net3090`` (the writer's completion term, 1,267 um) runs 73 um beside
``drain_plane[0]``, whose load rose from 107.9 to 114.5 fF. The paths
through the patch have +1.77 ns of setup and +0.53 ns of hold slack at the
slow corner.

5 Targets
=========

The ECO's own targets in ``signoff/mcr_final_eco1.toml`` bound it by the
synthesized difference. A copy of the whole new cones in place of the old
would add at most 18 cells, remove at most 24 and reroute at most the 32 and
36 nets of the two cones, 68 in all. No start cell may move or change size.
The ECO uses 3, 3 and 12 of these.

6 Not done
==========

No spare cells were placed in the released layouts, so the ECO changes the
base layers. A metal-only ECO on a later revision needs spare gates and
flops, with tied inputs, placed before the layout is frozen. The nets whose
wires are removed are routed whole again, so a net that only gained a load,
such as ``net3090``, can take a new path. The rerouting of the whole net is
what moved the worst path by 20 ps.
