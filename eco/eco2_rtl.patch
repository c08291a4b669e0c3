# ============================================================================
# eco2_rtl.patch : ECO 2, error 10 on BASE select 3
# ============================================================================

--- a/rtl/mcr_pkg.sv
+++ b/rtl/mcr_pkg.sv
@@ -48,5 +48,6 @@
   parameter logic [3:0] ERR_WRITE_RESP= 4'd7;
   parameter logic [3:0] ERR_MEM_RESET = 4'd8;
   parameter logic [3:0] ERR_QUANT     = 4'd9;
+  parameter logic [3:0] ERR_SELECT    = 4'd10;
 
 endpackage
--- a/rtl/mcr_cmd_front.sv
+++ b/rtl/mcr_cmd_front.sv
@@ -211,6 +211,8 @@
       error_code = ERR_STRIDE;
     end else if (is_base && base_bad) begin
       error_code = ERR_ALIGN;
+    end else if (is_base && (base_picture == 2'd3 || base_plane == 2'd3)) begin
+      error_code = ERR_SELECT;
     end else if (is_warp1 && warp1_bad) begin
       error_code = ERR_WARP;
     end else if (is_mb && pkt_quant == 5'd0) begin
