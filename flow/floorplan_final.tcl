# ============================================================================
# floorplan_final.tcl : final revision in the base's frozen floorplan
# ============================================================================

source flow/common.tcl
read_libraries slow
read_layout_lefs

read_verilog $build/1_synth.v
link_design $top_module
read_flow_constraints
set_kit_rc

set block [ord::get_db_block]
set base_floorplan $::env(FLOW_BASE_FLOORPLAN)

# ============================================================================
# Outline, rows, tracks, pins, macros and grid of the base
# ============================================================================

# The supply nets and pins exist before the base DEF is read, so that its
# special wires and supply pin shapes are taken over with the rest.
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
}

read_def -floorplan_initialize $base_floorplan

set unplaced {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            lappend unplaced [$bterm getName]
        }
    }
}
if {[llength $unplaced]} {
    error "pins without a place in the base floorplan: $unplaced"
}

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the base floorplan"
    }
    incr macros
}
if {$macros != 8} {
    error "expected 8 macros, found $macros"
}

foreach name {VDD VSS} {
    if {[llength [[$block findNet $name] getSWires]] == 0} {
        error "the base floorplan carries no grid for $name"
    }
}

# ============================================================================
# Channel B
# ============================================================================

# The base keeps channel B light with a partial blockage. It is taken out
# here, so that the strong filter fits beside the line buffers. The pin
# strips of the line buffers stay.
set core [$block getCoreArea]
lassign [channel_b_bounds $block] channel_b_low channel_b_high

set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] == $channel_b_density && [$box yMin] >= $channel_b_low
        && [$box yMax] <= $channel_b_high} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} {
    error "expected one density blockage over channel B, removed $removed"
}

# ============================================================================
# Supplies and layers
# ============================================================================

add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD -power  -pin_pattern {^VDD!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
add_global_connection -net VDD -power  -pin_pattern {^VDDARRAY!$}
global_connect

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
