# Biscuit-MCR

Biscuit-MCR is the motion-compensation and reconstruction block of a 24-channel
H.263-family video decoder (H.263, RealVideo 8 and Sorenson streams). It takes
macroblock commands from the bitstream decoder, fetches reference pixels over
AXI4 into a four-bank tile cache, interpolates them in three lanes at 1/16 pel
with arbitrary-ratio bilinear resampling, adds the residuals of the
inverse-transform block, filters the block edges and writes finished pictures
back over AXI4. It is one flat block in IHP SG13G2 with eight SRAM macros,
`clk_core` at 133 MHz and `clk_mem` at 100 MHz. It comes in five levels in
one outline with identical pins: the base, for first samples; the final
revision, which adds the RealVideo 8 strong filter on intra macroblock
boundaries; ECO 1, a late change to the routed final revision, which also
marks a picture damaged when a write or read response of it is not OKAY;
the spare level, ECO 1's layout with 66 groups of spare cells in its free
sites, for production; and ECO 2, a metal-only change on the spare level,
which reports a BASE packet with picture or plane select 3 as error 10. A
sixth level, ECO 3, which reports every failed memory response once, is
open: its layout is built, but misses setup by 12.4 ns in its whole sign-off
(see Status).

![Placed cells and macros of the routed ECO 2 level, spare groups circled](runs/layout.png)

## Targets and results

Release 1.3 is commit `48e7f6b`. All five levels pass the whole sign-off
(`SIGNOFF PASS`) in one outline with identical pins, and their own checks
pass: `make signoff` from a clean checkout of that commit rebuilt the base,
the final revision, ECO 1, the spare level and ECO 2 byte for byte, gave
`SIGNOFF PASS` on all five, wrote the hand-off views with identical pin
files and exited with success in 168 minutes (run 33). Later commits change
only documents and records. Release 1.2 is commit
`032633a`, release 1.1 is commit `f32fd86` and release 1.0 is commit
`044dd4c`.

The table gives each level's figures and the runs they come from. The base
figures come from the whole sign-off of run 18, whose routed layout (DEF
digest `995653d87d7ab2e2`) every later commit rebuilds byte for byte. The
final figures come from the whole sign-off of run 22 (DEF digest
`7f967e8856b6659e`), with the `frozen` check that holds ports, pins, pin
order and outline to the base's routed layout. The ECO 1 figures come from
run 26 (DEF digest `be25403ca2a09515`), whose `frozen` check also holds
placement and the clock tree to the final revision. The spare level's
figures come from runs 31 and 33, which read the same (DEF digest
`25f821c26081a908`), whose `frozen`
check holds ECO 1's ports, pins, outline, placement, clock tree and netlist
but for the spare cells. ECO 2's come from run 33 (DEF digest
`2d6440c2e74ff27f`), whose `frozen` check holds the spare level's base
layers, clock tree and every layer from Via4 up. A figure from the flow or
an own script names it. The figures of every level come from the commits
named; the ECO 3 figures in Status come from runs 38 and 40, made with the
scripts of commit `5f30f91` (DEF digest `f4a657d24b15ac72`).

