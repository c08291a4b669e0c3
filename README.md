# Biscuit-MCR

Biscuit-MCR is the motion-compensation and reconstruction block of a 24-channel
H.263-family video decoder (H.263, RealVideo 8 and Sorenson streams). It takes
macroblock commands from the bitstream decoder, fetches reference pixels over
AXI4 into a four-bank tile cache, interpolates them in three lanes at 1/16 pel
with arbitrary-ratio bilinear resampling, adds the residuals of the
inverse-transform block, filters the block edges and writes finished pictures
back over AXI4. It is one flat block in IHP SG13G2 with eight SRAM macros,
`clk_core` at 133 MHz and `clk_mem` at 100 MHz.

It comes in two revisions in one outline with identical pins, and both tape
out. The base is for first samples. The final revision, for production,
adds the RealVideo 8 strong filter on intra macroblock boundaries, marks a
picture damaged when a write or read response of it fails, reports a BASE
packet with picture or plane select 3 as error 10, and reports every failed
memory response once. Both revisions take H.263's chroma vectors, reset
each clock domain's flops at a clock edge so that no write into a crossing
FIFO is cut, and report error 8 for every memory reset that loses writes
(interface specification, Sections 5.2, 7 and 8). Both carry metal and
front-end fill in their GDS.

![Placed cells and macros of the final revision](runs/layout.png)

## Targets and results

Release 2.0 is commit `80aa465`. `make signoff` from a clean checkout of
it rebuilt both revisions from their RTL to the filled GDS, gave `SIGNOFF
OPEN` on both, where the only open item is the kit's global TopMetal2
minimum, which stands open because TopMetal2 is the chip grid's and the
block draws nothing on it, and ran every own check, the timing with fill
among them (run 52), in 140 minutes. It exited with a failure, because
the base's hand-off view check misses its tolerance on one output at the
typical corner (Open, below). The formal check of the crossing FIFOs joined the target after
that commit and passes on both revisions on its own (run 52). Neither
revision is therefore signed off with `SIGNOFF PASS`.

Release 1.5 is commit `ca7e9b4`. It held six levels: the base, the final
revision without its later changes, ECO 1, the spare level, ECO 2 and
ECO 3, the last three made in metal on the routed layouts before them (runs
26, 33 and 42). Its RTL had the four faults that release 2.0 mends (design
review, Section 14). The ECO stages, the spare level and their make targets
and sign-off configurations stay in the tree and run at that commit.
Release 1.4 is commit `082d276`, release 1.3 `48e7f6b`, release 1.2
`032633a`, release 1.1 `f32fd86` and release 1.0 `044dd4c`.

The table gives both revisions. The figures come from the whole sign-off of
run 52 (DEF digests `7210ffdb146e73f6` and `cd9143a6f7e46baf`), with the `frozen` check that
holds the final revision's ports, pins, pin order and outline to the base's
layout. A figure from the flow or an own script names it.

