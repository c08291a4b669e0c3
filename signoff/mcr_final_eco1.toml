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
# outline, placement and clock tree must equal the final revision's
[frozen]
start  = "build/mcr_final/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 is a late functional change on the routed final revision, whose outline and pins are shared with the base"
