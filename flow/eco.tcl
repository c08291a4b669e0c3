# ============================================================================
# eco.tcl : electrical and timing repair on extracted routes
# ============================================================================

source flow/common.tcl
read_libraries {slow fast}
read_db $build/6_2_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_sram_hold_uncertainty

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ============================================================================
# Extraction and reports
# ============================================================================

set rcx_rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The rules are nominal, and sign-off scales their capacitance for the slow
# and fast corners. Each corner reads a copy of one extraction whose unit
# line carries that scale.
proc read_extraction {stem} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $stem.spef
    set channel [open $stem.spef]
    set text [read $channel]
    close $channel
    if {![regexp -indices -line {^\*C_UNIT\s+(\S+)\s+(\S+)$} $text line value unit]} {
        error "$stem.spef has no capacitance unit"
    }
    set base [string range $text {*}$value]
    set unit [string range $text {*}$unit]
    dict for {corner scale} $::eco_rc_scales {
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel [string replace $text {*}$line "*C_UNIT [expr {$base * $scale}] $unit"]
        close $channel
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# Worst and total negative slack of one side at one corner
proc corner_slacks {corner side} {
    set worst 1e30
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e30 -sort_by_slack] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    list $worst $total
}

# Slacks and limit violations into a report and the log. Returns 1 when
# nothing is left to repair.
proc report_eco_state {path} {
    set clean 1
    set channel [open $path w]
    foreach corner [dict keys $::eco_rc_scales] {
        lassign [corner_slacks $corner max] setup_worst setup_total
        lassign [corner_slacks $corner min] hold_worst hold_total
        puts $channel [format "%-5s setup WNS %7.3f TNS %9.3f ns   hold WNS %7.3f TNS %9.3f ns" \
            $corner $setup_worst $setup_total $hold_worst $hold_total]
        if {$setup_worst < 0 || $hold_worst < 0} {
            set clean 0
        }
    }
    set violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                        [sta::max_fanout_violation_count]]
    puts $channel [format "violations: slew %d, capacitance %d, fanout %d" {*}$violations]
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path

    set channel [open $path]
    puts -nonewline [read $channel]
    close $channel
    expr {$clean && [tcl::mathop::+ {*}$violations] == 0}
}

# ============================================================================
# Edits
# ============================================================================

# Master and place of each instance, and the pins of each net, so that the
# cells and nets that an edit touches can be found afterwards
proc instance_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc distance_um {iterm_a iterm_b} {
    lassign [$iterm_a getAvgXY] - ax ay
    lassign [$iterm_b getAvgXY] - bx by
    ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Surplus sinks of a tree buffer move to a sibling on the same parent net
# that has room, nearest sink first. A sibling shares the parent's arrival,
# so the skew barely moves.
proc move_clock_sinks {} {
    set moved 0
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set loads [loads_of $net]
        if {[llength $loads] <= $::clock_max_fanout} continue

        set siblings {}
        foreach iterm [loads_of [[$inst findITerm A] getNet]] {
            set sibling [$iterm getInst]
            if {$sibling ne $inst && [string match sg13g2_buf* [[$sibling getMaster] getName]]} {
                lappend siblings [$sibling findITerm X]
            }
        }

        while {[llength $loads] > $::clock_max_fanout} {
            set best {}
            set best_um 1e30
            foreach sibling $siblings {
                if {[llength [loads_of [$sibling getNet]]] >= $::clock_max_fanout} continue
                foreach load $loads {
                    set um [distance_um $load $sibling]
                    if {$um < $best_um} {
                        set best_um $um
                        set best [list $load $sibling]
                    }
                }
            }
            if {![llength $best]} {
                error "[$inst getName] drives [llength $loads] clock sinks and no sibling has room"
            }
            lassign $best load sibling
            $load disconnect
            $load connect [$sibling getNet]
            puts [format "clock sink %s/%s moved from %s to %s, %.1f um" [[$load getInst] getName] \
                [[$load getMTerm] getName] [$inst getName] [[$sibling getInst] getName] $best_um]
            incr moved
            set loads [loads_of $net]
        }
    }
    return $moved
}

