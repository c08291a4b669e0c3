# Biscuit-MCR sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                        # ceiling: twice the base revision's estimate of 30,000

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer = "TopMetal1"              # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.518                    # 133 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 10.0                     # 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.3]

# Clocks, scan shift mode
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0                     # 25 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_mem"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Memory fabric ports, east edge
[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Abutting neighbours: command, residual, status and test ports
[[timing.port]]
name = ["cmd_*", "res_*", "sts_*", "scan_*", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks and resets
[[timing.port]]
name = ["clk_core", "clk_mem", "rst_core_n", "rst_mem_n"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload: 24 CIF channels at 30 fps
[[goal]]
figure = "bench_cycles_per_mb"
max = 400

# Outline: fixed at RTL freeze by 51% utilization of the base revision
# (die 1,870.08 x 1,341.90 um, 1.4:1); both revisions share it
[[goal]]
figure = "die_area_um2"
max = 2509461
