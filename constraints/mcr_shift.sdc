# ============================================================================
# mcr_shift.sdc : scan shift constraints of Biscuit-MCR
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period 40.0
set mem_period  40.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mem  -period $mem_period  [get_ports clk_mem]

set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks clk_mem]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_mem}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# scan_en is left free. It falls to capture and rises back to shift within
# a shift period, so it is timed from its port to the enable of every scan
# flop and clock gate. The functional paths are then timed at the shift
# period as well.

# Test mode held high: the reset ports drive the flops directly
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Port electrical
# ============================================================================

set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast
                            axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                            axi_rready axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*]
                            axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast
                            axi_bready}]
set neighbour_ports [get_ports {clk_core clk_mem rst_core_n rst_mem_n cmd_* res_* sts_*
                                scan_en test_mode scan_in[*] scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat $axi_inputs $axi_outputs]
set_load 0.010 $neighbour_ports

# ============================================================================
# clk_core ports: command, residual, status, test and chains 0 to 5
# ============================================================================

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

set core_inputs  [get_ports {cmd_valid cmd_data[*] res_valid res_data[*] scan_en test_mode
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {cmd_ready res_ready res_credit sts_*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_reference -max 3.0 $core_inputs
set_input_delay  {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 3.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# ============================================================================
# clk_mem ports: AXI4 masters and chains 6 and 7
# ============================================================================

set mem_reference [at_mean_arrival clk_mem]

set mem_scan_inputs  [get_ports {scan_in[6] scan_in[7]}]
set mem_scan_outputs [get_ports {scan_out[6] scan_out[7]}]

set_input_delay  {*}$mem_reference -max 5.0 $axi_inputs
set_input_delay  {*}$mem_reference -min 0.0 $axi_inputs
set_output_delay {*}$mem_reference -max 5.0 $axi_outputs
set_output_delay {*}$mem_reference -min 0.0 $axi_outputs

set_input_delay  {*}$mem_reference -max 3.0 $mem_scan_inputs
set_input_delay  {*}$mem_reference -min 0.0 $mem_scan_inputs
set_output_delay {*}$mem_reference -max 3.0 $mem_scan_outputs
set_output_delay {*}$mem_reference -min 0.0 $mem_scan_outputs

# scan_en also reaches the clk_mem chains and clock gates. It takes the same
# 3.0 ns budget a second time, from the mean clk_mem arrival, so that those
# sinks are timed against their own clock.
set_input_delay  {*}$mem_reference -max 3.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$mem_reference -min 0.0 -add_delay [get_ports scan_en]

# A scan_en launch on clk_core seen at the clk_mem sinks is no transfer,
# since those sinks are timed against the clk_mem delay above. It is held
# to one shift period instead of the crossing bound below, which is meant
# for pointer bits.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_mem]

# No hold relation for that launch
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_mem]

# The same for a launch on clk_mem seen at the clk_core sinks
set_max_delay -ignore_clock_latency $mem_period \
    -from [get_clocks clk_mem] -through [get_ports scan_en] -to [get_clocks clk_core]

# No hold relation for that launch
set_false_path -hold -from [get_clocks clk_mem] -through [get_ports scan_en] -to [get_clocks clk_core]

# ============================================================================
# Resets
# ============================================================================

set reset_ports [get_ports {rst_core_n rst_mem_n}]

set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_mem  [get_ports rst_mem_n]

# The reset ports are asynchronous. Their wire into the block is bounded
# on its own rather than timed against either clock. With test_mode high the
# ports drive every flop's reset directly through the synchronizer bypass, and
# the tester changes them at the 40 ns shift rate, so the bound is half that
# period instead of the functional 5.0 ns.
set_max_delay -ignore_clock_latency 20.0 -from $reset_ports

# Release is synchronized inside, so no hold check applies at the port
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings between clk_core and clk_mem
# ============================================================================

# Gray pointers and synchronized levels cross here. Each path is held to
# the functional core period so that pointer bits land inside one cycle.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk_core] -to [get_clocks clk_mem]

# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]

# Same bound from the memory side
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk_mem] -to [get_clocks clk_core]

# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
