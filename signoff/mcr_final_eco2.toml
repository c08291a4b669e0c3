# ============================================================================
# mcr_final_eco2.toml : sign-off configuration of ECO 2, metal-only
# ============================================================================

include = ["signoff/mcr.limits.toml", "signoff/mcr_common.toml"]
design  = "designs/mcr_final_eco2.json"

[files]
synth = "build/mcr_final_eco2/1_synth.v"
def   = "build/mcr_final_eco2/6_final.def"
gds   = "build/mcr_final_eco2/6_final.gds"