| Target | Limit | Base (run 52) | Final (run 52) |
|---|---|---|---|
| Setup, func, slow / typ / fast | slack >= 0 | +0.317 / +2.574 / +3.186 ns | +0.240 / +2.318 / +3.036 ns |
| Setup, shift, slow / typ / fast | slack >= 0 | +0.968 / +3.480 / +4.900 ns | +0.956 / +3.461 / +4.889 ns |
| TNS, every mode and corner | 0 | 0 | 0 |
| Hold, worst (fast) | slack >= 0 | +0.091 ns | +0.109 ns |
| `clk_mem` setup, slow | slack >= 0 | +1.224 ns (the flow's report, `reports/6_final_timing.txt`) | +1.665 ns (the flow's report) |
| Insertion delay, `clk_core` | <= 2.7 ns | 1.234 to 1.699 ns | 1.419 to 1.895 ns |
| Insertion delay, `clk_mem` | <= 2.7 ns | 1.094 to 1.382 ns | 1.088 to 1.129 ns |
| Skew, `clk_core` / `clk_mem` | <= 0.6 ns | 0.465 / 0.288 ns | 0.476 / 0.040 ns |
| Port budgets | 3.0 ns, 5.0 ns on AXI4 | met (sign-off `sdc`, `slack`, `clocks`) | met |
| Static IR drop per rail | <= 3% | 0.053% (VDD) | 0.067% (VDD) |
| Utilization, routed | 51% base, about 55% final | 51.0% (`make utilization`) | 56.0% (`make final-checks`) |
| Channel B, routed | 35% base, 51% final | 35.0% | 53.2% |
| Outline | 1.4:1, die <= 2,509,461 um2 | die 1,870.08 x 1,341.90 um, core 1,849.92 x 1,319.22 um | same outline and pins (sign-off `frozen`) |
| Workload | <= 400 cycles per macroblock | 310 | 333 (strong filter on) |
| Cells, synthesized / placed without fill | about 30,000 (base), 32,500 (final) | 36,779 / 45,315 | 41,181 / 50,982 |
| Registers | | 7,835 | 8,356 |
| Density, global and in 800 um windows | the kit's rules (Activ 35 to 55%, Metal1 to Metal5 35 to 60%, windows 25 to 75%, TopMetal1 25 to 70%) | met but TopMetal2: Activ 35.62%, Metal1 42.02%, Metal2 38.10%, Metal3 38.59%, Metal4 38.67%, Metal5 42.76%, TopMetal1 42.36%, lowest window 32.3% | met but TopMetal2: Activ 36.10%, Metal1 41.68%, Metal2 36.10%, Metal3 37.19%, Metal4 36.76%, Metal5 41.86%, TopMetal1 42.36%, lowest window 32.9% |
| TopMetal2 density | 25% (the kit's) | 0%: the chip grid's layer, left to the chip (pending) | 0%, as the base (pending) |
| Timing with fill (own script, fill as grounded metal) | slack >= 0, insertion <= 2.7 ns, skew <= 0.6 ns | func setup slow +0.043 ns, shift +0.610 ns, hold fast +0.066 ns, `clk_core` 1.400 to 1.834 ns (skew 0.434 ns), `clk_mem` 1.228 to 1.557 ns | func setup slow +0.0003 ns, shift +0.645 ns, hold fast +0.079 ns, `clk_core` 1.560 to 2.060 ns (skew 0.500 ns), `clk_mem` 1.156 to 1.201 ns |
| DRC, LVS | clean | on the filled GDS with the density rules: 1 marker, TM2.c (pending), LVS clean | on the filled GDS with the density rules: 1 marker, TM2.c (pending), LVS clean |
| Power on the workload | | 56.8 mW | 59.8 mW |
| Bench: runs, lines, branches, mutants | | 12 runs, 99.4%, 98.8%, 29/30 and 18/20 | 12 runs, 99.5%, 98.9%, 29/30 and 18/20 |

Insertion delay and skew are those of the own clock check (`make
clock-check`, `make final-checks`) on the routed layout with its extracted
parasitics. Synthesized cells are the sign-off's count
(`runs/signoff.csv`), and placed cells those of `make utilization`.

## Status

Closed: both revisions' RTL (`LANES = 3`), the bench of 12 runs, which carry
16 tests, for each revision, the reference model, the protocol models, constraints by mode,
synthesis, floorplan, power grid, scan (8 chains), placement, clock trees,
routing, fill, GDS and hand-off views of both revisions, and the whole
sign-off of both. The base RTL and its bench are frozen (commit `db53a2f`),
and every change to them is a patch that make applies to a copy: the final
drop in `rtl/final/`, the RTL and bench changes first made as ECO 1 to
ECO 3, and the repairs of release 2.0 in `eco/` (design plan, Section
14.1). Both revisions are laid out from their RTL in the base's floorplan.

The final revision reports every failed read beat, write response and
memory reset that lost writes once (interface specification, Section 8.1).
The status unit keeps counts of the waiting errors, with a flag beside each
count that is set while it is not zero, and the command port is closed
while an error waits. The ports' rates then bound the counts at 15 and 3,
held in 5 and 3 bits. `make eco3-flags-proof` proves each flag equal to its
count's compare with zero. The base keeps its merged reports.

Each clock domain has a reset synchronizer with asynchronous assertion,
which closes the ready and valid outputs as soon as the reset port falls,
and one with clocked assertion, which resets every other flop of the domain
at the third or fourth edge of its clock. Its second flop closes the write
side of the four crossing FIFOs one edge earlier, over a timed path, so no
FIFO write is cut while the clears spread through the reset tree (design
plan, Sections 6 and 9). `make crossings-proof` checks the FIFO's write
enable and index against resets that fall between clock edges.

Both revisions carry density fill in their GDS (design plan, Section 19):
Activ outside the rows, Metal1 to Metal5 and TopMetal1, drawn by a stage
after the routed database that keeps its spacing by net class and keeps
the layers over and under the nets of the slowest paths clear. The
hand-off GDS, SPEF and Liberty of both revisions include the fill.

Open (the logic depth, the mutant survivors, TopMetal2's density, the
hand-off view check and the bench's power-on reset also stand in
`signoff/pending`):

- The cell count stays above the estimate: 36,779 synthesized cells at
  three lanes against about 30,000, because the block has 7,835 registers
  against the 5,000 estimated (runs 10 and 52).
- Placed paths deeper than the RTL's rule of 30 levels: 9 in the base (up
  to 34) and 11 in the final revision (up to 33), each one wide add in the
  warp generator or the tag unit that meets timing placed by 0.27 ns or
  more (run 51).
