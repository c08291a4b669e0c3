# ============================================================================
# floorplan.tcl : outline, macro tiers, pins and power grid
# ============================================================================

source flow/common.tcl
read_libraries slow
read_layout_lefs

read_verilog $build/1_synth.v
link_design $top_module
read_flow_constraints
set_kit_rc

# ============================================================================
# Outline
# ============================================================================

set site_width 0.48
set row_height 3.78

set core_width  [expr {floor($core_width_um / $site_width) * $site_width}]
set core_height [expr {floor($core_height_um / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x_um}]
set die_height  [expr {$core_height + 2 * $core_margin_y_um}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x_um $core_margin_y_um \
                     [expr {$core_margin_x_um + $core_width}] [expr {$core_margin_y_um + $core_height}]]

# Tracks as the PDK lays them out; TopMetal2 gets none
set channel [open $kit/libs.tech/librelane/sg13g2_stdcell/tracks.info]
set tracks [dict create]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 4} {
        lassign $line layer axis offset pitch
        dict set tracks $layer $axis [list $offset $pitch]
    }
}
close $channel
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lassign [dict get $tracks $layer X] x_offset x_pitch
    lassign [dict get $tracks $layer Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# ============================================================================
# Macro tiers
# ============================================================================

set block [ord::get_db_block]

set cache_banks   {}
set line_buffers  {}
set residual_buf  {}
set mb_buf        {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $cache_macro && [string match u_ref_banks* $name]} {
        lappend cache_banks $name
    } elseif {$master eq $cache_macro && [string match u_deblock* $name]} {
        lappend line_buffers $name
    } elseif {$master eq $buffer_macro && [string match u_residual* $name]} {
        lappend residual_buf $name
    } elseif {$master eq $buffer_macro && [string match u_mb_buf* $name]} {
        lappend mb_buf $name
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[llength $cache_banks] != 4 || [llength $line_buffers] != 2
    || [llength $residual_buf] != 1 || [llength $mb_buf] != 1} {
    error "expected 4 cache banks, 2 line buffers, 1 residual and 1 macroblock buffer,\
           found [llength $cache_banks], [llength $line_buffers], [llength $residual_buf], [llength $mb_buf]"
}
lassign [lsort -dictionary $cache_banks] cb0 cb1 cb2 cb3
lassign [lsort -dictionary $line_buffers] lb0 lb1

set cache_master  [[ord::get_db] findMaster $cache_macro]
set buffer_master [[ord::get_db] findMaster $buffer_macro]
set sp_width  [ord::dbu_to_microns [$cache_master getWidth]]
set sp_height [ord::dbu_to_microns [$cache_master getHeight]]
set tp_width  [ord::dbu_to_microns [$buffer_master getWidth]]
set tp_height [ord::dbu_to_microns [$buffer_master getHeight]]

# Tier heights in core coordinates, each band starting on a row boundary
proc row_above {y} {
    expr {ceil($y / $::row_height - 1e-6) * $::row_height}
}
set south_y     0.0
set channel_b_y [row_above $sp_height]
set tier3_y     [expr {$channel_b_y + $channel_b_um}]
set middle_y    [row_above [expr {$tier3_y + $tp_height}]]
set tier2_y     [expr {$middle_y + $middle_band_um}]
set channel_a_y [row_above [expr {$tier2_y + $sp_height}]]
set north_y     [expr {$core_height - $sp_height}]
set channel_a_um [expr {$north_y - $channel_a_y}]

set east_sp_x [expr {floor(($core_width - $sp_width) / $site_width) * $site_width}]
set east_tp_x [expr {floor(($core_width - $tp_width) / $site_width) * $site_width}]

set tier2_opening [expr {$east_sp_x - $sp_width}]
if {$tier2_opening < $tier2_opening_min_um} {
    error "tier-2 opening is [format %.2f $tier2_opening] um, below $tier2_opening_min_um um"
}
if {$channel_a_um < $channel_a_min_um} {
    error "channel A is only [format %.2f $channel_a_um] um high"
}

# Name, x, y (core coordinates) and orientation; MX turns the pins north
set macro_places [list \
    $cb0 0.0        $north_y R0 \
    $cb1 $east_sp_x $north_y R0 \
    $cb2 0.0        $tier2_y MX \
    $cb3 $east_sp_x $tier2_y MX \
    [lindex $residual_buf 0] 0.0        $tier3_y MX \
    [lindex $mb_buf 0]       $east_tp_x $tier3_y MX \
    $lb0 0.0        $south_y MX \
    $lb1 $east_sp_x $south_y MX]

foreach {name x y orientation} $macro_places {
    place_macro -macro_name $name -orientation $orientation -exact \
        -location [list [expr {$core_margin_x_um + $x}] [expr {$core_margin_y_um + $y}]]
    [$block findInst $name] setPlacementStatus FIRM
    puts "macro [format {%-60s %9.2f %9.2f %s} $name $x $y $orientation]"
}

# ============================================================================
# Keep-outs
# ============================================================================

cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# Pin-edge strips at half density leave tracks for the SRAM pins and keep
# repeaters off them, which is where spacing errors gather.
foreach {name x y orientation} $macro_places {
    set box [[$block findInst $name] getBBox]
    set left  [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {$orientation eq "R0"} {
        set top    [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_um}]
        set bottom [expr {$top - $pin_strip_um}]
    } else {
        set bottom [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_um}]
        set top    [expr {$bottom + $pin_strip_um}]
    }
    create_blockage -region [list $left $bottom $right $top] -max_density $pin_strip_density
}

