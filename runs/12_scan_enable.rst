.. ===========================================================================
.. 12_scan_enable.rst : scan_en timed in the shift mode, and its tree
.. ===========================================================================

=================================================
Run 12: scan_en timed in the shift mode
=================================================

1 Setting
=========

Both modes held ``scan_en`` constant by case analysis, behind a tree of
1,439 buffers in 20 levels that repair had finished (run 06), so the
transition between capture and shift was never timed. The shift mode now
times ``scan_en`` from its port, under its 3.0 ns input budget against the
mean arrival of each clock, to the scan-enable pin (SCE) of every scan flop
and clock gate, setup at the slow corner and hold at the fast. The func mode
still holds it at 0. The flow times it at the functional period, which is
stricter, and repair leaves the tree alone. The tree is built by
``flow/scan_tree.tcl`` from the locations of its sinks, with the levels and
sizes derived in Section 11.4 of the specification.

2 Tree
======

The clock report of the routed base (``reports/6_final_clock.txt``, layout
of commit ``6fe9b21``) gives the following.

::

    scan_en tree: 8627 enables, 1241 buffers, 6 to 6 levels (6 derived), fanout at most 8
        after the port  1.739 ns to 2.195 ns, worst setup slack 0.987 ns, worst slew 0.433 ns

The figures before and after are compared below.

=============================== ================== ==================
Item                            Run 06             Commit 6fe9b21
=============================== ================== ==================
Buffers                         1,439              1,241
Levels                          20, by repair      6 at every enable
Fanout                          at most 8          at most 8
Arrival after the port, slow    not timed          1.74 to 2.20 ns
Worst slew at an enable         not checked        0.43 ns
=============================== ================== ==================

3 Finding in the final revision
===============================

The first layout of the final revision failed the clock report with a slew
of 1.357 ns at two clock gates. The clock tree builder had moved those gates
about 150 um, across CB3, away from the leaf buffer that the scan_en tree
had given them, and their nets went round the macro. The tree is now sized
again after the clock tree and on the global routes, with the same rule as
when it is built (a buffer takes the next size until every load is under
0.5 ns). The final layout took six size steps at each of the two points and
reads 0.677 ns, inside the guard of 1.0 ns (run 14). The base took none.

4 Shift-mode figures
====================

The shift-mode slack of the sign-off includes the scan_en paths. The worst
scan_en paths were read from the sign-off's own database and parasitics in
an OpenROAD session (``report_checks -from scan_en``) on the layout of the
development branch, as follows. They are not a sign-off figure.

=============================== ==================
Path                            Slack
=============================== ==================
Setup, slow, to a clk_core gate 33.18 ns
Setup, slow, to a clk_mem flop  34.03 ns
Hold, fast, clk_core            0.51 ns
Hold, fast, clk_mem             0.58 ns
=============================== ==================

The crossing check of the sign-off then found the reset ports reaching every
flop's reset in the shift mode, where ``test_mode`` bypasses the reset
synchronizers, and a shift-mode crossing entry of scheme ``other`` now
names them with its reason.
