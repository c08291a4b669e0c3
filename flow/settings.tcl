# ============================================================================
# settings.tcl : layout settings of Biscuit-MCR
# ============================================================================

# ============================================================================
# Design
# ============================================================================

set top_module          mcr
set func_sdc            constraints/mcr_func.sdc
set cache_macro         RM_IHPSG13_1P_256x64_c2_bm_bist
set buffer_macro        RM_IHPSG13_2P_256x32_c2_bm_bist

# ============================================================================
# Floorplan
# ============================================================================

# Core outline at 1.4:1, snapped down to whole sites (0.48 um) and rows (3.78 um)
set core_width_um       1660.0
set core_height_um      1185.0
set core_margin_x_um    10.08
set core_margin_y_um    11.34
set target_util_pct     51
set util_tolerance_pct  4

# Band heights between the macro tiers, from south to north
set channel_b_um        181.44
set middle_band_um      170.10

# Macro keep-outs: rows cut all round, and a lighter strip along each pin edge
set macro_halo_um       6.0
set pin_strip_um        24.0
set pin_strip_density   50
set channel_b_density   40

# Smallest opening through tier 2 between CB2 and CB3
set tier2_opening_min_um 40.0

# ============================================================================
# Pins and routing layers
# ============================================================================

set pin_layers_h        {Metal3 Metal5}
set pin_layers_v        {Metal2 Metal4}
set signal_layers       Metal2-Metal5
set clock_layers        Metal2-Metal5
set gr_adjustment       0.30

# ============================================================================
# Power grid
# ============================================================================

set rail_width_um       0.44
set strap_layer         TopMetal1
set strap_width_um      3.2
set strap_pitch_um      50.4
set strap_offset_um     12.0
set macro_strap_layer   Metal5
set macro_strap_width   2.0
set macro_strap_pitch   12.0
set macro_strap_offset  3.0
set ir_drop_target_pct  3

# ============================================================================
# Scan
# ============================================================================

set scan_chains_core    6
set scan_chains_mem     2
set scan_balance_pct    10

# ============================================================================
# Placement
# ============================================================================

set place_density       0.62
set place_seed          1
