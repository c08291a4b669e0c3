# ============================================================================
# common.tcl : libraries, wire RC and constraints for layout stages
# ============================================================================

source flow/settings.tcl

set kit     $::env(PDK_ROOT)/ihp-sg13g2
set stdcell $kit/libs.ref/sg13g2_stdcell
set sram    $kit/libs.ref/sg13g2_sram
set build   $::env(FLOW_BUILD)

# Slow corner
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${cache_macro}_slow_1p08V_125C.lib
read_liberty $sram/lib/${buffer_macro}_slow_1p08V_125C.lib

# Stage scripts read the SDC once the design is linked. The scan pins are
# freed so that shift paths are timed and repaired alongside the functional ones.
proc read_flow_constraints {} {
    read_sdc $::func_sdc
    unset_case_analysis [get_ports {scan_en test_mode}]

    # Both pins are static in every mode, so their own wires are not timed
    set_false_path -from [get_ports {scan_en test_mode}]
}

# Layer RC fitted in the PDK's own LibreLane set-up
proc set_kit_rc {} {
    set channel [open $::kit/libs.tech/librelane/config.tcl]
    set layer_rc [dict create]
    foreach line [split [read $channel] \n] {
        if {[regexp {^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
            dict set layer_rc $layer $kind $value
        }
    }
    close $channel
    dict for {layer values} $layer_rc {
        set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
    }
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock  -layer Metal4
}
