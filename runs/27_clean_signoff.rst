.. ===========================================================================
.. 27_clean_signoff.rst : make signoff from a clean checkout of release 1.2
.. ===========================================================================

=========================================================
Run 27: make signoff from a clean checkout of release 1.2
=========================================================

1 Setting
=========

``make signoff`` ran as one call in a fresh clone of commit ``032633a``,
with an empty build folder, at ``FLOW_THREADS=8``. It rebuilt the base and
the final revision from their sources, built ECO 1 from the final
revision's routed database, and ran the sign-off command, the hand-off
views and the own checks on each of the three levels.

2 Result
========

The target exited with success after 106 minutes. All three routed layouts
came out byte for byte as those of runs 18, 22 and 26, and the recorded
figures left ``runs/signoff.csv`` unchanged.

=========== ===================== ==========================
Level       DEF digest (SHA-256)  Sign-off
=========== ===================== ==========================
Base        ``995653d87d7ab2e2``  SIGNOFF PASS, 29 checks
Final       ``7f967e8856b6659e``  SIGNOFF PASS, 30 checks,
                                  ``frozen`` 4 of 4
ECO 1       ``be25403ca2a09515``  SIGNOFF PASS, 30 checks,
                                  ``frozen`` 7 of 7, goals
                                  7 of 7
=========== ===================== ==========================

::

    SIGNOFF PASS mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mcr_final: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of the final revision passed
    SIGNOFF PASS mcr_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    pin file identical to the final revision's and the base's
    own checks of the ECO revision passed
    sign-off and own checks passed for every level

The own checks passed on every level: scan shift through all 8 chains, the
four-state reset check on RTL and netlist, utilization, the floorplan and
scan check and the clock report on the routed layout. The three pin files
are identical.

3 Not checked
=============

As in runs 22 and 26: the kit's density rules, the insides of the SRAM
macros, the supplies outside the TopMetal1 pins, and the compare points of
the rtl check that rest on random cycles.
