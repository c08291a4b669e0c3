# ============================================================================
# mcr_final_eco2.toml : sign-off configuration of ECO 2, metal-only
# ============================================================================

include = ["signoff/mcr.limits.toml", "signoff/mcr_common.toml"]
design  = "designs/mcr_final_eco2.json"

[files]
synth = "build/mcr_final_eco2/1_synth.v"
def   = "build/mcr_final_eco2/6_final.def"
gds   = "build/mcr_final_eco2/6_final.gds"

# ECO 2 is made with spare cells and metal alone on the spare level's
# routed layout. Every cell keeps its master and site (base layers), the
# clock tree is untouched, and the layers from Via4 up, which hold the
# grid's straps and which the patch's routes stay below, keep every shape.
[frozen]
start  = "build/mcr_final_eco1_spares/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 is a metal-only change on the spare level: spare cells are connected by new wiring on Metal1 to Metal4 and Via1 to Via3"

# ============================================================================
# ECO targets
# ============================================================================

# No cell is added, removed, moved or resized. The nets routed again are
# bounded by the patch's difference (run record of ECO 2's layout): the 31
# new nets of the 31 spare gates, the 26 layout nets that the patch taps,
# the 13 tie nets that the used spares leave, and the 4 old next-state nets
# of the changed registers and the clock gate.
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
max    = 74
