# Biscuit-MCR

Biscuit-MCR is the motion-compensation and reconstruction block of a 24-channel
H.263-family video decoder (H.263, RealVideo 8 and Sorenson streams). It takes
macroblock commands from the bitstream decoder, fetches reference pixels over
AXI4 into a four-bank tile cache, interpolates them in three lanes at 1/16 pel
with arbitrary-ratio bilinear resampling, adds the residuals of the
inverse-transform block, filters the block edges and writes finished pictures
back over AXI4. It is one flat block in IHP SG13G2 with eight SRAM macros,
`clk_core` at 133 MHz and `clk_mem` at 100 MHz. It comes in two revisions in
one outline with identical pins: the base, and the final revision, which adds
the RealVideo 8 strong filter on intra macroblock boundaries.

![Routed final revision, Metal5 and TopMetal1](runs/layout.png)

## Targets and results

Release 1.0 is commit `044dd4c` (tag `v1.0`): both revisions pass the whole sign-off
(`SIGNOFF PASS`) in one outline with identical pins, and the hand-off views of
both build with `make handoff` and `make final-handoff`. After it the base
was laid out again in the same outline, pins, macros and grid, with fewer
added cells (run 18).

The base figures come from the whole sign-off of the layout that commit
`2cbb73e` builds (run 18, `SIGNOFF PASS`), the final figures from the whole
sign-off of the final layout that commit `36d7da3` builds (run 15,
`SIGNOFF PASS`, with the `frozen` check that holds ports, pins, pin order
and outline to the base's routed layout). Later commits rebuild the final
database byte for byte, since the final revision keeps the layout settings of
its sign-off, and its whole sign-off against the base of run 18 passed again
with the same figures. A figure from the flow or an own script names it.

| Target | Limit | Base | Final |
|---|---|---|---|
| Setup, func, slow / typ / fast | slack >= 0 | +0.280 / +2.510 / +3.146 ns | +0.190 / +2.275 / +3.002 ns |
| Setup, shift, slow / typ / fast | slack >= 0 | +0.673 / +3.343 / +4.862 ns | +0.860 / +3.422 / +4.862 ns |
| TNS, every mode and corner | 0 | 0 | 0 |
| Hold, worst (fast) | slack >= 0 | +0.089 ns | +0.099 ns |
| `clk_mem` setup, slow | slack >= 0 | +1.650 ns (the flow's own report, `reports/6_final_timing.txt`) | +1.171 ns (the flow's own report) |
| Insertion delay, `clk_core` | <= 2.7 ns | 1.302 to 1.775 ns (`make clock-check`) | 1.678 to 2.194 ns (`make final-checks`) |
| Insertion delay, `clk_mem` | <= 2.7 ns | 1.111 to 1.170 ns (`make clock-check`) | 0.977 to 1.438 ns (`make final-checks`) |
| Skew, `clk_core` / `clk_mem` | <= 0.6 ns | 0.473 / 0.059 ns | 0.516 / 0.461 ns |
| Port budgets | 3.0 ns, 5.0 ns on AXI4 | met (sign-off `sdc`, `slack`, `clocks`) | met |
| Static IR drop per rail | <= 3% | 0.053% (VDD) | 0.068% (VDD) |
| Utilization, routed | 51% base, about 55% final | 50.9% (`make utilization`) | 61.4% (`make final-checks`), missed |
| Outline | 1.4:1, die <= 2,509,461 um2 | die 1,870.08 x 1,341.90 um, core 1,849.92 x 1,319.22 um | same outline and pins (sign-off `frozen`), macros and grid read from the base |
| Workload | <= 400 cycles per macroblock | 310 | 324 (strong filter on) |
| Cells, synthesized / placed without fill | about 30,000 (base), 32,500 (final) | 36,608 / 45,154 | 42,112 / 56,517 |
| Registers | | 7,814 | 8,619 |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean |
| Power on the workload | | 57.4 mW | 66.6 mW |
| Bench: runs, lines, branches, mutants | | 12 runs, 99.4%, 98.5%, 29/30 and 18/20 | 12 runs, 99.5%, 98.7%, 29/30 and 18/20 |

## Status

Closed: both revisions' RTL (`LANES = 3`, every 16-bit resampling transform,
units split down to single lane groups), the bench of 12 runs for each
revision, the reference model with the strong filter, the protocol models,
constraints by mode with `scan_en` timed in the shift mode, synthesis,
floorplan, power grid, scan (8 chains), placement, clock trees, routing, ECO,
GDS and hand-off views of both revisions, and the whole sign-off of the
base, whose layout meets the 51% utilization (50.9%, run 18). The base RTL
was frozen a second time at commit `db53a2f` (its files are unchanged
since); the final revision is that RTL with the patch and file in
`rtl/final/`. A memory reset inside a split unit (design review, row RA-6)
is covered by the own check `make reset-split` (in CI) and
`make final-reset-split`, not by the sign-off bench, because the check reads
the tag unit's internal part handshake to time each reset, which no
sign-off bench file may do.

