module icc_log (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_swap,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_swap,
  output logic [47:0] out_data,

  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_data,
  output logic        rsp_valid,
  output logic [1:0]  rsp_result,
  output logic [31:0] rsp_data,

  input  logic [15:0] blank_clocks,
  output logic        blanking
);

  // markers
  logic [3:1] valid;
  logic [3:1] sof;
  logic [3:1] eol;
  logic [3:1] swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid     <= '0;
      sof       <= '0;
      eol       <= '0;
      swap      <= '0;
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= 1'b0;
      out_swap  <= 1'b0;
    end else begin
      valid     <= {valid[2:1], in_valid};
      sof       <= {sof[2:1], in_sof};
      eol       <= {eol[2:1], in_eol};
      swap      <= {swap[2:1], in_swap};
      out_valid <= valid[3];
      out_sof   <= sof[3];
      out_eol   <= eol[3];
      out_swap  <= swap[3];
    end
  end

  // stage clocks
  logic [4:1] stage_clk;

  icc_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (stage_clk[1])
  );

  for (genvar s = 2; s <= 4; s++) begin : g_gate
    icc_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[s-1]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // table read
  logic [23:0] address;
  logic [23:0] weight_sram;
  logic [23:0] weight_read;
  logic [95:0] read_data;

  for (genvar c = 0; c < 3; c++) begin : g_address
    assign address[c*8 +: 8] = in_data[c*16+8 +: 8];

    always_ff @(posedge stage_clk[1]) begin
      weight_sram[c*8 +: 8] <= in_data[c*16 +: 8];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    weight_read <= weight_sram;
  end

  icc_table_port #(
    .STAGE (icc_pkg::TABLE_LOG)
  ) u_port (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .in_valid     (in_valid),
    .in_address   (address),
    .sram_valid   (valid[1]),
    .read_data    (read_data),
    .cfg_valid    (cfg_valid),
    .cfg_op       (cfg_op),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .rsp_valid    (rsp_valid),
    .rsp_result   (rsp_result),
    .rsp_data     (rsp_data),
    .blank_clocks (blank_clocks),
    .blanking     (blanking)
  );

  for (genvar c = 0; c < 3; c++) begin : g_component

    // slope product in carry-save form
    logic [15:0] base;
    logic [15:0] slope;
    logic [7:0]  weight;
    logic [25:0] partial_sum;
    logic [25:0] partial_carry;
    logic        product_odd;

    assign base   = read_data[c*32 +: 16];
    assign slope  = read_data[c*32+16 +: 16];
    assign weight = weight_read[c*8 +: 8];

    // the rows hold base * 256 + slope * weight + 127, so adding bit 8 of the product rounds to even
    icc_table_product #(
      .CONSTANT (26'd127)
    ) u_product (
      .base   (base),
      .slope  (slope),
      .weight (weight),
      .sum    (partial_sum),
      .carry  (partial_carry)
    );

    assign product_odd = 1'(9'(slope[8:0] * weight) >> 8);

    logic [25:0] row_sum;
    logic [25:0] row_carry;
    logic        odd;

    always_ff @(posedge stage_clk[3]) begin
      row_sum   <= partial_sum;
      row_carry <= partial_carry;
      odd       <= product_odd;
    end

    // add, then clamp
    logic [17:0] total;

    assign total = 18'((row_sum + row_carry + 26'(odd)) >> 8);

    always_ff @(posedge stage_clk[4]) begin
      if (total[17]) begin
        out_data[c*16 +: 16] <= 16'h0000;
      end else if (total[16]) begin
        out_data[c*16 +: 16] <= 16'hffff;
      end else begin
        out_data[c*16 +: 16] <= total[15:0];
      end
    end
  end

endmodule
