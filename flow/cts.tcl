# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and repair at two corners
# ============================================================================

source flow/common.tcl
read_libraries {slow fast}
read_db $build/4_place.odb
read_flow_constraints
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ============================================================================
# SRAM clock pins
# ============================================================================

# The SRAM clock pins leave the tree while it is built, and are tapped
# afterwards from a higher level, so that they run ahead of the registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# ============================================================================
# Clock gates and band entries
# ============================================================================

# A net from one side of a macro row to the other runs round the macro,
# since the rows open only at tier 2's and tier 3's openings, and the tree
# builder's estimates do not see that.
proc crosses_macro {x0 y0 x1 y1} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax]
            && min($y0, $y1) < [$box yMin] && max($y0, $y1) > [$box yMax]} {
            return 1
        }
    }
    return 0
}

# A clock gate that the placer left across a macro row from its registers
# sends its whole gated tree round the macro. It moves to the middle of the
# registers on the side of their median, so that only its enable crosses.
if {$clock_gate_moves} {
    set moved_gates 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
        set points {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [lrange [$iterm getAvgXY] 1 2]
            }
        }
        if {![llength $points]} continue
        set points [lsort -integer -index 1 $points]
        lassign [lindex $points [expr {[llength $points] / 2}]] median_x median_y
        lassign [$inst getLocation] gate_x gate_y
        if {![crosses_macro $gate_x $gate_y $median_x $median_y]} continue
        set side [lmap point $points { expr {[crosses_macro $median_x $median_y {*}$point] ? [continue] : $point} }]
        set sum_x 0
        set sum_y 0
        foreach point $side {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        $inst setLocation [expr {$sum_x / [llength $side]}] [expr {$sum_y / [llength $side]}]
        incr moved_gates
    }
    detailed_placement
    puts "clock gates: $moved_gates moved to their registers' side of a macro"
}

# The root's sinks in channel B and in the middle band hang on one buffer in
# the opening that leads into their band: tier 3's for channel B, tier 2's
# for the middle band. The tree then enters each band there, and no branch
# of it crosses a macro row.
if {$clock_band_entries} {
    lassign [channel_b_bounds $block] - band_b_high
    set tier3 {}
    set upper {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] == $band_b_high} {
            lappend tier3 [list [$box xMin] [$box xMax] [$box yMax]]
        } elseif {[$box yMin] > $band_b_high} {
            lappend upper [list [$box xMin] [$box xMax] [$box yMin]]
        }
    }
    set tier3 [lsort -integer -index 0 $tier3]
    set tier2_low [tcl::mathfunc::min {*}[lmap item $upper { lindex $item 2 }]]
    set tier2 [lsort -integer -index 0 [lmap item $upper { expr {[lindex $item 2] == $tier2_low ? $item : [continue]} }]]
    if {[llength $tier3] != 2 || [llength $tier2] != 2} {
        error "band entries: tier 3 and tier 2 must hold two macros each"
    }

    set root [$block findNet clk_core]
    set band_b_pins {}
    set middle_pins {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set y [lindex [$iterm getAvgXY] 2]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$y < $band_b_high} {
            lappend band_b_pins $name
        } elseif {$y < $tier2_low} {
            lappend middle_pins $name
        }
    }
    set inset [ord::microns_to_dbu $clock_entry_inset_um]
    foreach {name pins opening bottom} [list \
            clock_entry_b $band_b_pins $tier3 $band_b_high \
            clock_entry_m $middle_pins $tier2 $tier2_low] {
        set x [expr {([lindex $opening 0 1] + [lindex $opening 1 0]) / 2}]
        insert_buffer -buffer_cell $clock_entry_buffer -load_pins [get_pins $pins] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$bottom - $inset}]]] \
            -buffer_name $name -net_name $name
        puts "band entry: $name drives [llength $pins] sinks of the clock root"
    }
    detailed_placement
}

# ============================================================================
# Trees
# ============================================================================

set_max_fanout $clock_max_fanout [current_design]
set cts_tool_options {}
run_hook cts

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_max_fanout -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$cts_tool_options

set ::clock_tree_built 1
read_flow_constraints

# A leaf buffer of the tree that the builder left on the far side of a
# macro from all of its loads reaches them round the macro, up to a
# millimetre of wire. Such a buffer moves to the middle of its loads, and the
# legalizer finds it a site there.
set moved_buffers 0
foreach inst [$block getInsts] {
    if {[$inst getSourceType] ne "TIMING" || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} continue
    lassign [$inst getLocation] x y
    set leaf 1
    set far 1
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
        }
        lassign [$iterm getAvgXY] - load_x load_y
        if {![crosses_macro $x $y $load_x $load_y]} {
            set far 0
        }
        incr sum_x $load_x
        incr sum_y $load_y
    }
    if {$leaf && $far} {
        $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        incr moved_buffers
    }
}
if {$moved_buffers} {
    detailed_placement
}
puts "clock tree: $moved_buffers leaf buffers moved to their loads' side of a macro"

