# ============================================================================
# handoff_timing.tcl : parasitics and Liberty view of one corner
# ============================================================================

source flow/common.tcl
source flow/timing.tcl

set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set work    $handoff/work
file mkdir $work

# Only this corner is loaded. With several, the written view takes the slow
# corner's clock-to-output at every corner and hides hold misses at the top.
read_libraries $corner
read_db $build/6_final.odb

# ============================================================================
# Parasitics
# ============================================================================

# The fill file of a taped-out level, if given, is extracted with the layout
if {[info exists ::env(HANDOFF_FILL)]} {
    lassign [read_fill_shapes $::env(HANDOFF_FILL)] shapes
    puts "fill: [add_fill_wires $shapes] metal rectangles of $::env(HANDOFF_FILL) as VSS wires"
}

set spef $handoff/${top_module}_$corner.spef
write_corner_spef $corner $work/${corner}_nominal.spef $spef

# ============================================================================
# Constraints
# ============================================================================

# The input driver is left out of the view, because the top times its own
# drivers. A view written with it counts the buffer into every input arc.
set channel [open $func_sdc]
set lines [split [read $channel] \n]
close $channel
set view_sdc $work/${top_module}_func_view.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

# The SDC places port budgets at the mean clock arrival, so it is read on
# extracted wires, and the wires again after its port loads.
read_spef $spef
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $spef

# ============================================================================
# Liberty view
# ============================================================================

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    $handoff/${top_module}_$corner.lib

# ============================================================================
# Reference figures
# ============================================================================

# The flat layout's output arrivals and input slacks, against which the view
# is read back
proc path_figure {pattern args} {
    with_output_to_variable text [list report_checks {*}$args -digits 4]
    if {![regexp $pattern $text -> value]} {
        return ""
    }
    return $value
}
set arrival {(-?[\d.]+)\s+data arrival time}
set slack   {(-?[\d.]+)\s+slack \(}

set reports $handoff/reports
file mkdir $reports

set channel [open $reports/${corner}_outputs.txt w]
puts $channel [format "%-20s %9s %9s" "# output" "max (ns)" "min (ns)"]
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    set late  [path_figure $arrival -path_delay max -to [get_ports $port]]
    set early [path_figure $arrival -path_delay min -to [get_ports $port]]
    if {$late ne "" && $early ne ""} {
        puts $channel [format "%-20s %9.4f %9.4f" $port $late $early]
    }
}
close $channel

# Input budgets count from the clock arrival at a reference register, which
# the view leaves to the top. Its late and early arrivals are recorded.
set channel [open $reports/${corner}_inputs.txt w]
puts $channel [format "%-20s %-9s %9s %9s %9s %9s" "# input" clock setup hold "ref late" "ref early"]
foreach clock {clk_core clk_mem} {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    dict set references $clock [list [get_property $reference arrival_max_rise] \
                                    [get_property $reference arrival_min_rise]]
}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    set clock [path_figure {input port clocked by (\S+)\)} -path_delay max -from [get_ports $port]]
    set setup [path_figure $slack -path_delay max -from [get_ports $port]]
    set hold  [path_figure $slack -path_delay min -from [get_ports $port]]
    if {[dict exists $references $clock] && $setup ne "" && $hold ne ""} {
        puts $channel [format "%-20s %-9s %9.4f %9.4f %9.4f %9.4f" $port $clock $setup $hold \
            {*}[dict get $references $clock]]
    }
}
close $channel

report_worst_slack -max
report_worst_slack -min
