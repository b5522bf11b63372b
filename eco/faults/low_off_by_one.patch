deliberate test bug: a code one below CLAMP_LOW passes unclamped

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -261,7 +261,7 @@
     always_ff @(posedge stage_clk[5]) begin
       if (active_reversed || greater(code, active_high)) begin
         m_axis_tdata[c*12 +: 12] <= active_high;
-      end else if (greater(active_low, code)) begin
+      end else if (greater(active_low, code + 12'd1)) begin
         m_axis_tdata[c*12 +: 12] <= active_low;
       end else begin
         m_axis_tdata[c*12 +: 12] <= code;
