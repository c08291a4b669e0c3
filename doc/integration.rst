.. ===========================================================================
.. integration.rst : chip integration notes for Biscuit-MCR
.. ===========================================================================

===================================
Biscuit-MCR integration notes
===================================

1 Block
=======

Biscuit-MCR is delivered as one hard block, top module ``mcr``, in IHP
SG13G2, in two revisions that both tape out: the base, for first samples,
and the final revision, for production. The outline is a rectangle of 1.4:1,
a die of 1,870.08 x 1,341.90 um with a core of 1,849.92 x 1,319.22 um, and
both revisions share it with every pin position, macro place and the power
grid. The block routes on Metal1 to Metal5 and uses TopMetal1 for its power
grid. TopMetal2 is free over the whole block for the chip grid and top-level
routing. The ports and their behaviour are given in the interface
specification, and the internal organisation in the design specification.

The final revision adds the RealVideo 8 strong filter (Section 9), a wider
rule for damaged pictures (Section 10), error 10 for a BASE packet that
selects no plane (Section 11) and a report of every failed memory response
(Section 12). The last three are the changes first made as ECO 1 to ECO 3
(design specification, Sections 15 to 18). The final revision is laid out
anew from its own RTL in the base's floorplan and adds no pin.

2 Pins
======

Pins are placed by the floorplan script and delivered in the pin file and
the LEF. The pin groups and their edges are the following.

========================================= ====== ===== =====================================
Pins                                      Edge   Count Faces
========================================= ====== ===== =====================================
``clk_core``, ``rst_core_n``              North  2     Centre, between CB0 and CB1
``cmd_*``                                 West   66    Channel A
``res_*``                                 West   35    Middle band
``sts_*``                                 West   32    Middle band
``scan_en``, ``test_mode``, ``scan_in``,  West   18    Channel B
``scan_out``
``axi_ar*``, ``axi_r*``                   East   116   Channel A
``axi_aw*``, ``axi_w*``, ``axi_b*``       East   126   Middle band
``clk_mem``, ``rst_mem_n``                East   2     Middle band
========================================= ====== ===== =====================================

Every port except the clocks, the resets, ``scan_en``, ``test_mode`` and
``axi_wstrb`` (a gate of three ``clk_mem`` flops, interface specification,
Section 7.2) is registered at the block boundary, and the ready and valid
outputs then pass one AND gate with their domain's reset (Section 4).

3 Clocks
========

The block has two clock pins, given below with their targets.

========== ============ =========== ==========================================
Clock      Functional   Scan shift  Notes
========== ============ =========== ==========================================
clk_core   133 MHz      25 MHz      Shared with the decoder and the
           (7.518 ns)   (40 ns)     inverse-transform block
clk_mem    100 MHz      25 MHz      Asynchronous to ``clk_core``
           (10.0 ns)    (40 ns)
========== ============ =========== ==========================================

The insertion delay from each clock pin to every flop and SRAM clock pin is
at most 2.7 ns, with at most 0.6 ns of skew in each domain. The measured
figures of the routed layouts at the slow corner, with their extracted
parasitics (``make clock-check`` and ``make final-checks``, run 52), are
given below. The SRAM clock pins are tapped 0.13 to 0.33 ns (base) and
0.01 to 0.34 ns (final revision) ahead of the mean register leaf, and set
the early end of ``clk_core``.

=========== ============================ ============================
Clock       Base: min / mean / max (ns)  Final: min / mean / max (ns)
=========== ============================ ============================
clk_core    1.234 / 1.562 / 1.699        1.419 / 1.759 / 1.895
clk_mem     1.094 / 1.129 / 1.382        1.088 / 1.104 / 1.129
=========== ============================ ============================

The top balances the block against its neighbours with these figures, or
with the clock latency of the timing views of the revision that it builds.
The two clocks must be declared asynchronous at the top. Every crossing
between them lies inside the block, through its own synchronizers and
FIFOs, so the top needs no exception for them.

4 Resets
========

Each domain has its own reset port. When a port falls, the handshake
outputs of its domain go low at once (``cmd_ready`` and ``res_ready`` for
``rst_core_n``, every AXI4 valid and ready output for ``rst_mem_n``). The
flops of the domain take the reset through a clocked synchronizer, at the
third or fourth rising edge of their own clock after the fall, and release
is synchronized as well. The other domain sees the reset by the third edge
of its own clock (interface specification, Sections 7.2 and 7.3). After a
core reset the memory side starts no burst from the fourth ``clk_mem``
edge, and every write beat that it presents from the edge at which it sees
the reset has ``axi_wstrb`` zero. A beat presented earlier keeps its strobes
until WREADY takes it, as AXI4 requires.

The rules that the top must keep are the following.

* Each reset is held low for at least 8 cycles of ``clk_mem`` and 8 cycles
  of ``clk_core`` (80 ns at the nominal clocks). Both clocks must run while
  a reset is low, because the flops take it only at clock edges.
* ``rst_mem_n`` also resets the memory fabric, so that no transfer of the
  block survives a memory reset.
