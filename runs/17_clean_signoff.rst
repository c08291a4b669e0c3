.. ===========================================================================
.. 17_clean_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

==============================================
Run 17: make signoff from a clean checkout
==============================================

1 Setting
=========

``make signoff`` ran as one call in a fresh clone of commit ``2a6e50d``,
with an empty build folder. It rebuilt both revisions to the GDS at
``FLOW_THREADS=8``, ran the whole sign-off of each with ``--record``, wrote
the hand-off views of each and ran the own checks of each. It took about
80 minutes.

2 Result
========

Both routed layouts came out byte for byte as those signed off in runs 13
and 15, as the digests of their DEF files show.

=========== ===================== ==========================
Revision    DEF digest (SHA-256)  Sign-off
=========== ===================== ==========================
Base        ``e47e6443b980ac37``  SIGNOFF PASS, 29 checks
Final       ``63848f88c32507b4``  SIGNOFF PASS, 30 checks,
                                  ``frozen`` 4 of 4
=========== ===================== ==========================

The recorded figures left ``runs/signoff.csv`` unchanged. The own checks
ended as follows.

::

    == checks-final
    PASS scan shift
    FAIL utilization 61.4% is off the target by more than 4 points
    XPROP PASS
    XPROP PASS
    FAIL utilization 61.4% is not within 4 points of 55%
    FAIL channel B is 60.2% full, not within 6 points of 51%
    failed: checks-final

The base's scan shift, utilization (53.7%, within the check's 4 points),
four-state checks, clock report and floorplan check passed. The target
exits with a failure because of the final revision's utilization and
channel B, which stay listed as missed.
