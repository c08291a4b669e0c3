# ============================================================================
# opening.tcl : nets through the tier-2 opening, and their units
# ============================================================================

# Sourced by a stage after global routing, with opening_stage set and the
# guide and congestion files written under that name.

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set guides $reports/$opening_stage.guide

# ============================================================================
# Opening
# ============================================================================

# The tier-2 cache banks are the two that face north
set tier2 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"
        && [string match u_ref_banks* [$inst getName]]} {
        lappend tier2 [$inst getBBox]
    }
}
if {[llength $tier2] != 2} { error "expected two tier-2 cache banks, found [llength $tier2]" }
set tier2 [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tier2]
set open_left   [[lindex $tier2 0] xMax]
set open_right  [[lindex $tier2 1] xMin]
set open_bottom [[lindex $tier2 0] yMin]
set open_top    [[lindex $tier2 0] yMax]
set open_middle [expr {($open_bottom + $open_top) / 2}]

# ============================================================================
# Crossing nets
# ============================================================================

# Nets whose upright guides cross the middle of the opening, by layer
set crossing [dict create Metal2 {} Metal4 {}]
set channel [open $guides]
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

# Unit of a register or port, from the first level of its name
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name [get_property $pin instance]]
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

# Units at both ends of each crossing net, through its combinational cones
set classes [dict create]
set all_nets [lsort -unique [concat [dict keys [dict get $crossing Metal2]] [dict keys [dict get $crossing Metal4]]]]
foreach name $all_nets {
    set db_net [$block findNet $name]
    set net [get_nets -quiet [$db_net getName]]
    if {$db_net eq "NULL" || $net eq ""} continue
    set pins [get_pins -quiet -of_objects $net]
    set drivers [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
    set loads   [lmap pin $pins { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }]
    set ports [get_ports -quiet -of_objects $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [lmap pin $drivers { expr {[sta::is_clock $pin] ? 1 : [continue]} }]]} {
        set key "clock network"
    } else {
        set sources {}
        set sinks {}
        foreach pin [concat $drivers [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]] {
            foreach start [get_fanin -to $pin -startpoints_only] { lappend sources [unit_of $start] }
        }
        foreach pin $loads {
            foreach end [get_fanout -from $pin -endpoints_only] { lappend sinks [unit_of $end] }
        }
        set key "[join [lsort -unique $sources] +] -> [join [lsort -unique $sinks] +]"
    }
    dict lappend classes $key $name
}

# ============================================================================
# Report
# ============================================================================

# Overflow markers of the congestion report, in the opening and on the die
set markers 0
set die_markers 0
set congestion_file $reports/${opening_stage}_congestion.rpt
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    foreach {- x1 y1 x2 y2} [regexp -all -inline {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} [read $channel]] {
        incr die_markers
        if {$x2 * $dbu > $open_left && $x1 * $dbu < $open_right && $y2 * $dbu > $open_bottom && $y1 * $dbu < $open_top} {
            incr markers
        }
    }
    close $channel
}

set report [open $reports/${opening_stage}_opening.txt w]
set tracks [expr {int(($open_right - $open_left) / (0.48 * $dbu))}]
foreach layer {Metal2 Metal4} {
    set line [format "%-6s nets %4d  tracks %4d  usable %4d" $layer [dict size [dict get $crossing $layer]] \
        $tracks [expr {int($tracks * (1.0 - $gr_adjustment))}]]
    puts $line
    puts $report $line
}
set line [format "opening %.2f um wide, %d nets cross it, %d overflow markers inside, %d on the die" \
    [expr {($open_right - $open_left) / double($dbu)}] [llength $all_nets] $markers $die_markers]
puts $line
puts $report $line

puts $report "\nNets by the units at their ends (registers and ports, through logic)"
foreach entry [lsort -integer -decreasing -index 1 [lmap {key names} $classes { list $key [llength $names] $names }]] {
    lassign $entry key count names
    puts $report [format "%5d  %s  (%s)" $count $key [join [lrange $names 0 2] ", "]]
}
close $report

# ============================================================================
# Band densities
# ============================================================================

# Bands lie between the macro tiers, from the top of one tier to the bottom
# of the next, over the whole core width
set tiers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiers [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
set tiers [lsort -unique $tiers]
set tiers [lsort -integer -index 0 $tiers]
set core [$block getCoreArea]
set band_names {channel_b middle channel_a}
set band_extents {}
for {set index 0} {$index < 3} {incr index} {
    lappend band_extents [list [lindex $tiers $index 1] [lindex $tiers [expr {$index + 1}] 0]]
}

set band_area [dict create channel_b 0.0 middle 0.0 channel_a 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach name $band_names extent $band_extents {
        lassign $extent low high
        if {$middle >= $low && $middle < $high} {
            dict set band_area $name [expr {[dict get $band_area $name] \
                + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
        }
    }
}

set report [open $reports/${opening_stage}_opening.txt a]
puts $report "\nCell density of each band"
foreach name $band_names extent $band_extents {
    lassign $extent low high
    set area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [expr {$high - $low}]]}]
    set line [format "%-10s %8.2f um high  cells %8.0f um2  density %5.1f%%" $name \
        [ord::dbu_to_microns [expr {$high - $low}]] [dict get $band_area $name] \
        [expr {100.0 * [dict get $band_area $name] / $area}]]
    puts $line
    puts $report $line
}
close $report
