# ============================================================================
# detail_place.tcl : design and timing repair, legal placement
# ============================================================================

source flow/common.tcl
read_libraries slow
read_db $build/4_1_gpl.odb
read_flow_constraints
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The legalizer takes every blockage as hard, so the partial ones, which
# only steered global placement, go before it runs.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

source flow/scan_tree.tcl
if {$reset_trees} {
    source flow/reset_tree.tcl
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
buffer_ports
repair_design
if {$share_sram_ties} {
    source flow/sram_ties.tcl
}
repair_timing -setup -setup_margin $place_setup_margin
puts "cells that drove nothing: [remove_dead_cells] removed"

detailed_placement
improve_placement
check_placement -verbose
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net has shapes or cells that do not reach its pins"
    }
}

write_db  $build/4_place.odb
write_def $build/4_place.def

# ============================================================================
# Placed timing, slow corner
# ============================================================================

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

report_group_slacks $reports/4_place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout} > $reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_deep_paths $reports/4_place_deep.txt
puts [format "standard cells %.0f um2" [cell_area_um2]]

# ============================================================================
# Congestion at the tier-2 opening
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $gr_adjustment
global_route -allow_congestion -guide_file $reports/4_place.guide \
    -congestion_report_file $reports/4_place_congestion.rpt

set opening_stage 4_place
source flow/opening.tcl
