# ============================================================================
# sram_tie_split.tcl : own tie cells for the tied SRAM inputs
# ============================================================================

# Synthesis drives every constant 1 of the design from one tie cell, so the
# tied SRAM inputs share a net of thousands of pins, which timing-driven
# placement buffers as a signal and which can reach a pin over a chain of
# long buffered wires. Each such input gets a tie of its own at its pin
# before placement, and the detailed placement stage then shares them along
# the pin edge (sram_ties.tcl).
set block [ord::get_db_block]
set split 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        if {[llength [$net getITerms]] <= 2} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tie_cells} continue

        set name "[$macro getName]_tie_$split"
        set tie  [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
        set tied [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $tied
        [$tie findITerm [[$driver getMTerm] getName]] connect $tied
        lassign [$iterm getAvgXY] found x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr split
    }
}
global_connect
puts "SRAM ties: $split tied SRAM inputs on shared nets given a tie of their own"
