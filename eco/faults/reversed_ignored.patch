deliberate test bug: a reversed pair (CLAMP_LOW above CLAMP_HIGH) no longer forces CLAMP_HIGH

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -259,7 +259,7 @@
     end
 
     always_ff @(posedge stage_clk[5]) begin
-      if (active_reversed || greater(code, active_high)) begin
+      if (greater(code, active_high)) begin
         m_axis_tdata[c*12 +: 12] <= active_high;
       end else if (greater(active_low, code)) begin
         m_axis_tdata[c*12 +: 12] <= active_low;
