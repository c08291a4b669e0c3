# ============================================================================
# fill_probe.tcl : whether extraction sees fill beside a net
# ============================================================================

source flow/common.tcl
source flow/fill_space.tcl

# The sign-off extracts with OpenROAD, which reads the layout as DEF
if {[info exists ::env(FILL_PROBE_DEF)]} {
    read_layout_lefs
    read_def $::env(FILL_PROBE_DEF)
    define_process_corner -ext_model_index 0 nominal
} else {
    read_db $build/6_final.odb
}

set block [ord::get_db_block]
set net_name $::env(FILL_PROBE_NET)
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "net $net_name has no routed wire in $build/6_final.odb"
}

set gap_um   0.6
set width_um 2.0

# OpenROAD's Tcl has no wire shape iterator, so its run takes the segment
# and boxes that the layout tool's run found
set boxes_file $build/reports/7_fill_probe_${net_name}_boxes.txt
if {[info exists ::env(FILL_PROBE_DEF)]} {
    if {![file exists $boxes_file]} {
        error "$boxes_file is missing: run the probe in the layout tool first"
    }
    set channel [open $boxes_file]
    lassign [split [string trim [read $channel]] \n] first second third
    close $channel
    set layer [[ord::get_db_tech] findLayer $first]
    set segment $second
    set boxes $third
    lassign $segment x1 y1 x2 y2
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    if {$layer eq "NULL" || [llength $segment] != 4 || ![llength $boxes]} {
        error "$boxes_file does not parse"
    }
    set gap   [ord::microns_to_dbu $gap_um]
    set width [ord::microns_to_dbu $width_um]
} else {
    # ============================================================================
    # Longest straight segment
    # ============================================================================

    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    set length 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $box x1 y1 x2 y2
        if {max($x2 - $x1, $y2 - $y1) > $length} {
            set length  [expr {max($x2 - $x1, $y2 - $y1)}]
            set segment $box
            set layer   [$shape getTechLayer]
        }
    }
    if {$length == 0} {
        error "net $net_name has no wire segment"
    }

    # ============================================================================
    # Fill boxes
    # ============================================================================

    # One box either side, as long as the segment, cut where it would come
    # nearer other metal than the segment
    set gap   [ord::microns_to_dbu $gap_um]
    set width [ord::microns_to_dbu $width_um]
    lassign $segment x1 y1 x2 y2
    set direction [expr {$x2 - $x1 >= $y2 - $y1 ? "x" : "y"}]
    if {$direction eq "x"} {
        set sides [list [list $x1 [expr {$y2 + $gap}] $x2 [expr {$y2 + $gap + $width}]] \
                        [list $x1 [expr {$y1 - $gap - $width}] $x2 [expr {$y1 - $gap}]]]
    } else {
        set sides [list [list [expr {$x2 + $gap}] $y1 [expr {$x2 + $gap + $width}] $y2] \
                        [list [expr {$x1 - $gap - $width}] $y1 [expr {$x1 - $gap}] $y2]]
    }
    collect_metal [list [$layer getName]]
    set boxes {}
    foreach side $sides {
        lappend boxes {*}[free_pieces [$layer getName] $side $direction $gap $width]
    }
    if {![llength $boxes]} {
        error "no free room beside the segment of $net_name"
    }
    file mkdir $build/reports
    set channel [open $boxes_file w]
    puts $channel [join [list [$layer getName] $segment $boxes] \n]
    close $channel
}
set covered [tcl::mathop::+ {*}[lmap box $boxes { lassign $box left bottom right top; expr {max($right - $left, $top - $bottom)} }]]

set lines {}
lappend lines [format "net %s, segment on %s from (%.3f, %.3f) to (%.3f, %.3f) um, %.3f um long" \
    $net_name [$layer getName] {*}[lmap value $segment { ord::dbu_to_microns $value }] \
    [ord::dbu_to_microns $length]]
lappend lines [format "fill: %d boxes %.1f um wide, %.1f um from the segment, %.1f um of its %.1f um on both sides" \
    [llength $boxes] $width_um $gap_um [ord::dbu_to_microns $covered] [ord::dbu_to_microns [expr {2 * $length}]]]

# ============================================================================
# Extraction three ways
# ============================================================================

set work $build/fill_probe
file mkdir $work

proc net_capacitance {net way} {
    extract_parasitics -ext_model_file $::kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set path $::work/$way.spef
    write_spef -nets [get_nets [$net getName]] $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    # OpenROAD writes every net, so the net is found through the name map
    set name [$net getName]
    set key $name
    set lines [split $text \n]
    foreach line $lines {
        set words [split [string trim $line] " "]
        if {[lindex $words 0] eq "*D_NET"} break
        if {[llength $words] == 2 && [lindex $words 1] eq $name} {
            set key [lindex $words 0]
            break
        }
    }
    set capacitance ""
    foreach line $lines {
        set words [split [string trim $line] " "]
        if {[lindex $words 0] eq "*D_NET" && [lindex $words 1] eq $key} {
            set capacitance [lindex $words 2]
            break
        }
    }
    if {![string is double -strict $capacitance]} {
        error "no total capacitance of $name in $path"
    }
    return $capacitance
}

dict set found none [net_capacitance $net none]

set fills {}
foreach box $boxes {
    lappend fills [odb::dbFill_create $block 0 0 $layer {*}$box]
}
if {[llength [$block getFills]] != [llength $boxes]} {
    error "the fill objects were not added"
}
dict set found fill_objects [net_capacitance $net fill_objects]
foreach fill $fills {
    odb::dbFill_destroy $fill
}

set vss [$block findNet VSS]
set wire [odb::dbSWire_create $vss ROUTED]
foreach box $boxes {
    odb::dbSBox_create $wire $layer {*}$box FILLWIRE
}
dict set found vss_wires [net_capacitance $net vss_wires]

# ============================================================================
# Result
# ============================================================================

set reference [dict get $found none]
lappend lines "" [format "%-14s %12s %10s" way "total (pF)" "change"]
dict for {way capacitance} $found {
    lappend lines [format "%-14s %12.6f %9.2f%%" $way $capacitance [expr {100.0 * ($capacitance / $reference - 1.0)}]]
}
lappend lines ""
foreach {way name} {fill_objects "fill objects" vss_wires "VSS wires"} {
    lappend lines [format "extraction %s fill as %s" \
        [expr {[dict get $found $way] > $reference ? "sees" : "does not see"}] $name]
}

# The fill timing counts fill only as VSS wires, so it is worthless if
# extraction does not see them
set failed [expr {[dict get $found vss_wires] <= $reference}]
if {$failed} {
    lappend lines "FAIL fill as VSS wires leaves the capacitance of $net_name unchanged"
}

file mkdir $build/reports
set tag [expr {[info exists ::env(FILL_PROBE_DEF)] ? "_def" : ""}]
set channel [open $build/reports/7_fill_probe_$net_name$tag.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
    exit 1
}
