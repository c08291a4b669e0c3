# ============================================================================
# detail_place.tcl : port buffers, design repair and legal placement
# ============================================================================

source flow/common.tcl
read_db $build/4_1_gpl.odb
read_flow_constraints
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The legalizer takes every blockage as hard, so the partial ones, which
# only steered global placement, go before it runs.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement
check_placement -verbose
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net has shapes or cells that do not reach its pins"
    }
}

write_db  $build/4_place.odb
write_def $build/4_place.def

# ============================================================================
# Placed timing, slow corner
# ============================================================================

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# Worst and total negative setup slack by the clock that captures
proc clock_slacks {clock} {
    set worst 1e30
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -sort_by_slack -slack_max 1e30 -path_group $clock] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    list $worst $total $count
}

set timing [open $reports/4_place_timing.txt w]
foreach clock {clk_core clk_mem asynchronous} {
    lassign [clock_slacks $clock] worst total count
    set line [format "%-9s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $clock $worst $total $count]
    puts $line
    puts $timing $line
}
close $timing
report_checks -path_delay max -group_path_count 5 > $reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_design_area

# ============================================================================
# Congestion at the tier-2 opening
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $gr_adjustment
global_route -allow_congestion -guide_file $reports/4_place.guide \
    -congestion_report_file $reports/4_place_congestion.rpt

# The opening is the hard blockage between the two tier-2 cache banks
set opening {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MX"} continue
        set macro [$inst getBBox]
        if {[$macro yMin] < $middle && $middle < [$macro yMax] && [$macro xMax] <= [$box xMin]
            && [string match u_ref_banks* [$inst getName]]} {
            set opening [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {$opening eq ""} { error "no blockage found in the tier-2 opening" }
lassign $opening open_left open_bottom open_right open_top
set open_middle [expr {($open_bottom + $open_top) / 2}]

# Nets whose vertical guides cross the middle of the opening, by layer
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set crossing [dict create]
set channel [open $reports/4_place.guide]
set net ""
while {[gets $channel line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    } elseif {[llength $line] == 5} {
        lassign $line x1 y1 x2 y2 layer
        if {$layer in {Metal2 Metal4} && $x2 > $open_left && $x1 < $open_right
            && $y1 < $open_middle && $y2 > $open_middle} {
            dict set crossing $layer $net 1
        }
    }
}
close $channel

set nets_crossing [dict create]
set congestion [open $reports/4_place_opening.txt w]
foreach layer {Metal2 Metal4} {
    set count [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
    set tracks [expr {int(($open_right - $open_left) / (0.48 * $dbu))}]
    set line [format "%-6s nets %4d  tracks %4d  usable %4d" $layer $count $tracks \
        [expr {int($tracks * (1.0 - $gr_adjustment))}]]
    puts $line
    puts $congestion $line
    if {$count} {
        foreach name [dict keys [dict get $crossing $layer]] { dict set nets_crossing $name 1 }
    }
}

# Overflow markers that fall inside the opening
set markers 0
if {[file exists $reports/4_place_congestion.rpt]} {
    set channel [open $reports/4_place_congestion.rpt]
    foreach {- x1 y1 x2 y2} [regexp -all -inline {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} [read $channel]] {
        if {$x2 * $dbu > $open_left && $x1 * $dbu < $open_right && $y2 * $dbu > $open_bottom && $y1 * $dbu < $open_top} {
            incr markers
        }
    }
    close $channel
}
set line [format "opening %.2f um wide, %d nets cross it, %d overflow markers inside" \
    [expr {($open_right - $open_left) / double($dbu)}] [dict size $nets_crossing] $markers]
puts $line
puts $congestion $line
close $congestion
