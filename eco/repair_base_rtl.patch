--- a/rtl/mcr.sv
+++ b/rtl/mcr.sv
@@ -74,17 +74,28 @@
   // ==========================================================================
 
   logic core_port_rst_n;
+  logic core_up;
   logic core_rst_n;
+  logic core_open;
   logic core_release;
   logic drained_m;
   logic drained_core;
   logic fill_drained_m;
   logic writer_drained_m;
+  logic mem_port_rst_n;
   logic mem_rst_n;
+  logic mem_open;
   logic core_up_mem;
   logic core_in_reset_m;
   logic mem_up_core;
   logic mem_down;
+  logic front_ready;
+  logic residual_ready;
+  logic fill_arvalid;
+  logic fill_rready;
+  logic writer_awvalid;
+  logic writer_wvalid;
+  logic writer_bready;
 
   // Core domain
   mcr_reset_sync u_core_reset_sync (
@@ -110,13 +121,33 @@
     end
   end
 
-  assign core_rst_n = test_mode ? rst_core_n : core_release;
+  assign core_up = test_mode ? rst_core_n : core_release;
+
+  // Each domain's flops take its reset only at a clock edge, and the early
+  // level shuts the writes into the crossing FIFOs one edge before, so that
+  // no write is cut by the clears. The port resets, asserted at once, close
+  // the handshake outputs below.
+  mcr_reset_align u_core_reset_align (
+    .clk       (clk_core),
+    .rst_in_n  (core_up),
+    .test_mode (test_mode),
+    .early_n   (core_open),
+    .rst_out_n (core_rst_n)
+  );
 
   // Memory domain
   mcr_reset_sync u_mem_reset_sync (
     .clk       (clk_mem),
     .rst_in_n  (rst_mem_n),
     .test_mode (test_mode),
+    .rst_out_n (mem_port_rst_n)
+  );
+
+  mcr_reset_align u_mem_reset_align (
+    .clk       (clk_mem),
+    .rst_in_n  (rst_mem_n),
+    .test_mode (test_mode),
+    .early_n   (mem_open),
     .rst_out_n (mem_rst_n)
   );
 
@@ -131,11 +162,11 @@
 
   // Each domain sees the other's reset only as a synchronized level. Both
   // copies reset to "peer down" so that the FIFO sides stay clear until the
-  // peer has been seen, and the memory level runs on the core's port reset so
-  // that it has settled before the drain releases the core.
+  // peer has been seen. The memory side samples the core's release, which
+  // falls with rst_core_n, so it sees a core reset within three clk_mem edges.
   mcr_sync #(.WIDTH(1)) u_mem_up_sync (
     .clk   (clk_core),
-    .rst_n (core_port_rst_n),
+    .rst_n (core_rst_n),
     .d     (rst_mem_n),
     .q     (mem_up_core)
   );
@@ -145,12 +176,21 @@
   mcr_sync #(.WIDTH(1)) u_core_up_sync (
     .clk   (clk_mem),
     .rst_n (mem_rst_n),
-    .d     (core_rst_n),
+    .d     (core_up),
     .q     (core_up_mem)
   );
 
   assign core_in_reset_m = ~core_up_mem;
 
+  // Handshake outputs
+  assign cmd_ready   = front_ready & core_port_rst_n;
+  assign res_ready   = residual_ready & core_port_rst_n;
+  assign axi_arvalid = fill_arvalid & mem_port_rst_n;
+  assign axi_rready  = fill_rready & mem_port_rst_n;
+  assign axi_awvalid = writer_awvalid & mem_port_rst_n;
+  assign axi_wvalid  = writer_wvalid & mem_port_rst_n;
+  assign axi_bready  = writer_bready & mem_port_rst_n;
+
   // Scan outputs stay low until the chains are stitched in the layout
   assign scan_out = '0;
 
@@ -328,7 +368,7 @@
   .clk               (clk_core),
   .rst_n             (core_rst_n),
   .cmd_valid         (cmd_valid),
-  .cmd_ready         (cmd_ready),
+  .cmd_ready         (front_ready),
   .cmd_data          (cmd_data),
   .pic_complete      (pic_complete),
   .pic_start         (pic_start),
@@ -442,7 +482,7 @@
   .clk               (clk_core),
   .rst_n             (core_rst_n),
   .res_valid         (res_valid),
-  .res_ready         (res_ready),
+  .res_ready         (residual_ready),
   .res_data          (res_data),
   .res_credit        (res_credit),
   .res_push          (res_push),