# A single load across a macro from its leaf buffer moves to a sibling on
# the same parent net that lies on its side and has room. A sibling shares
# the parent's arrival, so the skew barely moves.
set moved_loads 0
foreach inst [$block getInsts] {
    if {[$inst getSourceType] ne "TIMING" || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    lassign [$output getAvgXY] - x y
    set siblings {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        set sibling [$iterm getInst]
        if {[$iterm isInputSignal] && $sibling ne $inst && [string match sg13g2_buf* [[$sibling getMaster] getName]]} {
            lappend siblings [$sibling findITerm X]
        }
    }
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] - load_x load_y
        if {![crosses_macro $x $y $load_x $load_y]} continue
        foreach sibling $siblings {
            set count [llength [lmap pin [[$sibling getNet] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]
            lassign [$sibling getAvgXY] - sibling_x sibling_y
            if {$count < $clock_max_fanout && ![crosses_macro $sibling_x $sibling_y $load_x $load_y]} {
                $iterm disconnect
                $iterm connect [$sibling getNet]
                incr moved_loads
                break
            }
        }
    }
}
puts "clock tree: $moved_loads loads moved to a sibling on their side of a macro"
estimate_parasitics -placement

# Output pins of the tree's buffers on one clock, with their late arrival.
# The walk from the clock port passes buffers only, so that no SRAM is
# tapped behind a clock gate.
proc tap_candidates {clock} {
    set found {}
    set front [list [$::block findNet $clock]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm X]
                lassign [$output getAvgXY] - x y
                set pin [get_pins "[$inst getName]/X"]
                lappend found [list $output $x $y [get_property $pin arrival_max_rise]]
                lappend next [$output getNet]
            }
        }
        set front $next
    }
    return $found
}

# Mean late arrival at the register clock pins of one clock
proc leaf_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

# Each SRAM clock pin gets its own buffer on the tree net whose arrival,
# plus that buffer, lands nearest the wanted lead ahead of the leaves. The
# tap counts as a sink of that net, so nets already at the fanout limit are
# passed over.
set candidates [dict create]
set tap_index 0
foreach entry $sram_clock_pins {
    lassign $entry iterm clock
    if {![dict exists $candidates $clock]} {
        dict set candidates $clock [tap_candidates $clock]
        dict set leaves $clock [leaf_arrival $clock]
    }
    set target [expr {[dict get $leaves $clock] - $sram_clock_lead - $sram_tap_delay}]
    lassign [$iterm getAvgXY] - pin_x pin_y

    set best [$block findNet $clock]
    set best_cost 1e30
    foreach candidate [dict get $candidates $clock] {
        lassign $candidate driver x y arrival
        set sinks [lmap pin [[$driver getNet] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $sinks] >= $clock_max_fanout} continue
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set cost [expr {abs($arrival - $target) + $distance * $sram_tap_wire_ns_per_um}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [$driver getNet]
        }
    }
    $iterm connect $best
    set macro_box [[$iterm getInst] getBBox]
    set side [expr {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -1 : 1}]
    set tap_y [expr {[ord::dbu_to_microns $pin_y] + $side * $sram_tap_offset_um}]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins $pin_name] \
        -location [list [ord::dbu_to_microns $pin_x] $tap_y] \
        -buffer_name sram_clock_tap$tap_index -net_name sram_clock_tap$tap_index
    incr tap_index
}

# ============================================================================
# Repair at both corners
# ============================================================================

set_sram_hold_uncertainty
estimate_parasitics -placement

# The tree builder moves clock gates towards their registers, some of them
# across a macro, away from the scan_en buffer that the tree gave them. That
# buffer takes a larger size where its slew now misses the target.
puts "scan_en tree: [size_scan_tree [scan_tree_buffers]] size steps after the clock tree"
if {$reset_trees} {
    puts "reset trees: [size_scan_tree [scan_tree_buffers reset_tree]] size steps after the clock tree"
}

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db  $build/5_cts.odb
write_def $build/5_cts.def

# ============================================================================
# Timing after the tree
# ============================================================================

estimate_parasitics -placement
report_group_slacks $reports/5_cts_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout} > $reports/5_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout} > $reports/5_cts_hold.txt
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt
puts [format "standard cells %.0f um2" [cell_area_um2]]
