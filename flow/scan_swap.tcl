# ============================================================================
# scan_swap.tcl : every flop to its scan twin
# ============================================================================

source flow/common.tcl
read_libraries slow
read_db $build/2_floorplan.odb
read_flow_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

set twins [dict create \
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ============================================================================
# Flops
# ============================================================================

# Each flop is rebuilt under its own name with the same signal nets, since
# the twin has two pins more and the master can't simply be exchanged.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    dict incr swapped $master
}

# ============================================================================
# Clock gates
# ============================================================================

# Gates that synthesis inferred come with the test enable tied off
set regated 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        incr regated
    }
}

# Tie cells whose loads all moved away
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

global_connect

dict for {master count} $swapped {
    puts [format "swapped %5d %s to %s" $count $master [dict get $twins $master]]
}
puts "clock gates moved onto scan_en: $regated"

write_db  $build/3_scan.odb
write_def $build/3_scan.def
