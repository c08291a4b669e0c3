# ============================================================================
# pdn.tcl : power grid of Biscuit-MCR
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD -power  -pin_pattern {^VDD!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}

# The SRAM array supply is joined to the periphery supply
add_global_connection -net VDD -power  -pin_pattern {^VDDARRAY!$}

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width_um \
    -pitch $strap_pitch_um -offset $strap_offset_um -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# ============================================================================
# SRAM grid
# ============================================================================

# Metal5 straps cross the upright Metal4 supply rails of each macro
define_pdn_grid -name sram -macro -cells [list $cache_macro $buffer_macro] \
    -voltage_domains CORE -halo [list $macro_halo_um $macro_halo_um]

add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen
