.. ===========================================================================
.. 19_clean_signoff.rst : make signoff from a clean checkout after run 18
.. ===========================================================================

=======================================================
Run 19: make signoff from a clean checkout after run 18
=======================================================

1 Setting
=========

``make signoff`` ran as one call in a fresh clone of commit ``9e39a11``,
with an empty build folder, at ``FLOW_THREADS=8``.

2 Result
========

Both routed layouts came out byte for byte as those of run 18, as the
digests of their DEF files show.

=========== ===================== ==========================
Revision    DEF digest (SHA-256)  Sign-off
=========== ===================== ==========================
Base        ``995653d87d7ab2e2``  SIGNOFF PASS, 29 checks
Final       ``63848f88c32507b4``  SIGNOFF PASS, 30 checks,
                                  ``frozen`` 4 of 4
=========== ===================== ==========================

The base's sign-off ended as follows, and its recorded figures left
``runs/signoff.csv`` unchanged.

::

    PASS  drc          3 of 3 items passed, 1840 s
    SIGNOFF PASS mcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base's hand-off views were written, with a pin file identical to that of
run 18, and its own checks passed: scan shift, utilization (50.9%), the
four-state reset check on the RTL and on the netlist, the clock report and
the floorplan and scan check.

The final revision's sign-off ended with ``SIGNOFF PASS mcr_final: 30
passed``, its hand-off views were written with the same pin file as the
base's, and its own checks ended as follows.

::

    FAIL utilization 61.4% is off the target by more than 4 points
    FAIL utilization 61.4% is not within 4 points of 55%
    FAIL channel B is 60.2% full, not within 6 points of 51%
    failed: checks-final

The target therefore exits with a failure on the final revision's
utilization and channel B, which stay listed as missed. The run took about
85 minutes.
