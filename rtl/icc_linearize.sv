module icc_linearize (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_swap,
  input  logic [35:0] in_data,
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
  logic [6:1] valid;
  logic [6:1] sof;
  logic [6:1] eol;
  logic [6:1] swap;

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
      valid     <= {valid[5:1], in_valid};
      sof       <= {sof[5:1], in_sof};
      eol       <= {eol[5:1], in_eol};
      swap      <= {swap[5:1], in_swap};
      out_valid <= valid[6];
      out_sof   <= sof[6];
      out_eol   <= eol[6];
      out_swap  <= swap[6];
    end
  end

  // stage clocks
  logic [7:1] stage_clk;

  icc_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (stage_clk[1])
  );

  for (genvar s = 2; s <= 7; s++) begin : g_gate
    icc_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[s-1]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // table read
  logic [23:0] address;
  logic [11:0] weight_sram;
  logic [11:0] weight_read;
  logic [95:0] read_data;

  for (genvar c = 0; c < 3; c++) begin : g_address
    assign address[c*8 +: 8] = in_data[c*12+4 +: 8];

    always_ff @(posedge stage_clk[1]) begin
      weight_sram[c*4 +: 4] <= in_data[c*12 +: 4];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    weight_read <= weight_sram;
  end

  icc_table_port #(
    .STAGE (icc_pkg::TABLE_LINEARIZE)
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

    // operand decode
    logic [15:0] base;
    logic [15:0] slope;
    logic [4:0]  base_exponent;
    logic [4:0]  slope_exponent;
    logic [10:0] base_mantissa;
    logic [10:0] slope_mantissa;
    logic [14:0] product;

    assign base  = read_data[c*32 +: 16];
    assign slope = read_data[c*32+16 +: 16];

    // an all-ones exponent reads as the largest finite value
    always_comb begin
      base_exponent = base[14:10];
      base_mantissa = {base[14:10] != 5'd0, base[9:0]};
      if (base[14:10] == 5'h1f) begin
        base_exponent = 5'd30;
        base_mantissa = 11'h7ff;
      end
      if (base[14:10] == 5'd0) begin
        base_exponent = 5'd1;
      end

      slope_exponent = slope[14:10];
      slope_mantissa = {slope[14:10] != 5'd0, slope[9:0]};
      if (slope[14:10] == 5'h1f) begin
        slope_exponent = 5'd30;
        slope_mantissa = 11'h7ff;
      end
      if (slope[14:10] == 5'd0) begin
        slope_exponent = 5'd1;
      end
    end

    assign product = slope_mantissa * weight_read[c*4 +: 4];

    logic [10:0] base_significand;
    logic [4:0]  base_shift;
    logic [14:0] product_significand;
    logic [4:0]  product_shift;
    logic        base_sign;
    logic        product_sign;

    always_ff @(posedge stage_clk[3]) begin
      base_significand    <= base_mantissa;
      base_shift          <= base_exponent;
      product_significand <= product;
      product_shift       <= slope_exponent;
      base_sign           <= base[15];
      product_sign        <= slope[15];
    end

    // align to 28 fraction bits
    // the register holds the base from bit 3 up, since the base is shifted by at least three places
    logic [44:3] base_aligned;
    logic [44:0] product_magnitude;
    logic        aligned_base_sign;
    logic        aligned_product_sign;

    always_ff @(posedge stage_clk[4]) begin
      base_aligned         <= 42'(base_significand) << base_shift;
      product_magnitude    <= 45'(product_significand) << (product_shift - 5'd1);
      aligned_base_sign    <= base_sign;
      aligned_product_sign <= product_sign;
    end

    logic [44:0] base_magnitude;

    assign base_magnitude = {base_aligned, 3'b000};

    // signed sum
    logic        subtract;
    logic [45:0] forward;
    logic [44:0] backward;
    logic [44:0] total;
    logic [44:0] sum;
    logic        sum_sign;

    assign subtract = aligned_base_sign ^ aligned_product_sign;
    assign forward  = {1'b0, base_magnitude} - {1'b0, product_magnitude};
    assign backward = product_magnitude - base_magnitude;
    assign total    = base_magnitude + product_magnitude;

    always_comb begin
      sum      = total;
      sum_sign = aligned_base_sign;
      if (subtract & forward[45]) begin
        sum      = backward;
        sum_sign = aligned_product_sign;
      end else if (subtract) begin
        sum = forward[44:0];
      end
    end

    logic [44:0] magnitude;
    logic        sign;

    always_ff @(posedge stage_clk[5]) begin
      magnitude <= sum;
      sign      <= sum_sign;
    end

    // exponent 1 stands for the subnormal range as well
    logic [4:0] leading_exponent;

    always_comb begin
      leading_exponent = 5'd1;
      for (int i = 14; i < 45; i++) begin
        if (magnitude[i]) begin
          leading_exponent = 5'(i - 13);
        end
      end
    end

    // keep the binary16 window and a sticky bit
    logic [5:0]  low_bits;
    logic [44:0] below_guard;

    assign low_bits = {1'b0, leading_exponent} + 6'd2;

    for (genvar i = 0; i < 45; i++) begin : g_sticky
      assign below_guard[i] = magnitude[i] & (6'(i) < low_bits);
    end

    logic [11:0] window;
    logic        sticky;
    logic        window_sign;
    logic [4:0]  exponent;

    always_ff @(posedge stage_clk[6]) begin
      window      <= 12'(magnitude >> low_bits);
      sticky      <= |below_guard;
      window_sign <= sign;
      exponent    <= leading_exponent;
    end

    // round to binary16
    logic        round_up;
    logic [14:0] truncated;
    logic [15:0] rounded;
    logic [14:0] result;

    assign round_up  = window[0] & (sticky | window[1]);
    assign truncated = {exponent & {5{window[11]}}, window[10:1]};
    assign rounded   = {1'b0, truncated} + 16'(round_up);
    assign result    = rounded >= 16'h7c00 ? 15'h7bff : rounded[14:0];

    always_ff @(posedge stage_clk[7]) begin
      out_data[c*16 +: 16] <= {window_sign & (result != 15'd0), result};
    end
  end

endmodule
