.. ===========================================================================
.. 20_strong_window.rst : strong group in the base's four-row window
.. ===========================================================================

==================================================
Run 20: strong group in the base's four-row window
==================================================

1 Cause
=======

The final revision's drop added 805 registers, 5,504 cells and 87,270 um2 to
the base in a flat trial synthesis, against the estimate of 640 registers,
2,500 cells and 61,000 um2. The strong line unit was only 1,127 of these
cells. Most of the rest was the deblocker's row window, grown from four to
eight rows of 16 samples in flops (slot = row mod 8), with the drain word's
8:1 row select, a 16:1 column select on all eight rows for the group and the
write enables of 1,024 flops. Rows -4 to -1 of every strong group had been
read from the line buffer, so they were held twice.

2 Fix
=====

The row window is back to the base's four rows (slot = row mod 4). For a
strong top edge the fill reads nothing from the line buffer, and rows 0 to 3
take the four slots. Once they are complete, the group reads rows -4 to -1
of one 8-column half into a hold register of four line-buffer words and
filters one column a cycle. The hold rows shift one sample a cycle, so they
need no column select, and the slot samples of the column come through the
select of the horizontal units. Luma columns 8 to 15 go first and are
written back to the same words. The drain then takes rows -4 to -1 from the
hold register, and beat 1 of each luma row from the line buffer, in the
base's segment order. The schedule, and why nothing else uses the line
buffer meanwhile, are given in the design specification, Section 14.2.

The change is commit ``5b3fad8``, a new ``rtl/final/base.patch``. The base
RTL, the strong line unit and the testbench are unchanged.

3 Results
=========

Flat trial syntheses at ``FLOW_THREADS=4`` (``make synth`` and
``make final-synth``) gave the figures below. The drop is the final
revision less the base (36,616 cells, 7,814 registers, 1,424,715 um2 with
the SRAM macros). The counts by unit are in the design specification,
Section 14.4.

=================================== ============== ==============
Item                                Eight rows     Four rows
=================================== ============== ==============
Cells, final revision               42,120         41,135
Registers, final revision           8,619          8,327
Area, final revision (um2)          1,511,985      1,488,071
Drop: registers / cells             805 / 5,504    513 / 4,519
Drop: area (um2)                    87,270         63,356
``u_deblock`` own logic, cells      8,567          7,524
Workload, strong filter on          324            333
Workload case, strong clear         307            310
=================================== ============== ==============

Registers and area are now near the estimate, and the cells stay 1.8 times
it, so the estimate was corrected in the specification. The workload with
``strong`` clear is the base's 310, because the window, the line buffer and
port B follow the base schedule. The new paths of the deblocker are at most
27 cells deep in the synthesized netlist (from the group's select into the
first stage of the strong line unit).

All checks of the final revision passed. ``make final-sim`` gave
``12 passed, 0 failed`` and ``FIGURE cycles_per_mb 333``, ``make sim`` on
the base ``12 passed, 0 failed``, and ``make final-reset-split`` gave
``PASS reset_split``. The equivalence check of the final netlist
(``make equivalence`` with the final revision's build folder and files)
found it equal to the RTL. The sign-off's function checks gave the lines
below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 203 s
    figures: bench_cycles_per_mb=333

Coverage is 99.47% of lines and 98.70% of branches, and every new line of
the deblocker is covered. The mutants are 29 of 30 and 18 of 20, with the
three survivors that both revisions had before (a FIFO read Gray pointer
without reset, a register loaded one state early with the same value, a
redundant first-macroblock wait), none of them in the deblocker.

4 Not checked
=============

The run itself laid nothing out. The new RTL is laid out in run 21 and
signed off in run 22. The lint with the final revision's files failed on
six warnings in the top module, the same before and after, because its
waivers named the base's path of that file. The waivers now name the file
in any folder, and ``make final-lint`` passes. No bench
case has a strong top edge in a picture 32 macroblocks wide. A case of that
kind, made with the case generator outside the bench (pictures of 32 by 3
and 1 by 6 macroblocks), passed the final revision's strong, backpressure,
core, memory and both-reset runs. The reset sweep failed on it in the same
way with the eight-row RTL, because that run counts on the two pictures of
its own case.
