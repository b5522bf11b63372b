diff --git a/rtl/icc_pkg.sv b/rtl/icc_pkg.sv
index f49f54c..5d7f095 100644
--- a/rtl/icc_pkg.sv
+++ b/rtl/icc_pkg.sv
@@ -35,6 +35,8 @@ package icc_pkg;
   // register map
   localparam logic [15:0] ADDR_STATUS      = 16'h0000;
   localparam logic [15:0] ADDR_BLANK_CLOCKS = 16'h0001;
+  localparam logic [15:0] ADDR_CLAMP_LOW   = 16'h0004;
+  localparam logic [15:0] ADDR_CLAMP_HIGH  = 16'h0005;
   localparam logic [15:0] ADDR_GAIN        = 16'h0010;
   localparam logic [15:0] ADDR_MATRIX      = 16'h0020;
   localparam logic [15:0] ADDR_GRADE_SLOPE = 16'h0030;
diff --git a/rtl/icc_reencode.sv b/rtl/icc_reencode.sv
index 073a184..30017ea 100644
--- a/rtl/icc_reencode.sv
+++ b/rtl/icc_reencode.sv
@@ -29,12 +29,14 @@ module icc_reencode (
   logic [4:1] valid;
   logic [4:1] sof;
   logic [4:1] eol;
+  logic [3:1] swap;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       valid         <= '0;
       sof           <= '0;
       eol           <= '0;
+      swap          <= '0;
       m_axis_tvalid <= 1'b0;
       m_axis_tuser  <= 1'b0;
       m_axis_tlast  <= 1'b0;
@@ -42,6 +44,7 @@ module icc_reencode (
       valid         <= {valid[3:1], in_valid};
       sof           <= {sof[3:1], in_sof};
       eol           <= {eol[3:1], in_eol};
+      swap          <= {swap[2:1], in_valid & in_swap};
       m_axis_tvalid <= valid[4];
       m_axis_tuser  <= valid[4] & sof[4];
       m_axis_tlast  <= valid[4] & eol[4];
@@ -93,6 +96,95 @@ module icc_reencode (
     weight_read <= weight_sram;
   end
 
+  // a > b by a tree of bit pairs, since a ripple comparison is too slow for the output stage
+  function automatic logic greater(input logic [11:0] a, input logic [11:0] b);
+    logic [15:0] above;
+    logic [15:0] equal;
+
+    above = {a & ~b, 4'h0};
+    equal = {~(a ^ b), 4'hf};
+    for (int width = 16; width > 1; width /= 2) begin
+      for (int i = 0; i < width / 2; i++) begin
+        above[i] = above[2*i+1] | (equal[2*i+1] & above[2*i]);
+        equal[i] = equal[2*i+1] & equal[2*i];
+      end
+    end
+    return above[0];
+  endfunction
+
+  // clamp bounds
+  // The bounds are used in the output stage, which the swap reaches after the commit has stopped being pending, so
+  // a staged copy holds the committed values until then. They load through enables on the free clock.
+  logic        port_rsp_valid;
+  logic [1:0]  port_rsp_result;
+  logic [31:0] port_rsp_data;
+  logic        clamp_low_hit;
+  logic        clamp_high_hit;
+  logic        clamp_write;
+  logic [11:0] shadow_low;
+  logic [11:0] shadow_high;
+  logic [11:0] staged_low;
+  logic [11:0] staged_high;
+  logic [11:0] active_low;
+  logic [11:0] active_high;
+  logic        active_reversed;
+  logic        clamp_rsp_valid;
+  logic [11:0] clamp_rsp_data;
+
+  assign clamp_low_hit  = cfg_valid & (cfg_address == icc_pkg::ADDR_CLAMP_LOW);
+  assign clamp_high_hit = cfg_valid & (cfg_address == icc_pkg::ADDR_CLAMP_HIGH);
+  assign clamp_write    = cfg_op == icc_pkg::OP_WRITE;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      shadow_low  <= 12'h000;
+      shadow_high <= 12'hfff;
+      staged_low  <= 12'h000;
+      staged_high <= 12'hfff;
+      active_low      <= 12'h000;
+      active_high     <= 12'hfff;
+      active_reversed <= 1'b0;
+    end else begin
+      if (clamp_low_hit & clamp_write) begin
+        shadow_low <= cfg_data[11:0];
+      end
+      if (clamp_high_hit & clamp_write) begin
+        shadow_high <= cfg_data[11:0];
+      end
+      if (in_valid & in_swap) begin
+        staged_low  <= shadow_low;
+        staged_high <= shadow_high;
+      end
+      if (swap[3]) begin
+        active_low      <= staged_low;
+        active_high     <= staged_high;
+        active_reversed <= greater(staged_low, staged_high);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clamp_rsp_valid <= 1'b0;
+      clamp_rsp_data  <= 12'h000;
+    end else begin
+      clamp_rsp_valid <= clamp_low_hit | clamp_high_hit;
+      if (clamp_write) begin
+        clamp_rsp_data <= 12'h000;
+      end else if (clamp_low_hit) begin
+        clamp_rsp_data <= shadow_low;
+      end else if (clamp_high_hit) begin
+        clamp_rsp_data <= shadow_high;
+      end else begin
+        clamp_rsp_data <= 12'h000;
+      end
+    end
+  end
+
+  assign rsp_valid  = port_rsp_valid | clamp_rsp_valid;
+  assign rsp_result = port_rsp_result;
+  assign rsp_data   = port_rsp_data | {20'd0, clamp_rsp_data};
+
   icc_table_port #(
     .STAGE (icc_pkg::TABLE_REENCODE)
   ) u_port (
@@ -107,9 +199,9 @@ module icc_reencode (
     .cfg_op       (cfg_op),
     .cfg_address  (cfg_address),
     .cfg_data     (cfg_data),
-    .rsp_valid    (rsp_valid),
-    .rsp_result   (rsp_result),
-    .rsp_data     (rsp_data),
+    .rsp_valid    (port_rsp_valid),
+    .rsp_result   (port_rsp_result),
+    .rsp_data     (port_rsp_data),
     .blank_clocks (blank_clocks),
     .blanking     (blanking)
   );
@@ -150,18 +242,29 @@ module icc_reencode (
       tie      <= total[11:0] == 12'h000;
     end
 
-    // clamp to 12 bits
+    // saturate to 12 bits, then clamp to the bounds
     logic [13:0] rounded;
+    logic [11:0] code;
 
     assign rounded = {quotient[13:1], quotient[0] & ~tie};
 
-    always_ff @(posedge stage_clk[5]) begin
+    always_comb begin
       if (rounded[13]) begin
-        m_axis_tdata[c*12 +: 12] <= 12'h000;
+        code = 12'h000;
       end else if (rounded[12]) begin
-        m_axis_tdata[c*12 +: 12] <= 12'hfff;
+        code = 12'hfff;
+      end else begin
+        code = rounded[11:0];
+      end
+    end
+
+    always_ff @(posedge stage_clk[5]) begin
+      if (active_reversed || greater(code, active_high)) begin
+        m_axis_tdata[c*12 +: 12] <= active_high;
+      end else if (greater(active_low, code)) begin
+        m_axis_tdata[c*12 +: 12] <= active_low;
       end else begin
-        m_axis_tdata[c*12 +: 12] <= rounded[11:0];
+        m_axis_tdata[c*12 +: 12] <= code;
       end
     end
   end