* ``rst_core_n`` is shared with the decoder and the inverse-transform block,
  so that the residual credits restart on both sides together.
* After a core reset ``cmd_ready`` and ``res_ready`` stay low until the memory
  side has drained every transfer that it started. This takes at most the
  fabric's longest response time for those transfers plus 8 cycles of each
  clock, about 540 ns at 16 cycles of read latency.
* In test mode (``test_mode`` high) the reset ports drive the flops directly,
  so the top must hold them at a controlled level during scan.

5 Memory fabric
===============

The block is a single-ID AXI4 master for reads and for writes. The
interconnect supplies fixed values for ID, lock, cache, protection, QoS and
region. The block relies on the points below.

* Read data returns in request order, as AXI4 requires for one ID.
* Every write burst gets exactly one response. Write responses are counted,
  and a picture ends only when all of them have returned.
* Read bursts are 4 beats at 32-byte aligned addresses and write bursts 1 or
  2 beats at 8-byte aligned addresses. No burst crosses 4 KiB, provided that
  every base and stride is a multiple of 64 bytes, which the block checks.
* A picture written by the block may be used as a reference by the next
  picture with no further ordering, because a picture starts only after
  every write response of the one before.

6 Power
=======

The power pins are the ``VDD`` and ``VSS`` straps on TopMetal1, which the
chip's TopMetal2 straps cross. The feed points lie where the two cross.
``VDDARRAY`` of the SRAMs is joined to ``VDD`` inside the block. The block
holds its static IR drop to 3% of each rail, measured from these pins. The
sign-off reads 0.053% (0.63 mV) on the base and 0.067% (0.80 mV) on the
final revision, on the workload's power (56.8 mW and 59.8 mW, run 52).
The drops of the levels add, so the chip grid must hold its own drop to the
chip's budget less the block's share.

7 Timing views and hand-off
===========================

The block is handed off with the views below, for each revision.
``make handoff`` writes the base's into ``build/handoff/`` and
``make final-handoff`` the final revision's into ``build/handoff_final/``.

============== ===============================================================
View           Content
============== ===============================================================
GDS            Merged layout with metal and front-end fill (``mcr.gds``,
               Section 13)
LEF            Outline, pins, blockages on Metal1 to TopMetal1 (``mcr.lef``)
Liberty        Block timing at the slow (1.08 V, 125 C), typical (1.20 V,
               25 C) and fast (1.32 V, -40 C) corners, each written with only
               its corner loaded (``mcr_slow.lib``, ``mcr_typical.lib``,
               ``mcr_fast.lib``)
Netlists       Synthesized netlist before scan (``mcr_synth.v``), and the
               routed Verilog netlist with scan chains, without fill cells
               (``mcr.v``) and with every cell and the supplies (``mcr_pg.v``)
SPEF           Extracted parasitics for each corner (``mcr_slow.spef``,
               ``mcr_typical.spef``, ``mcr_fast.spef``), with the fill as
               grounded metal (Section 13)
SDC            Constraints for the functional and scan-shift modes
Pin file       Pin positions, identical for both revisions (``mcr.pins``)
============== ===============================================================

The port budgets below are assumed in the block constraints. They are counted
from the mean clock arrival at the port registers, and the top must keep
its side of them.

=================================== ============== ============= ============ =========
Ports                               Clock          Input delay   Output delay Load
=================================== ============== ============= ============ =========
``cmd_*``, ``res_*``, ``sts_*``     ``clk_core``   3.0 ns        3.0 ns       10 fF
Test ports                          ``clk_core``   3.0 ns        3.0 ns       10 fF
``axi_*``                           ``clk_mem``    5.0 ns        5.0 ns       20 fF
=================================== ============== ============= ============ =========

Inputs are assumed to be driven by ``sg13g2_buf_4``. Timing is signed off
with 5% OCV and setup uncertainties of 225 ps on ``clk_core`` and 300 ps on
``clk_mem``, and 50 ps for hold.

8 Scan
======

The block has eight scan chains. They never mix clocks, and are shared
between the clocks in proportion to their flops, six on ``clk_core`` and two
on ``clk_mem``, each balanced within 10% inside its clock. The chain
lengths, from the scan-shift check that flushes every chain of the routed
netlist, are the following.

=========== ============================ ============================
Chains      Base (flops)                 Final (flops)
=========== ============================ ============================
0 to 5      1,108 to 1,109, ``clk_core`` 1,195 to 1,196, ``clk_core``
6 and 7     591 and 592, ``clk_mem``     591 and 592, ``clk_mem``
=========== ============================ ============================

Both clocks shift at 25 MHz with ``scan_en`` high, and ``test_mode`` high
makes the reset ports drive every flop's reset directly. Clock gates take
``scan_en`` as their test enable. The block times ``scan_en`` in the shift
mode from its pin to every scan flop and clock gate, so the top must deliver
it within 3.0 ns of the mean clock arrival of both clocks, and hold it
steady for the 40 ns shift period around each change.

9 Strong filter
===============

The final revision's strong filter is enabled by the ``strong`` bit (bit 14)
of the PICTURE packet, together with ``deblock`` (interface specification,
Sections 4.2 and 6.2). The base revision ignores the bit. No pin is added,
and the command stream of the base works unchanged on the final revision.