@@ -753,6 +793,7 @@
   mcr_fill u_fill (
     .clk             (clk_core),
     .rst_n           (core_rst_n),
+    .core_open       (core_open),
     .mem_down        (mem_down),
     .freq_valid      (freq_valid),
     .freq_ready      (freq_ready),
@@ -768,16 +809,17 @@
     .err_read_resp   (err_read_resp),
     .clk_mem         (clk_mem),
     .mem_rst_n       (mem_rst_n),
+    .mem_open        (mem_open),
     .core_in_reset_m (core_in_reset_m),
     .drained_m       (fill_drained_m),
-    .axi_arvalid     (axi_arvalid),
+    .axi_arvalid     (fill_arvalid),
     .axi_arready     (axi_arready),
     .axi_araddr      (axi_araddr),
     .axi_arlen       (axi_arlen),
     .axi_arsize      (axi_arsize),
     .axi_arburst     (axi_arburst),
     .axi_rvalid      (axi_rvalid),
-    .axi_rready      (axi_rready),
+    .axi_rready      (fill_rready),
     .axi_rdata       (axi_rdata),
     .axi_rresp       (axi_rresp),
     .axi_rlast       (axi_rlast)
@@ -802,6 +844,7 @@
   mcr_writer u_writer (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
+    .core_open         (core_open),
     .mem_down          (mem_down),
     .link_valid        (link_valid),
     .link_data         (link_data),
@@ -821,21 +864,22 @@
     .lost_add_valid    (lost_add_valid),
     .clk_mem           (clk_mem),
     .mem_rst_n         (mem_rst_n),
+    .mem_open          (mem_open),
     .core_in_reset_m   (core_in_reset_m),
     .drained_m         (writer_drained_m),
-    .axi_awvalid       (axi_awvalid),
+    .axi_awvalid       (writer_awvalid),
     .axi_awready       (axi_awready),
     .axi_awaddr        (axi_awaddr),
     .axi_awlen         (axi_awlen),
     .axi_awsize        (axi_awsize),
     .axi_awburst       (axi_awburst),
-    .axi_wvalid        (axi_wvalid),
+    .axi_wvalid        (writer_wvalid),
     .axi_wready        (axi_wready),
     .axi_wdata         (axi_wdata),
     .axi_wstrb         (axi_wstrb),
     .axi_wlast         (axi_wlast),
     .axi_bvalid        (axi_bvalid),
-    .axi_bready        (axi_bready),
+    .axi_bready        (writer_bready),
     .axi_bresp         (axi_bresp)
   );
 
--- a/rtl/mcr_async_fifo.sv
+++ b/rtl/mcr_async_fifo.sv
@@ -9,6 +9,7 @@
   input  logic             wr_clk,
   input  logic             wr_rst_n,
   input  logic             wr_peer_down,
+  input  logic             wr_open,
   input  logic             wr_valid,
   output logic             wr_ready,
   input  logic [WIDTH-1:0] wr_data,
@@ -52,7 +53,7 @@
   // Write side
   // ==========================================================================
 
-  assign wr_ready       = wr_not_full & ~wr_peer_down;
+  assign wr_ready       = wr_not_full & ~wr_peer_down & wr_open;
   assign push           = wr_valid & wr_ready;
   assign wr_binary_next = wr_binary + (ADDR_BITS + 1)'(push);
   assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);
--- a/rtl/mcr_cmd_front.sv
+++ b/rtl/mcr_cmd_front.sv
@@ -350,6 +350,7 @@
   logic [11:0] queue_mvf_y [QUEUE_DEPTH];
   logic [11:0] queue_mvb_x [QUEUE_DEPTH];
   logic [11:0] queue_mvb_y [QUEUE_DEPTH];
+  logic [3:0]  queue_odd   [QUEUE_DEPTH];
   logic [1:0]  queue_write;
   logic [1:0]  queue_read;
   logic [2:0]  queue_count;
@@ -388,6 +389,8 @@
       queue_mvf_y[queue_write] <= head_data[39:28];
       queue_mvb_x[queue_write] <= head_data[27:16];
       queue_mvb_y[queue_write] <= head_data[15:4];
+      queue_odd[queue_write]   <= {head_data[43:40] == 4'b1000, head_data[31:28] == 4'b1000,
+                                   head_data[19:16] == 4'b1000, head_data[7:4] == 4'b1000};
     end
   end
 
@@ -441,6 +444,22 @@
     end
   end
 
