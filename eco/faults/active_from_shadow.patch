deliberate test bug: the active copy loads from the shadow copy instead of the staged copy

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -156,9 +156,9 @@
         staged_high <= shadow_high;
       end
       if (swap[3]) begin
-        active_low      <= staged_low;
-        active_high     <= staged_high;
-        active_reversed <= greater(staged_low, staged_high);
+        active_low      <= shadow_low;
+        active_high     <= shadow_high;
+        active_reversed <= greater(shadow_low, shadow_high);
       end
     end
   end
