# ============================================================================
# clock_report.tcl : insertion delay, skew and SRAM lead per clock
# ============================================================================

source flow/common.tcl
read_libraries slow
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_flow_constraints
set_kit_rc
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set stage   [file rootname [file tail $::env(CLOCK_ODB)]]
set reports $build/reports
file mkdir $reports

# ============================================================================
# Sinks
# ============================================================================

# Late arrival of the rising edge at every clock pin of one clock, split
# into registers and SRAMs
proc sink_arrivals {clock} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
            lappend srams [list [get_full_name $pin] $arrival]
        } else {
            lappend registers $arrival
        }
    }
    list $registers $srams
}

# ============================================================================
# Report
# ============================================================================

set failures {}
set report [open $reports/${stage}_clock.txt w]
puts $report [format "%-9s %7s %9s %9s %9s %9s %8s" clock sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)" srams]

foreach clock {clk_core clk_mem} {
    lassign [sink_arrivals $clock] registers srams
    set all [concat $registers [lmap entry $srams { lindex $entry 1 }]]
    set earliest [tcl::mathfunc::min {*}$all]
    set latest   [tcl::mathfunc::max {*}$all]
    set mean     [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set skew     [expr {$latest - $earliest}]
    puts $report [format "%-9s %7d %9.3f %9.3f %9.3f %9.3f %8d" $clock [llength $all] \
        $earliest $mean $latest $skew [llength $srams]]

    if {$latest > $clock_insertion_max_ns} {
        lappend failures [format "%s insertion delay %.3f ns is over %.1f ns" $clock $latest $clock_insertion_max_ns]
    }
    if {$skew > $clock_skew_max_ns} {
        lappend failures [format "%s skew %.3f ns is over %.1f ns" $clock $skew $clock_skew_max_ns]
    }

    # Each SRAM clock pin against the mean of the register leaves
    foreach entry [lsort -index 0 $srams] {
        lassign $entry pin arrival
        set lead [expr {$mean - $arrival}]
        puts $report [format "    %-58s %7.3f ns, %6.3f ns ahead" $pin $arrival $lead]
        if {$lead < 0.0 || $lead > $sram_clock_lead_max} {
            lappend failures [format "%s is %.3f ns ahead of the leaves, outside 0 to %.1f ns" $pin $lead $sram_clock_lead_max]
        }
    }
}

# ============================================================================
# scan_en tree
# ============================================================================

# Every buffer and inverter behind the port, and the largest fanout inside the tree
set buffers 0
set widest 0
set depth 0
set front [list [[ord::get_db_block] findNet scan_en]]
while {[llength $front]} {
    incr depth
    set next {}
    foreach net $front {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf* $master]} {
                incr buffers
                lappend next [[[$iterm getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_inv* $master]} {
                incr buffers
                lappend next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    set front $next
}
puts $report [format "\nscan_en tree: %d buffers, %d levels, fanout at most %d" $buffers $depth $widest]
if {$widest > $clock_max_fanout} {
    lappend failures "scan_en tree has a fanout of $widest"
}

# ============================================================================
# Clock nets
# ============================================================================

# Liberty's fanout limit binds the trees too, SRAM taps included
set clock_widest 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if {$sinks > $clock_max_fanout} {
        lappend failures "clock net [$net getName] drives $sinks sinks"
    }
    set clock_widest [expr {max($clock_widest, $sinks)}]
}
puts $report [format "clock nets: fanout at most %d" $clock_widest]

foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report

set channel [open $reports/${stage}_clock.txt]
puts [read $channel]
close $channel
if {[llength $failures]} {
    exit 1
}
