# ============================================================================
# reset_tree.tcl : buffer trees of the synchronized resets, built by location
# ============================================================================

# Repair strings the reset nets, each with some three thousand flops, into
# chains of buffers thirty deep. They are taken out, and each reset with
# more than reset_tree_min_sinks loads gets a tree clustered by place, as
# scan_en does. The trees stay open to sizing only.

set block [ord::get_db_block]

# The net above a reset pin once buffers and inverter pairs are passed
proc reset_root {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set roots [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict incr roots [reset_root [$iterm getNet]]
}

set reset_tree_cells {}
dict for {root count} $roots {
    if {$count < $reset_tree_min_sinks} continue

    # Old buffers
    set leaves {}
    set removed {}
    set front [list $root]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                    lappend removed $inst
                } else {
                    lappend leaves $iterm
                }
            }
        }
        set front $next
    }
    foreach iterm $leaves {
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach inst $removed {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $root} {
            odb::dbNet_destroy $net
        }
    }

    # Levels below the driver, clustered as the scan_en tree is
    set levels 1
    while {$scan_tree_fanout ** $levels < [llength $leaves]} {
        incr levels
    }
    set tree {}
    set loads $leaves
    for {set level $levels} {$level > 0} {incr level -1} {
        set points [lmap iterm $loads { list $iterm {*}[iterm_point $iterm] }]
        set loads [lmap group [split_by_place $points $scan_tree_fanout] {
            [buffer_group $level $group reset_tree] findITerm A
        }]
    }
    if {[llength $loads] > $scan_tree_fanout} {
        error "reset tree of [$root getName]: [llength $loads] loads are left for its driver"
    }
    lappend reset_tree_cells {*}$tree
    puts "reset tree: [$root getName] with [llength $leaves] loads, [llength $removed] old buffers out,\
        [llength $tree] new in $levels levels"
}

estimate_parasitics -placement
puts "reset trees: [size_scan_tree $reset_tree_cells] size steps"
foreach entry $reset_tree_cells {
    set inst [lindex $entry 1]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [get_pins "[$inst getName]/X"]]
}
