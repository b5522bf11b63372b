deliberate test bug: the bounds decode only address bits 3:0

--- a/build/eco/src/rtl/icc_reencode.sv
+++ b/build/eco/src/rtl/icc_reencode.sv
@@ -131,8 +131,8 @@
   logic        clamp_rsp_valid;
   logic [11:0] clamp_rsp_data;
 
-  assign clamp_low_hit  = cfg_valid & (cfg_address == icc_pkg::ADDR_CLAMP_LOW);
-  assign clamp_high_hit = cfg_valid & (cfg_address == icc_pkg::ADDR_CLAMP_HIGH);
+  assign clamp_low_hit  = cfg_valid & (cfg_address[3:0] == icc_pkg::ADDR_CLAMP_LOW[3:0]);
+  assign clamp_high_hit = cfg_valid & (cfg_address[3:0] == icc_pkg::ADDR_CLAMP_HIGH[3:0]);
   assign clamp_write    = cfg_op == icc_pkg::OP_WRITE;
 
   always_ff @(posedge clk) begin
