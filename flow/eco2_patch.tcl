# ============================================================================
# eco2_patch.tcl : metal-only patch on the spare cells of a routed layout
# ============================================================================

source flow/common.tcl
source flow/eco_place.tcl
open_layout $::env(ECO_START_ODB)
connect_supplies

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Spare cells to use, their new connections, and the changed registers
# (eco_spare_uses, eco_reconnect, eco_changed_registers)
source $::env(ECO_PATCH_TCL)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the layout"
    }
    return $inst
}

# Every net that a changed pin leaves or joins is routed again
set touched [dict create]
proc move_pin {iterm net_name} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [string map {\\ ""} [$old getName]] 1
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match ${::eco_prefix}_net_* $net_name]} {
            error "ECO: no net $net_name in the layout"
        }
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
    }
    $iterm connect $net
    dict set ::touched $net_name 1
}

# A metal-only ECO may keep its global routes below the kept layers, so
# that the detailed route can follow their guides
if {[info exists ::env(ECO_ROUTE_LAYERS)]} {
    set_routing_layers -signal $::env(ECO_ROUTE_LAYERS) -clock $::env(ECO_ROUTE_LAYERS)
}

set start_cells [llength [$block getInsts]]
global_route -start_incremental

# ============================================================================
# Spare cells
# ============================================================================

# A spare's inputs leave its tie nets and its output joins the patch. No
# cell is added, removed, moved or resized.
foreach use $eco_spare_uses {
    lassign $use name master pins
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "ECO: $name is not a $master"
    }
    dict for {pin net_name} $pins {
        move_pin [$inst findITerm $pin] $net_name
    }
}
puts "ECO: [llength $eco_spare_uses] spare cells used"

# ============================================================================
# Changed registers
# ============================================================================

# The old next-state gates stay in place, driving nothing
foreach entry $eco_reconnect {
    lassign $entry inst_name pin net_name old_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    # Bus bits carry escaped brackets in the database
    if {[$iterm getNet] eq "NULL" || [string map {\\ ""} [[$iterm getNet] getName]] ne $old_name} {
        error "ECO: $inst_name/$pin is not on $old_name"
    }
    move_pin $iterm $net_name
    puts "ECO: $inst_name/$pin moved from $old_name to $net_name"
}

if {[llength [$block getInsts]] != $start_cells} {
    error "ECO: the cell count changed"
}

# ============================================================================
# Routes of the changed nets
# ============================================================================

# A net left with its driver alone (a tie net whose loads all moved, or an
# old next-state net) loses its wiring and is not routed again
set rerouted {}
set unrouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend rerouted $name
    } else {
        lappend unrouted $name
    }
}
global_route -end_incremental
puts "ECO: nets routed again: [llength $rerouted]; wiring removed: [llength $unrouted]"

set channel [open $reports/9_1_patch.txt w]
puts $channel "changed registers: [join $eco_changed_registers { }]"
puts $channel "spare cells used: [llength $eco_spare_uses]"
foreach use $eco_spare_uses {
    lassign [[find_inst [lindex $use 0]] getLocation] x y
    puts $channel [format "  %s %s at %.2f %.2f um" [lindex $use 0] [lindex $use 1] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $channel "nets routed again: [llength $rerouted]"
foreach name $rerouted {
    puts $channel "  $name"
}
puts $channel "nets left with their driver alone, wiring removed: [llength $unrouted]"
foreach name $unrouted {
    puts $channel "  $name"
}
close $channel

write_stage 9_1_patch $rerouted
