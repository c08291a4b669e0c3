# ============================================================================
# eco_final.tcl : ECO layout, netlist and extracted timing
# ============================================================================

source flow/common.tcl
read_libraries {slow fast}
read_layout_lefs
read_def $::env(ECO_ROUTED_DEF)

set reports $build/reports
file mkdir $reports

check_placement
check_antennas -report_file $reports/6_final_antenna.rpt

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ============================================================================
# Timing on extracted wires
# ============================================================================

set ::clock_tree_built 1
read_flow_constraints
set_sram_hold_uncertainty
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_group_slacks $reports/6_final_timing.txt
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout} > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

# Paths through the ECO's cells
set patch_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(ECO_CELL_PATTERN) [$inst getName]]} {
        lappend patch_pins {*}[get_pins [$inst getName]/*]
    }
}
report_checks -path_delay max -through $patch_pins -format full_clock_expanded \
    -fields {fanout capacitance slew} > $reports/6_final_patch_setup.txt
report_checks -path_delay min -through $patch_pins -format full_clock_expanded \
    > $reports/6_final_patch_hold.txt
puts [format "standard cells %.0f um2" [cell_area_um2]]