- Three mutants survive on each revision (a FIFO read Gray pointer without
  reset, a register loaded one state early with the same value, a redundant
  first-macroblock wait); no legal input sequence was found that exposes
  them.
- The final revision's setup with fill is met by 0.3 ps at the slow corner,
  on the stall loop from the fill-beat FIFO to the warp generator's clock
  gate (run 51), a margin that any change of the layout can use up.
- `make signoff` exits with a failure on one own check: the base's hand-off
  view check stops at the typical corner, where the Liberty view's early
  arrival at `axi_wstrb` is up to 0.036 ns earlier than the flat layout's
  (the tolerance is 0.020 ns or 2%), since the strobes now leave the writer
  through a gate of three flops. The late arrivals agree, the base's slow
  and fast corners and every corner of the final revision pass, and the
  earlier arrival is the pessimistic side for the fabric's hold check (run
  52).
- The kit's global TopMetal2 minimum (25%) is not met: TopMetal2 belongs to
  the chip grid, and the block draws nothing on it, so the chip must fill
  it over the block (integration notes, Section 13). The sign-off times the
  unfilled DEF; the timing with fill is the project's own script, with the
  fill as grounded metal. The SRAM macros are black boxes for DRC and LVS,
  the static IR drop takes ideal supplies at the TopMetal1 pins, and the
  sign-off's rtl check rests 116 compare points of the base and 281 of the
  final revision (the lane predictions) on random cycles rather than a
  proof.
- The sign-off does not time the arcs from a flop's clear to its output.
  The clocked reset's clears reach the output FIFO's controls up to 2.3 ns
  after the next `clk_core` edge, and the writes are closed one edge before
  by the early level, over a timed path. That was measured in a one-off run
  on the base at the slow corner only (run 51). `make crossings-proof` is
  a zero-delay model: it does not model gate delays or metastability, and
  its property that the read side never takes a disturbed entry ran too
  slowly to prove and is left out.
- The final revision carries no spare cells, since it is laid out anew
  from its RTL. A metal-only change of it needs a spare level first; the
  spare stage of release 1.5 starts from ECO 1's database and is not built.
- The reset_strobes test counts beats taken from the fourth `clk_mem` edge
  after a core reset. Its fabric keeps WREADY high, so it does not judge a
  beat that was presented before the reset and held, which keeps its
  strobes as AXI4 requires.
- Run 50 timed the reset release behind synthesis's SV-265 warnings on the
  filled layouts of release 1.5 only. On release 2.0 the sign-off's slack
  check times recovery and removal on the unfilled layouts (met), and the
  timing with fill does not report them.
