# ============================================================================
# sram_ties.tcl : shared tie cells on the tied SRAM inputs
# ============================================================================

# Repair gives every tied SRAM input a tie cell of its own, about 1,700 in
# all. Neighbouring inputs of one macro and one level share a tie here, up
# to the fanout limit and within a short span of the pin edge, and the
# shared nets and ties are kept from later repairs, which would split them
# again.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Tied inputs of each macro, by tie master and pin position
proc tied_inputs {macro} {
    set tied [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {$other ne $iterm && [$other isOutputSignal] && [$master getName] in $::tie_cells} {
                lassign [$iterm getAvgXY] found x y
                dict lappend tied [$master getName] [list $x $iterm [$other getInst] $net]
            }
        }
    }
    return $tied
}

# The first tie of a group drives the others' pins from the group's middle
proc share_tie {group} {
    if {[llength $group] < 2} {
        return 0
    }
    lassign [lindex $group 0] x0 iterm0 kept kept_net
    foreach pin [lrange $group 1 end] {
        lassign $pin x iterm tie net
        $iterm disconnect
        $iterm connect $kept_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    lassign [$kept getLocation] tie_x tie_y
    $kept setLocation [lindex $group [expr {[llength $group] / 2}] 0] $tie_y
    lappend ::shared_tie_nets [$kept_net getName]
    lappend ::shared_tie_cells [$kept getName]
    return [expr {[llength $group] - 1}]
}

set shared_tie_nets  {}
set shared_tie_cells {}
set removed_ties 0
foreach macro $macros {
    dict for {master pins} [tied_inputs $macro] {
        set group {}
        foreach pin [lsort -integer -index 0 $pins] {
            set full [expr {[llength $group] == $tie_max_loads}]
            if {$full || ($group ne {} && [lindex $pin 0] - [lindex $group 0 0] > $tie_max_span_um * $dbu)} {
                incr removed_ties [share_tie $group]
                set group {}
            }
            lappend group $pin
        }
        incr removed_ties [share_tie $group]
    }
}

if {$shared_tie_nets ne {}} {
    set_dont_touch [get_nets $shared_tie_nets]
    set_dont_touch [get_cells $shared_tie_cells]
}
puts "SRAM ties: [llength $shared_tie_cells] shared ties drive the pins of $removed_ties removed ones"
