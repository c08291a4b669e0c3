# ============================================================================
# cts.tcl : laypnr options of the clock tree stage
# ============================================================================

# laypnr spends skew on timing unless it is bounded. The bound leaves room
# under the 0.6 ns per domain for the SRAM taps that run ahead of the leaves.
lappend cts_tool_options -max_skew 0.25

# The leaves aim at 150 ps of slew at the slow corner, not laypnr's own aim
# of 92.5 ps. That keeps the typical corner near 110 ps, under sign-off's
# 150 ps, and saved about 300 leaf buffers on the base.
lappend cts_tool_options -max_slew 0.15
