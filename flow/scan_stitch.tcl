# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Flops by clock
# ============================================================================

# Follows a clock net back through buffers and gates to its port
proc clock_port {net} {
    global clock_cache
    set start $net
    if {[info exists clock_cache($start)]} { return $clock_cache($start) }
    set port ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set clock_cache($start) $port
    return $port
}

# Driver of a net, looking back through buffers and inverters that placement
# inserted, or "port" when the net comes from an input port. Repair can put
# an inverter pair on a constant, which must still count as the constant.
proc driver_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set flops [dict create clk_core {} clk_mem {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port', not from clk_core or clk_mem"
    }
    dict lappend flops $port $inst
}

# Whether a source starts a crossing into a flop of the given clock: an input
# port, a constant or a flop of the other clock
proc crossing_source {source own_clock} {
    if {$source eq "port"} { return 1 }
    if {$source eq ""} { return 0 }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[string match sg13g2_*df* $master]} {
        return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $own_clock}]
    }
    return 0
}

# A first synchronizer stage takes its D from the other clock, a reset port,
# or a constant when it sits in a reset synchronizer, directly or through
# the test-mode select in front of it. No chain may end on one.
proc first_stage {inst own_clock} {
    set source [driver_of [[$inst findITerm D] getNet]]
    if {[crossing_source $source $own_clock]} { return 1 }
    if {$source ne "port" && $source ne "" && [string match sg13g2_mux2* [[$source getMaster] getName]]} {
        foreach pin {A0 A1} {
            if {[crossing_source [driver_of [[$source findITerm $pin] getNet]] $own_clock]} { return 1 }
        }
    }
    return 0
}

# ============================================================================
# Chains
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits the flops of one clock into horizontal bands of equal count. Each
# chain runs east along the top half of its band and back west along the
# bottom half, so that both of its ends lie near the west edge.
proc order_chains {insts count} {
    set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 2 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set band  [lrange $placed $first $last]
        set half  [expr {[llength $band] / 2}]
        set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 1 [lrange $band $half end]]
        lappend chains [lmap entry [concat $upper $lower] { lindex $entry 0 }]
    }
    return $chains
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set chain_plan [list clk_core $scan_chains_core clk_mem $scan_chains_mem]
set index 0
set released {}
set lengths {}
foreach {clock count} $chain_plan {
    foreach chain [order_chains [dict get $flops $clock] $count] {

        # The last flop that is no synchronizer stage closes the chain
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [first_stage [lindex $chain $end] $clock]} {
            incr end -1
        }
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach inst $chain {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $net
            set net [output_net $inst]
        }

        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set old_net  [$scan_out getNet]
        if {$old_net ne "NULL"} {
            lappend released [$old_net getName]
        }
        $scan_out disconnect
        $scan_out connect $net

        lappend lengths [list $index $clock [llength $chain]]
        incr index
    }
}

# Buffers and ties that drove only the scan outputs. Left in place, a later
# repair can take such a buffer as a source of its constant, and its net then
# keeps the name of the scan output port beside the port's own net.
foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^sg13g2_(buf|inv|tie)} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
        break
    }
}

foreach entry $lengths {
    puts [format "scan chain %d  %-8s %5d flops" {*}$entry]
}
