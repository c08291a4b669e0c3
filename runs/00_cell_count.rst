.. ===========================================================================
.. 00_cell_count.rst : cell counts and the lane count
.. ===========================================================================

======================================
Run 00: cell counts and the lane count
======================================

1 Setting
=========

The lane count ``LANES`` was to be set between 3 and 6 to come nearest to
30,000 cells as placed. The RTL builds each group of a work unit as one
32-bit word of the macroblock buffer, four samples wide, so only
``LANES = 4`` is implemented. No other value was tried.

2 Counts
========

The counts of the synthesized netlists are given below. Cells exclude the
eight SRAM macros.

=================================== =========== =========== ============
Netlist                             Cells       Registers   Clock gates
=================================== =========== =========== ============
First synthesis, no clock gating    40,045      6,805       2
With the final tags and CDC rework  43,417      7,420       2
With clock gating (signed-off base) 35,821      7,421       762
Placed, routed base                 47,344      7,421       762
=================================== =========== =========== ============

The placed count adds the clock trees, the ``scan_en`` tree (about 1,500
buffers at fanout 8), hold and repair buffers, antenna diodes and fill. At
``LANES = 4`` the synthesized count is 19% above the estimate of about 30,000
cells, and a smaller lane count would be needed to come nearer to it.

3 Scan chain split
==================

Of the 7,421 registers, 6,239 are clocked by ``clk_core`` and 1,182 by
``clk_mem``. Eight chains shared in proportion give six chains of 1,039 to
1,040 flops on ``clk_core`` and two of 591 on ``clk_mem``, each clock balanced
within 0.1%. The split was fixed before the pin file was written.
