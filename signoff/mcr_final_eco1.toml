# ============================================================================
# mcr_final_eco1.toml : sign-off configuration of ECO 1 on the final revision
# ============================================================================

include = ["signoff/mcr.limits.toml", "signoff/mcr_common.toml"]
design  = "designs/mcr_final_eco1.json"

[files]
synth = "build/mcr_final_eco1/1_synth.v"
def   = "build/mcr_final_eco1/6_final.def"
gds   = "build/mcr_final_eco1/6_final.gds"

# The ECO changes the routed final revision in place: its ports, pins,
# outline, placement and clock tree must equal the final revision's. The
# three cells removed are the gates of the old next-state cones of
# u_writer.damaged and u_writer.pic_damaged that nothing reads once the
# registers take their new cones. The fill that the new cells displace is
# not counted by the check and needs no entry.
[frozen]
start  = "build/mcr_final/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_56098_", "_56099_", "_56100_"]
reason = "ECO 1 is a late functional change on the routed final revision, whose outline and pins are shared with the base; the excepted cells are the old cones' gates left dead by the patch"

# ============================================================================
# ECO targets
# ============================================================================

# Bounds from the synthesized difference (the patch report of the ECO
# stage): the new netlist's cones of the two changed registers hold 18 gates
# on 32 nets, and their old cones in the layout 24 gates on 36 nets. A copy
# of the whole new cones in place of the old would add, remove and reroute
# no more than these.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 18

[[goal]]
figure = "cells_removed"
max    = 24

[[goal]]
figure = "nets_rerouted"
max    = 68
