# ============================================================================
# check_layout.tcl : constraint, macro and supply checks on a placed stage
# ============================================================================

source flow/common.tcl
read_libraries slow
read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set failures {}
set reports  $build/reports
file mkdir $reports

# ============================================================================
# Constraints, in every mode
# ============================================================================

# Object queries are wrapped while the SDC is read, so that any query that
# finds nothing is caught by name.
namespace eval ::query {
    variable empty {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::query::$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set found [::query::@COMMAND@ {*}$args]
        if {![llength $found]} { lappend ::query::empty "@COMMAND@ $args" }
        return $found
    }]
}

set mode $::env(CHECK_MODE)
read_sdc $::env(CHECK_SDC)

foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::query::$command ::$command
}
foreach query $::query::empty {
    lappend failures "$mode: constraint matches nothing: $query"
}

check_setup -verbose > $reports/check_setup_$mode.txt
set channel [open $reports/check_setup_$mode.txt]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
    lappend failures "$mode: check_setup is not clean (reports/check_setup_$mode.txt)"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || ![llength [$supply getBTerms]]} {
        lappend failures "$net has no block pin"
    }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "layout checks passed in mode $mode: [llength $macros] macros, supplies connected, constraints complete"
