# ============================================================================
# global_route.tcl : laypnr options of the global-route repair
# ============================================================================

# Without -few_cells the repair sizes every cell of the design for slack and
# area once any end fails, which added about 0.6% of area and the hold
# buffers behind it for a few late ends on clk_mem. The final revision
# keeps the full repair of its sign-off.
if {$::env(FLOW_REVISION) ne "final"} {
    lappend grt_setup_options -few_cells
}
