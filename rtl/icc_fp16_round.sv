module icc_fp16_round (
  input  logic [1:0]  stage_clk,
  input  logic [32:0] value,
  output logic [15:0] result
);

  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] significand;

  assign {sign, exponent, significand} = value;

  // binary16 exponent field, or a right shift into the subnormal range
  logic        overflow;
  logic        subnormal;
  logic [7:0]  depth;
  logic [3:0]  shift;
  logic [4:0]  exponent_field;
  logic [10:0] shifted;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic        round_up;

  // Shifts of 12 or more leave nothing at the rounding bit and are clamped to 12.
  assign overflow       = exponent > 8'd142;
  assign subnormal      = exponent < 8'd113;
  assign depth          = 8'd113 - exponent;
  assign shift          = subnormal ? ((depth > 8'd12) ? 4'd12 : depth[3:0]) : 4'd0;
  assign exponent_field = subnormal ? 5'd0 : 5'(exponent - 8'd112);
  assign shifted        = 11'(significand[23:12] >> shift);

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = 5'(i) < 5'(shift) + 5'd12;
    end
  end

  assign sticky   = |(significand & sticky_mask);
  assign round_up = shifted[0] & (sticky | shifted[1]);

  logic        sign_q;
  logic        overflow_q;
  logic        round_up_q;
  logic [14:0] truncated_q;

  always_ff @(posedge stage_clk[0]) begin
    sign_q      <= sign;
    overflow_q  <= overflow;
    round_up_q  <= round_up;
    truncated_q <= {exponent_field, shifted[10:1]};
  end

  // carry into the exponent field
  logic [14:0] rounded;

  assign rounded = truncated_q + 15'(round_up_q);

  always_ff @(posedge stage_clk[1]) begin
    if (overflow_q | (&rounded[14:10])) begin
      result <= {sign_q, 15'h7bff};
    end else if (rounded == 15'd0) begin
      result <= 16'h0000;
    end else begin
      result <= {sign_q, rounded};
    end
  end

endmodule
