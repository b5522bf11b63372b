module icc_fp_scale (
  input  logic [2:0]  stage_clk,
  input  logic [15:0] data,
  input  logic [16:0] coefficient,
  output logic [15:0] result
);

  // exact product
  logic [21:0] sum_row;
  logic [21:0] carry_row;
  logic        sign;
  logic [5:0]  exponent_sum;
  logic [4:0]  shift;
  logic        zero;
  logic [21:0] product;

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
  logic        tree_sign;
  logic [5:0]  tree_exponent_sum;
  logic [4:0]  tree_shift;
  logic        tree_zero;

  always_ff @(posedge stage_clk[0]) begin
    sum_row_q         <= sum_row;
    carry_row_q       <= carry_row;
    tree_sign         <= sign;
    tree_exponent_sum <= exponent_sum;
    tree_shift        <= shift;
    tree_zero         <= zero;
  end

  assign product = sum_row_q + carry_row_q;

  // The product's leading one is at bit 21 - shift or one below it. Both cases are prepared here and the
  // next stage picks one from that bit. Exponents are unbiased, in a signed 8-bit word.
  logic signed [7:0] exponent_high;
  logic signed [7:0] exponent_low;
  logic        [5:0] subnormal_offset;
  logic [5:0]        offset_high;
  logic [5:0]        offset_low;
  logic [4:0]        field_high;
  logic [4:0]        field_low;

  assign exponent_high    = 8'(tree_exponent_sum) - 8'sd29 - 8'(tree_shift);
  assign exponent_low     = exponent_high - 8'sd1;
  assign subnormal_offset = 6'd36 - tree_exponent_sum;
  assign offset_high      = (exponent_high < -8'sd14) ? subnormal_offset : 6'(8'sd21 - 8'(tree_shift));
  assign offset_low       = (exponent_low < -8'sd14) ? subnormal_offset : 6'(8'sd20 - 8'(tree_shift));
  assign field_high       = (exponent_high < -8'sd14) ? 5'd0 : 5'(exponent_high + 8'sd15);
  assign field_low        = (exponent_low < -8'sd14) ? 5'd0 : 5'(exponent_low + 8'sd15);

  logic [21:0] product_q;
  logic        sign_q;
  logic        zero_q;
  logic [4:0]  top_q;
  logic [5:0]  offset_high_q;
  logic [5:0]  offset_low_q;
  logic [4:0]  field_high_q;
  logic [4:0]  field_low_q;
  logic        overflow_high_q;
  logic        overflow_low_q;

  always_ff @(posedge stage_clk[1]) begin
    product_q       <= product;
    sign_q          <= tree_sign;
    zero_q          <= tree_zero;
    top_q           <= 5'd21 - tree_shift;
    offset_high_q   <= offset_high;
    offset_low_q    <= offset_low;
    field_high_q    <= field_high;
    field_low_q     <= field_low;
    overflow_high_q <= exponent_high > 8'sd15;
    overflow_low_q  <= exponent_low > 8'sd15;
  end

  // round both cases in full and let the leading bit choose at the end
  function automatic logic [15:0] round_case(input logic negative, input logic [10:0] window, input logic sticky,
                                             input logic [4:0] field, input logic overflow);
    logic        round_up;
    logic [14:0] truncated;
    logic        saturate;
    round_up  = window[0] & (sticky | window[1]);
    truncated = {field, window[10:1]};
    saturate  = overflow | ((field == 5'd30) & (&window[10:1]) & round_up);
    if (saturate) begin
      return {negative, 15'h7bff};
    end
    if ((truncated == 15'd0) & !round_up) begin
      return 16'h0000;
    end
    return {negative, round_up ? (truncated + 15'd1) : truncated};
  endfunction

  logic [32:0] padded;
  logic [10:0] window_high;
  logic [10:0] window_low;
  logic [21:0] sticky_mask_high;
  logic [21:0] sticky_mask_low;
  logic [15:0] result_high;
  logic [15:0] result_low;

  assign padded      = {product_q, 11'd0};
  assign window_high = 11'(padded >> offset_high_q);
  assign window_low  = 11'(padded >> offset_low_q);

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      sticky_mask_high[i] = 6'(i) + 6'd11 < offset_high_q;
      sticky_mask_low[i]  = 6'(i) + 6'd11 < offset_low_q;
    end
  end

  assign result_high = round_case(sign_q, window_high, |(product_q & sticky_mask_high), field_high_q, overflow_high_q);
  assign result_low  = round_case(sign_q, window_low, |(product_q & sticky_mask_low), field_low_q, overflow_low_q);

  always_ff @(posedge stage_clk[2]) begin
    if (zero_q) begin
      result <= 16'h0000;
    end else if (product_q[top_q]) begin
      result <= result_high;
    end else begin
      result <= result_low;
    end
  end

endmodule
