deliberate test bug: a pixel reset sets the active copy of CLAMP_HIGH to 0xffe

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -142,7 +142,7 @@
       staged_low  <= 12'h000;
       staged_high <= 12'hfff;
       active_low      <= 12'h000;
-      active_high     <= 12'hfff;
+      active_high     <= 12'hffe;
       active_reversed <= 1'b0;
     end else begin
       if (clamp_low_hit & clamp_write) begin
