# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed layout
# ============================================================================

source flow/common.tcl

set layout $::env(NETLIST_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_layout_lefs
    read_def $layout
}

write_verilog $::env(NETLIST_OUT)
