# Biscuit-MCR

Biscuit-MCR is the motion-compensation and reconstruction block of a 24-channel
H.263-family video decoder (H.263, RealVideo 8 and Sorenson streams). It takes
macroblock commands from the bitstream decoder, fetches reference pixels over
AXI4 into a four-bank tile cache, interpolates them in four lanes at 1/16 pel,
with resampling up to a 2:1 reduction, adds the residuals of the
inverse-transform block, filters the block edges and writes finished pictures
back over AXI4. It is one flat block in IHP SG13G2 with eight SRAM macros,
`clk_core` at 133 MHz and `clk_mem` at 100 MHz.

![Routed base layout, Metal5 and TopMetal1](runs/layout.png)

## Targets and results

The base revision is signed off: a whole run of the `signoff` command on the
layout built from commit `a95c72f` gave `SIGNOFF PASS` (29 checks, both modes,
slow, typical and fast corners; record in `runs/09_base_signoff.rst`). The
figures below come from that run unless a run record is named.

| Target | Limit | Measured |
|---|---|---|
| `clk_core` setup, slow, 5% OCV, 225 ps | slack >= 0 | +0.217 ns (func), +1.273 ns (shift) |
| `clk_mem` setup, slow, 300 ps | slack >= 0 | +1.846 ns (the flow's own report of the final layout; sign-off gives the worst of all groups above) |
| Placed timing, slow, before the tree | within 5% of each period | `clk_core` +0.474 ns, `clk_mem` +2.357 ns, TNS 0 (flow report of `4_place`) |
| Hold, fast and slow, 50 ps | slack >= 0 | +0.083 ns |
| Insertion delay, every flop and SRAM clock pin | <= 2.7 ns | `clk_core` 1.856 to 2.185 ns, `clk_mem` 0.987 to 1.042 ns (`make clock-check`) |
| Skew per domain | <= 0.6 ns | `clk_core` 0.328 ns, `clk_mem` 0.054 ns (`make clock-check`) |
| Port budgets | 3.0 ns, 5.0 ns on AXI4 | met (sign-off `sdc`, `slack`, `clocks`) |
| Static IR drop per rail | <= 3% | 0.047% (VDD), fed over the TopMetal1 pins |
| Utilization, routed | 51% | 51.6% (`make utilization`) |
| Outline | 1.4:1 | die 1,870.08 x 1,341.90 um, core 1,849.92 x 1,319.22 um |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2; TopMetal1 for supplies only |
| Sustained workload | <= 400 cycles per macroblock | 305 |
| Cells | about 30,000 | 35,821 synthesized, 47,344 placed with the tree, repair, fill and taps |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS clean |
| Power on the workload | | 57.6 mW |

## Status

Closed for the base revision: RTL, testbench (11 runs, 99.9% lines, 99.2%
branches, 28 of 30 and 19 of 20 mutants caught), reference model, protocol
models, constraints by mode, synthesis, floorplan, power grid, scan (8 chains),
placement, clock trees, routing, ECO, GDS, hand-off views and the whole
sign-off. The RTL is frozen at commit `ffc6a81`. Later RTL changes need a
reason from a report, a review or a failing test.

Open:

- The final revision (RealVideo 8 strong intra filter) is not built yet. The
  base ignores the filter's configuration bit.
- `LANES` is fixed at 4. The lanes write one 32-bit macroblock-buffer word per
  group, so other lane counts are not implemented, and the cell count (35,821)
  stays above the estimate of about 30,000.
- Resampling is limited to a 2:1 reduction and a shear of 0.25, so that a
  window fits the cache. Larger reductions are refused with error 5, which
  leaves arbitrary-ratio resampling beyond 2:1 open.
- Three mutants survive: one removes the reset of a FIFO's read-side Gray
  pointer, which no legal reset sequence was seen to expose because the
  pointer is cleared synchronously as well; one slows the filter's progress
  count, which changes only timing; one is the first-MB wait of the command
  front end, made redundant by the port hold after a picture's last
  macroblock.
- DRC density is not checked, and the SRAM macros are black boxes for DRC and
  LVS.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mcr` |
| `tb/` | Self-checking top-level testbench and cell models for own runs |
| `model/` | Reference model, case generator, protocol models |
| `tests/` | Model tests, tests of the own checks, generated bench cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `scripts/` | Own checks: floorplan and scan targets, scan shift, utilization |
| `tools/` | Scripts and make include for the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Records of the runs that decided something, and the sign-off figures |

## Use

The test command, run by CI, is `make test`. It lints the RTL, runs the model
and check tests, runs the sign-off command's lock, design, bench, coverage and
mutant checks, runs the flow through placement with its layout checks, proves
the synthesized netlist equal to the RTL, runs the early sign-off checks on
the placed layout and holds the placed design to the floorplan and scan
targets. It takes about five minutes.

Other targets: `make sim` (all bench runs in Verilator), `make gds` (RTL to
GDS in about two minutes), `make handoff` (GDS, LEF, Liberty and SPEF per
corner, netlists, SDC and the pin file in `build/handoff/`), `make model`
(protocol models, outside CI) and `make signoff` (a clean rebuild to GDS, the
whole sign-off, the hand-off views and the own checks, outside CI).

The project needs the installed `signoff` command, which is its sign-off, the
tools that `tools/README.rst` lists, Verilator, OpenROAD, KLayout, Python 3
with pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`.
