# ============================================================================
# synth.tcl : gatesyn synthesis of Biscuit-MCR
# ============================================================================

# Arguments come as name-value pairs from tools.mk
set options [dict create threads 4 sdc constraints/mcr_func.sdc resets {rst_core_n rst_mem_n}]
foreach {name value} $argv {
    dict set options [string trimleft $name -] $value
}
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set outfile [dict get $options out]

# ============================================================================
# Libraries
# ============================================================================

set_thread_count [dict get $options threads]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Scan flops are left to the scan swap after the floorplan, so synthesis
# must not use them as enable flops.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# The library bars its scan clock gate, which is the one gate with a test enable
unset_dont_use sg13g2_slgcp_1

# ============================================================================
# Design
# ============================================================================

# Text macros come as one list of name=value words (defines MCR_LANES=3)
set defines {}
if {[dict exists $options defines]} {
    foreach define [dict get $options defines] {
        lappend defines -define $define
    }
}
read_rtl -top [dict get $options top] {*}$defines {*}[dict get $options files]

# For a count by module every module keeps its borders (hierarchy in_place,
# 1% more cells than flat) or is only a group of optimised cells (hierarchy
# across, which leaves some cells at the top)
if {[dict exists $options hierarchy]} {
    set_keep_hierarchy -all -[dict get $options hierarchy]
}

# Registers stay as written and by name, so later checks can pair them
set_reset_inputs [dict get $options resets]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design [dict get $options top]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# The bound on the reset ports reaches every enable behind a reset
# synchronizer, and gatesyn gates no enable under an exception (SEQ-011).
# Synthesis times the reset ports to their clocks instead. The bound stays
# in the SDC for layout and sign-off.
unset_path_exceptions -setup -from [get_ports [dict get $options resets]]

# ============================================================================
# Mapping
# ============================================================================

set_clock_gating -cells sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

if {[dict exists $options stages]} {
    synthesize -stages [dict get $options stages]
    write_hints [dict get $options stages]
} else {
    synthesize
}

# ============================================================================
# Results
# ============================================================================

report_results
report_cell_usage -flat
write_verilog $outfile
if {[dict exists $options record]} {
    write_register_record [dict get $options record]
}