| Target | Limit | Base (run 18) | Final (run 22) | ECO 1 (run 26) | Spares (runs 31 and 33) | ECO 2 (run 33) |
|---|---|---|---|---|---|---|
| Setup, func, slow / typ / fast | slack >= 0 | +0.280 / +2.510 / +3.146 ns | +0.265 / +2.563 / +3.187 ns | +0.245 / +2.563 / +3.187 ns | +0.243 / +2.563 / +3.187 ns | +0.243 / +2.563 / +3.187 ns |
| Setup, shift, slow / typ / fast | slack >= 0 | +0.673 / +3.343 / +4.862 ns | +0.891 / +3.447 / +4.901 ns | +0.891 / +3.447 / +4.901 ns | +0.891 / +3.447 / +4.901 ns | +0.891 / +3.447 / +4.901 ns |
| TNS, every mode and corner | 0 | 0 | 0 | 0 | 0 | 0 |
| Hold, worst (fast) | slack >= 0 | +0.089 ns | +0.096 ns | +0.096 ns | +0.096 ns | +0.096 ns |
| `clk_mem` setup, slow | slack >= 0 | +1.650 ns (the flow's report, `reports/6_final_timing.txt`) | +1.189 ns (the flow's report) | +1.186 ns (the flow's report) | +1.185 ns (the flow's report) | +1.185 ns (the flow's report) |
| Insertion delay, `clk_core` | <= 2.7 ns | 1.302 to 1.775 ns | 1.618 to 1.992 ns | 1.618 to 1.992 ns | 1.619 to 1.992 ns | 1.619 to 1.992 ns |
| Insertion delay, `clk_mem` | <= 2.7 ns | 1.111 to 1.170 ns | 1.065 to 1.111 ns | 1.065 to 1.111 ns | 1.065 to 1.111 ns | 1.065 to 1.111 ns |
| Skew, `clk_core` / `clk_mem` | <= 0.6 ns | 0.473 / 0.059 ns | 0.373 / 0.046 ns | 0.373 / 0.046 ns | 0.373 / 0.046 ns | 0.373 / 0.046 ns |
| Port budgets | 3.0 ns, 5.0 ns on AXI4 | met (sign-off `sdc`, `slack`, `clocks`) | met | met | met | met |
| Static IR drop per rail | <= 3% | 0.053% (VDD) | 0.043% (VDD) | 0.043% (VDD) | 0.043% (VDD) | 0.043% (VDD) |
| Utilization, routed | 51% base, about 55% final | 50.9% (`make utilization`) | 55.1% (`make final-checks`) | 55.1% (`make eco1-checks`) | 56.2% (`make spares-checks`) | 56.2% (`make eco2-checks`) |
| Channel B, routed | 35% base, 51% final | 35.7% | 52.7% (`make final-checks`) | 52.7% | 54.4% | 54.4% |
| Outline | 1.4:1, die <= 2,509,461 um2 | die 1,870.08 x 1,341.90 um, core 1,849.92 x 1,319.22 um | same outline and pins (sign-off `frozen`), macros and grid read from the base | same outline, pins, placement and clock tree as the final (sign-off `frozen`) | same outline, pins, placement, clock tree and netlist as ECO 1 but for the spares | same base layers, clock tree and layers from Via4 up as the spare level |
| Spare cells by type | about 1.5 to 3% of the placed cells | | | | 1,441 (2.91%): 167 NAND2, 136 NOR2, 101 each of INV, AOI21, OAI21, MUX2 and scan flops, 66 each of XOR2, XNOR2, BUF8 and diodes, 35 TIEHI, 334 TIELO, in 66 groups | 31 used: 13 NAND2, 8 NOR2, 5 INV, 3 AOI21, 2 OAI21 (`make eco2-checks`) |
| Spare reach | a group within 120 um of every register | | | | 116.8 um worst, 61.3 um mean, to a group's middle (`make spares-checks`) | the same |
| Cells added / removed / moved / resized | ECO 1: at most 18 / 24 / 0 / 0; spares: the plan's; ECO 2: 0 | | | 3 / 3 / 0 / 0 (sign-off `frozen`, `goals`) | 1,340 and 101 spare flops / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| Nets rerouted | ECO 1: at most 68; spares: at most 334; ECO 2: at most 74 | | | 12, the nets whose pins changed | 334, the tie nets | 74: 31 new, 26 tapped, 13 tie and 4 old next-state nets (run 29) |
| Masks changed | ECO 2: metal only | | | base layers | base layers | Metal1 to Metal4 and Via1 to Via3; base layers, Via4, Metal5, TopVia1 and TopMetal1 unchanged (sign-off `frozen`) |
| Setup, func slow, before / after | slack >= 0 | | | +0.265 / +0.245 ns (runs 22 and 26) | +0.245 / +0.243 ns (runs 26 and 31) | +0.243 / +0.243 ns (spare level and ECO 2, run 33) |
| Workload | <= 400 cycles per macroblock | 310 | 333 (strong filter on) | 333 | 333 | 333 |
| Cells, synthesized / placed without fill | about 30,000 (base), 32,500 (final) | 36,608 / 45,154 | 41,127 / 49,576 | 41,099 / 49,576 | 41,099 / 51,017 | 41,134 (the patched RTL's synthesis) / 51,017 |
| Registers | | 7,814 | 8,327 | 8,327 | 8,327 and 101 spare flops | 8,327 and 101 spare flops |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean |
| Power on the workload | | 57.4 mW | 59.0 mW | 59.0 mW | 59.0 mW | 59.0 mW |
| Bench: runs, lines, branches, mutants | | 12 runs, 99.4%, 98.5%, 29/30 and 18/20 | 12 runs, 99.5%, 98.7%, 29/30 and 18/20 | 12 runs, 99.5%, 98.7%, 29/30 and 18/20 | ECO 1's | 12 runs, 99.5%, 98.7%, 29/30 and 18/20 |

Insertion delay and skew are those of `make clock-check` (base),
`make final-checks`, `make eco1-checks`, `make spares-checks` and
`make eco2-checks`, on the routed layout with its extracted parasitics
(`reports/6_final_clock.txt`). The tree stage's estimate is
`make cts-clock-report` (`reports/5_cts_clock.txt`). Synthesized cells are
the sign-off's count (`runs/signoff.csv`), registers the synthesis log's,
and placed cells those of `make utilization`. ECO 1's synthesized count is
that of the patched RTL's own synthesis, from which the ECO copies three
gates; its layout keeps the final revision's netlist but for them. The spare
level's RTL and synthesized netlist are ECO 1's. ECO 2 changes the masks of
Metal1 to Metal4 and Via1 to Via3 only: its 31 spare gates take the place of
the 19 gates of other types that synthesis gave the new cones, and the old
cones' gates stay in place, driving nothing.

## Status

Closed: both revisions' RTL (`LANES = 3`, every 16-bit resampling transform,
units split down to single lane groups), the bench of 12 runs for each
revision, the reference model with the strong filter, the protocol models,
constraints by mode with `scan_en` timed in the shift mode, synthesis,
floorplan, power grid, scan (8 chains), placement, clock trees, routing, ECO,
GDS and hand-off views of both revisions, and the whole sign-off of both.
ECO 1: its RTL and bench changes as patches in `eco/`, the interface
specification and model by revision, its review (design review, Section 9),
the ECO on the routed database as scripted stages, its hand-off views and its
whole sign-off. The spare level and ECO 2: the spare plan and its review
(design plan, Section 16; design review, Section 11), the spare groups
placed and tied by script in ECO 1's routed layout, ECO 2's RTL and bench
patches, specification and model, its review (design review, Section 10),
the metal-only ECO on the spare level, the hand-off views of both with a
list of the spare cells, their own checks and their whole sign-off.
The base RTL was frozen a second time at commit `db53a2f` (its files are
unchanged since); the final revision is that RTL with the patch and file in
`rtl/final/`.

In release 1.1 the final revision's strong top-edge group keeps the base's
four-row window and reads rows -4 to -1 from the line buffer, so the drop
added 4,519 cells, 513 registers and 63,356 um2 instead of 5,504 cells, 805
registers and 87,270 um2 (run 20; the specification's estimate is now
4,500 cells). The changed schedule was reviewed with concrete cases
(design review, rows SW-1 to SW-11), and the own check
`make final-strong-check` runs the bench's reset and back-pressure runs on
strong cases, with core resets inside the strong groups. The final
revision is laid out with the base's run 18 steps, and its clock tree
enters channel B and the middle band through their openings, so the routed
tree lies within 0.1 ns of the tree stage's estimate and setup before the
ECO is -0.217 ns (run 21).

ECO 1 adds no register: the writer's picture flag takes the two error
pulses, so the response that completes a picture marks it. The patch script
finds the two changed registers by simulating the layout's netlist against
the resynthesized one and copies the 3 of the 18 gates of their new cones
that the layout does not already compute. The new cells stand in sites freed
of fill with every start cell locked, the 3 gates left dead are removed, and
the 12 nets whose pins changed are routed in a copy in which every other net
holds its wires, so no other net moves (run 24). The patched bench fails on
the final revision's RTL (run 25, `make eco1-bench-unpatched`).

ECO 2 is made with 31 spare gates and metal alone. The patch script finds
the changed registers and the clock-gate enable of `cmd_err_code` by
simulation and proves every register and clock gate of the changed unit,
and every net that it takes from the layout, by SAT, since random values
missed the select-3 case once (run 29, whose layout b failed the sign-off's
equivalence check, run 32). Synthesis maps the missing gates onto the spare
types, each goes to the nearest free spare, and the changed nets are routed
on Metal2 to Metal4 with every other wire held.

ECO 3 (release 1.4, open) fixes the merged memory-error reports of the
earlier levels, which keep them as released. Its RTL and bench patches,
specification (interface specification, Section 8.1: counts of the waiting
errors, the command port closed while one waits, a bound of 15 waiting
errors from the ports' rates), model, review (design review, Section 12)
and integration notes are in place. Its bench passes 12 of 12 runs and fails
4 of them on ECO 2's RTL (run 37), and `signoff run --only
lock,design,bench` passes on it (in CI). The metal-only stage now maps new
registers onto spare flops: the counts take 6 spare flops and 42 spare
gates, with 2 spare BUF8s on the reset and scan-enable trees and the flops
stitched into one chain, and the 92 changed nets route with no violation on
Metal2 to Metal5 (run 38). Metal5 is needed, since `sts_err_valid` stands
below CB2 and its next state comes from the counts above it (run 34). Every
own check of ECO 3 passes (`make eco3-checks`: scan shift through 8 chains
of 8,333 flops, the four-state reset check on the RTL and the routed
netlist, `clk_core` 1.619 to 1.992 ns with 0.373 ns of skew, utilization
56.2%, the floorplan and spare checks). Its whole sign-off (run 40) ends in
`SIGNOFF FAIL`. It passes equivalence, with the six spare flops matched to
the new count registers, `frozen` (no cell added, removed, moved or
resized, 101 nets rerouted), DRC (0 markers), LVS, hold (+0.096 ns), IR
(0.043%) and power (59.1 mW); its goal of rerouted nets (92) had left out
the 9 nets whose wiring the stage removes, and is now 101. Setup misses by 12.353 ns at the slow corner and 3.512 ns at the typical
one on the counts' paths, whose 14 gates lie in 10 spare groups up to 250 um
apart, with slew, capacitance and fanout misses on the same nets, and the
bench's run reset_core fails from one random start state of the netlists,
where its placed case of a core reset while errors wait does not occur.
ECO 3 is not signed off, and `make signoff`, which now covers six levels, has not
been run since release 1.3. The misses stand in `signoff/pending`.

A memory reset inside a split unit (design review, row RA-6) is covered by
the own check `make reset-split` (in CI) and `make final-reset-split`, not by
the sign-off bench, because the check reads the tag unit's internal part
handshake to time each reset, which no sign-off bench file may do.

Open (the logic depth, the mutant survivors and the density rules also stand
in `signoff/pending` with their figures):

- The cell count stays above the estimate: 36,608 synthesized cells at
  three lanes against about 30,000, because the block has 7,814 registers
  against the 5,000 estimated (run 10 breaks it down by unit).
- Placed paths deeper than the RTL's rule of 30 levels: four in the base (up
  to 32) and three in the final revision (up to 34), each one wide add that
  meets timing placed by 0.29 ns or more (runs 18 and 21).
- Three mutants survive on both revisions (a FIFO read Gray pointer without
  reset, a register loaded one state early with the same value, a redundant
  first-macroblock wait); no legal input sequence was found that exposes
  them.
- The kit's density rules are not run, because the flow adds no metal fill.
  The SRAM macros are black boxes for DRC and LVS, the static IR drop takes
  ideal supplies at the TopMetal1 pins, and the sign-off's rtl check rests
  118 (base) and 119 (final) compare points (the lane predictions) on random
  cycles rather than a proof.
- In the final revision the writer still spreads over both sides of MBB,
  and its nets there carry long slews before the ECO, which repairs them
  (run 21). Channel B lands at 52.7%, 1.7 points above the 51% planned for
  it, within the floorplan check's 6 points. The line buffers' capture
  registers stand between LB0 and LB1, not at their pins, since each takes
  either macro's bit; the read paths meet setup by +0.50 ns (run 21).
- The bench has no run with a core reset inside a strong group or a
  picture 32 macroblocks wide with strong edges, since its files are
  locked; `make final-strong-check` covers both outside it.
- ECO 1 changes base layers, since the layouts before the spare level hold
  no spare cells. Every ECO reroutes each changed net whole; the new route
  of one of ECO 1's nets, beside the worst path, cost that path 20 ps (run
  24), and ECO 2 reroutes the 26 layout nets that it taps.
- The ECO stages now map new registers onto spare flops (ECO 3), but no
  stage connects a spare diode (design review, rows SP-4 and SP-8), the
  spare map does not hold a tapped net to 8 loads (two nets reach 9 in run
  35), and it picks each gate's nearest free spare rather than the spares
  that shorten the patch's paths. 352 of the 355 core reset nets and
  1,151 of the 1,154 scan-enable nets already have 8 loads, so a used spare
  flop may need a spare BUF8 to join them.
- Reach is held to a group's middle (worst 116.8 um against 120); 36
  registers lie over 120 um from every spare flop and 21 from every BUF8
  (row SP-6). Where held Metal2 covers every free site (the SRAM pin edges,
  the tier-3 opening) no group stands, and a new net from the command front
  end to the lower half of the status unit runs about 1,610 um through the
  tier-2 opening (rows SP-7, SP-10).
- The status unit of the five released levels reports a memory-side error
  that waits behind another report and one of the same code in the next
  cycle once, so the reports are a lower bound of the failed responses
  (design review, row ECO2-1); their frozen RTL keeps it and the interface
  specification states it. ECO 3 reports each one, but is not signed off.
- Section 7.3 of the interface specification gave the core's take of a
  write response as 3 `clk_mem` and 7 `clk_core` cycles; back-to-back
  responses take up to 7 and 6 (115.1 ns), in every level, and the
  specification now says so (design review, row ECO3-18). The ECO 1 and
  ECO 2 benches were not checked for the shorter figure.
- ECO 3's bench brings at most about one settled error near the bound of
  15 (run 37), and the command-port rule of Section 8.1 is checked from the
  ports only for settled errors (design review, row ECO3-6).
- No ECO bench run places a failed response in the crossing window before a
  memory reset (interface specification, Section 7.3), and the ordering of
  error 7 after `sts_pic_done` on the base and final revisions (Section 8)
  was found by trace only (design review, rows ECO-3 and ECO-4).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file, top `mcr` |
| `rtl/final/` | The final revision's new module and its patch to the base RTL |
| `designs/` | Design descriptions of the final revision and of ECOs 1 to 3 (the spare level uses ECO 1's) |
| `eco/` | The ECOs' patches to the RTL and to the bench, each on top of the one before |
| `tb/` | Self-checking top-level testbench and cell models for own runs |
| `model/` | Reference model, case generator, protocol models |
| `tests/` | Model tests, tests of the own checks, generated bench cases |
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
and `make eco2-bench-unpatched` (the same for ECO 2), `make eco2-picture`
(the picture above), `make eco3-sim`, `make eco3-layout`, `make eco3-handoff`,
`make eco3-checks`, `make eco3-signoff`, `make eco3-picture` and
`make eco3-bench-unpatched` (the same for ECO 3), `make model` (protocol
models, outside CI) and `make signoff` (a clean rebuild of all six levels to
GDS, the whole sign-off of each, the hand-off views and the own checks,
outside CI).

The project needs the installed `signoff` command, which is its sign-off, the
tools that `tools/README.rst` lists, Verilator, OpenROAD, KLayout, Python 3
with pytest, `patch`, and the IHP SG13G2 PDK under `$PDK_ROOT`.
