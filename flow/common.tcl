# ============================================================================
# common.tcl : libraries, wire RC and constraints for layout stages
# ============================================================================

source flow/settings.tcl

# The final revision's own settings
if {$::env(FLOW_REVISION) eq "final"} {
    foreach name {clock_band_entries clock_gate_moves reset_trees} {
        set $name [set final_$name]
    }
}

set kit     $::env(PDK_ROOT)/ihp-sg13g2
set stdcell $kit/libs.ref/sg13g2_stdcell
set sram    $kit/libs.ref/sg13g2_sram
set build   $::env(FLOW_BUILD)

# ============================================================================
# Libraries
# ============================================================================

# Placement times the slow corner alone. From the clock tree on, the fast
# corner is loaded beside it for hold.
proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        lassign [dict get $::corner_libraries $corner] cell_suffix sram_suffix
        read_liberty {*}$options $::stdcell/lib/sg13g2_stdcell_${cell_suffix}.lib
        read_liberty {*}$options $::sram/lib/${::cache_macro}_${sram_suffix}.lib
        read_liberty {*}$options $::sram/lib/${::buffer_macro}_${sram_suffix}.lib
    }
}

proc read_layout_lefs {} {
    read_lef $::stdcell/lef/sg13g2_tech.lef
    read_lef $::stdcell/lef/sg13g2_stdcell.lef
    read_lef $::sram/lef/$::cache_macro.lef
    read_lef $::sram/lef/$::buffer_macro.lef
}

# ============================================================================
# Constraints
# ============================================================================

# Stage scripts read the SDC once the design is linked. scan_en is freed so
# that shift paths and the scan_en tree are timed alongside the functional
# paths, at the functional period, which is stricter than the shift period.
# test_mode stays low, because its reset bypass is live only in shift mode,
# whose own SDC bounds it.
proc read_flow_constraints {} {
    read_sdc $::func_sdc
    unset_case_analysis [get_ports scan_en]

    # scan_en into the clk_mem sinks, as the shift constraints time it
    set_input_delay {*}[at_mean_arrival clk_mem] -max 3.0 -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_mem] -min 0.0 -add_delay [get_ports scan_en]

    # A scan_en launch on one clock seen at the other's sinks is no transfer
    set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_mem]
    set_false_path -from [get_clocks clk_mem] -through [get_ports scan_en] -to [get_clocks clk_core]
}

# SRAM inputs need more hold than the registers, so the SRAM clock pins carry
# an extra hold uncertainty that only the repairs of the flow see.
proc set_sram_hold_uncertainty {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK B_CLK} {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend pins [get_pins "[$inst getName]/$name"]
            }
        }
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $pins
}

# Layer RC fitted in the PDK's own LibreLane set-up
proc set_kit_rc {} {
    set channel [open $::kit/libs.tech/librelane/config.tcl]
    set layer_rc [dict create]
    foreach line [split [read $channel] \n] {
        if {[regexp {^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
            dict set layer_rc $layer $kind $value
        }
    }
    close $channel
    dict for {layer values} $layer_rc {
        set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
    }
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock  -layer Metal4
}

# ============================================================================
# Hooks
# ============================================================================

# A tool may add its own settings to a stage. The folder is named by the
# make include of the tools, and a stage without a hook runs as written.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set path $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $path]} {
        uplevel #0 [list source $path]
    }
}

# ============================================================================
# Cells that drive nothing
# ============================================================================

# Each scan output is tied low through a buffer until the chains are
# stitched. Repair usually removes those buffers, but where it keeps them
# they drive nets that still carry the ports' names, and a netlist written
# from the layout would give each port two drivers. Buffers, inverters and
# ties whose output reaches no pin are removed with their nets, back along
# the chain that fed them. Returns the number of cells removed.
proc remove_dead_cells {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} continue
            set output {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output $iterm }
            }
            if {$output eq {}} continue
            set net [$output getNet]
            if {$net ne "NULL"} {
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
    return $removed
}

# ============================================================================
# Reports
# ============================================================================

# Worst and total negative setup slack of one path group
proc group_slacks {group} {
    set worst 1e30
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -sort_by_slack -slack_max 1e30 -path_group [list $group]] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    list $worst $total $count
}

