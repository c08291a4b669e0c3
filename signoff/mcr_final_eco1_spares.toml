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
