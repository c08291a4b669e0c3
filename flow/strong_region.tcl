# ============================================================================
# strong_region.tcl : region of the strong filter over channel B
# ============================================================================

# The final revision's strong filter sits in channel B. Its registers join
# a region at the top of channel B, centred under the opening of tier 3
# between RES and MBB, where its inputs from the macroblock buffer come
# down, and its logic follows them. At the foot of channel B those inputs
# were routed round MBB's east end. The region keeps other cells out, so it
# is sized for the filter alone. This runs after the scan swap, since the
# swap makes the flops anew and they would leave the group.
set block [ord::get_db_block]
set core  [$block getCoreArea]
lassign [channel_b_bounds $block] channel_b_low channel_b_high

set filter_insts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $strong_filter_pattern [$inst getName]]} {
        lappend filter_insts $inst
    }
}
if {[llength $filter_insts] == 0} {
    error "no instance matches $strong_filter_pattern"
}

set opening {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $channel_b_high} {
        lappend opening [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
if {[llength $opening] != 2} {
    error "tier 3 must hold two macros, found [llength $opening]"
}
set opening [lsort -integer -index 0 $opening]
set centre [expr {([lindex $opening 0 1] + [lindex $opening 1 0]) / 2}]
set half   [ord::microns_to_dbu [expr {$strong_region_width_um / 2.0}]]
set height [ord::microns_to_dbu $strong_region_height_um]
if {$channel_b_low + $height > $channel_b_high} {
    error "the strong filter's region is higher than channel B"
}
set region [odb::dbRegion_create $block strong_filter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half}] [expr {$channel_b_high - $height}] [expr {$centre + $half}] $channel_b_high
set group [odb::dbGroup_create $region strong_filter]
foreach inst $filter_insts {
    $group addInst $inst
}
puts "strong filter: [llength $filter_insts] cells in a region over channel B"
