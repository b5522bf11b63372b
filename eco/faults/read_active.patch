deliberate test bug: READ returns the active copy instead of the shadow copy

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -172,9 +172,9 @@
       if (clamp_write) begin
         clamp_rsp_data <= 12'h000;
       end else if (clamp_low_hit) begin
-        clamp_rsp_data <= shadow_low;
+        clamp_rsp_data <= active_low;
       end else if (clamp_high_hit) begin
-        clamp_rsp_data <= shadow_high;
+        clamp_rsp_data <= active_high;
       end else begin
         clamp_rsp_data <= 12'h000;
       end
