# ============================================================================
# fill_test.tcl : test fill beside the worst paths and clock nets
# ============================================================================

source flow/common.tcl
source flow/fill_space.tcl
read_libraries slow
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build/6_final.spef

set output $::env(FILL_TEST_OUT)
set block  [ord::get_db_block]

# Boxes beside the wires, in the fill file's units
set gap        [ord::microns_to_dbu 0.6]
set width      [ord::microns_to_dbu 2.0]
set shortest   [ord::microns_to_dbu 2.0]
set layers     {Metal2 Metal3 Metal4 Metal5}
set data_boxes  300
set clock_boxes 100
set net_boxes   8

# ============================================================================
# Nets
# ============================================================================

# Signal nets of the worst setup paths, worst first
set data_nets {}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && $net ni $data_nets && [$net getSigType] eq "SIGNAL"} {
            lappend data_nets $net
        }
    }
}

# Clock nets, longest wire first
set clock_nets [lmap net [$block getNets] {
    expr {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" ? [list $net [[$net getWire] getLength]] : [continue]}
}]
set clock_nets [lmap entry [lsort -integer -decreasing -index 1 $clock_nets] { lindex $entry 0 }]

# ============================================================================
# Boxes
# ============================================================================

collect_metal $layers

# Free pieces either side of the net's straight wires, longest wire first.
# Each piece joins the metal, so later pieces keep clear of it.
proc fill_beside {net most} {
    set segments {}
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::layers} continue
        set length [expr {max([$shape getDX], [$shape getDY])}]
        lappend segments [list $length [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    set boxes {}
    foreach segment [lsort -integer -decreasing -index 0 $segments] {
        lassign $segment length layer x1 y1 x2 y2
        if {$length < $::shortest} break
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? "x" : "y"}]
        if {$direction eq "x"} {
            set sides [list [list $x1 [expr {$y2 + $::gap}] $x2 [expr {$y2 + $::gap + $::width}]] \
                            [list $x1 [expr {$y1 - $::gap - $::width}] $x2 [expr {$y1 - $::gap}]]]
        } else {
            set sides [list [list [expr {$x2 + $::gap}] $y1 [expr {$x2 + $::gap + $::width}] $y2] \
                            [list [expr {$x1 - $::gap - $::width}] $y1 [expr {$x1 - $::gap}] $y2]]
        }
        foreach side $sides {
            foreach piece [free_pieces $layer $side $direction $::gap $::shortest] {
                lappend boxes [list $layer {*}$piece]
                bin_metal $layer {*}$piece
                if {[llength $boxes] >= $most} {
                    return $boxes
                }
            }
        }
    }
    return $boxes
}

proc fill_nets {nets total} {
    set fill {}
    set count 0
    foreach net $nets {
        if {[llength $fill] >= $total} break
        set boxes [fill_beside $net [expr {min($::net_boxes, $total - [llength $fill])}]]
        lappend fill {*}$boxes
        incr count [expr {[llength $boxes] > 0}]
    }
    list $fill $count
}
lassign [fill_nets $data_nets $data_boxes] data_fill data_count
lassign [fill_nets $clock_nets $clock_boxes] clock_fill clock_count

# ============================================================================
# File
# ============================================================================

# A few active and poly boxes under the metal ones, which timing must pass over
set channel [open $output w]
puts $channel "# Test fill written by flow/fill_test.tcl from $build/6_final.odb:"
puts $channel "# [llength $data_fill] metal boxes beside $data_count nets of the worst setup paths,"
puts $channel "# [llength $clock_fill] beside $clock_count clock nets, and active and poly boxes"
foreach box [concat $data_fill $clock_fill] {
    puts $channel [join $box " "]
}
foreach box [lrange $data_fill 0 9] {
    puts $channel [join [lreplace $box 0 0 GatPoly] " "]
    puts $channel [join [lreplace $box 0 0 Activ] " "]
}
close $channel
puts "$output: [llength $data_fill] boxes beside $data_count path nets, [llength $clock_fill] beside $clock_count clock nets"
