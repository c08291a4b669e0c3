# ============================================================================
# fill_space.tcl : free metal beside a wire, for fill probes
# ============================================================================

# Metal of wires, special wires, block pins and macros, binned by layer in
# squares of this size
set metal_bin_um 20.0
set metal_bins [dict create]

proc bin_metal {layer x1 y1 x2 y2} {
    set bin $::metal_bin
    for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
        for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
            dict lappend ::metal_bins "$layer $column $row" [list $x1 $y1 $x2 $y2]
        }
    }
}

# Boxes of a via by layer, relative to its origin
set via_boxes [dict create]
proc via_layer_boxes {via} {
    set name [$via getName]
    if {![dict exists $::via_boxes $name]} {
        set boxes [dict create]
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            dict lappend boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set ::via_boxes $name $boxes
    }
    dict get $::via_boxes $name
}

proc bin_via {via x y layers} {
    dict for {layer boxes} [via_layer_boxes $via] {
        if {$layer ni $layers} continue
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            bin_metal $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
    }
}

proc collect_metal {layers} {
    set ::metal_bin [ord::microns_to_dbu $::metal_bin_um]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set ::metal_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    bin_via $via {*}[$shape getViaXY] $layers
                } elseif {[[$shape getTechLayer] getName] in $layers} {
                    bin_metal [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    bin_via $via {*}[$box getViaXY] $layers
                } elseif {[[$box getTechLayer] getName] in $layers} {
                    bin_metal [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $layers} {
                    bin_metal [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }

    # The SRAMs block Metal1 to Metal4 over their whole outline
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach layer {Metal1 Metal2 Metal3 Metal4} {
            if {$layer in $layers} {
                bin_metal $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Pieces of a box that keep the spacing from all collected metal on the
# layer and lie within the die. The box is cut across the wire's direction
# (x or y), so every piece keeps the full width. Pieces shorter than the
# shortest length are dropped.
proc free_pieces {layer box direction spacing shortest} {
    lassign $box x1 y1 x2 y2
    lassign $::metal_die left bottom right top
    set along_x [expr {$direction eq "x"}]
    if {$along_x ? $y1 < $bottom || $y2 > $top : $x1 < $left || $x2 > $right} {
        return {}
    }
    set x1 [expr {max($x1, $left)}]
    set y1 [expr {max($y1, $bottom)}]
    set x2 [expr {min($x2, $right)}]
    set y2 [expr {min($y2, $top)}]
    set bin $::metal_bin
    set cuts {}
    for {set column [expr {($x1 - $spacing) / $bin}]} {$column <= ($x2 + $spacing) / $bin} {incr column} {
        for {set row [expr {($y1 - $spacing) / $bin}]} {$row <= ($y2 + $spacing) / $bin} {incr row} {
            if {![dict exists $::metal_bins "$layer $column $row"]} continue
            foreach other [dict get $::metal_bins "$layer $column $row"] {
                lassign $other u1 v1 u2 v2
                if {$u1 - $spacing >= $x2 || $u2 + $spacing <= $x1 || $v1 - $spacing >= $y2 || $v2 + $spacing <= $y1} continue
                lappend cuts [expr {$along_x ? [list [expr {$u1 - $spacing}] [expr {$u2 + $spacing}]]
                                             : [list [expr {$v1 - $spacing}] [expr {$v2 + $spacing}]]}]
            }
        }
    }

    set start [expr {$along_x ? $x1 : $y1}]
    set end   [expr {$along_x ? $x2 : $y2}]
    set spans {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut low high
        if {$low - $start >= $shortest} {
            lappend spans [list $start [expr {min($low, $end)}]]
        }
        set start [expr {max($start, $high)}]
        if {$start >= $end} break
    }
    if {$end - $start >= $shortest} {
        lappend spans [list $start $end]
    }
    lmap span $spans {
        lassign $span low high
        expr {$along_x ? [list $low $y1 $high $y2] : [list $x1 $low $x2 $high]}
    }
}
