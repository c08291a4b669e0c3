# ============================================================================
# fill.tcl : filler cells, netlist and extracted timing
# ============================================================================

source flow/common.tcl
read_libraries {slow fast}
read_db $build/6_3_eco.odb

set reports $build/reports
file mkdir $reports

# Decap cells break the kit's Metal1 spacing rule, so the rows get plain fill
filler_placement $fill_cells
global_connect
check_placement

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ============================================================================
# Timing on extracted wires
# ============================================================================

# Extraction drops the router's patches, so it runs after the database is written
set ::clock_tree_built 1
read_flow_constraints
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_group_slacks $reports/6_final_timing.txt
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout} > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_final_hold.txt
puts [format "standard cells %.0f um2" [cell_area_um2]]
