# ============================================================================
# fill_timing.tcl : timing of one corner with the metal fill extracted
# ============================================================================

source flow/common.tcl
source flow/timing.tcl

set corner $::env(FILL_CORNER)
if {![dict exists $capacitance_scales $corner]} {
    error "FILL_CORNER must be one of [dict keys $capacitance_scales]"
}
set tag [expr {[info exists ::env(FILL_SHAPES)] ? "fill" : "nofill"}]

# Every slack must stay at zero or above, or above a margin that
# FILL_SLACK_MARGIN asks for
set slack_margin 0.0
if {[info exists ::env(FILL_SLACK_MARGIN)]} {
    set slack_margin $::env(FILL_SLACK_MARGIN)
    if {![string is double -strict $slack_margin]} {
        error "FILL_SLACK_MARGIN must be a number of ns"
    }
}

set reports $build/reports
set report  $reports/7_${tag}_timing_$corner.txt
set spef    $build/7_${tag}_$corner.spef
file mkdir $reports
file delete $report

# One corner's libraries only. With several, the fast figures take slow delays.
read_libraries $corner
read_db $build/6_final.odb

# ============================================================================
# Fill and parasitics
# ============================================================================

if {$tag eq "fill"} {
    lassign [read_fill_shapes $::env(FILL_SHAPES)] shapes count
    set fill [format "%s, %d metal rectangles of %d as VSS wires" \
        $::env(FILL_SHAPES) [add_fill_wires $shapes] $count]
} else {
    set fill none
}

# Extraction already counts each via with the technology LEF's resistance,
# so the LibreLane set-up's VIAS_R, which serves its estimates, is not set
write_corner_spef $corner $build/7_${tag}_${corner}_nominal.spef $spef
read_spef $spef
set ::clock_tree_built 1

# ============================================================================
# Modes
# ============================================================================

# Each mode gets its own pass. set_mode starts the new mode without
# constraints and moves the one scene to it. Both passes gave the same
# slack at every end as a session of their own.
proc path_ends {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "no $delay path to time"
    }
    list [get_property $path slack] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

proc total_negative_slack {delay} {
    with_output_to_variable text [list report_tns -$delay -digits 6]
    if {![regexp {tns \S+\s+(-?[\d.]+)} $text -> total]} {
        error "no total negative slack in: $text"
    }
    return $total
}

set failures {}
set checks {}
set clocks {}
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/mcr_$mode.sdc
    read_spef $spef

    foreach {check delay} {setup max hold min} {
        lassign [path_ends $delay] worst ends
        set total [total_negative_slack $delay]
        lappend checks [format "%-6s %-6s %9.4f %9.4f  %s" $mode $check $worst $total $ends]
        if {$worst < $slack_margin} {
            lappend failures [format "%s %s slack %.4f ns is under %.4f ns" $mode $check $worst $slack_margin]
        }
    }

    # Insertion delay and skew as the clock report measures them
    foreach clock {clk_core clk_mem} {
        lassign [sink_arrivals $clock] registers srams
        set all [concat $registers [lmap entry $srams { lindex $entry 1 }]]
        set earliest [tcl::mathfunc::min {*}$all]
        set latest   [tcl::mathfunc::max {*}$all]
        set skew     [expr {$latest - $earliest}]
        lappend clocks [format "%-6s %-9s %6d %9.4f %9.4f %9.4f" $mode $clock [llength $all] $earliest $latest $skew]
        if {$latest > $clock_insertion_max_ns} {
            lappend failures [format "%s %s insertion delay %.4f ns is over %.1f ns" $mode $clock $latest $clock_insertion_max_ns]
        }
        if {$skew > $clock_skew_max_ns} {
            lappend failures [format "%s %s skew %.4f ns is over %.1f ns" $mode $clock $skew $clock_skew_max_ns]
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report w]
puts $channel [format "%-8s %s (%s)" level $build $::env(FLOW_REVISION)]
puts $channel [format "%-8s %s, capacitance x%s" corner $corner [dict get $capacitance_scales $corner]]
puts $channel [format "%-8s %s" fill $fill]
puts $channel [format "%-8s %s" spef $spef]
puts $channel [format "%-8s slack >= %.4f ns, insertion delay <= %.1f ns, skew <= %.1f ns" \
    limits $slack_margin $clock_insertion_max_ns $clock_skew_max_ns]
puts $channel ""
puts $channel [format "%-6s %-6s %9s %9s  %s" mode check "WNS (ns)" "TNS (ns)" "worst path"]
puts $channel [join $checks \n]
puts $channel ""
puts $channel [format "%-6s %-9s %6s %9s %9s %9s" mode clock sinks "min (ns)" "max (ns)" "skew (ns)"]
puts $channel [join $clocks \n]
foreach failure $failures {
    puts $channel "FAIL $failure"
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel
if {[llength $failures]} {
    exit 1
}
