.. ===========================================================================
.. integration.rst : chip integration notes for Biscuit-MCR
.. ===========================================================================

===================================
Biscuit-MCR integration notes
===================================

1 Block
=======

Biscuit-MCR is delivered as one hard block, top module ``mcr``, in IHP
SG13G2, in two revisions: the base, for first samples, and the final
revision, which adds the RealVideo 8 strong filter, for production. The
outline is a rectangle of 1.4:1, a die of 1,870.08 x 1,341.90 um with a core
of 1,849.92 x 1,319.22 um, and both revisions share it with every pin
position, macro place and the power grid. The
block routes on Metal1 to Metal5 and uses TopMetal1 for its power grid.
TopMetal2 is free over the whole block for the chip grid and top-level
routing. The ports and their behaviour are given in the interface
specification, and the internal organisation in the design specification.

The ECO revision (ECO 1) is a late functional change of the final revision.
It is built by make from the released final revision's routed database
(revision ``eco1`` in make targets and plusargs), changes only what
``sts_pic_damaged`` reports (Section 10) and adds no pin. Its sign-off
configuration, ``signoff/mcr_final_eco1.toml``, holds its ports, pins,
outline, placement and clock tree equal to the final revision's.

The second ECO revision (ECO 2) is ECO 1 with one more error report. A BASE
packet that selects no plane, which the earlier revisions ignore without an
error, is dropped with error 10 (Section 11). Its RTL is built by make from
ECO 1's patched RTL (revision ``eco2`` in make targets and plusargs). It
adds no pin and changes nothing else at the ports.

The third ECO revision (ECO 3) is ECO 2 with every failed memory response
reported. Errors 6, 7 and 8 are reported once for each failed read beat,
failed write response and memory reset that lost writes, where the earlier
revisions merge a report with a waiting one of its code, and the command port
is closed while such an error waits (Section 12). Its RTL is built by make
from ECO 2's patched RTL (revision ``eco3`` in make targets and plusargs). It
is a metal-only change on the spare cells and adds no pin.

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

Every port except the clocks and resets is registered at the block boundary.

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
parasitics (``make clock-check`` and ``make final-checks``, runs 18 and 22),
are given below. The SRAM clock pins are tapped 0.15 to 0.32 ns ahead of the
mean register leaf, and set the early end of ``clk_core``.

=========== =============================== ===============================
Clock       Base: min / mean / max (ns)     Final: min / mean / max (ns)
=========== =============================== ===============================
clk_core    1.302 / 1.618 / 1.775           1.618 / 1.823 / 1.992
clk_mem     1.111 / 1.151 / 1.170           1.065 / 1.081 / 1.111
=========== =============================== ===============================

The top balances the block against its neighbours with these figures, or
with the clock latency of the timing views of the revision that it builds.
The two clocks must be declared asynchronous at the top. Every crossing
between them lies inside the block, through its own synchronizers and
FIFOs, so the top needs no exception for them.

4 Resets
========

Each domain has its own reset port with asynchronous assertion, and release
is synchronized inside the block. The rules that the top must keep are the
following.

* Each reset is held low for at least 8 cycles of ``clk_mem`` and 8 cycles
  of ``clk_core`` (80 ns at the nominal clocks), with both clocks running.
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
holds its static IR drop to 3% of each rail, measured from these pins: the
sign-off read 0.053% on the base and 0.043% (0.51 mV) on the final
revision, on the workload's power (57.4 mW and 59.0 mW, runs 18 and 22).
The drops of the levels add, so the chip grid must hold its own drop to the
chip's budget less the block's share, which the block keeps far below its
3%.

7 Timing views and hand-off
===========================

The block is handed off with the views below, for every level.
``make handoff`` writes the base's into ``build/handoff/``,
``make final-handoff`` the final revision's into ``build/handoff_final/``,
``make eco1-handoff`` ECO 1's into ``build/handoff_final_eco1/``,
``make spares-handoff`` the spare level's into
``build/handoff_final_eco1_spares/``, ``make eco2-handoff`` ECO 2's into
``build/handoff_final_eco2/`` and ``make eco3-handoff`` ECO 3's into
``build/handoff_final_eco3/``. The pin files of all six are identical, which
the ECO levels' targets check byte for byte against the base's. The spare
level, ECO 2 and ECO 3 also carry ``mcr_spares.csv``, the list of spare cells
with their type, place, group and state (free, tie or used), which the next
metal-only change starts from. ECO 3's list marks as used the spares that
ECO 2 and ECO 3 take. Production masks are those of the spare level, or of
ECO 2 or ECO 3 on the same base layers.

============== ===============================================================
View           Content
============== ===============================================================
GDS            Merged layout, with the density fill on the base and ECO 3
               (``mcr.gds``, Section 13)
LEF            Outline, pins, blockages on Metal1 to TopMetal1 (``mcr.lef``)
Liberty        Block timing at the slow (1.08 V, 125 C), typical (1.20 V,
               25 C) and fast (1.32 V, -40 C) corners, each written with only
               its corner loaded (``mcr_slow.lib``, ``mcr_typical.lib``,
               ``mcr_fast.lib``)
Netlists       Synthesized netlist before scan (``mcr_synth.v``), and the
               routed Verilog netlist with scan chains, without fill cells
               (``mcr.v``) and with every cell and the supplies (``mcr_pg.v``)
SPEF           Extracted parasitics for each corner (``mcr_slow.spef``,
               ``mcr_typical.spef``, ``mcr_fast.spef``), on the base and
               ECO 3 with the fill as grounded metal (Section 13)