- The base bench's power-on reset gave the core reset no falling edge when
  the core release flop started low, and RTL runs of reset_core from some
  random start states stopped on the watchdog at release 1.5. Those runs
  were not repeated on release 2.0, whose clocked reset synchronizers change
  the power-on. The sign-off's netlist runs are not affected.
- The final revision's bench brings about one settled error near the bound
  of 15 waiting errors, and the command-port rule is checked from the ports
  only for settled errors (design review, row ECO3-6). No bench run places
  a failed response in the crossing window before a memory reset (rows
  ECO-3 and ECO-4).
- In the final revision the writer spreads over both sides of MBB, and
  channel B lands at 53.2%, 2.2 points above the 51% planned (run 52). The
  bench has no run with a core reset inside a strong group, since its files
  are locked; `make final-strong-check` covers it outside.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file, top `mcr` (frozen) |
| `rtl/final/` | The final drop's new module and its patch to the base RTL (frozen) |
| `designs/` | Design descriptions of the final revision and of the ECO levels of release 1.5 |
| `eco/` | Patches to the RTL and the bench: ECO 1 to ECO 3, each on top of the one before, and the repairs of each revision |
| `tb/` | Self-checking top-level testbench (frozen) and cell models and probes for own runs |
| `model/` | Reference model, case generator, protocol models |
| `tests/` | Model tests, tests of the own checks, generated bench cases, formal checks of the waiting flags and the crossing FIFOs |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO, fill and hand-off scripts, and the net lists that the fill keeps clear of |
| `scripts/` | Own checks (floorplan and scan targets, scan shift, utilization) and the ECO scripts of release 1.5 |
| `tools/` | Scripts and make include for the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configurations of both revisions and of the release 1.5 ECO levels, and the locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Records of the runs that decided something, and the sign-off figures |

## Use

The test command, run by CI, is `make test`. It lints the base's RTL, runs
the model and check tests, runs the sign-off command's lock, design, bench,
coverage and mutant checks on the base, runs the own check reset_split,
runs the flow through placement with its layout checks, proves the
synthesized netlist equal to the RTL, runs the early sign-off checks on the
placed layout and holds the placed design to the floorplan and scan
targets, and lints the final revision's RTL and runs the sign-off's lock,
design and bench checks on it. It takes about seven minutes.

Other targets: `make sim` and `make final-sim` (all bench runs of a revision
in Verilator), `make lanes-check` (short runs at the other lane counts),
`make reset-split` and `make final-reset-split` (the own check reset_split
of a revision, outside the sign-off bench), `make final-strong-check` (the
own check of the final revision's strong groups under core resets and
back-pressure, outside the sign-off bench), `make gds` and `make final-gds`
(RTL to GDS), `make fill` and `make final-fill` (the revision's fill,
`7_fill.gds` and `7_fill.txt`, with the density tables before and after),
`make fill-nets` and `make final-nets` (the nets that the fill keeps clear
of, written to `flow/fill_nets/` from the routed layout), `make handoff`
and `make final-handoff` (GDS, LEF, Liberty and SPEF per corner, netlists,
SDC and the pin file in `build/handoff/` and `build/handoff_final/`),
`make final-checks` (own checks of the final layout), `make fill-timing`
and `make final-fill-timing` (the revision's timing at every corner and in
both modes, without and with its fill extracted as grounded metal, in one
before-and-after table), `make eco3-flags-proof` (the formal check of the
final revision's waiting flags, with SymbiYosys), `make crossings-proof`
and `make final-crossings-proof` (the formal check of the crossing FIFOs' writes against reset assertion, with SymbiYosys), `make repair-bench-unrepaired` (each repair test on the RTL without the repairs, which must fail), `make final-picture` (the picture above), `make model`
(protocol models, outside CI) and `make signoff` (a clean rebuild of both
revisions to their filled GDS, the whole sign-off of each, the hand-off
views and the own checks, outside CI).

The project needs the installed `signoff` command, which is its sign-off, the
tools that `tools/README.rst` lists, Verilator, OpenROAD, KLayout,
SymbiYosys with Yices (for the formal checks only), Python 3 with
pytest, `patch`, and the IHP SG13G2 PDK under `$PDK_ROOT`.
