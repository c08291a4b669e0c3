.. ===========================================================================
.. 30_eco2_bench.rst : ECO 2 bench with and without the patch
.. ===========================================================================

================================================
Run 30: ECO 2 bench with and without the patch
================================================

1 Run
=====

The bench patch ``eco/eco2_bench.patch`` applies after ECO 1's and adds the
revision ``eco2``: a BASE packet with picture or plane select 3 must give
error 10 at exactly edge n + 3 for a packet taken at edge n, a misaligned
one error 4, and the other revisions no error for such a packet (interface
specification, Sections 4.2 and 8). The review's cases (design review,
Section 10) stand in mid-traffic in seven of the 12 runs.

2 Results
=========

``make eco2-sim`` on ECO 2's RTL: 12 runs passed, 0 failed.

``make eco2-bench-unpatched`` runs the seven runs that hold select-3
packets with ``+revision=eco2`` on ECO 1's RTL. All seven fail on the error
10 check, as they must:

.. code-block:: text

   FAIL errors, on the error 10 check as wanted
     BENCH FAIL at 590.163 ns: packet 0x2300000000000040 taken at core cycle 76: expected error 10, saw none 3 edges after the take
   FAIL pictures, on the error 10 check as wanted
     BENCH FAIL at 288424.311 ns: packet 0x2340000000028940 (case select_picture) taken at core cycle 38362: expected error 10, saw none 3 edges after the take
   FAIL bidir, on the error 10 check as wanted
   FAIL edges, on the error 10 check as wanted
   FAIL reset_mem, on the error 10 check as wanted
   FAIL reset_core, on the error 10 check as wanted
   FAIL reset_both, on the error 10 check as wanted
   PASS eco2-bench-unpatched: 7 run(s) failed on the error 10 check

The first bench patch accepted a command error up to 8 cycles after the
take, and a copy of ECO 2's RTL that delayed every command error to n + 8
passed all 12 runs (design review, row ECO2-2). With the check at exactly
n + 3, copies delayed to n + 4 and to n + 8 fail the same seven runs, and a
copy that raises a spurious error 10 on good BASE packets fails all 12. The
base, final and ECO 1 RTL pass the ECO 2 bench with their own revision.
Those copies stood in a build folder and are not kept.

``make eco2-bench`` (the sign-off's lock, design and bench checks on the
patched copy, run in CI) passes its three checks.
