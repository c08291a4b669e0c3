# ============================================================================
# detail_route.tcl : detailed routes and antenna check
# ============================================================================

source flow/common.tcl
read_libraries slow
read_db $build/6_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build/reports
file mkdir $reports

detailed_route -output_drc $reports/6_2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

check_antennas -report_file $reports/6_2_route_antenna.rpt

write_db  $build/6_2_route.odb
write_def $build/6_2_route.def
