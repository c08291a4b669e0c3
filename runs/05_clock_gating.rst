.. ===========================================================================
.. 05_clock_gating.rst : clock gates inferred in synthesis
.. ===========================================================================

===================================
Run 05: clock gating in synthesis
===================================

1 Cause
=======

Synthesis had clock gating on, with ``sg13g2_slgcp_1`` as the gate, and still
inferred none (SEQ-011). Of about 5,260 registers with an enable, only 1,127
bits were weighed at all, and 996 of them counted as late or untimed.

::

    [SEQ-011] module mcr: 0 clock gates for 0 bits, of which 0 keep a
    multiplexer; no gate for 131 bits in small sets and 996 with a late or
    untimed enable; 32 register bits are kept

Synthesis gates no enable that lies on a path under a timing exception. The
5.0 ns bound on the reset ports reaches, through the reset synchronizers, the
enable of nearly every register with an asynchronous reset. Dropping the
register policy or the kept registers, a lower ``-min_bits`` and
``-shut_in_reset`` each left the count at 0.

2 Fix
=====

The synthesis script removes the bound on the reset ports after reading the
SDC, so that synthesis times them to their clocks. Layout and sign-off still
read the bound from the SDC. Registers stay kept and paired by name.

3 Results
=========

The cell counts of the two netlists are compared below for the same RTL.

=========================== ============ ============ ============
Figure                      Without      With gates   Change
=========================== ============ ============ ============
Clock gates inferred        0            748          
Register bits behind gates  0            3,943        
Cells                       43,417       35,826       -17.5%
Registers                   7,420        7,420        
Standard-cell area (um2)    695,804      648,092      -6.9%
After tree and hold (um2)   885,912      863,794      -2.5%
=========================== ============ ============ ============

The last row was taken at the same outline (1,867.20 x 1,330.56 um). The
trees behind the gates give back most of the saving, and the mean clock
arrival at the clk_core registers rose by about 0.2 ns after extraction
(1.58 ns in trial c of run 04, 1.81 ns in run 06). An earlier RTL gave 40,724
and 34,013 cells, with 683 gates.

4 Equivalence
=============

The equivalence job now takes the inferred gates as enables
(``clock_gates: as_enables``, which the hints of synthesis ask for). With
``golden_x: free`` the job ended without a proof on both netlists, gated or
not, on the same points in ``mcr_ref_tags``.

::

    diagnosis: points that differ ... (96): _7996_[0]:data, _7996_[1]:data ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The reference holds x where the tag unit reads past the end of its
nine-entry step tables (``x_min_at_x`` and its neighbours, SV-276). With
``golden_x: dont_care`` both netlists were proved equivalent, on the earlier
RTL and on the current one, and ``make equivalence`` passes on the gated
netlist of run 06.

::

    Verdict: EQUIVALENT (exit 0): ... clock_gates: as_enables (a library clock
    gate may stand for the enable of its flip-flops); boxes, compared at their pins alone: 8

5 Outline
=========

The gated netlist sets the outline, from the trial area after the clock tree
and hold repair, as follows.

========================================== ====================
Item                                       Value
========================================== ====================
Standard cells after tree and hold repair  863,794 um2
Macros                                     751,616 um2
Core at 51%                                2,445,330 um2
Core at 1.4:1                              1,850.3 x 1,321.6 um
Core on sites and rows                     1,849.92 x 1,319.22 um
Tier-2 opening                             280.64 um
========================================== ====================

6 Unchecked
===========

Glitches on the gated clocks and the crossings are not covered, since the
job runs with the control rule off. The shift mode of the gates (test enable
on ``scan_en``) is not simulated.
