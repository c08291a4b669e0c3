# ============================================================================
# eco1_patch.tcl : functional patch into the routed final revision
# ============================================================================

source flow/common.tcl
source flow/eco_place.tcl
read_libraries {slow fast}
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_flow_constraints
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_sram_hold_uncertainty

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build/reports
file mkdir $reports

# The cells to add and the pins to move, written from the resynthesized
# netlist (eco_cells, eco_reconnect, eco_changed_registers)
source $::env(ECO_PATCH_TCL)

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name in the layout"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the layout"
    }
    return $inst
}

# Start state of every instance, for the report and the fill
set start_count [llength [$block getInsts]]
global_route -start_incremental

# ============================================================================
# New cells and nets
# ============================================================================

set new_insts {}
set new_nets  {}
foreach cell $eco_cells {
    lassign $cell name master_name near pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    dict for {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match ${eco_prefix}_net_* $net_name]} {
                error "ECO: no net $net_name in the layout"
            }
            set net [odb::dbNet_create $block $net_name]
            lappend new_nets $net
        }
        [$inst findITerm $pin] connect $net
    }
}
puts "ECO: [llength $new_insts] cells and [llength $new_nets] nets added"

# ============================================================================
# Changed registers
# ============================================================================

# Each changed register takes its new next-state net. The old cone is then
# swept back from the net that it left, as far as no other pin reads it.
set swept_nets {}
foreach entry $eco_reconnect {
    lassign $entry inst_name pin net_name old_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
        error "ECO: $inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $net_name]
    lappend swept_nets [$old_net getName]
    puts "ECO: $inst_name/$pin moved from $old_name to $net_name"
}

# A net is dead when no pin but antenna diodes reads it
proc dead_net {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] getMaster] eq [$::db findMaster $::antenna_diode]} continue
        return 0
    }
    return 1
}

# Nets go by name, since one that two removed cells read is met twice
set removed {}
while {[llength $swept_nets]} {
    set net [$block findNet [lindex $swept_nets 0]]
    set swept_nets [lrange $swept_nets 1 end]
    if {$net eq "NULL" || ![dead_net $net]} continue
    set driver {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend diodes [$iterm getInst]
        }
    }
    if {$driver ne "" && [regexp {^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|RM_)} [[$driver getMaster] getName]]} {
        error "ECO: the sweep reached register [$driver getName]"
    }
    foreach inst [concat $diodes [expr {$driver eq "" ? {} : [list $driver]}]] {
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && $input ne $net && [$iterm isInputSignal] && ![$input isSpecial]} {
                lappend swept_nets [$input getName]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] cells removed from the old cones"
foreach entry $removed {
    puts "ECO: removed [join $entry { }]"
}

# ============================================================================
# Placement
# ============================================================================

# A new cell starts at the middle of the nearest pins of the nets that it
# joins, nearest to the changed register, since a net that already passes
# there takes the new pin with little more wire. A cell that joins only new
# nets starts at the register.
proc nearest_pin {net x y} {
    set best {}
    set best_distance 1e30
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $::new_insts $inst] >= 0} continue
        lassign [$inst getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $pin_x $pin_y]
        }
    }
    return $best
}

proc start_place {inst register} {
    lassign [[find_inst $register] getLocation] x y
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [nearest_pin $net $x $y]
        if {[llength $pin]} {
            lappend xs [lindex $pin 0]
            lappend ys [lindex $pin 1]
        }
    }
    if {![llength $xs]} {
        return [list $x $y]
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

foreach cell $eco_cells inst $new_insts {
    $inst setLocation {*}[start_place $inst [lindex $cell 2]]
    $inst setPlacementStatus PLACED
}

set fill [legalize_new_cells $new_insts]

foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "ECO: %s %s placed at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set fill_removed [restore_fill $fill $new_insts ${eco_prefix}_fill_]
global_connect
check_placement
puts "ECO: fill removed under new cells: [join $fill_removed { }]"

# ============================================================================
# Routes of the changed nets
# ============================================================================

# Only nets whose pins changed lose their wires. The new nets have none.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set touched 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $new_insts $inst] >= 0} {
            set touched 1
            break
        }
        foreach entry $eco_reconnect {
            if {[$inst getName] eq [lindex $entry 0] && [[$iterm getMTerm] getName] eq [lindex $entry 1]} {
                set touched 1
            }
        }
    }
    if {!$touched} continue
    lappend rerouted [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "ECO: nets routed again: [join $rerouted { }]"

# ============================================================================
# Record
# ============================================================================

set channel [open $reports/7_1_patch.txt w]
puts $channel "changed registers: [join $eco_changed_registers { }]"
puts $channel "cells added: [llength $new_insts]"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $channel [format "  %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $channel "cells removed from the old cones: [llength $removed]"
foreach entry $removed {
    puts $channel "  [join $entry { }]"
}
puts $channel "fill removed under new cells: [llength $fill_removed]"
foreach name $fill_removed {
    puts $channel "  $name"
}
puts $channel "fill added: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${eco_prefix}_fill_*]]"
puts $channel "nets routed again: [llength $rerouted]"
foreach name $rerouted {
    puts $channel "  $name"
}
close $channel

set channel [open $build/7_1_patch_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

write_db     $build/7_1_patch.odb
write_def    $build/7_1_patch.def
write_guides $build/7_1_patch.guide
