# ============================================================================
# eco1_rtl.patch : ECO 1, damage on failed AXI4 responses
# ============================================================================

--- a/rtl/mcr.sv
+++ b/rtl/mcr.sv
@@ -816,6 +816,7 @@
     .seg_data          (seg_data),
     .seg_last          (seg_last),
     .pic_flushed       (pic_flushed),
+    .err_read_resp     (err_read_resp),
     .pic_complete      (pic_complete),
     .pic_damaged       (pic_damaged),
     .err_write_resp    (err_write_resp),
--- a/rtl/mcr_writer.sv
+++ b/rtl/mcr_writer.sv
@@ -18,6 +18,7 @@
   input  logic [63:0]      seg_data,
   input  logic             seg_last,
   input  logic             pic_flushed,
+  input  logic             err_read_resp,
 
   output logic             pic_complete,
   output logic             pic_damaged,
@@ -216,9 +217,9 @@
         pending <= pending + 6'(push_desc) - 6'(token_valid);
       end
       flushed        <= (flushed | pic_flushed) & ~finish;
-      damaged        <= (damaged | (lost_now != '0)) & ~finish;
+      damaged        <= (damaged | (lost_now != '0) | err_write_resp | err_read_resp) & ~finish;
       pic_complete   <= finish;
-      pic_damaged    <= finish & damaged;
+      pic_damaged    <= finish & (damaged | err_write_resp | err_read_resp);
       err_write_resp <= token_valid & token_error;
       err_mem_reset  <= mem_down & (pending != '0);
       lost_add       <= 8'(lost_now);
