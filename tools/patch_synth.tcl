# ============================================================================
# patch_synth.tcl : gatesyn mapping of an ECO patch onto spare types
# ============================================================================

# Arguments come as name-value pairs from tools.mk: top, file, cells, out
# and, for a patch built for depth, max_delay
set options [dict create]
foreach {name value} $argv {
    dict set options [string trimleft $name -] $value
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 1
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the types that stand in the spare groups may be used
set_dont_use *
unset_dont_use [dict get $options cells]

read_rtl -top [dict get $options top] [dict get $options file]
link_design [dict get $options top]

# A patch on paths that miss the clock is built for depth, not area
if {[dict exists $options max_delay]} {
    set_max_delay [dict get $options max_delay] -from [all_inputs] -to [all_outputs]
}
synthesize
report_cell_usage
write_netlist [dict get $options out]
