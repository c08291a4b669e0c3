# ============================================================================
# mcr.toml : sign-off configuration of the base revision
# ============================================================================

include = ["signoff/mcr.limits.toml", "signoff/mcr_common.toml"]
design  = "design.json"

[files]
synth = "build/mcr/1_synth.v"
def   = "build/mcr/6_final.def"
gds   = "build/mcr/7_fill.gds"

# The GDS carries the density fill, which the routed DEF does not (design
# plan, Section 19)
[decks]
density = true
