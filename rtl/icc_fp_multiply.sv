module icc_fp_multiply (
  input  logic [1:0]  stage_clk,
  input  logic [15:0] data,
  input  logic [16:0] coefficient,
  output logic [32:0] product
);

  // partial products
  logic [21:0] sum_row;
  logic [21:0] carry_row;
  logic        sign;
  logic [5:0]  exponent_sum;
  logic [4:0]  shift;
  logic        zero;

  icc_fp_product_tree u_tree (
    .data         (data),
    .coefficient  (coefficient),
    .sum_row      (sum_row),
    .carry_row    (carry_row),
    .sign         (sign),
    .exponent_sum (exponent_sum),
    .shift        (shift),
    .zero         (zero)
  );

  logic [21:0] sum_row_q;
  logic [21:0] carry_row_q;
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic [4:0]  shift_q;
  logic        zero_q;

  // the binary16 biases and the product's binary point at bit 21 give 127 - 50 + 21
  always_ff @(posedge stage_clk[0]) begin
    sum_row_q   <= sum_row;
    carry_row_q <= carry_row;
    sign_q      <= sign;
    exponent_q  <= 8'(exponent_sum) + 8'd98 - 8'(shift);
    shift_q     <= shift;
    zero_q      <= zero;
  end

  // carry-propagate add and normalization
  logic [21:0] total;
  logic [21:0] shifted;
  logic [21:0] normalized;
  logic [7:0]  exponent;

  assign total      = sum_row_q + carry_row_q;
  assign shifted    = total << shift_q;
  assign normalized = shifted[21] ? shifted : (shifted << 1);
  assign exponent   = exponent_q - 8'(!shifted[21]);

  always_ff @(posedge stage_clk[1]) begin
    product <= zero_q ? 33'd0 : {sign_q, exponent, normalized, 2'b00};
  end

endmodule
