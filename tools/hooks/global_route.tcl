# ============================================================================
# global_route.tcl : laypnr options of the global-route repair
# ============================================================================

# Without -few_cells the repair sizes every cell of the design for slack and
# area once any end fails, which added about 0.6% of area on the base and
# the hold buffers behind it for a few late ends on clk_mem.
lappend grt_setup_options -few_cells
