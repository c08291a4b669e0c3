# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source flow/common.tcl
read_libraries slow
read_db $build/3_scan.odb
read_flow_constraints
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$::env(FLOW_REVISION) eq "final"} {
    source flow/strong_region.tcl
}
source flow/sram_tie_split.tcl

global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/scan_stitch.tcl

write_db  $build/4_1_gpl.odb
write_def $build/4_1_gpl.def
