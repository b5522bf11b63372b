deliberate test bug: a pixel reset sets the shadow copy of CLAMP_LOW to 0x010

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -137,7 +137,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      shadow_low  <= 12'h000;
+      shadow_low  <= 12'h010;
       shadow_high <= 12'hfff;
       staged_low  <= 12'h000;
       staged_high <= 12'hfff;
