# ============================================================================
# handoff_check.tcl : Liberty view of one corner read back
# ============================================================================

source flow/settings.tcl

set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set work    $handoff/work
set reports $handoff/reports
set failures {}

# Arrivals and slacks may differ from the flat layout by the larger of these
set tolerance_ns  0.020
set tolerance_pct 2.0

proc read_table {path} {
    set channel [open $path]
    set rows {}
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lappend rows $line
    }
    close $channel
    return $rows
}

# ============================================================================
# View
# ============================================================================

read_liberty $handoff/${top_module}_$corner.lib
set cell [get_lib_cells ${top_module}_$corner/$top_module]
if {$cell eq ""} {
    puts "FAIL no cell $top_module in the $corner view"
    exit 1
}

# Every signal port of the pin file is a pin of the view, and no other
set ports {}
foreach row [read_table $handoff/$top_module.pins] {
    lassign $row name direction use
    if {$use ni {power ground}} {
        dict set ports $name $direction
    }
}
# A bus is listed beside its bits and is left out
set view_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    dict set view_pins [get_full_name $pin] 1
}
foreach name [dict keys $view_pins] {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
        dict unset view_pins $bus
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $view_pins $name]} {
        lappend failures "port $name is missing from the view"
    }
}
foreach name [dict keys $view_pins] {
    if {![dict exists $ports $name]} {
        lappend failures "view pin $name is no port of the layout"
    }
}

# ============================================================================
# Wrapper
# ============================================================================

# The declarations of the routed netlist give the ports and bus widths
set channel [open $handoff/$top_module.v]
set netlist [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?[\w$]+;} $netlist]
set names [lmap line $declarations { string trimright [lindex $line end] ";" }]

set wrapper $work/${top_module}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${top_module}_wrapper ([join $names {, }]);"
foreach line $declarations {
    puts $channel "  [string trim $line]"
}
puts $channel "  $top_module u_$top_module ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${top_module}_wrapper

# The view is timed as the top will time it, behind a built tree, under the
# same constraints that it was written with
read_sdc $work/${top_module}_func_view.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Output arrivals against the flat layout
# ============================================================================

proc path_figure {pattern args} {
    with_output_to_variable text [list report_checks {*}$args -digits 4]
    if {![regexp $pattern $text -> value]} {
        return ""
    }
    return $value
}
set arrival {(-?[\d.]+)\s+data arrival time}
set slack   {(-?[\d.]+)\s+slack \(}

proc compare {what flat view} {
    global failures tolerance_ns tolerance_pct
    set difference [expr {abs($view - $flat)}]
    if {$difference > max($tolerance_ns, $tolerance_pct / 100.0 * abs($flat))} {
        lappend failures [format "%s is %.4f ns through the view, %.4f ns flat" $what $view $flat]
    }
    return $difference
}

set worst 0.0
set compared 0
set channel [open $reports/${corner}_view_outputs.txt w]
puts $channel [format "%-20s %9s %9s %9s %9s" "# output" "flat max" "view max" "flat min" "view min"]
foreach row [read_table $reports/${corner}_outputs.txt] {
    lassign $row port flat_late flat_early
    set view_late  [path_figure $arrival -path_delay max -to [get_ports $port]]
    set view_early [path_figure $arrival -path_delay min -to [get_ports $port]]
    if {$view_late eq "" || $view_early eq ""} {
        lappend failures "output $port has no timed path through the view"
        continue
    }
    puts $channel [format "%-20s %9.4f %9.4f %9.4f %9.4f" $port $flat_late $view_late $flat_early $view_early]
    set worst [expr {max($worst, [compare "arrival at $port" $flat_late $view_late])}]
    set worst [expr {max($worst, [compare "early arrival at $port" $flat_early $view_early])}]
    incr compared
}
close $channel
puts [format "%s: %d outputs, arrivals within %.4f ns of the flat layout" $corner $compared $worst]

# ============================================================================
# Input slacks against the flat layout
# ============================================================================

# The view's input constraints count from the clock port, the flat budgets
# from the arrival at a reference register, late for setup and early for hold
set worst 0.0
set inputs 0
set channel [open $reports/${corner}_view_inputs.txt w]
puts $channel [format "%-20s %9s %9s %9s %9s" "# input" "flat setup" "view setup" "flat hold" "view hold"]
foreach row [read_table $reports/${corner}_inputs.txt] {
    lassign $row port clock flat_setup flat_hold reference_late reference_early
    set view_setup [path_figure $slack -path_delay max -from [get_ports $port]]
    set view_hold  [path_figure $slack -path_delay min -from [get_ports $port]]
    if {$view_setup eq "" || $view_hold eq ""} {
        lappend failures "input $port has no timed path through the view"
        continue
    }
    set view_setup [expr {$view_setup - $reference_late}]
    set view_hold  [expr {$view_hold + $reference_early}]
    puts $channel [format "%-20s %9.4f %9.4f %9.4f %9.4f" $port $flat_setup $view_setup $flat_hold $view_hold]
    set worst [expr {max($worst, [compare "setup slack from $port" $flat_setup $view_setup])}]
    set worst [expr {max($worst, [compare "hold slack from $port" $flat_hold $view_hold])}]
    incr inputs
}
close $channel
puts [format "%s: %d inputs, slacks within %.4f ns of the flat layout" $corner $inputs $worst]
if {$compared == 0 || $inputs == 0} {
    lappend failures "no port was compared"
}

# The fast view must carry the fast clock-to-output, well short of the slow one
if {$corner eq "fast"} {
    set slow_arrivals [dict create]
    foreach row [read_table $reports/slow_outputs.txt] {
        dict set slow_arrivals [lindex $row 0] [lindex $row 1]
    }
    set ratio 0.0
    foreach row [read_table $reports/fast_outputs.txt] {
        set port [lindex $row 0]
        if {![dict exists $slow_arrivals $port]} continue
        set ratio [expr {max($ratio, [path_figure $arrival -path_delay max -to [get_ports $port]] / [dict get $slow_arrivals $port])}]
    }
    puts [format "fast view: clock-to-output at most %.2f of the slow one" $ratio]
    if {$ratio == 0.0 || $ratio > 0.8} {
        lappend failures [format "fast view clock-to-output reaches %.2f of the slow one" $ratio]
    }
}

# ============================================================================
# Wrapper timing
# ============================================================================

report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/${corner}_view_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/${corner}_view_hold.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