# Spread of the late rising edge over every clock pin of one clock:
# earliest, latest, and the pins within 50 ps of the latest
proc clock_spread {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest   [lindex $arrivals end 0]
    set late {}
    foreach entry $arrivals {
        if {[lindex $entry 0] > $latest - 0.05} {
            lappend late [lindex $entry 1]
        }
    }
    list $earliest $latest $late
}

# Routes round the macros can leave one branch of a tree late after the
# routing, past the insertion or skew limit. Each buffer of the tree on the
# way to the late pins then takes the next size of the tree's cells, which
# sharpens its edge on the long wire. Returns the number of buffers resized,
# and none while both limits hold.
proc speed_late_branches {} {
    set resized [dict create]
    foreach clock {clk_core clk_mem} {
        lassign [clock_spread $clock] earliest latest late
        if {$latest <= $::clock_insertion_max_ns && $latest - $earliest <= $::eco_clock_skew_ns} continue
        puts [format "ECO: %s reaches %.3f to %.3f ns, past its limits" $clock $earliest $latest]
        foreach pin $late {
            set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
            while {$net ne "NULL"} {
                set driver {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq ""} break
                set master [[$driver getMaster] getName]
                if {[string match sg13g2_buf* $master]} {
                    dict set resized [$driver getName] $master
                    set net [[$driver findITerm A] getNet]
                } elseif {[string match sg13g2_*lgcp* $master]} {
                    set net [[$driver findITerm CLK] getNet]
                } else {
                    break
                }
            }
        }
    }
    set count 0
    dict for {name master} $resized {
        set index [lsearch $::clock_buffers $master]
        if {$index < 0 || $index == [llength $::clock_buffers] - 1} continue
        [$::block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $::clock_buffers [expr {$index + 1}]]]
        incr count
    }
    return $count
}

# Whether both clocks keep their insertion and skew limits
proc clocks_within_limits {} {
    foreach clock {clk_core clk_mem} {
        lassign [clock_spread $clock] earliest latest late
        if {$latest > $::clock_insertion_max_ns || $latest - $earliest > $::eco_clock_skew_ns} {
            return 0
        }
    }
    return 1
}

# Every cell that kept its master is locked while the legalizer runs, so
# that only new and resized cells move
proc legalize_changed {places_before} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name]} continue
        if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement
}

# A net loses its wires when its pins changed, or when one of its cells is
# new, resized or moved
proc unroute_touched {places_before pins_before} {
    set touched [dict create]
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    dict for {name place} [instance_places] {
        if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    dict size $touched
}

# ============================================================================
# Rounds
# ============================================================================

# Nets that a round reroutes can come out longer than the repair planned,
# so every round ends with a fresh extraction, and the next one repairs what
# that shows. Extraction leaves the router's patches in place.
read_extraction $build/6_3_eco
set clean [report_eco_state $reports/6_3_eco_round0.txt]

# The floorplan's channels route some clock branches round the macros, so
# the ECO also repairs late branches, in both revisions
set clock_repair 1

for {set round 1} {(!$clean || ($clock_repair && ![clocks_within_limits])) && $round <= $eco_rounds} {incr round} {
    set places_before [instance_places]
    set pins_before   [net_pins]
    global_route -start_incremental

    set moved [move_clock_sinks]
    if {$clock_repair} {
        puts "ECO round $round: [speed_late_branches] clock buffers resized on late branches"
    }
    repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct

    # Pins keep their nets in setup repair, so that every rerouted net
    # belongs to a changed cell
    set setup_worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    if {$setup_worst < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }
    set hold_worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
    if {$hold_worst < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    legalize_changed $places_before
    set rerouted [unroute_touched $places_before $pins_before]
    puts "ECO round $round: $moved clock sinks moved, $rerouted nets rerouted"
    global_route -end_incremental

    detailed_route -output_drc $reports/6_3_eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]

    read_extraction $build/6_3_eco
    set clean [report_eco_state $reports/6_3_eco_round$round.txt]
}

if {!$clean} {
    puts "ECO: violations are left after $eco_rounds rounds"
}
check_antennas -report_file $reports/6_3_eco_antenna.rpt

write_db  $build/6_3_eco.odb
write_def $build/6_3_eco.def

report_group_slacks $reports/6_3_eco_timing.txt
puts [format "standard cells %.0f um2" [cell_area_um2]]
