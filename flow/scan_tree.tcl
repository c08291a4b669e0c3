# ============================================================================
# scan_tree.tcl : buffer tree of scan_en, built by location
# ============================================================================

# Global placement leaves scan_en behind chains of buffers and inverter
# pairs some thirty deep. They are taken out, and the scan enables are
# clustered by place into a tree that is sized here and then kept from
# every later repair.

set block [ord::get_db_block]
set root  [$block findNet scan_en]

# ============================================================================
# Old buffers
# ============================================================================

set leaves {}
set removed {}
set front [list [list $root 0]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master]} {
                lappend next [list [[$inst findITerm X] getNet] $inverted]
                lappend removed $inst
            } elseif {[string match sg13g2_inv* $master]} {
                lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                lappend removed $inst
            } elseif {$inverted} {
                error "[$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
            } else {
                lappend leaves $iterm
            }
        }
    }
    set front $next
}

foreach iterm $leaves {
    if {[$iterm getNet] ne $root} {
        $iterm disconnect
        $iterm connect $root
    }
}
foreach inst $removed {
    set output [$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root} {
        odb::dbNet_destroy $net
    }
}

set sinks [dict create]
foreach iterm $leaves {
    dict incr sinks "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
}
dict for {kind count} $sinks {
    puts [format "scan_en sinks %5d %s" $count $kind]
}

# ============================================================================
# Levels
# ============================================================================

# Every buffer drives at most the fanout, so the enables take the fewest
# levels whose fanout power covers them. The pin lies on the west edge, more
# than a millimetre of wire from the centre of the enables, so the buffer at
# the pin drives the top of the tree alone, one level more.
set levels 2
while {$scan_tree_fanout ** ($levels - 1) < [llength $leaves]} {
    incr levels
}

# ============================================================================
# Clusters
# ============================================================================

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] - x y
    list $x $y
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Splits a list of {iterm x y} until each part holds at most the fanout. A
# group with points above and below a macro is split at that macro first,
# because its net would otherwise run round the macro, which is up to 785 um
# wide. Any other group is split at the median of its wider side.
proc split_by_place {points fanout} {
    if {[llength $points] <= $fanout} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set left   [tcl::mathfunc::min {*}$xs]
    set right  [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top    [tcl::mathfunc::max {*}$ys]

    foreach box $::macro_boxes {
        lassign $box macro_left macro_bottom macro_right macro_top
        if {$macro_right < $left || $macro_left > $right} continue
        if {$bottom >= $macro_bottom || $top <= $macro_top} continue
        set middle [expr {($macro_bottom + $macro_top) / 2}]
        set below [lmap point $points { expr {[lindex $point 2] < $middle ? $point : [continue]} }]
        set above [lmap point $points { expr {[lindex $point 2] >= $middle ? $point : [continue]} }]
        return [concat [split_by_place $below $fanout] [split_by_place $above $fanout]]
    }

    set sorted [lsort -integer -index [expr {$right - $left >= $top - $bottom ? 1 : 2}] $points]

    # Parts are kept to whole multiples of the fanout where possible
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set half [expr {($groups / 2) * $fanout}]
    if {$half == 0} { set half [expr {[llength $points] / 2}] }
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
           [split_by_place [lrange $sorted $half end] $fanout]
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One buffer at the centre of a group of {iterm x y}
proc buffer_group {level group {prefix scan_tree}} {
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set x [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
    set buffer [insert_buffer -buffer_cell [lindex $::scan_tree_buffers 0] \
        -load_pins [lmap point $group { pin_of [lindex $point 0] }] -location [list $x $y] \
        -buffer_name ${prefix}_${level}_ -net_name ${prefix}_${level}_]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend ::tree [list $level $inst]
    return $inst
}

# Levels are numbered from the port, so the buffers that drive the enables
# are level $levels and the buffer at the pin is level 1.
set tree {}
set loads $leaves
for {set level $levels} {$level > 2} {incr level -1} {
    set points [lmap iterm $loads { list $iterm {*}[iterm_point $iterm] }]
    set loads [lmap group [split_by_place $points $scan_tree_fanout] {
        [buffer_group $level $group] findITerm A
    }]
}
if {[llength $loads] > $scan_tree_fanout} {
    error "scan_en tree: [llength $loads] loads are left for the top buffer"
}
set top [buffer_group 2 [lmap iterm $loads { list $iterm {*}[iterm_point $iterm] }]]

# The pin buffer sits just inside the pin, so that the port sees one cell
set pin_box [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
buffer_group 1 [list [list [$top findITerm A] $x $y]]

# ============================================================================
# Sizing
# ============================================================================

# Repair never sees these nets, so each driver is sized here
estimate_parasitics -placement
set upsized [size_scan_tree $tree]

# ============================================================================
# Check and lock
# ============================================================================

# A long net that the largest buffer can't bring under the target is kept,
# as long as it stays within the guard on slew and load
estimate_parasitics -placement
set failures 0
puts [format "%-6s %8s %-16s %10s %10s" level buffers cells "slew (ns)" "load (pF)"]
for {set level 1} {$level <= $levels} {incr level} {
    set count 0
    set cells [dict create]
    set worst_slew 0.0
    set worst_load 0.0
    foreach entry $tree {
        lassign $entry entry_level inst
        if {$entry_level != $level} continue
        incr count
        dict incr cells [[$inst getMaster] getName]
        lassign [scan_tree_net_state $inst] slew load limit
        set worst_slew [expr {max($worst_slew, $slew)}]
        set worst_load [expr {max($worst_load, $load)}]
        if {$slew > $scan_tree_slew_guard_ns || $load > $limit * $scan_tree_load_share} {
            puts [format "scan_en tree: %s drives %.3f ns, %.3f pF" [$inst getName] $slew $load]
            incr failures
        }
    }
    set sizes [join [lmap {cell number} $cells { string cat $number " " [string range $cell 7 end] }] ", "]
    puts [format "%-6d %8d %-16s %10.3f %10.3f" $level $count $sizes $worst_slew $worst_load]
}
if {$failures} {
    error "scan_en tree: $failures nets are over the slew guard or the load share"
}

# The whole tree, port net included, is closed to repair. buffer_ports then
# passes the port too, since the pin buffer is already in place.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
foreach entry $tree {
    set inst [lindex $entry 1]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [get_pins "[$inst getName]/X"]]
}
puts "scan_en tree: [llength $leaves] enables, [llength $removed] old buffers out,\
    [llength $tree] new in $levels levels, $upsized size steps"