# One line a path group into the report file and the log. Groups that the
# constraints make for exceptions are listed after the clocks.
proc report_group_slacks {path} {
    set channel [open $path w]
    foreach group {clk_core clk_mem asynchronous {path delay}} {
        lassign [group_slacks $group] worst total count
        if {$worst > 1e29} continue
        set line [format "%-13s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $group $worst $total $count]
        puts $line
        puts $channel $line
    }
    close $channel
}

# Logic levels of a path: cell outputs between its start and end, without
# the buffers and inverters that repair put in
proc path_levels {path} {
    set levels 0
    foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_property [get_property $pin instance] ref_name]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
            incr levels
        }
    }
    return $levels
}

# The deepest of the worst paths of each clock, start, end, levels and slack
proc report_deep_paths {path {count 20}} {
    set channel [open $path w]
    foreach clock {clk_core clk_mem} {
        set found {}
        foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                         -sort_by_slack -path_group $clock] {
            lappend found [list [path_levels $end] [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        puts $channel [format "%-8s %6s %9s  %s" $clock levels "slack ns" "start -> end"]
        foreach entry [lrange [lsort -integer -decreasing -index 0 $found] 0 [expr {$count - 1}]] {
            lassign $entry levels slack start end
            puts $channel [format "%-8s %6d %9.3f  %s -> %s" "" $levels $slack $start $end]
        }
    }
    close $channel
}

proc cell_area_um2 {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]
            || [string match sg13g2_decap* [$master getName]]} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Channel B lies between the line buffers and tier 3, found by the macros.
# Returns its lower and upper edge in database units.
proc channel_b_bounds {block} {
    set core [$block getCoreArea]
    set low  [$core yMax]
    set high [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[string match u_deblock* [$inst getName]]} {
            set low [expr {min($low, [$box yMax])}]
        } elseif {[string match u_residual* [$inst getName]] || [string match u_mb_buf* [$inst getName]]} {
            set high [expr {min($high, [$box yMin])}]
        }
    }
    if {$high <= $low} {
        error "channel B not found between the line buffers and tier 3"
    }
    return [list $low $high]
}

# ============================================================================
# scan_en tree
# ============================================================================

# Worst load slew, load and Liberty's load limit of the net that a buffer of
# the scan_en tree drives. The limit is read from the check report, once
# for each cell.
set scan_tree_load_limits [dict create]
proc scan_tree_net_state {inst} {
    set name [$inst getName]
    set net [get_nets -of_objects [get_pins $name/X]]
    set slew 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    set load [sta::capacitance_sta_ui [sta::Net_capacitance $net [sta::cmd_corner] max]]
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_tree_load_limits $master]} {
        with_output_to_variable text [list report_check_types -max_capacitance -net $net]
        if {![regexp -line "^$name/X\\s+(\\S+)" $text - limit]} {
            error "no load limit for $master in:\n$text"
        }
        dict set ::scan_tree_load_limits $master $limit
    }
    list $slew $load [dict get $::scan_tree_load_limits $master]
}

# Repair never sees the tree's nets. From the leaves up, a buffer takes the
# next size until every load of its net is under the slew target. Upper
# buffers are still small while the lower ones are sized, which makes the
# input slews that those see pessimistic. The tree is a list of level and
# buffer pairs; the number of size steps is returned.
proc size_scan_tree {tree} {
    set db [ord::get_db]
    set steps 0
    foreach entry [lsort -integer -decreasing -index 0 $tree] {
        set inst [lindex $entry 1]
        set sizes [lrange $::scan_tree_buffers [expr {[lsearch $::scan_tree_buffers [[$inst getMaster] getName]] + 1}] end]
        foreach size $sizes {
            lassign [scan_tree_net_state $inst] slew load limit
            if {$slew <= $::scan_tree_slew_ns} break
            # The tree is closed to repair, not to this sizing
            set locked [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $size]
            $inst setDoNotTouch $locked
            incr steps
        }
    }
    return $steps
}

# The tree as the tree script named it: scan_tree_LEVEL_NUMBER, or
# reset_tree_LEVEL_NUMBER for the reset trees
proc scan_tree_buffers {{prefix scan_tree}} {
    set tree {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_(\\d+)_" [$inst getName] - level]} {
            lappend tree [list $level $inst]
        }
    }
    return $tree
}
