# ============================================================================
# mcr_final.toml : sign-off configuration of the final revision
# ============================================================================

include = ["signoff/mcr.limits.toml", "signoff/mcr_common.toml"]
design  = "designs/mcr_final.json"

[files]
synth = "build/mcr_final/1_synth.v"
def   = "build/mcr_final/6_final.def"
gds   = "build/mcr_final/7_fill.gds"

# The GDS carries the density fill, which the routed DEF does not (design
# plan, Section 19)
[decks]
density = true

# The final revision is laid out again in the base's floorplan: its ports,
# pin shapes, pin order and outline must equal the base's routed layout.
[frozen]
start  = "build/mcr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "both revisions share one outline and one pin file, frozen with the base"
