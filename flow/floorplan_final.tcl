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

# The supply nets exist before the base DEF is read, so that its special
# wires and supply pins are taken over with the rest.
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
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
# here, and the strong filter gets a region there beside the line buffers.
# Channel B lies between the line buffers and tier 3, found by the macros
set core [$block getCoreArea]
set channel_b_low  [$core yMax]
set channel_b_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_deblock* [$inst getName]]} {
        set channel_b_low [expr {min($channel_b_low, [$box yMax])}]
    } elseif {[string match u_residual* [$inst getName]] || [string match u_mb_buf* [$inst getName]]} {
        set channel_b_high [expr {min($channel_b_high, [$box yMin])}]
    }
}
if {$channel_b_high <= $channel_b_low} {
    error "channel B not found between the line buffers and tier 3"
}

set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$box yMin] >= $channel_b_low
        && [$box yMax] <= $channel_b_high} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} {
    error "expected one density blockage over channel B, removed $removed"
}

set filter_insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $strong_filter_pattern]
if {[llength $filter_insts] == 0} {
    error "no instance matches $strong_filter_pattern"
}
set region [odb::dbRegion_create $block strong_filter]
odb::dbBox_create $region [$core xMin] $channel_b_low [$core xMax] $channel_b_high
set group [odb::dbGroup_create $region strong_filter]
foreach name $filter_insts {
    $group addInst [$block findInst $name]
}
puts "strong filter: [llength $filter_insts] cells in a region over channel B"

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
