# ============================================================================
# scan_tree.tcl : buffer tree of scan_en, built by location
# ============================================================================

# Global placement leaves scan_en behind chains of buffers and inverter
# pairs some thirty deep. They are taken out, and the scan enables are
# clustered by place into a tree of fanout scan_tree_fanout, with larger
# buffers above the leaves, which drive the longer wires.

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

# ============================================================================
# Clusters
# ============================================================================

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] - x y
    list $x $y
}

# Splits a list of {iterm x y} at the median of its wider side until each
# part holds at most the fanout
proc split_by_place {points fanout} {
    if {[llength $points] <= $fanout} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]

    # Parts are kept to whole multiples of the fanout where possible
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set half [expr {($groups / 2) * $fanout}]
    if {$half == 0} { set half [expr {[llength $points] / 2}] }
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
           [split_by_place [lrange $sorted $half end] $fanout]
}

set level 0
set inserted 0
set loads $leaves
while {[llength $loads] > $scan_tree_fanout} {
    set points [lmap iterm $loads { list $iterm {*}[iterm_point $iterm] }]
    set next {}
    set index 0
    foreach group [split_by_place $points $scan_tree_fanout] {
        set xs [lmap point $group { lindex $point 1 }]
        set ys [lmap point $group { lindex $point 2 }]
        set x [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]]
        set y [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
        set pins [lmap point $group {
            set iterm [lindex $point 0]
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        set buffer [insert_buffer -buffer_cell [lindex $scan_tree_buffers [expr {$level > 0}]] -load_pins $pins -location [list $x $y] \
            -buffer_name scan_tree_${level}_$index -net_name scan_tree_${level}_$index]
        lappend next [[$block findInst [get_full_name $buffer]] findITerm A]
        incr index
        incr inserted
    }
    set loads $next
    incr level
}
puts "scan_en tree: [llength $leaves] enables, [llength $removed] old buffers out, $inserted new in $level levels"