Open (each with its figure in `signoff/pending`):

- Utilization of the final revision: it lands at 61.4% routed against
  about 55%, and its channel B at 60.2% against 51%, because the strong
  filter added 5,297 cells, about twice the estimate (run 14). The base's
  lighter layout settings gave it 58.4% once, but its routed clock tree
  closed only through the ECO and did not close on a second layout, so it
  keeps the settings of its sign-off (run 18).
- The cell count stays above the estimate: 36,608 synthesized cells at
  three lanes against about 30,000, because the block has 7,814 registers
  against the 5,000 estimated (run 10 breaks it down by unit).
- Five paths of the base are 31 levels deep against the RTL's rule of 30,
  each one wide add that meets timing by about 0.8 ns (run 11).
- Three mutants survive on both revisions (a FIFO read Gray pointer without
  reset, a register loaded one state early with the same value, a redundant
  first-macroblock wait); no legal input sequence was found that exposes
  them.
- The kit's density rules are not run, because the flow adds no metal fill.
  The SRAM macros are black boxes for DRC and LVS, the static IR drop takes
  ideal supplies at the TopMetal1 pins, and the sign-off's rtl check rests
  118 (base) and 124 (final) compare points (the lane predictions) on random
  cycles rather than a proof.
- `make signoff` ran as one call from a clean checkout of commit `9e39a11`
  (run 19). Both revisions rebuilt byte for byte as in run 18, both gave
  `SIGNOFF PASS` with the recorded figures unchanged, and the base's own
  checks passed. The target still exits with a failure, because the final
  revision's own checks fail its utilization (61.4%) and channel B (60.2%)
  targets, listed above.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file, top `mcr` |
| `rtl/final/` | The final revision's new module and its patch to the base RTL |
| `designs/` | Design description of the final revision |
| `tb/` | Self-checking top-level testbench and cell models for own runs |
| `model/` | Reference model, case generator, protocol models |
| `tests/` | Model tests, tests of the own checks, generated bench cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `scripts/` | Own checks: floorplan and scan targets, scan shift, utilization |
| `tools/` | Scripts and make include for the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configurations of both revisions and the locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Records of the runs that decided something, and the sign-off figures |

## Use

The test command, run by CI, is `make test`. It lints the RTL, runs the model
and check tests, runs the sign-off command's lock, design, bench, coverage and
mutant checks on the base, runs the own check reset_split, runs the flow
through placement with its layout checks, proves the synthesized netlist equal to the RTL, runs the early
sign-off checks on the placed layout and holds the placed design to the
floorplan and scan targets. It takes about five minutes.

Other targets: `make sim` and `make final-sim` (all bench runs of a revision
in Verilator), `make lanes-check` (short runs at the other lane counts),
`make reset-split` and `make final-reset-split` (the own check reset_split
of a revision, outside the sign-off bench, run on the base by `make test`),
`make final-strong-check` (the own check of the final revision's strong
groups under core resets and back-pressure, outside the sign-off bench),
`make gds` and `make final-gds` (RTL to GDS), `make handoff` and
`make final-handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC
and the pin file in `build/handoff/` and `build/handoff_final/`),
`make final-checks` (own checks of the final layout), `make model`
(protocol models, outside CI) and `make signoff` (a clean rebuild of both
revisions to GDS, the whole sign-off of each, the hand-off views and the own
checks, outside CI).

The project needs the installed `signoff` command, which is its sign-off, the
tools that `tools/README.rst` lists, Verilator, OpenROAD, KLayout, Python 3
with pytest, `patch`, and the IHP SG13G2 PDK under `$PDK_ROOT`.
