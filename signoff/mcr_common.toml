# ============================================================================
# mcr_common.toml : sign-off settings shared by both revisions
# ============================================================================

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mcr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcr_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_awsize*", "axi_awburst*", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "fixed AXI4 burst fields: 4-beat INCR reads of 8-byte beats at 32-byte aligned addresses, 1- or 2-beat INCR writes at 8-byte aligned addresses"

[[allow]]
what   = "unread_input"
names  = ["res_data[30]", "res_data[31]"]
reason = "bits 31:30 of a residual word carry nothing and are ignored (interface specification, Section 2.3)"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_fill.u_request_fifo.wr_gray", "u_fill.u_request_fifo.rd_gray",
          "u_fill.u_beat_fifo.wr_gray", "u_fill.u_beat_fifo.rd_gray",
          "u_writer.u_output_fifo.wr_gray", "u_writer.u_output_fifo.rd_gray",
          "u_writer.u_token_fifo.wr_gray", "u_writer.u_token_fifo.rd_gray",
          "core_release", "drained_m"]
reason = "Gray-coded FIFO pointers; the core's release as the memory side sees it; the memory side's drained level back to the core"

[[crossing]]
scheme = "qualified"
from   = ["u_fill.u_request_fifo.storage", "u_fill.u_beat_fifo.storage",
          "u_writer.u_output_fifo.storage", "u_writer.u_token_fifo.storage"]
reason = "FIFO entries are written only at write-clock edges, since every write control and the writing unit's valid run on the domain's reset with clocked assertion, and are read only once the synchronized write pointer shows them written; the reading side closes on the writer's reset level by its third edge, before a pointer moved after that reset falls can reach its compare (at the sixth edge at the earliest)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset port into its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_mem_n"]
to     = ["u_mem_reset_sync.stage1", "u_mem_reset_sync.stage2", "u_mem_reset_align.stage1", "u_mem_up_sync.stage1"]
reason = "memory reset port into its own two reset synchronizers, and its level into the core's synchronizer of it"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_mem_n"]
reason = "in scan shift test_mode makes the reset ports drive every flop's reset directly, past the reset synchronizers; the tester holds them still while it shifts, and the shift SDC bounds their wires to half the shift period"
