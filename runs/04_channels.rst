.. ===========================================================================
.. 04_channels.rst : tier channels re-balanced in the new outline
.. ===========================================================================

=====================================
Run 04: tier channels re-balanced
=====================================

1 Setting
=========

In the outline of run 03 the band heights between the macro tiers were tried
in five ways. Channel B must stay near 35% full, so that the strong filter of
the final revision (about 2,500 cells) fits beside the line buffers, and
channel A and the middle band share what is left. All figures below are from
placement.

2 Trials
========

Each trial is given with its band heights, the partial blockage over channel
B and what placement made of it.

===== ======== ======== ========== ======= ======= ======= ========= =========
Trial B (um)   Mid (um) Cap on B   B       Mid     A       Nets in   Markers
                                                           opening   in it
===== ======== ======== ========== ======= ======= ======= ========= =========
a     177.66   166.32   35%        20.9%   58.8%   61.6%   445       3
b     200.34   143.64   fence      34.3%   54.0%   59.9%   235       18
c     200.34   143.64   none       50.7%   47.6%   58.1%   482       9
d     200.34   143.64   40%        24.9%   58.6%   62.6%   434       2
e     200.34   143.64   55%        31.6%   53.5%   60.5%   298       28
===== ======== ======== ========== ======= ======= ======= ========= =========

Global placement scales a partial blockage by its own target density (0.70),
so a cap of 55% lets channel B reach about 38%. With a cap of 35% or 40%
the filter spilled into the middle band, and without one the middle band's
logic spilled into channel B.

Trial b fenced the filter and the logic between its own registers into
channel B (an inclusive region, the combinational cells given to it by the
registers at both ends of their cones). Repair and the clock tree put their
buffers outside the fence, and legalization then moved buffers that were
pulled into it by up to 835 um, which left the reset tree of the filter
4.5 ns late. Fences were dropped.

3 Decision
==========

Trial e is kept as the starting point for the final outline. There channel B
came out lower than wanted once clock gating had shrunk the filter, and its
height and cap were set again (run 06).

Trial a was also routed, and failed the clock report after extraction. Its
clk_core skew was 0.687 ns, and the tap of ``u_deblock.u_line1`` came 0.039 ns
after the mean of the leaves.
