# Biscuit-MCR

Biscuit-MCR is the motion-compensation and reconstruction block of a 24-channel
H.263-family video decoder (H.263, RealVideo 8 and Sorenson streams). It takes
macroblock commands from the bitstream decoder, fetches reference pixels over
AXI4 into a four-bank tile cache, interpolates them in three lanes at 1/16 pel
with arbitrary-ratio bilinear resampling, adds the residuals of the
inverse-transform block, filters the block edges and writes finished pictures
back over AXI4. It is one flat block in IHP SG13G2 with eight SRAM macros,
`clk_core` at 133 MHz and `clk_mem` at 100 MHz.

It comes in six levels in one outline with identical pins. The base is for
first samples. The final revision adds the RealVideo 8 strong filter on
intra macroblock boundaries. Four levels follow on the routed final
revision: ECO 1 marks a picture damaged when a write or read response of it
fails; the spare level places 66 groups of spare cells in ECO 1's free
sites; ECO 2, metal only, reports a BASE packet with picture or plane
select 3 as error 10; and ECO 3, metal only with spare flops, reports every
failed memory response once. ECO 3 is the production level. The base and
ECO 3, which tape out, carry metal and front-end fill to the kit's density
rules; the final revision, ECO 1, the spare level and ECO 2 do not tape out
and stay unfilled.

![Placed cells and macros of ECO 3, spare groups circled, spares used by ECO 2 in cyan and by ECO 3 in yellow](runs/layout.png)

## Targets and results

Release 1.5 is commit `ca7e9b4`. It adds metal and front-end fill to the
two levels that tape out (design plan, Section 19) and changes no routed
database. `make signoff` from a clean checkout of that commit rebuilt every
level byte for byte, the filled GDS of the base and ECO 3 among them, gave
`SIGNOFF PASS` on the final revision, ECO 1, the spare level and ECO 2, and
`SIGNOFF OPEN` on the base and ECO 3, wrote the hand-off views with
identical pin files, ran every own check, ECO 3's flag proof and the timing
with fill among them, and exited with success in 235 minutes (run 49). On
the base and ECO 3 every check passes, DRC with the density rules and LVS
on the filled GDS among them, but the kit's global TopMetal2 minimum, which
stands open because TopMetal2 is the chip grid's and the block draws
nothing on it (runs 47, 48 and 49). The timing with the fill taken as
grounded metal meets every limit on both levels (runs 46 and 49).

Release 1.4 is commit `082d276`: `make signoff` from a clean checkout of it
gave `SIGNOFF PASS` on all six levels, without fill (run 43). Release 1.3
is commit `48e7f6b`, release 1.2 `032633a`, release 1.1 `f32fd86` and
release 1.0 `044dd4c`.

The table gives the base, the final revision and the production level. The
base figures come from the whole sign-off of run 18 (DEF digest
`995653d87d7ab2e2`), the final revision's from run 22 (`7f967e8856b6659e`),
with the `frozen` check that holds ports, pins, pin order and outline to the
base's layout, and ECO 3's from run 42 (`bff5c7986096422c`), made with the
scripts of commit `8b74383` and equal in run 43. ECO 1, the spare level and ECO 2 keep their
figures in `runs/` (runs 26 and 33). A figure from the flow or an own script
names it.

