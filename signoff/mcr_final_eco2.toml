# ============================================================================
# mcr_final_eco2.toml : sign-off configuration of ECO 2, metal-only
# ============================================================================

include = ["signoff/mcr.limits.toml", "signoff/mcr_common.toml"]
design  = "designs/mcr_final_eco2.json"

[files]
synth = "build/mcr_final_eco2/1_synth.v"
def   = "build/mcr_final_eco2/6_final.def"
gds   = "build/mcr_final_eco2/6_final.gds"

[frozen]
start  = "build/mcr_final_eco1_spares/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 is a metal-only change on the spare level"
