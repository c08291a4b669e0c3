# ============================================================================
# global_route.tcl : global routes, antenna repair and routed estimates
# ============================================================================

source flow/common.tcl
read_libraries {slow fast}
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_sram_hold_uncertainty

set reports $build/reports
file mkdir $reports

# ============================================================================
# Routes
# ============================================================================

# Without -allow_congestion the stage stops on any overflow
set_global_routing_layer_adjustment $signal_layers $gr_adjustment
global_route -congestion_report_file $reports/6_1_grt_congestion.rpt

# Routed clock wires move the skew that hold was repaired against, so both
# checks are repaired again on the routes. Extraction reads long nets about
# a fifth heavier than these estimates, so the repair keeps margins on slew,
# load and setup to avoid misses that only appear after detailed routing.
estimate_parasitics -global_routing
report_group_slacks $reports/6_1_grt_before_repair.txt
report_worst_slack -min

# The routes of the scan_en leaf nets go round the macros that the clock
# tree moved clock gates across, so the tree is sized again on them
puts "scan_en tree: [size_scan_tree [scan_tree_buffers]] size steps on the global routes"
if {$reset_trees} {
    puts "reset trees: [size_scan_tree [scan_tree_buffers reset_tree]] size steps on the global routes"
}

set grt_setup_options {}
run_hook global_route

global_route -start_incremental
repair_design -slew_margin $grt_slew_margin_pct -cap_margin $grt_cap_margin_pct
repair_timing -setup -setup_margin $grt_setup_margin {*}$grt_setup_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement

# ============================================================================
# Timing on routed estimates
# ============================================================================

estimate_parasitics -global_routing
report_group_slacks $reports/6_1_grt_timing.txt
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout} > $reports/6_1_grt_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt_electrical.txt
puts [format "standard cells %.0f um2" [cell_area_um2]]

write_db  $build/6_1_grt.odb
write_def $build/6_1_grt.def
write_guides $reports/6_1_grt.guide

set opening_stage 6_1_grt
source flow/opening.tcl
