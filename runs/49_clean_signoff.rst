.. ===========================================================================
.. 49_clean_signoff.rst : make signoff from a clean checkout of release 1.5
.. ===========================================================================

=====================================================
Run 49: make signoff from a clean checkout of ca7e9b4
=====================================================

1 Run
=====

``make signoff`` in a fresh clone of commit ``ca7e9b4`` with an empty build
folder and an empty home folder, as one call. It rebuilt the six levels to
GDS, filled the base and ECO 3, ran the whole sign-off of each level with
``--record``, the base and ECO 3 on their filled GDS with the density rules
on, wrote the hand-off views, and ran every own check, ECO 3's formal check
of its waiting flags and the timing with fill of both filled levels. It
exited with success after 235 minutes.

2 Layouts
=========

Every level rebuilt byte for byte, and so did both filled GDS files.

============== ==================== ==========================================
Level          DEF digest           Built from
============== ==================== ==========================================
Base           ``995653d87d7ab2e2`` the RTL
Final          ``7f967e8856b6659e`` the final RTL, in the base's frame
ECO 1          ``be25403ca2a09515`` the final revision's routed database
Spare level    ``25f821c26081a908`` ECO 1's routed database
ECO 2          ``2d6440c2e74ff27f`` the spare level's routed database
ECO 3          ``bff5c7986096422c`` ECO 2's routed database
============== ==================== ==========================================

============== ==================================== ========================
Level          Filled GDS                           SHA-256, first 16 digits
============== ==================================== ========================
Base           ``build/mcr/7_fill.gds``             ``be3de9e16e65a4ec``
ECO 3          ``build/mcr_final_eco3/7_fill.gds``  ``3d9e048ff8389a13``
============== ==================================== ========================

3 Sign-off
==========

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1846 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (935.04, 670.95) in mcr [open: ...]
   SIGNOFF OPEN mcr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco1_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 1975 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (935.04, 670.95) in mcr [open: ...]
   SIGNOFF OPEN mcr_final_eco3 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
   PASS eco3-flags-proof: flags equal their counts by k-induction
   sign-off and own checks passed for every level

The base and ECO 3 end as in runs 47 and 48: every check passes but drc,
whose one marker is the kit's global TopMetal2 minimum, which stands in the
pending list because TopMetal2 is the chip grid's and the block draws
nothing on it. The four levels that do not tape out pass, as in run 43.
The recorded figures came out equal to those in ``runs/signoff.csv``, which
the run left unchanged. Every hand-off pin file equals the base's.

4 Timing with fill
==================

``make fill-timing`` and ``make eco3-fill-timing``, with the fill as
grounded metal, gave the figures of run 46 to the last digit. The lines of
the functional mode at the slow and fast corners follow; every line of both
tables, shift mode and typical corner among them, ends ``met``.

.. code-block:: text

                                setup              hold                clk_core                    clk_mem
   mode   corner   fill         WNS      TNS      WNS      TNS      min      max     skew      min      max     skew   limits
   base
   func   slow     with      0.0493   0.0000   0.2357   0.0000   1.4530   1.9523   0.4993   1.2312   1.2772   0.0460   met
   func   fast     with      3.0169   0.0000   0.0667   0.0000   0.6183   0.8528   0.2345   0.5087   0.5319   0.0233   met
   shift  slow     with      0.3833   0.0000   0.2357   0.0000   1.4530   1.9523   0.4993   1.2312   1.2772   0.0460   met
   ECO 3
   func   slow     with      0.0208   0.0000   0.2659   0.0000   1.7970   2.1915   0.3944   1.1492   1.1957   0.0465   met
   func   fast     with      3.0719   0.0000   0.0719   0.0000   0.7463   0.8808   0.1345   0.4737   0.4948   0.0211   met
   shift  slow     with      0.5642   0.0000   0.2659   0.0000   1.7970   2.1915   0.3944   1.1492   1.1957   0.0465   met

5 Time taken
============

Each sign-off's last check to end was drc, at 1,846 s (base), 1,650 s
(final), 1,555 s (ECO 1), 1,848 s (spare level), 2,123 s (ECO 2) and
1,975 s (ECO 3) from the sign-off's start, 183 minutes in all; the builds,
fill, hand-off views and own checks took the other 52 minutes.
