.. ===========================================================================
.. 37_eco3_bench.rst : ECO 3 bench with and without the patch
.. ===========================================================================

================================================
Run 37: ECO 3 bench with and without the patch
================================================

1 Run
=====

The bench patch ``eco/eco3_bench.patch`` applies after ECO 1's and ECO 2's
and adds the revision ``eco3``: every failed read beat, write response and
memory reset that lost writes must give exactly one report of its code by
the end of the run, a report of 6 may not pass a waiting 7, no packet may
be taken while a settled memory error waits, and at most 15 settled errors
may wait (interface specification, Sections 7.3, 8 and 8.1). The design
review's cases (Section 12) stand in mid-traffic in six of the 12 runs.

2 Results
=========

``make eco3-sim`` on ECO 3's RTL first passed 11 of 12 runs. ``warp``
failed:

.. code-block:: text

   BENCH FAIL at 451113.831 ns: error 6 reported while 1 error(s) 7 wait, the oldest taken at the port 105.7 ns ago

Two failed write responses of a back-to-back group reached the status unit
113.2 and 125.8 ns after the port took them, where Section 7.3 gave 3
``clk_mem`` and then 7 ``clk_core`` cycles (82.6 ns). The first four
responses fill the writer's four-entry token FIFO, whose full flag sees the
core's reads up to 5 ``clk_mem`` cycles late, and the fifth and sixth wait
in the response slice. The writer is unchanged since the base, so Section
7.3 was wrong in every revision. It now gives 7 ``clk_mem`` and then 6
``clk_core`` cycles for a write response (115.1 ns at the nominal clocks;
design review, row ECO3-18), and the bench settles write responses on that
figure. ``make eco3-sim`` then passed 12 of 12 runs, and ``signoff run
signoff/mcr_final_eco3.toml --only lock,design,bench`` passed 16 of 16
bench items.

``make eco3-bench-unpatched`` runs six runs with ``+revision=eco3`` on
ECO 2's RTL. Four fail on the exact count, as they must:

.. code-block:: text

   FAIL errors, on the exact count as wanted
     BENCH FAIL at 289920.393 ns: exact count: 96 error pulses with code 6, for 105 failed responses
   FAIL bidir, on the exact count as wanted
     BENCH FAIL at 865521.027 ns: exact count: 1 error pulses with code 6, for 2 failed responses
   FAIL warp, on the exact count as wanted
     BENCH FAIL at 1069266.345 ns: exact count: 416 error pulses with code 6, for 424 failed responses
   FAIL edges, on the exact count as wanted
     BENCH FAIL at 1718340.393 ns: exact count: 91739 error pulses with code 6, for 91744 failed responses
   PASS reset_mem
   PASS reset_core
   PASS eco3-bench-unpatched: 4 run(s) failed on the exact count

3 Limits
========

The ports never brought more than about one settled error near the bound
of 15: failed beats arrive slower than one a core cycle, so the storm in
``edges`` makes almost no wait, and the bound check was seen to fail only
with ``+wait_bound=4`` on ECO 2's RTL. The command-port rule is checked
only for settled errors. After a memory reset the first failed answer
comes only with a new request, not in the first cycle. The order of error 8
ahead of 7 is not checked, and the exact count of error 8 only in
``reset_mem``. No run places a memory reset within 115 ns of a write
response.
