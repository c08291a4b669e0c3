# ============================================================================
# mcr_final_eco1_spares.toml : sign-off configuration of the spare-cell level
# ============================================================================

include = ["signoff/mcr.limits.toml", "signoff/mcr_common.toml"]
design  = "designs/mcr_final_eco1.json"

[files]
synth = "build/mcr_final_eco1/1_synth.v"
def   = "build/mcr_final_eco1_spares/6_final.def"
gds   = "build/mcr_final_eco1_spares/6_final.gds"

# The spare groups are placed into ECO 1's routed layout without moving or
# resizing a cell of it. Its ports, pins, outline, placement, clock tree and
# netlist must equal ECO 1's, but for the spare cells and their tie nets.
[frozen]
start  = "build/mcr_final_eco1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_g*"]
reason = "spare cells, their tie cells and tie nets are added in free sites for later metal-only changes; nothing else of ECO 1's layout changes"

# ============================================================================
# Spare-level targets
# ============================================================================

# No cell of ECO 1's layout moves, goes or changes size. The cells added are
# exactly the plan's 1,441 (66 groups with their tie cells, design plan,
# Section 16): the sign-off counts the 101 spare flops as changes of the
# clock tree, which the except entry allows, and the other 1,340 as cells
# added. The only nets routed are the 334 tie nets.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
min    = 1340
max    = 1340

[[goal]]
figure = "nets_rerouted"
max    = 334
