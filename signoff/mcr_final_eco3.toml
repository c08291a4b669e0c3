# ============================================================================
# mcr_final_eco3.toml : sign-off configuration of ECO 3, metal-only
# ============================================================================

include = ["signoff/mcr.limits.toml", "signoff/mcr_common.toml"]
design  = "designs/mcr_final_eco3.json"

[files]
synth = "build/mcr_final_eco3/1_synth.v"
def   = "build/mcr_final_eco3/6_final.def"
gds   = "build/mcr_final_eco3/7_fill.gds"

# The GDS carries the density fill, which the routed DEF does not (design
# plan, Section 19)
[decks]
density = true

# ECO 3 is made with spare gates, spare flops and metal alone on ECO 2's
# routed layout. Every cell keeps its master and site (base layers), and the
# layers from TopVia1 up keep every shape. Via4 and Metal5 are not kept:
# seven nets that the patch taps (four clock leaf nets, net2056 and the two
# waiting flags' nets, which run round CB2) have Metal5 wiring in ECO 2, so a
# new pin changes their Metal5 shapes whether the net keeps its wiring and
# gains a branch, or is routed again below Metal5 (run 41). The clock tree
# keeps its cells and places; the eight spare flops that hold the new count
# bits and flags join ungated clk_core leaf nets, which adds them as sinks.
[frozen]
start  = "build/mcr_final_eco2/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_g04_sdfrbpq_1_0", "spare_g06_sdfrbpq_1_0", "spare_g12_sdfrbpq_1_0",
          "spare_g13_sdfrbpq_1_0", "spare_g15_sdfrbpq_1_0", "spare_g18_sdfrbpq_1_0",
          "spare_g27_sdfrbpq_1_0", "spare_g30_sdfrbpq_1_0"]
reason = "ECO 3 is a metal-only change on ECO 2: spare cells are connected by new wiring on Metal1 to Metal5 and Via1 to Via4, and the eight used spare flops become clock sinks, which is the only change of the clock tree"

# ============================================================================
# ECO targets
# ============================================================================

# No cell is added, removed, moved or resized. The nets rerouted are the
# patch's 155 (run 41): 147 routed again, that is 83 new nets of the 83
# used spares, 43 tie nets that they leave, 10 layout nets that the patch
# taps or that lose a load to it, 7 clock leaf nets that the new flops join,
# and the two reset and two scan-enable tree nets whose loads four BUF8s
# take over; and 8 whose wiring is removed, the 3 old next-state nets and 5
# tie nets whose loads all moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 155