| Target | Limit | Base (run 18) | Final (run 22) | ECO 3 (run 42) |
|---|---|---|---|---|
| Setup, func, slow / typ / fast | slack >= 0 | +0.280 / +2.510 / +3.146 ns | +0.265 / +2.563 / +3.187 ns | +0.243 / +2.446 / +3.179 ns |
| Setup, shift, slow / typ / fast | slack >= 0 | +0.673 / +3.343 / +4.862 ns | +0.891 / +3.447 / +4.901 ns | +0.890 / +3.446 / +4.901 ns |
| TNS, every mode and corner | 0 | 0 | 0 | 0 |
| Hold, worst (fast) | slack >= 0 | +0.089 ns | +0.096 ns | +0.096 ns |
| `clk_mem` setup, slow | slack >= 0 | +1.650 ns (the flow's report, `reports/6_final_timing.txt`) | +1.189 ns (the flow's report) | +1.185 ns (the flow's report) |
| Insertion delay, `clk_core` | <= 2.7 ns | 1.302 to 1.775 ns | 1.618 to 1.992 ns | 1.619 to 1.992 ns |
| Insertion delay, `clk_mem` | <= 2.7 ns | 1.111 to 1.170 ns | 1.065 to 1.111 ns | 1.065 to 1.111 ns |
| Skew, `clk_core` / `clk_mem` | <= 0.6 ns | 0.473 / 0.059 ns | 0.373 / 0.046 ns | 0.373 / 0.046 ns |
| Port budgets | 3.0 ns, 5.0 ns on AXI4 | met (sign-off `sdc`, `slack`, `clocks`) | met | met |
| Static IR drop per rail | <= 3% | 0.053% (VDD) | 0.043% (VDD) | 0.043% (VDD) |
| Utilization, routed | 51% base, about 55% final | 50.9% (`make utilization`) | 55.1% (`make final-checks`) | 56.2% with the spare cells (`make eco3-checks`) |
| Channel B, routed | 35% base, 51% final | 35.7% | 52.7% | 54.4% |
| Outline | 1.4:1, die <= 2,509,461 um2 | die 1,870.08 x 1,341.90 um, core 1,849.92 x 1,319.22 um | same outline and pins (sign-off `frozen`) | same outline, pins, base layers, clock tree and layers from TopVia1 up as ECO 2, but for the eight used spare flops (sign-off `frozen`) |
| Workload | <= 400 cycles per macroblock | 310 | 333 (strong filter on) | 333 |
| Cells, synthesized / placed without fill | about 30,000 (base), 32,500 (final) | 36,608 / 45,154 | 41,127 / 49,576 | 41,037 (the patched RTL's synthesis) / 51,017 with 1,441 spare cells |
| Registers | | 7,814 | 8,327 | 8,335, eight of them on spare flops |
| Density, global and in 800 um windows | the kit's rules (Activ 35 to 55%, Metal1 to Metal5 35 to 60%, windows 25 to 75%, TopMetal1 25 to 70%) | met but TopMetal2: Activ 35.61%, Metal1 41.78%, Metal2 38.02%, Metal3 38.87%, Metal4 38.77%, Metal5 42.66%, TopMetal1 42.36%, lowest window 33.2% (run 45n) | not filled | met but TopMetal2: Activ 36.12%, Metal1 41.51%, Metal2 35.38%, Metal3 36.62%, Metal4 36.49%, Metal5 42.18%, TopMetal1 42.36%, lowest window 30.6% (run 45n) |
| TopMetal2 density | 25% (the kit's) | 0%: the chip grid's layer, left to the chip (pending) | not filled | 0%, as the base (pending) |
| Timing with fill (own script, fill as grounded metal) | slack >= 0, insertion <= 2.7 ns, skew <= 0.6 ns | func setup slow +0.049 ns, shift +0.383 ns, hold fast +0.067 ns, `clk_core` 1.453 to 1.952 ns (skew 0.499 ns), `clk_mem` 1.231 to 1.277 ns (run 46) | not filled | func setup slow +0.021 ns, shift +0.564 ns, hold fast +0.072 ns, `clk_core` 1.797 to 2.192 ns (skew 0.394 ns), `clk_mem` 1.149 to 1.196 ns (run 46) |
| DRC, LVS | clean | on the filled GDS with the density rules: 1 marker, TM2.c (pending), LVS clean (runs 47 and 49); without fill (run 18): 0 markers | 0 markers, LVS clean | on the filled GDS with the density rules: 1 marker, TM2.c (pending), LVS clean (runs 48 and 49); without fill (run 42): 0 markers |
| Power on the workload | | 57.4 mW | 59.0 mW | 59.1 mW |
| Bench: runs, lines, branches, mutants | | 12 runs, 99.4%, 98.5%, 29/30 and 18/20 | 12 runs, 99.5%, 98.7%, 29/30 and 18/20 | 12 runs, 99.5%, 98.7%, 29/30 and 18/20 |

Each ECO level is made on the routed layout of the level before it, and
its `frozen` check holds what it keeps. The second table gives their
changes. Setup is that of the functional mode at the slow corner and hold
that of the fast corner, before and after the change.

| Level | Cells added / removed / moved / resized | Spares used | Nets rerouted | Masks changed | Setup before / after | Hold before / after |
|---|---|---|---|---|---|---|
| ECO 1 (run 26) | 3 / 3 / 0 / 0 | none (a21oi, nor3 and nor2 placed in freed fill sites) | 12 | every layer | +0.265 / +0.245 ns | +0.096 / +0.096 ns |
| Spare level (runs 31 and 33) | 1,340 and 101 spare flops / 0 / 0 / 0 | none; 1,441 placed in 66 groups | 334 tie nets | every layer | +0.245 / +0.243 ns | +0.096 / +0.096 ns |
| ECO 2 (run 33) | 0 / 0 / 0 / 0 | 31: 13 NAND2, 8 NOR2, 5 INV, 3 AOI21, 2 OAI21 | 74 | Metal1 to Metal4, Via1 to Via3 | +0.243 / +0.243 ns | +0.096 / +0.096 ns |
| ECO 3 (run 42) | 0 / 0 / 0 / 0 | 83: 8 scan flops, 9 BUF8, 21 NOR2, 16 NAND2, 11 AOI21, 9 INV, 6 XNOR2, 2 XOR2, 1 OAI21 | 155: 147 routed, 15 of them branched from ECO 2's wiring, and 8 whose wiring is removed | Metal1 to Metal5, Via1 to Via4 | +0.243 / +0.243 ns | +0.096 / +0.096 ns |

Insertion delay and skew are those of the own clock checks (`make
clock-check`, `make final-checks`, `make eco3-checks`) on the routed layout
with its extracted parasitics. Synthesized cells are the sign-off's count
(`runs/signoff.csv`), and placed cells those of `make utilization`.

## Status

Closed: both revisions' RTL (`LANES = 3`), the bench of 12 runs for each
revision, the reference model, the protocol models, constraints by mode,
synthesis, floorplan, power grid, scan (8 chains), placement, clock trees,
routing, GDS and hand-off views of every level, and the whole sign-off of
every level. ECO 1, ECO 2 and ECO 3 each have their RTL and bench changes as
patches in `eco/`, the interface specification and model by revision, a
review (design review, Sections 9, 10 and 12), a scripted stage on the
routed database of the level before, hand-off views and own checks. The
spare level's plan and review are in the design plan, Section 16, and the
design review, Section 11. The base RTL was frozen a second time at commit
`db53a2f`, and the final revision is that RTL with the patch in
`rtl/final/`.

ECO 3 reports every failed read beat, write response and memory reset that
lost writes once (interface specification, Section 8.1). The status unit
keeps counts of the waiting errors, with a flag beside each count that is
set while it is not zero, and the command port is closed while an error
waits. The ports' rates then bound the counts at 15 and 3, held in 5 and 3
bits. The earlier levels keep their merged reports, as released. The stage
maps the patch, built for the least depth, onto spare cells chosen by
annealing on an estimate of its timing. It joins the eight new flops to
ungated clock leaves, to spare BUF8s on the reset and scan-enable trees and
to one scan chain, and routes the changed nets on Metal2 to Metal5 with
every other wire held. Tapped nets that only gain pins keep their wiring
and gain a branch (run 41). Via4 and Metal5 change, because seven tapped
nets already have Metal5 wiring (design plan, Section 18.4). `make
eco3-flags-proof` proves each flag equal to its count's compare with zero.

The base and ECO 3 carry density fill in their GDS (design plan, Section
19): Activ outside the rows, Metal1 to Metal5 and TopMetal1, drawn by a
stage after the routed database that keeps its spacing by net class and
keeps the layers over and under the nets of the slowest paths clear. The
fill of each layer follows from that layer's shapes, so ECO 3's filled GDS
differs from ECO 2's only on Metal1 to Metal5 and Via1 to Via4, and the
three production levels share their front-end fill (`make fill-compare`,
run 48). The hand-off GDS, SPEF and Liberty of both levels include the fill.

Open (the logic depth, the mutant survivors, TopMetal2's density and the
bench's power-on reset also stand in `signoff/pending`):

- The cell count stays above the estimate: 36,608 synthesized cells at
  three lanes against about 30,000, because the block has 7,814 registers
  against the 5,000 estimated (run 10).
- Placed paths deeper than the RTL's rule of 30 levels: four in the base (up
  to 32) and three in the final revision (up to 34), each one wide add that
  meets timing placed by 0.29 ns or more (runs 18 and 21).
- Three mutants survive on every level (a FIFO read Gray pointer without
  reset, a register loaded one state early with the same value, a redundant
  first-macroblock wait); no legal input sequence was found that exposes
  them.
- The kit's global TopMetal2 minimum (25%) is not met: TopMetal2 belongs to
  the chip grid, and the block draws nothing on it, so the chip must fill
  it over the block (integration notes, Section 13). The sign-off times the
  unfilled DEF; the timing with fill is the project's own script, with the
  fill as grounded metal. The SRAM macros are black boxes for DRC and LVS, the static IR drop takes
  ideal supplies at the TopMetal1 pins, and the sign-off's rtl check rests
  about 120 compare points (the lane predictions) on random cycles rather
  than a proof.
- Synthesis warns (SV-265, 20 lines and 282 more on the base) that one
  `clk_core` edge both clocks registers and, through the reset
  synchronizer or the core release flop, lets go of their reset. Run 50
  timed that release on the base and ECO 3 with their fill, at the slow
  and fast corners, in a one-off run of the layout tool, and found every
  recovery and removal check met (worst removal +0.23 ns). The typical
  corner, the shift mode and the unfilled levels were not timed, and the
  warnings beyond the 20 printed were not read one by one.
- The base bench's power-on reset gives the core reset no falling edge when
  the core release flop starts low. RTL runs of reset_core from some random
  start states (seeds 4, 5, 9, 13, 33 and 39 of 1 to 40) then stop on the
  watchdog, on every level's bench. The sign-off's netlist runs are not
  affected, and the base bench is locked.
- No stage connects a spare diode. ECO 1 and ECO 2 reroute each tapped net
  whole, and ECO 3 does so for a tapped net that also loses a pin. Where
  held Metal2 covers every free site no spare group stands, and 36 registers
  lie over 120 um from every spare flop (design review, rows SP-6 to SP-10).
  ECO 3's spare flops lie in eight groups up to about 750 um apart, and
  the estimate behind their choice is checked only against run 41d's nets.
- Section 7.3 of the interface specification now gives back-to-back write
  responses up to 7 `clk_mem` and 6 `clk_core` cycles (design review, row
  ECO3-18); the ECO 1 and ECO 2 benches were not checked for it. ECO 3's
  bench brings about one settled error near the bound of 15, and the
  command-port rule is checked from the ports only for settled errors (row
  ECO3-6). No ECO bench run places a failed response in the crossing window
  before a memory reset (rows ECO-3 and ECO-4).
- In the final revision the writer spreads over both sides of MBB, and
  channel B lands at 52.7%, 1.7 points above the 51% planned (run 21). The
  bench has no run with a core reset inside a strong group, since its files
  are locked; `make final-strong-check` covers it outside.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file, top `mcr` |
| `rtl/final/` | The final revision's new module and its patch to the base RTL |
| `designs/` | Design descriptions of the final revision and of ECOs 1 to 3 (the spare level uses ECO 1's) |
| `eco/` | The ECOs' patches to the RTL and to the bench, each on top of the one before |
| `tb/` | Self-checking top-level testbench and cell models for own runs |
| `model/` | Reference model, case generator, protocol models |
| `tests/` | Model tests, tests of the own checks, generated bench cases, the formal check of ECO 3's flags |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `scripts/` | Own checks (floorplan and scan targets, scan shift, utilization, spare groups) and the ECO scripts (patch, held route, spare plan, spare map, picture marks) |
| `tools/` | Scripts and make include for the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configurations of the six levels and the locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Records of the runs that decided something, and the sign-off figures |

## Use

The test command, run by CI, is `make test`. It lints the RTL, runs the model
and check tests, runs the sign-off command's lock, design, bench, coverage and
mutant checks on the base, runs the own check reset_split, runs the flow
through placement with its layout checks, proves the synthesized netlist equal to the RTL, runs the early
sign-off checks on the placed layout and holds the placed design to the
floorplan and scan targets, and lints ECO 1's, ECO 2's and ECO 3's patched
RTL and runs the sign-off's lock, design and bench checks on their patched
copies.
The spare level's RTL and bench are ECO 1's, so CI does not run them again.
It takes about five minutes.

Other targets: `make sim` and `make final-sim` (all bench runs of a revision
in Verilator), `make lanes-check` (short runs at the other lane counts),
`make reset-split` and `make final-reset-split` (the own check reset_split
of a revision, outside the sign-off bench, run on the base by `make test`),
`make final-strong-check` (the own check of the final revision's strong
groups under core resets and back-pressure, outside the sign-off bench),
`make gds` and `make final-gds` (RTL to GDS), `make handoff` and
`make final-handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC
and the pin file in `build/handoff/` and `build/handoff_final/`),
`make final-checks` (own checks of the final layout), `make eco1-sim`,
`make eco1-layout`, `make eco1-handoff` and `make eco1-checks` (ECO 1's bench
runs, layout, hand-off views in `build/handoff_final_eco1/` and own checks),
`make eco1-bench-unpatched` (ECO 1's bench on the final revision's RTL, which
must fail), `make spares-layout`, `make spares-handoff` and
`make spares-checks` (the spare level's layout, hand-off views with the list
of spare cells in `build/handoff_final_eco1_spares/`, and own checks),
`make eco2-sim`, `make eco2-layout`, `make eco2-handoff`, `make eco2-checks`
and `make eco2-bench-unpatched` (the same for ECO 2), `make eco3-sim`,
`make eco3-layout`, `make eco3-handoff`, `make eco3-checks`,
`make eco3-signoff` and `make eco3-bench-unpatched` (the same for ECO 3),
`make eco3-flags-proof` (the formal check of ECO 3's waiting flags, with
SymbiYosys), `make eco3-picture` (the picture above), `make fill-timing`
and `make eco3-fill-timing` (the base's or ECO 3's timing at every corner
and in both modes, without and with the level's metal fill `7_fill.txt`
extracted as grounded metal, in one before-and-after table, run 46),
`make fill-probe` (whether extraction sees fill beside one net, in the
layout tool and as the sign-off extracts), `make fill` and `make eco3-fill`
(the fill of the base or ECO 3, `7_fill.gds` and `7_fill.txt`, with the
density tables before and after), `make fill-compare` (the spare level,
ECO 2 and ECO 3 filled and compared layer by layer), `make fill-picture`
(`runs/fill_window.png`), `make model`
(protocol models, outside CI) and `make signoff` (a clean rebuild of all six
levels to GDS, the base and ECO 3 with their fill, the whole sign-off of
each, the hand-off views and the own checks, outside CI).

The project needs the installed `signoff` command, which is its sign-off, the
tools that `tools/README.rst` lists, Verilator, OpenROAD, KLayout,
SymbiYosys with Yices (for `make eco3-flags-proof` only), Python 3 with
pytest, `patch`, and the IHP SG13G2 PDK under `$PDK_ROOT`.
