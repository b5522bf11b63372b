deliberate test bug: the bound comparisons ignore bit 0

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -101,7 +101,7 @@
     logic [15:0] above;
     logic [15:0] equal;
 
-    above = {a & ~b, 4'h0};
+    above = {a[11:1] & ~b[11:1], 5'h00};
     equal = {~(a ^ b), 4'hf};
     for (int width = 16; width > 1; width /= 2) begin
       for (int i = 0; i < width / 2; i++) begin
