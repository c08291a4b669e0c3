.. ===========================================================================
.. 52_clean_signoff.rst : make signoff from a clean checkout of release 2.0
.. ===========================================================================

=====================================================
Run 52: make signoff from a clean checkout of 80aa465
=====================================================

1 Run
=====

``make signoff`` in a fresh clone of commit ``80aa465`` with an empty build
folder and an empty home folder, as one call. It rebuilt both revisions
from their patched RTL to GDS, filled both, ran the whole sign-off of each
with ``--record`` on its filled GDS with the density rules on, wrote the
hand-off views, and ran every own check, the formal check of the final
revision's waiting flags and the timing with fill of both. It exited with status 2 after 140 minutes,
with ``failed: handoff``, the base's hand-off view check (Section 4).

The formal check of the crossing FIFOs (``make crossings-proof`` and
``make final-crossings-proof``) joined the target in commit ``5eca10f``,
after this run, and was run on its own on the same RTL.

2 Layouts
=========

The layouts of the clean run equal those built step by step in run 51.

============== ==================== ====================
Level          DEF digest           Filled GDS
============== ==================== ====================
Base           ``7210ffdb146e73f6`` ``efa6cba6e29e0a29``
Final          ``cd9143a6f7e46baf`` ``18851a3b23c70689``
============== ==================== ====================

Digests are the first 16 digits of SHA-256 of ``build/mcr/6_final.def``,
``build/mcr_final/6_final.def`` and each level's ``7_fill.gds``.

3 Sign-off
==========

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2620 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (935.04, 670.95) in mcr [open: ...]
   SIGNOFF OPEN mcr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 2815 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... in mcr [open: ...]
   SIGNOFF OPEN mcr_final (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Both revisions pass every check but drc, whose one marker is the kit's
global TopMetal2 minimum, which stands in the pending list because
TopMetal2 is the chip grid's and the block draws nothing on it. The
mutant check leaves three survivors on each revision, those of the earlier
releases. The test-mode mutant of the clocked reset synchronizer that
survived in a trial of run 51 is caught by the test test_reset.

4 Own checks
============

Every own check passed but the base's hand-off view check: scan shift
(7,835 and 8,356 flops on 8 chains), utilization (51.0% and 56.0%), the
four-state runs on the RTL and the routed netlists, the clock checks
(``clk_core`` 1.234 to 1.699 ns and 1.419 to 1.895 ns, ``clk_mem`` 1.094 to
1.382 ns and 1.088 to 1.129 ns), the floorplan and scan targets, the final
revision's hand-off view check at all three corners (within 0.0037 ns),
the timing with fill of both revisions (as in run 51, to the last digit),
and the proof of the waiting flags. The two revisions' pin files are
identical (``cmp``, by hand after the run). ``runs/signoff.csv`` took the
recorded figures of both revisions.

The hand-off view check stops at the typical corner of the base:

.. code-block:: text

   FAIL early arrival at axi_wstrb[0] is 1.4142 ns through the view, 1.4498 ns flat

The strobes now leave the writer through a gate of three flops, where the
other outputs leave a flop through a buffer. The view's earliest arrival at
``axi_wstrb`` is up to 0.036 ns earlier than the flat layout's, against a
tolerance of 0.020 ns or 2%, at the typical corner only (0.026 ns within
the slow corner's 2%). The late arrivals agree within 0.3 ps. The fast
corner, which the target did not reach, was run by hand on the same views
and passed (0.0014 ns). An earlier arrival in the view is the pessimistic
side for the fabric's hold check. The miss stands in the pending list.

5 Formal check of the crossing FIFOs
====================================

============================ =========== ======================================
RTL                          Result      Time
============================ =========== ======================================
Base, repaired               PASS prove, 3 min 31 s
                             bmc, cover
Final, repaired              PASS prove, 4 min 17 s
                             bmc, cover
Base, without the repairs    FAIL bmc    failed at step 27 in the request, beat
                             (prove      and output FIFOs
                             undecided)
============================ =========== ======================================

Not run in this run: the ECO levels of release 1.5, which the target no
longer builds.
