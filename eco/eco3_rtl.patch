# ============================================================================
# eco3_rtl.patch : ECO 3, every memory error reported once
# ============================================================================

--- a/rtl/mcr_cmd_front.sv
+++ b/rtl/mcr_cmd_front.sv
@@ -18,6 +18,7 @@
   output logic                    pic_start,
   output logic                    cmd_err_valid,
   output logic [3:0]              cmd_err_code,
+  input  logic                    report_wait,
 
   // Configuration
   output logic [5:0]              cfg_width_mb,
@@ -76,7 +77,9 @@
   assign head_next  = (head_valid & ~head_pop) | cmd_accept;
 
   // After a picture's last MB the port stays closed until the picture is complete,
-  // so the next picture's packets wait outside the block
+  // so the next picture's packets wait outside the block. It also stays closed
+  // while a memory error waits for its report, so that command errors cannot
+  // hold memory errors back without bound.
   assign tail_next = (tail_hold | last_mb_go) & ~pic_complete;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -86,7 +89,7 @@
       tail_hold  <= 1'b0;
     end else begin
       head_valid <= head_next;
-      cmd_ready  <= ~head_next & ~tail_next;
+      cmd_ready  <= ~head_next & ~tail_next & ~report_wait;
       tail_hold  <= tail_next;
     end
   end
--- a/rtl/mcr_status.sv
+++ b/rtl/mcr_status.sv
@@ -15,6 +15,7 @@
   input  logic [7:0]  cfg_pic_id,
   input  logic        cmd_err_valid,
   input  logic [3:0]  cmd_err_code,
+  output logic        report_wait,
   input  logic        err_read_resp,
   input  logic        err_write_resp,
   input  logic        err_mem_reset,
@@ -57,12 +58,28 @@
   // Errors
   // --------------------------------------------------------------------------
 
-  // Memory-side errors that meet another error wait here, one report a cycle
+  // Memory-side errors that meet another error wait here as counts, one
+  // report a cycle. The command port closes while any of them waits, which
+  // keeps the read count at 15 and the write count at 3 at most. Each count
+  // has one bit to spare. A flag beside each count is set while the count is
+  // not zero, so that the reports do not wait for a compare of the count.
+  logic [4:0]  read_waiting;
+  logic [2:0]  write_waiting;
+  logic        read_any;
+  logic        write_any;
+  logic        reset_waiting;
   logic [2:0]  memory_error;
-  logic [2:0]  memory_pending;
   logic [2:0]  memory_report;
+  logic        write_blocked;
+  logic        read_blocked;
+  logic        read_up;
+  logic        read_down;
+  logic        write_up;
+  logic        write_down;
 
-  assign memory_error = memory_pending | {err_mem_reset, err_write_resp, err_read_resp};
+  assign memory_error = {reset_waiting, write_any, read_any} | {err_mem_reset, err_write_resp, err_read_resp};
+
+  assign report_wait = reset_waiting | write_any | read_any;
 
   always_comb begin
     memory_report = 3'b000;
@@ -77,14 +94,31 @@
     end
   end
 
+  // Count steps
+  assign write_blocked = cmd_err_valid | memory_error[2];
+  assign read_blocked  = write_blocked | memory_error[1];
+
+  assign write_up   = err_write_resp & write_blocked;
+  assign write_down = write_any & ~err_write_resp & ~write_blocked;
+  assign read_up    = err_read_resp & read_blocked;
+  assign read_down  = read_any & ~err_read_resp & ~read_blocked;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      memory_pending <= 3'b000;
-      sts_err_valid  <= 1'b0;
-      sts_err_code   <= 4'd0;
+      reset_waiting <= 1'b0;
+      write_any     <= 1'b0;
+      read_any      <= 1'b0;
+      write_waiting <= 3'd0;
+      read_waiting  <= 5'd0;
+      sts_err_valid <= 1'b0;
+      sts_err_code  <= 4'd0;
     end else begin
-      memory_pending <= memory_error & ~memory_report;
-      sts_err_valid  <= cmd_err_valid | (|memory_error);
+      reset_waiting <= memory_error[2] & ~memory_report[2];
+      write_any     <= write_up | (write_any & ~(write_down & (write_waiting == 3'd1)));
+      read_any      <= read_up | (read_any & ~(read_down & (read_waiting == 5'd1)));
+      write_waiting <= write_waiting + 3'(write_up) - 3'(write_down);
+      read_waiting  <= read_waiting + 5'(read_up) - 5'(read_down);
+      sts_err_valid <= cmd_err_valid | (|memory_error);
       if (cmd_err_valid) begin
         sts_err_code <= cmd_err_code;
       end else if (memory_report[2]) begin
--- a/rtl/mcr.sv
+++ b/rtl/mcr.sv
@@ -163,6 +163,7 @@
   logic                  pic_start;
   logic                  cmd_err_valid;
   logic [3:0]            cmd_err_code;
+  logic                  report_wait;
   logic [5:0]            cfg_width_mb;
   logic [5:0]            cfg_height_mb;
   logic                  cfg_rnd;
@@ -335,6 +336,7 @@
   .pic_start         (pic_start),
   .cmd_err_valid     (cmd_err_valid),
   .cmd_err_code      (cmd_err_code),
+  .report_wait       (report_wait),
   .cfg_width_mb      (cfg_width_mb),
   .cfg_height_mb     (cfg_height_mb),
   .cfg_rnd           (cfg_rnd),
@@ -461,6 +463,7 @@
   .cfg_pic_id        (cfg_pic_id),
   .cmd_err_valid     (cmd_err_valid),
   .cmd_err_code      (cmd_err_code),
+  .report_wait       (report_wait),
   .err_read_resp     (err_read_resp),
   .err_write_resp    (err_write_resp),
   .err_mem_reset     (err_mem_reset),
