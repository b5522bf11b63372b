deliberate test bug: the active copy loads one clock early, as the swap enters the third stage

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -155,7 +155,7 @@
         staged_low  <= shadow_low;
         staged_high <= shadow_high;
       end
-      if (swap[3]) begin
+      if (swap[2]) begin
         active_low      <= staged_low;
         active_high     <= staged_high;
         active_reversed <= greater(staged_low, staged_high);
