# ============================================================================
# clock_report.tcl : clock trees and the scan_en tree
# ============================================================================

source flow/common.tcl
source flow/timing.tcl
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

# Buffers on each level below the port, the widest net, the arrival at the
# enables after the port and the worst slew. A buffer not named by the tree
# script means that a repair has changed the tree. The slack is that of the
# functional period, which the flow applies to scan_en as well.
set block [ord::get_db_block]
set enables {}
set per_level [dict create]
set foreign {}
set spare_level 0
set widest 0
set level 0
set front [list [$block findNet scan_en]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)} $master]} {
                dict lappend per_level [expr {$level + 1}] $master
                if {[string match spare_g* [$inst getName]]} {
                    set spare_level 1
                } elseif {![string match scan_tree_* [$inst getName]]} {
                    lappend foreign [$inst getName]
                }
                lappend next [[lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
            } else {
                lappend enables [list "[$inst getName]/[[$iterm getMTerm] getName]" $level]
            }
        }
    }
    set front $next
    incr level
}

# The fanout levels and the pin buffer, as the tree script derives them. A
# spare BUF8 that an ECO puts below a full tree net adds one level.
set derived [expr {2 + $spare_level}]
while {$scan_tree_fanout ** ($derived - 1 - $spare_level) < [llength $enables]} {
    incr derived
}
set depths [lmap entry $enables { lindex $entry 1 }]
set deepest [tcl::mathfunc::max {*}$depths]
set shallowest [tcl::mathfunc::min {*}$depths]

set port [get_ports scan_en]
set start [expr {min([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
set earliest 1e30
set latest -1e30
foreach entry $enables {
    set pin [get_pins [lindex $entry 0]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set earliest [expr {min($earliest, $arrival - $start)}]
    set latest   [expr {max($latest, $arrival - $start)}]
}
set worst [lindex [find_timing_paths -from $port -path_delay max -sort_by_slack] 0]

set slew 0.0
foreach entry $enables {
    set slew [expr {max($slew, [get_property [get_pins [lindex $entry 0]] slew_max])}]
}
foreach inst [$block getInsts] {
    if {[string match scan_tree_* [$inst getName]]} {
        set slew [expr {max($slew, [get_property [get_pins "[$inst getName]/A"] slew_max])}]
    }
}

puts $report [format "\nscan_en tree: %d enables, %d buffers, %d to %d levels (%d derived), fanout at most %d" \
    [llength $enables] [llength [concat {*}[dict values $per_level]]] $shallowest $deepest $derived $widest]
dict for {number cells} $per_level {
    set sizes [dict create]
    foreach cell $cells { dict incr sizes [string range $cell 7 end] }
    puts $report [format "    level %d  %5d buffers  %s" $number [llength $cells] \
        [join [lmap {cell count} $sizes { string cat $count " " $cell }] ", "]]
}
puts $report [format "    after the port  %.3f ns to %.3f ns, worst setup slack %.3f ns, worst slew %.3f ns" \
    $earliest $latest [get_property $worst slack] $slew]

if {$widest > $scan_tree_fanout} {
    lappend failures "scan_en tree has a fanout of $widest"
}
if {$deepest > $derived} {
    lappend failures "scan_en tree reaches an enable through $deepest levels, $derived derived"
}
if {$slew > $scan_tree_slew_guard_ns} {
    lappend failures [format "scan_en tree has a slew of %.3f ns, over %.1f ns" $slew $scan_tree_slew_guard_ns]
}
if {[llength $foreign]} {
    lappend failures "scan_en tree holds [llength $foreign] buffers that repair put in, such as [lindex $foreign 0]"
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
