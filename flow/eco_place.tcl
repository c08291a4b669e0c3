# ============================================================================
# eco_place.tcl : placement of cells added to a routed layout
# ============================================================================

# A routed layout with both corners' libraries and the flow's constraints
proc open_layout {odb} {
    read_libraries {slow fast}
    read_db $odb
    set ::clock_tree_built 1
    read_flow_constraints
    set_kit_rc
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_sram_hold_uncertainty
}

# The stage's database, DEF and guides, and the nets that the held route
# must route
proc write_stage {name nets} {
    set channel [open $::build/${name}_nets.txt w]
    puts $channel [join $nets \n]
    close $channel
    write_db     $::build/$name.odb
    write_def    $::build/$name.def
    write_guides $::build/$name.guide
}

proc is_fill {inst} {
    expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}
}

# Returns the fill as it was
proc take_out_fill {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $fill
}

# The fill is taken out so that the new cells find free sites, and every
# start cell is locked while the legalizer runs. Returns the fill as it was.
proc legalize_new_cells {new_insts} {
    set block [ord::get_db_block]
    set fill [take_out_fill]
    set new [dict create]
    foreach inst $new_insts {
        dict set new $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $new $inst]} continue
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    return $fill
}

# Start fill that a new cell does not overlap goes back with its name and
# place, and the gaps beside the new cells get fill of their own. Every
# cell is one row high, so only new cells in the fill's row are compared.
# Returns the names of the fill left out.
proc restore_fill {fill new_insts prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rows [dict create]
    foreach inst $new_insts {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set removed {}
    foreach entry $fill {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set x_high [expr {$x + [$master getWidth]}]
        set covered 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x_high} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix $prefix $::fill_cells
    return $removed
}

# A layout read from DEF has lost the grid's connection rules
proc connect_supplies {} {
    foreach {net type pattern} {VDD -power ^VDD$ VDD -power ^VDD!$ VSS -ground ^VSS$ VSS -ground ^VSS!$ VDD -power ^VDDARRAY!$} {
        add_global_connection -net $net $type -pin_pattern $pattern
    }
    global_connect
}
