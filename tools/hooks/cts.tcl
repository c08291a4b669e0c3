# ============================================================================
# cts.tcl : laypnr options of the clock tree stage
# ============================================================================

# laypnr spends skew on timing unless it is bounded. The bound leaves room
# under the 0.6 ns per domain for the SRAM taps that run ahead of the leaves.
lappend cts_tool_options -max_skew 0.25
