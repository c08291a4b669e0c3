.. ===========================================================================
.. 01_baseline.rst : first placement of the real RTL
.. ===========================================================================

=====================================
Run 01: first placement of the RTL
=====================================

1 Setting
=========

The real RTL was placed in the trial outline of the plan, a core of
1,660 x 1,185 um, with no timing repair after global placement. Synthesis
gave 40,045 cells, 6,805 of them registers, and 1.394 mm2 with the macros.

2 Results
=========

The placed design filled 79% of the core less the macros. The slow-corner
timing and the global route at the tier-2 opening are given below.

=============== ========= ========== =====================================
Group           WNS (ns)  TNS (ns)   Remark
=============== ========= ========== =====================================
clk_core        -0.807    -18.8      u_ref_tags.unit_kind[1] to
                                     u_warp_gen.s_acc_x[23], 30 levels
clk_mem         +2.445    0
asynchronous    -0.629    -27.1      rst_mem_n to FIFO clear pins
=============== ========= ========== =====================================

The opening was 90.56 um wide, and the router found the following.

::

    Metal2 nets  165  tracks  188  usable  131
    Metal4 nets  190  tracks  188  usable  131
    opening 90.56 um wide, 355 nets cross it, 241 overflow markers inside

The global route overflowed on 7% of the die, and most of the nets through
the opening were logic of the command front end and the tag unit that
placement had pushed out of a full channel A into the middle band.

3 Decisions
===========

The outline is sized from a trial run through the clock tree and hold repair
(runs 02 and 03), and placement gets a timing repair pass before the
placed timing is judged (run 02).
