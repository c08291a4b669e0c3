# ============================================================================
# handoff.tcl : LEF abstract, netlists and pin file
# ============================================================================

source flow/common.tcl
read_db $build/6_final.odb

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

set block [ord::get_db_block]
set die   [$block getDieArea]

# ============================================================================
# LEF abstract
# ============================================================================

# Every layer that the block uses is closed over the whole outline, so the
# top reaches the block only at its pins and from TopMetal2.
write_abstract_lef -bloat_occupied_layers $handoff/$top_module.lef

# ============================================================================
# Netlists
# ============================================================================

# Fill and other cells without logic, found by their LEF class
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set physical_masters [$master getName] 1
    }
}
set physical_masters [lsort [dict keys $physical_masters]]
puts "left out of $top_module.v: $physical_masters"

write_verilog -remove_cells $physical_masters $handoff/$top_module.v
write_verilog -include_pwr_gnd $handoff/${top_module}_pg.v

# ============================================================================
# Pin file
# ============================================================================

proc microns {value} {
    format %.3f [ord::dbu_to_microns $value]
}

proc pin_edge {box} {
    global die
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    return $edges
}

set rows {}
set faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use  [string tolower [$bterm getSigType]]
    set direction [string tolower [$bterm getIoType]]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes $box
        }
    }

    # A signal port has one shape on one edge. Supply pins are the straps.
    if {$use ni {power ground}} {
        if {[llength $shapes] != 1} {
            lappend faults "$name has [llength $shapes] pin shapes"
            continue
        }
        set edge [pin_edge [lindex $shapes 0]]
        if {[llength $edge] != 1} {
            lappend faults "$name lies on no single edge"
            continue
        }
    } else {
        set edge strap
    }

    foreach box $shapes {
        lappend rows [list $name $direction $use $edge [[$box getTechLayer] getName] \
            [microns [$box xMin]] [microns [$box yMin]] \
            [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
    }
}

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}

set channel [open $handoff/$top_module.pins w]
puts $channel "# $top_module pins, lower left corner and size in um"
puts $channel [format "# die %s %s %s %s" [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] [microns [$die yMax]]]
set layout "%-20s %-6s %-7s %-6s %-10s %10s %10s %8s %8s"
puts $channel [format $layout "# port" direction use edge layer x y width height]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $channel [format $layout {*}$row]
}
close $channel
puts "pin file: [llength $rows] shapes of [llength [$block getBTerms]] ports"
