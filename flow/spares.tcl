# ============================================================================
# spares.tcl : spare-cell groups placed into a routed layout
# ============================================================================

source flow/common.tcl
source flow/eco_place.tcl
source flow/spare_settings.tcl
open_layout $::env(SPARE_START_ODB)

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build/reports
file mkdir $reports

# Groups, cells and tie nets of the plan (spare_groups)
source $::env(SPARE_PLAN_TCL)

proc tie_output {master} {
    dict get {sg13g2_tielo L_LO sg13g2_tiehi L_HI} $master
}

global_route -start_incremental

# ============================================================================
# Cells and tie nets
# ============================================================================

# The plan gives every cell its site: free before the fill is taken out,
# clear of Metal1 wiring, with its pins clear of Metal2 wiring
set new_insts {}
set new_nets  {}
set ties      {}
foreach group $spare_groups {
    lassign $group name x_um y_um kind cells tie_list
    foreach cell $cells {
        lassign $cell cell_name master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        if {[$block findInst $cell_name] ne "NULL"} {
            error "spares: $cell_name is already in the layout"
        }
        set inst [odb::dbInst_create $block $master $cell_name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend new_insts $inst
    }
    foreach tie $tie_list {
        lassign $tie tie_name net_name loads
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend new_nets $net
        lappend ties $net_name
        set tie_inst [$block findInst $tie_name]
        [$tie_inst findITerm [tie_output [[$tie_inst getMaster] getName]]] connect $net
        foreach load $loads {
            lassign $load load_name pin
            [[$block findInst $load_name] findITerm $pin] connect $net
        }
    }
}
puts "spares: [llength $new_insts] cells and [llength $new_nets] tie nets added"

# ============================================================================
# Fill
# ============================================================================

set fill [take_out_fill]
set fill_removed [restore_fill $fill $new_insts ${spare_prefix}_fill_]
connect_supplies
check_placement

# Distance of every spare from its group's centre
set farthest 0.0
foreach group $spare_groups {
    lassign $group name x_um y_um
    foreach cell [lindex $group 4] {
        set box [[$block findInst [lindex $cell 0]] getBBox]
        set cx [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set cy [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set farthest [expr {max($farthest, hypot($cx - $x_um, $cy - $y_um))}]
    }
}
puts [format "spares: farthest cell %.1f um from its group's centre" $farthest]

# ============================================================================
# Routes of the tie nets
# ============================================================================

global_route -end_incremental

set channel [open $reports/8_1_spares.txt w]
puts $channel "groups: [llength $spare_groups]"
puts $channel "cells added: [llength $new_insts]"
puts $channel "tie nets added: [llength $new_nets]"
puts $channel "fill removed under spares: [llength $fill_removed]"
puts $channel "fill added: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${spare_prefix}_fill_*]]"
puts $channel [format "farthest cell from its group's centre: %.1f um" $farthest]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $channel [format "  %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $channel

write_stage 8_1_spares $ties