10 Picture status
=================

Both revisions end each picture with ``sts_pic_done``, and
``sts_pic_damaged``, valid with it, marks a picture whose content in memory
can differ from the one decoded. The revisions differ in the events that
mark a picture, as given below (interface specification, Section 8).

=============== ===============================================================
Revision        Events of the picture that set ``sts_pic_damaged``
=============== ===============================================================
Base            Write bursts lost to a memory-domain reset
Final           Write bursts lost to a memory-domain reset, and write or read
                responses not OKAY (errors 7 and 6)
=============== ===============================================================

The error codes and ``sts_lost_bursts`` are the same in both revisions, except
error 10 (Section 11) and the number of reports of errors 6, 7 and 8 (Section
12). On the base a picture that had error 6 or 7 ends unmarked, so the top must
also watch the errors (``sts_err_valid`` and ``sts_err_code``) to know whether
the picture can be used as a reference. Note that error 7 of a picture's last
write response can be reported after that picture's ``sts_pic_done`` when
command errors arrive in the same cycles, so a top that judges pictures by the
errors must allow for it (interface specification, Section 8). On the final
revision ``sts_pic_damaged`` alone tells it.

11 Configuration errors
=======================

A BASE packet whose picture select (bits 57:56) or plane select (bits 55:54)
is 3 names no plane, and neither revision applies it. The revisions differ in
whether the status port shows it, as given below (interface specification,
Sections 4.2 and 8).

=============== ===============================================================
Revision        BASE packet with a select of 3
=============== ===============================================================
Base            Ignored without an error
Final           Dropped with error 10
=============== ===============================================================

In both revisions the plane that the decoder meant keeps its old base until a
BASE packet with valid selects for it is taken, and a packet that is also
misaligned reports error 4 alone. On the base such a packet is invisible at the
ports, so the top must make sure that the decoder never sends one. On the final
revision error 10 tells the top that the next picture will use the old base
unless a corrected BASE packet follows before that picture's first MB. Error 10
belongs to no picture and marks none. A packet that waited behind a picture is
reported after that picture's ``sts_pic_done`` (interface specification,
Section 8).

12 Memory error reports
=======================

Errors are reported one a cycle, a command error first and then errors 8, 7
and 6 (interface specification, Section 8). A memory error that meets
another error waits. Error 8 is raised for every memory reset that loses
writes, whether they were outstanding when it fell or produced while it
lasted (interface specification, Section 7.3). The revisions differ in how
the waiting errors are counted, as given below (interface specification,
Sections 8 and 8.1).

=============== ===============================================================
Revision        Reports of errors 6, 7 and 8
=============== ===============================================================
Base            One flag a code. An error that arrives while one of its code
                waits is merged with it, so the reports are a lower bound of
                the failed read beats, write responses and lossy resets
Final           Exactly one report for each, in the same order
=============== ===============================================================

On the final revision the command port takes part in the rule, and
``cmd_ready`` is low while a memory error waits for its report. If a memory
error is left waiting behind the error reported at edge e of ``clk_core``, no
packet is accepted at any edge from e + 1 up to and including the edge of the
last waiting report, and a packet taken earlier is still reported as on the
base. At most 15 errors wait, and the port opens again within 270 cycles. A
decoder that keeps the valid/ready rules of the command port needs no change
for it. A top that counts the failures must use the final revision, because the
base can report two failures once. On both revisions a core reset clears the
waiting errors without a report, and the damage mark and ``sts_lost_bursts`` do
not depend on the reports.

13 Fill
=======

Both revisions carry metal and front-end fill in their GDS (``make fill`` and
``make final-fill``). The fill is drawn on the kit's filler datatype of Activ,
Metal1 to Metal5 and TopMetal1, as plain rectangles in the top cell, to meet
every density rule of the kit that the block can meet, globally and in every
800 um window. GatPoly needs no fill. The routed database and its
DEF carry no fill.

The block keeps fill out of a band inside its edge, 2.0 um wide on Activ and
Metal1 to Metal5 and 4.0 um on TopMetal1, and out of a box 4 um deep and
1 um wider than each signal pin on the pin's layer and the layers beside
it. An abutting neighbour may draw up to its own edge and meets the kit's
spacing to the block's fill.

TopMetal2 belongs to the chip grid, and the block draws nothing on it. Its
global rules (TM2.c and TM2.d, 25% to 70%) are left to the chip: over the
block the chip must bring TopMetal2 to at least 25% with its straps and its
own fill, which may cover the whole outline, since the block has no
TopMetal2 shape and its TopMetal1 pins are reached only by TopVia2 under
the chip's straps.

The hand-off SPEF and Liberty views of both revisions are extracted
with every metal fill rectangle taken as a wire of ``VSS``, the pessimistic
case for floating fill, because the kit's extraction of the layout does not
see fill objects (design specification, Section 19.5). The timing with fill
must meet every limit in both modes at the three corners, and is checked by
``make fill-timing`` and ``make final-fill-timing``.

