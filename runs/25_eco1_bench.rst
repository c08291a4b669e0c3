.. ===========================================================================
.. 25_eco1_bench.rst : ECO 1 bench on the RTL with and without the patch
.. ===========================================================================

==================================================
Run 25: ECO 1 bench with and without the patch
==================================================

1 Run
=====

The bench patch of ECO 1 checks, at every ``sts_pic_done`` under
``+revision=eco1``, that the picture is marked damaged exactly when bursts
were lost or a read beat or write response of the picture was not OKAY.
Responses taken in a core reset's drain belong to no picture. It places
SLVERR answers in mid-traffic for the seven cases of the review
(design review, Section 9), prints a line for each case that occurs, and
fails a run whose cases did not occur.

On the ECO's RTL, ``make eco1-sim`` passed all 12 runs, and the sign-off's
bench check passed (16 of 16 items, 10.4 s of simulation against 40 s). The
workload stays at 333 cycles a macroblock. ``make final-sim`` passes on the
final revision with the locked bench.

2 Without the patch
===================

``make eco1-bench-unpatched`` builds the patched bench with the final
revision's RTL and runs the six runs that place failed answers. It passes
only when one of them fails on the damage check. Four did:

::

    FAIL errors, on the damage check as wanted
      BENCH FAIL at 289303.917 ns: picture 0 (id 0x5a) not marked damaged, with 0 bursts lost, 65 bad read beats and 32 bad write responses
    FAIL pictures, on the damage check as wanted
      BENCH FAIL at 288619.779 ns: picture 0 (id 0xa0) not marked damaged, with 0 bursts lost, 0 bad read beats and 1 bad write responses
      BENCH FAIL at 1047930.261 ns: picture 3 (id 0xa0) not marked damaged, with 0 bursts lost, 1 bad read beats and 0 bad write responses
    FAIL reset_mem, on the damage check as wanted
    PASS reset_core
    FAIL reset_both, on the damage check as wanted
    PASS reset_sweep
    PASS eco1-bench-unpatched: 4 run(s) failed on the damage check

Runs reset_core and reset_sweep pass on both RTLs, as they should: the
answers of the drain mark nothing in either, and the last hit picture of the
sweep is damaged by lost writes. With those two runs alone the target
failed, as it must when the bench cannot tell the two RTLs apart.

3 Not covered
=============

No run places a failed response in the crossing window before a memory
reset (interface specification, Section 7.3). The bench fails a run in which
a memory reset comes within 400 ns of a failed response, since it cannot
tell from the ports whether the core took it. A response in the first cycle
after a memory reset cannot occur, since the fabric is reset with the block.
The nearest runs fail the first read and write after the reset, 14 to 118
memory cycles later.
