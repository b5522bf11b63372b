deliberate test bug: a READ of CLAMP_LOW also writes its shadow copy

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -145,7 +145,7 @@
       active_high     <= 12'hfff;
       active_reversed <= 1'b0;
     end else begin
-      if (clamp_low_hit & clamp_write) begin
+      if (clamp_low_hit) begin
         shadow_low <= cfg_data[11:0];
       end
       if (clamp_high_hit & clamp_write) begin
