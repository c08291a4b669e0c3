.. ===========================================================================
.. 23_clean_signoff.rst : make signoff from a clean checkout of release 1.1
.. ===========================================================================

=========================================================
Run 23: make signoff from a clean checkout of release 1.1
=========================================================

1 Setting
=========

``make signoff`` ran as one call in a fresh clone of commit ``f32fd86``,
with an empty build folder, at ``FLOW_THREADS=8``. A first call on the
clone of ``353b0cd`` was stopped during the base's DRC, once the documents
of runs 21 and 22 had landed, so that the release commit is the one
checked. That call had already rebuilt both layouts with the digests below.

2 Result
========

The target exited with success after 61 minutes. Both routed layouts came
out byte for byte as those of runs 18 and 22, and the recorded figures left
``runs/signoff.csv`` unchanged.

=========== ===================== ==========================
Revision    DEF digest (SHA-256)  Sign-off
=========== ===================== ==========================
Base        ``995653d87d7ab2e2``  SIGNOFF PASS, 29 checks
Final       ``7f967e8856b6659e``  SIGNOFF PASS, 30 checks,
                                  ``frozen`` 4 of 4
=========== ===================== ==========================

::

    SIGNOFF PASS mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 195 s
    PASS  drc          3 of 3 items passed, 1668 s
    SIGNOFF PASS mcr_final: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of the final revision passed

Both revisions' hand-off views were written, and their pin files are
identical. The own checks of each passed: scan shift through all 8 chains,
the four-state reset check on RTL and netlist, utilization (base 50.9%
against 51% within 4 points, final 55.1% against 55% within 2 points), the
clock report on the routed layout and the floorplan and scan check (channel
B 35.7% and 52.7%).

::

    base   clk_core     6642     1.302     1.618     1.775     0.473       10
    base   clk_mem      1182     1.111     1.151     1.170     0.059        0
    final  clk_core     7155     1.618     1.823     1.992     0.373       10
    final  clk_mem      1182     1.065     1.081     1.111     0.046        0

3 Not checked
=============

The run checks what the sign-off and the own checks cover. The kit's
density rules, the SRAMs' insides and the chip grid above the TopMetal1
pins stay outside it, as listed in the README.