# The openings of the north, tier-2 and south tiers stay free of cells. The
# one in tier 2 carries channel A's buses down to the middle band, and the
# north one the clock trunk. Tier 3 keeps its cells, since the middle band and
# channel B meet there.
proc block_gap {west east} {
    set west_box [[$::block findInst $west] getBBox]
    set east_box [[$::block findInst $east] getBBox]
    create_blockage -region [list \
        [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$west_box yMin]] \
        [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns [$east_box yMax]]]
}
block_gap $cb0 $cb1
block_gap $cb2 $cb3
block_gap $lb0 $lb1

# Channel B stays light for the logic that the final revision adds there
create_blockage -max_density $channel_b_density -region [list \
    $core_margin_x_um [expr {$core_margin_y_um + $channel_b_y + $pin_strip_um + $macro_halo_um}] \
    [expr {$core_margin_x_um + $core_width}] [expr {$core_margin_y_um + $tier3_y - $macro_halo_um}]]

# ============================================================================
# Pins
# ============================================================================

proc band {edge low high} {
    format "%s:%.2f-%.2f" $edge [expr {$::core_margin_y_um + $low}] [expr {$::core_margin_y_um + $high}]
}
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set channel_a   [list $channel_a_y $north_y]
set middle_band [list $middle_y $tier2_y]
set channel_b   [list $channel_b_y $tier3_y]

set_io_pin_constraint -region [band left {*}$channel_a] -pin_names [port_names {cmd_*}]
set_io_pin_constraint -region [band left {*}$middle_band] -pin_names [port_names {res_* sts_*}]
set_io_pin_constraint -region [band left {*}$channel_b] \
    -pin_names [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [band right {*}$channel_a] -pin_names [port_names {axi_ar* axi_r*}]
set_io_pin_constraint -region [band right {*}$middle_band] \
    -pin_names [port_names {axi_aw* axi_w* axi_b* clk_mem rst_mem_n}]

# Core clock and reset between CB0 and CB1
set centre_x [expr {$die_width / 2}]
place_pin -pin_name clk_core   -layer Metal4 -location [list [expr {$centre_x - 2.4}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer Metal4 -location [list [expr {$centre_x + 2.4}] $die_height] -force_to_die_boundary

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Power grid
# ============================================================================

source flow/pdn.tcl

# ============================================================================
# Results
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "macros %.0f um2, cells %.0f um2, utilization %.1f%%" $macro_area $cell_area \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts [format "tier-2 opening %.2f um, channel A %.2f um, middle band %.2f um, channel B %.2f um" \
    $tier2_opening $channel_a_um $middle_band_um $channel_b_um]

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