SDC            Constraints for the functional and scan-shift modes
Pin file       Pin positions, identical for every revision (``mcr.pins``)
Spare list     Spare level, ECO 2 and ECO 3 only (``mcr_spares.csv``)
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
on ``clk_mem``, each balanced within 10% inside its clock. The chain lengths
are the following (the own scan-shift check, which flushes every chain of
the routed netlist).

=========== ============================= =============================
Chains      Base (flops)                  Final and ECO levels (flops)
=========== ============================= =============================
0 to 5      1,105 to 1,106, ``clk_core``  1,190 to 1,191, ``clk_core``
6 and 7     591, ``clk_mem``              591, ``clk_mem``
=========== ============================= =============================

The spare level's and ECO 2's 101 unused spare flops are on no chain: their
clock is stopped and their reset held, so they keep 0 in every mode (design
plan, Section 16.6).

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
Section 4.2 and 6). The base revision ignores the bit. No pin is added, and
the command stream of the base works unchanged on the final revision.

10 Picture status
=================

Every revision ends each picture with ``sts_pic_done``, and
``sts_pic_damaged``, valid with it, marks a picture whose content in memory
can differ from the one decoded. The revisions differ in the events that
mark a picture, as given below (interface specification, Section 8).

=============== ===============================================================
Revision        Events of the picture that set ``sts_pic_damaged``
=============== ===============================================================
Base, final     Write bursts lost to a memory-domain reset
ECO 1 to ECO 3  Write bursts lost to a memory-domain reset, and write or read
                responses not OKAY (errors 7 and 6)
=============== ===============================================================

The error codes and ``sts_lost_bursts`` are the same in every revision,
except error 10 (Section 11) and the number of reports of errors 6, 7 and 8
(Section 12). On the base and final revisions a picture that
had error 6 or 7 ends unmarked, so the top must also watch the errors
(``sts_err_valid`` and ``sts_err_code``) to know whether the picture can be
used as a reference. Note that error 7 of a picture's last write response
can be reported after that picture's ``sts_pic_done`` when command errors
arrive in the same cycles, so a top that judges pictures by the errors must
allow for it (interface specification, Section 8). On ECO 1 to ECO 3
``sts_pic_damaged`` alone tells it.

11 Configuration errors
=======================

A BASE packet whose picture select (bits 57:56) or plane select (bits 55:54)
is 3 names no plane, and no revision applies it. The revisions differ in
whether the status port shows it, as given below (interface specification,
Sections 4.2 and 8).

=================== ===========================================================
Revision            BASE packet with a select of 3
=================== ===========================================================
Base, final, ECO 1  Ignored without an error
ECO 2, ECO 3        Dropped with error 10
=================== ===========================================================

In every revision the plane that the decoder meant keeps its old base until
a BASE packet with valid selects for it is taken, and a packet that is also
misaligned reports error 4 alone. On the base, final and ECO 1 revisions
such a packet is invisible at the ports, so the top must make sure that the
decoder never sends one. On ECO 2 and ECO 3 error 10 tells the top that the next
picture will use the old base unless a corrected BASE packet follows before
that picture's first MB. Error 10 belongs to no picture and marks none. A
packet that waited behind a picture is reported after that picture's
``sts_pic_done`` (interface specification, Section 8).

12 Memory error reports
=======================

Errors are reported one a cycle, a command error first and then errors 8, 7
and 6 (interface specification, Section 8). A memory error that meets
another error waits. The revisions differ in how the waiting errors are
counted, as given below (interface specification, Sections 8 and 8.1).

=============== ===============================================================
Revision        Reports of errors 6, 7 and 8
=============== ===============================================================
Base to ECO 2   One flag a code. An error that arrives while one of its code
                waits is merged with it, so the reports are a lower bound of
                the failed read beats, write responses and lossy resets
ECO 3           Exactly one report for each, in the same order
=============== ===============================================================

On ECO 3 the command port takes part in the rule, and ``cmd_ready`` is low
while a memory error waits for its report. If a memory error is left
waiting behind the error reported at edge e of ``clk_core``, no packet is
accepted at any edge from e + 1 up to and including the edge of the last
waiting report, and a packet taken earlier is still reported as on the
other revisions.
At most 15 errors wait, and the port opens again within 270 cycles. A
decoder that keeps the valid/ready rules of the command port needs no change
for it. A top that counts the failures must use ECO 3, because the earlier
revisions can report two failures once. On every revision a core reset
clears the waiting errors without a report, and the damage mark and
``sts_lost_bursts`` do not depend on the reports.

13 Fill
=======

The two levels that tape out, the base and ECO 3, carry metal and
front-end fill in their GDS. The final revision, ECO 1, the spare level and
ECO 2 are not filled. The fill is drawn on the kit's filler datatype of
Activ, Metal1 to Metal5 and TopMetal1, as plain rectangles in the top cell,
and meets every density rule of the kit that the block can meet, globally
and in every 800 um window. GatPoly needs no fill. The routed database and
its DEF carry no fill, and a later metal-only change fills again.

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

The hand-off SPEF and Liberty views of the base and ECO 3 are extracted
with every metal fill rectangle taken as a wire of ``VSS``, the pessimistic
case for floating fill, because the kit's extraction of the layout does not
see fill objects (design plan, Section 19.5). The timing with fill meets
every limit in both modes at the three corners (``make fill-timing``,
``make eco3-fill-timing``).