+  // Chroma vectors
+  logic [11:0] mv_x;
+  logic [11:0] mv_y;
+  logic        odd_x;
+  logic        odd_y;
+
+  // A chroma unit moves a vector of an odd number of luma half-pels to the
+  // odd whole pel beside it (bits 4:3 to 2'b10), so that the halved vector
+  // is at the chroma half pel as in H.263 rather than at a quarter pel. The
+  // flags are stored with the vectors, so that the rule adds one gate behind
+  // the queue read.
+  assign mv_x  = pass ? queue_mvb_x[queue_read] : queue_mvf_x[queue_read];
+  assign mv_y  = pass ? queue_mvb_y[queue_read] : queue_mvf_y[queue_read];
+  assign odd_x = unit_index[1] & (pass ? queue_odd[queue_read][1] : queue_odd[queue_read][3]);
+  assign odd_y = unit_index[1] & (pass ? queue_odd[queue_read][0] : queue_odd[queue_read][2]);
+
   // Unit fields
   always_comb begin
     case (mb_type)
@@ -461,8 +480,8 @@
   assign u_band     = (unit_index == 2'd1);
   assign u_mb_x     = {1'b0, mb_x};
   assign u_mb_y     = {1'b0, mb_y};
-  assign u_mv_x     = pass ? queue_mvb_x[queue_read] : queue_mvf_x[queue_read];
-  assign u_mv_y     = pass ? queue_mvb_y[queue_read] : queue_mvf_y[queue_read];
+  assign u_mv_x     = {mv_x[11:5], mv_x[4] | odd_x, mv_x[3] & ~odd_x, mv_x[2:0]};
+  assign u_mv_y     = {mv_y[11:5], mv_y[4] | odd_y, mv_y[3] & ~odd_y, mv_y[2:0]};
   assign u_coded    = queue_coded[queue_read] & ~(mb_bidir & ~pass);
   assign u_half     = half;
   assign u_first    = (unit_index == 2'd0) & ~pass;
--- a/rtl/mcr_fill.sv
+++ b/rtl/mcr_fill.sv
@@ -5,6 +5,7 @@
 module mcr_fill (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        core_open,
   input  logic        mem_down,
 
   input  logic        freq_valid,
@@ -23,6 +24,7 @@
 
   input  logic        clk_mem,
   input  logic        mem_rst_n,
+  input  logic        mem_open,
   input  logic        core_in_reset_m,
   output logic        drained_m,
 
@@ -91,6 +93,7 @@
     .wr_clk       (clk),
     .wr_rst_n     (rst_n),
     .wr_peer_down (mem_down),
+    .wr_open      (core_open),
     .wr_valid     (freq_valid),
     .wr_ready     (freq_ready),
     .wr_data      ({freq_addr, freq_slot, freq_row}),
@@ -109,6 +112,7 @@
     .wr_clk       (clk_mem),
     .wr_rst_n     (mem_rst_n),
     .wr_peer_down (core_in_reset_m),
+    .wr_open      (mem_open),
     .wr_valid     (beat_wr_valid),
     .wr_ready     (beat_wr_ready),
     .wr_data      (beat_wr_data),
--- a/rtl/mcr_reset_align.sv
+++ b/rtl/mcr_reset_align.sv
@@ -0,0 +1,32 @@
+// ============================================================================
+// mcr_reset_align.sv : reset synchronizer with clocked assertion
+// ============================================================================
+
+module mcr_reset_align (
+  input  logic clk,
+  input  logic rst_in_n,
+  input  logic test_mode,
+  output logic early_n,
+  output logic rst_out_n
+);
+
+  logic stage1;
+  logic stage2;
+  logic stage3;
+
+  // No asynchronous clear, so the outputs change only at clock edges, in
+  // assertion as in release. The clock must run while the input is low.
+  always_ff @(posedge clk) begin
+    stage1 <= rst_in_n;
+    stage2 <= stage1;
+    stage3 <= stage2;
+  end
+
+  // early_n leads the reset of the flops by one edge. It closes the writes
+  // into the crossing FIFOs over a timed path, so that they are shut before
+  // the clears spread through the reset tree, whose arrival at the flops'
+  // outputs is not timed.
+  assign early_n   = test_mode ? rst_in_n : stage2;
+  assign rst_out_n = test_mode ? rst_in_n : stage3;
+
+endmodule
--- a/rtl/mcr_writer.sv
+++ b/rtl/mcr_writer.sv
@@ -5,6 +5,7 @@
 module mcr_writer (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             core_open,
   input  logic             mem_down,
 
   input  logic             link_valid,
@@ -28,6 +29,7 @@
 
   input  logic             clk_mem,
   input  logic             mem_rst_n,
+  input  logic             mem_open,
   input  logic             core_in_reset_m,
   output logic             drained_m,
 
@@ -69,6 +71,7 @@
   logic        push_data;
   logic [5:0]  pending;
   logic [6:0]  lost_now;
+  logic        loss_reported;
   logic        flushed;
   logic        damaged;
   logic        finish;
@@ -99,10 +102,10 @@
   logic         pop_data;
   logic         fetch_last;
   logic         raise;
-  logic [1:0]   raise_age;
-  logic         keep_strobes;
   logic         send_beat;
   logic         write_strobe;
+  logic         strobe_held;
+  logic         strobe_shown;
 
   logic        response_valid;
   logic        response_ready;
@@ -195,6 +198,8 @@
   // Response count and picture completion
   // ==========================================================================
 
+  // A memory reset gives one error 8 at its first lost write, whether that
+  // write was outstanding when it fell or was dropped while it lasts
   assign lost_now = (mem_down ? 7'(pending) : 7'd0) + 7'(lost_burst);
   assign finish   = flushed & (phase == SEG_IDLE) & (pending == '0);
 
@@ -207,6 +212,7 @@
       pic_damaged    <= 1'b0;
       err_write_resp <= 1'b0;
       err_mem_reset  <= 1'b0;
+      loss_reported  <= 1'b0;
       lost_add       <= '0;
       lost_add_valid <= 1'b0;
     end else begin
@@ -220,7 +226,8 @@
       pic_complete   <= finish;
       pic_damaged    <= finish & damaged;
       err_write_resp <= token_valid & token_error;
-      err_mem_reset  <= mem_down & (pending != '0);
+      err_mem_reset  <= (lost_now != '0) & ~loss_reported;
+      loss_reported  <= mem_down & (loss_reported | (lost_now != '0));
       lost_add       <= 8'(lost_now);
       lost_add_valid <= lost_now != '0;
     end
@@ -237,6 +244,7 @@
     .wr_clk       (clk),
     .wr_rst_n     (rst_n),
     .wr_peer_down (mem_down),
+    .wr_open      (core_open),
     .wr_valid     (push_desc | push_data),
     .wr_ready     (out_wr_ready),
     .wr_data      (out_wr_data),
@@ -255,6 +263,7 @@
     .wr_clk       (clk_mem),
     .wr_rst_n     (mem_rst_n),
     .wr_peer_down (core_in_reset_m),
+    .wr_open      (mem_open),
     .wr_valid     (response_valid & ~drain_active),
     .wr_ready     (token_wr_ready),
     .wr_data      (response_error),
@@ -358,46 +367,34 @@
   // Write data channel
   // ==========================================================================
 
-  // The memory side learns of a core reset two or three cycles late. A burst
-  // raised in the last three cycles before that may have started after the
-  // reset, so its beats keep their strobes. Older bursts send their remaining
-  // beats with the strobes off.
-  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
-    if (!mem_rst_n) begin
-      raise_age    <= 2'd3;
-      keep_strobes <= 1'b0;
-    end else begin
-      if (raise) begin
-        raise_age <= '0;
-      end else if (raise_age != 2'd3) begin
-        raise_age <= raise_age + 2'd1;
-      end
-      if (~drain_active) begin
-        keep_strobes <= raise_age != 2'd3;
-      end
-    end
-  end
-
   assign send_beat = (burst_phase == BURST_SEND) & (beats_left != '0) & (~axi_wvalid | axi_wready);
 
-  // A beat keeps its strobes while it is shown
+  // A beat loaded once the core reset is seen shows no strobes, including
+  // one loaded at the edge where core_in_reset_m rises. A beat that waits
+  // for WREADY keeps the strobes that it first showed, as AXI4 requires.
   always_ff @(posedge clk_mem or negedge mem_rst_n) begin
     if (!mem_rst_n) begin
       axi_wvalid   <= 1'b0;
       axi_wlast    <= 1'b0;
       axi_wdata    <= '0;
       write_strobe <= 1'b0;
+      strobe_held  <= 1'b0;
     end else if (~axi_wvalid | axi_wready) begin
-      axi_wvalid <= send_beat;
+      axi_wvalid  <= send_beat;
+      strobe_held <= 1'b0;
       if (send_beat) begin
         axi_wlast    <= beats_left == 2'd1;
         axi_wdata    <= held_data[write_luma & (beats_left == 2'd1)];
-        write_strobe <= ~drain_active | keep_strobes;
+        write_strobe <= ~drain_active;
       end
+    end else begin
+      write_strobe <= strobe_shown;
+      strobe_held  <= 1'b1;
     end
   end
 
-  assign axi_wstrb = {8{write_strobe}};
+  assign strobe_shown = write_strobe & (strobe_held | ~core_in_reset_m);
+  assign axi_wstrb    = {8{strobe_shown}};
 
   // ==========================================================================
   // Write response channel
