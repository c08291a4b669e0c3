# ============================================================================
# mcr.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/mcr.limits.toml"
design  = "design.json"

[files]
synth = "build/mcr/1_synth.v"
def   = "build/mcr/6_final.def"
gds   = "build/mcr/6_final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mcr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcr_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
