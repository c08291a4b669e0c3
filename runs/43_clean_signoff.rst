.. ===========================================================================
.. 43_clean_signoff.rst : make signoff from a clean checkout of release 1.4
.. ===========================================================================

=====================================================
Run 43: make signoff from a clean checkout of 082d276
=====================================================

1 Run
=====

``make signoff`` in a fresh clone of commit ``082d276`` with an empty build
folder, as one call. It rebuilt the six levels to GDS, ran the whole
sign-off of each with ``--record``, wrote the hand-off views, and ran every
own check and ECO 3's formal check of its waiting flags. It exited with
success after 214 minutes.

2 Layouts
=========

Every level rebuilt byte for byte.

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

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco1_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mcr_final_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off and own checks passed for every level

The figures of the first five levels equal those of runs 18, 22, 26 and
33, and ECO 3's equal those of run 42. ECO 3's row is new in
``runs/signoff.csv``. Every hand-off pin file equals the base's.
