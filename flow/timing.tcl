# ============================================================================
# timing.tcl : parasitics, metal fill and clock sinks for timing scripts
# ============================================================================

# Kept apart from common.tcl, which every layout stage lists as an input,
# so that a change here does not send the routed layouts round again.

# ============================================================================
# Parasitics
# ============================================================================

# The kit's extraction rules are nominal only. Max and min RC scale their
# capacitance by the spread of the kit's max and min rule sets, 12% either way.
set capacitance_scales {slow 1.12 typical 1.0 fast 0.88}

# The layout stages never load the typical corner
dict set corner_libraries typical {typ_1p20V_25C typ_1p20V_25C}

# Extracts the layout and writes the corner's parasitics to spef, through a
# nominal copy that is deleted afterwards
proc write_corner_spef {corner nominal spef} {
    set capacitance_scale [dict get $::capacitance_scales $corner]

    extract_parasitics -ext_model_file $::kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $nominal

    set source [open $nominal]
    set target [open $spef w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            puts $target "*C_UNIT $capacitance_scale PF"
            break
        }
        puts $target $line
    }
    if {[eof $source]} {
        error "no capacitance unit in the extracted parasitics"
    }
    fcopy $source $target
    close $source
    close $target
    file delete $nominal
}

# ============================================================================
# Metal fill
# ============================================================================

# The fill stage writes one rectangle a line, LAYER X1 Y1 X2 Y2 in database
# units, and comment lines that start with '#'
set fill_layers       {Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set fill_metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Returns the metal rectangles of a fill file and the count of all rectangles
proc read_fill_shapes {path} {
    if {![file isfile $path]} {
        error "fill file $path is missing"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    set metal {}
    set count 0
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        if {![regexp {^(\S+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)$} $text -> layer x1 y1 x2 y2]
            || [scan "$x1 $y1 $x2 $y2" "%d %d %d %d" x1 y1 x2 y2] != 4
            || $layer ni $::fill_layers || $x1 >= $x2 || $y1 >= $y2} {
            error "fill file $path, line $number does not parse: $line"
        }
        incr count
        if {$layer in $::fill_metal_layers} {
            lappend metal [list $layer $x1 $y1 $x2 $y2]
        }
    }
    if {$count == 0} {
        error "fill file $path holds no rectangle"
    }
    list $metal $count
}

# Fill is floating metal. Each rectangle becomes a box of a special wire of
# VSS, so extraction takes it as grounded metal, the most capacitance that
# the fill can add. Timing without fill gives the least.
proc add_fill_wires {shapes} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set wire  [odb::dbSWire_create [$block findNet VSS] ROUTED]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            error "fill rectangle $shape lies outside the die"
        }
        odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 FILLWIRE
    }
    llength $shapes
}

# ============================================================================
# Clock sinks
# ============================================================================

# Late arrival of the rising edge at every clock pin of one clock, split
# into registers and SRAMs
proc sink_arrivals {clock} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
            lappend srams [list [get_full_name $pin] $arrival]
        } else {
            lappend registers $arrival
        }
    }
    list $registers $srams
}
