# ============================================================================
# mcr_final_eco3.toml : sign-off configuration of ECO 3, metal-only
# ============================================================================

include = ["signoff/mcr.limits.toml", "signoff/mcr_common.toml"]
design  = "designs/mcr_final_eco3.json"

[files]
synth = "build/mcr_final_eco3/1_synth.v"
def   = "build/mcr_final_eco3/6_final.def"
gds   = "build/mcr_final_eco3/6_final.gds"

# ECO 3 is made with spare gates, spare flops and metal alone on ECO 2's
# routed layout. Every cell keeps its master and site (base layers), and the
# layers from TopVia1 up keep every shape. Via4 and Metal5 are not kept: the
# next state of sts_err_valid, below CB2, comes from the counts above it and
# crosses the macro on Metal5, as its old net did (run 34). The clock tree
# keeps its cells and places; the six spare flops that hold the new count
# bits join ungated clk_core leaf nets, which adds them as sinks of the tree.
[frozen]
start  = "build/mcr_final_eco2/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_g18_sdfrbpq_1_0", "spare_g23_sdfrbpq_1_0", "spare_g25_sdfrbpq_1_0",
          "spare_g25_sdfrbpq_1_1", "spare_g31_sdfrbpq_1_0", "spare_g31_sdfrbpq_1_1"]
reason = "ECO 3 is a metal-only change on ECO 2: spare cells are connected by new wiring on Metal1 to Metal5 and Via1 to Via4, and the six used spare flops become clock sinks, which is the only change of the clock tree"

# ============================================================================
# ECO targets
# ============================================================================

# No cell is added, removed, moved or resized. The nets rerouted are the
# patch's 101 (runs 38 and 40): 92 routed again, that is 50 new nets of the
# 50 used spares, 25 tie nets that they leave, 10 layout nets that the
# patch taps, 4 clock leaf nets that the new flops join, the reset and
# scan-enable nets that the two BUF8s tap and the chain net that the first
# new flop's SCD joins; and 9 whose wiring is removed, the 5 old next-state
# nets and 4 tie nets whose loads all moved.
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
max    = 101
