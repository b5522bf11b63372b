module icc_fp32_add (
  input  logic [2:0]  stage_clk,
  input  logic [32:0] a,
  input  logic [32:0] b,
  output logic [32:0] sum
);

  // operands are {sign, exponent, significand with its leading one}, and zero has exponent 0
  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [23:0] a_significand;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [23:0] b_significand;

  assign {a_sign, a_exponent, a_significand} = a;
  assign {b_sign, b_exponent, b_significand} = b;

  // order by exponent and align
  logic        a_larger;
  logic [7:0]  difference;
  logic [23:0] small_significand;
  logic [25:0] kept;
  logic [23:0] sticky_mask;
  logic        sticky;

  assign a_larger          = a_exponent >= b_exponent;
  assign difference        = a_larger ? (a_exponent - b_exponent) : (b_exponent - a_exponent);
  assign small_significand = a_larger ? b_significand : a_significand;
  assign kept              = {small_significand, 2'b00} >> difference;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = difference > 8'(i + 2);
    end
  end

  assign sticky = |(small_significand & sticky_mask);

  logic        subtract_q;
  logic        reverse_q;
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic [23:0] big_q;
  logic [26:0] small_q;

  // With equal exponents b may hold the larger significand, and the next stage then subtracts in reverse.
  always_ff @(posedge stage_clk[0]) begin
    subtract_q <= a_sign ^ b_sign;
    reverse_q  <= (a_exponent == b_exponent) & (b_significand > a_significand);
    sign_q     <= a_larger ? a_sign : b_sign;
    exponent_q <= a_larger ? a_exponent : b_exponent;
    big_q      <= a_larger ? a_significand : b_significand;
    small_q    <= {kept, sticky};
  end

  // add or subtract magnitudes
  logic [26:0] first;
  logic [26:0] second;
  logic [28:0] carried;
  logic [27:0] total;
  logic        reversed;

  // the carry-in rides in a spare low bit, so that the sum maps to one adder
  assign reversed = subtract_q & reverse_q;
  assign first    = reversed ? small_q : {big_q, 3'b000};
  assign second   = reversed ? {big_q, 3'b000} : small_q;
  assign carried  = {1'b0, first, subtract_q} + {{1'b0, second} ^ {28{subtract_q}}, subtract_q};
  assign total    = 28'(carried >> 1);

  logic        sign_r;
  logic [7:0]  exponent_r;
  logic [27:0] total_r;

  always_ff @(posedge stage_clk[1]) begin
    sign_r     <= sign_q ^ reversed;
    exponent_r <= exponent_q;
    total_r    <= total;
  end

  // A loss of two or more leading bits only follows a subtraction with exponents at most one apart, and that
  // result is exact, so it is normalized without rounding. Every other result moves by at most one bit.
  logic        close;
  logic [31:0] level [6];
  logic [4:0]  leading_zeros;
  logic [7:0]  close_exponent;

  assign close = total_r[27:25] == 3'b000;

  always_comb begin
    level[0]         = {total_r[26:0], 5'd0};
    leading_zeros[4] = level[0][31:16] == 16'd0;
    level[1]         = leading_zeros[4] ? (level[0] << 16) : level[0];
    leading_zeros[3] = level[1][31:24] == 8'd0;
    level[2]         = leading_zeros[3] ? (level[1] << 8) : level[1];
    leading_zeros[2] = level[2][31:28] == 4'd0;
    level[3]         = leading_zeros[2] ? (level[2] << 4) : level[2];
    leading_zeros[1] = level[3][31:30] == 2'd0;
    level[4]         = leading_zeros[1] ? (level[3] << 2) : level[3];
    leading_zeros[0] = !level[4][31];
    level[5]         = leading_zeros[0] ? (level[4] << 1) : level[4];
  end

  assign close_exponent = exponent_r - 8'(leading_zeros);

  // far path, one bit of normalization and rounding to nearest even
  // Each alignment is incremented straight from the register, so the rounding only selects at the end.
  logic [24:0] increment_carry;
  logic [24:0] increment_even;
  logic [24:0] increment_left;
  logic [23:0] far_significand;
  logic [24:0] far_increment;
  logic [7:0]  far_exponent;
  logic        guard;
  logic        sticky_bits;
  logic        round_up;
  logic [24:0] rounded;

  assign increment_carry = {1'b0, total_r[27:4]} + 25'd1;
  assign increment_even  = {1'b0, total_r[26:3]} + 25'd1;
  assign increment_left  = {1'b0, total_r[25:2]} + 25'd1;

  always_comb begin
    if (total_r[27]) begin
      far_significand = total_r[27:4];
      far_increment   = increment_carry;
      far_exponent    = exponent_r + 8'd1;
      guard           = total_r[3];
      sticky_bits     = |total_r[2:0];
    end else if (total_r[26]) begin
      far_significand = total_r[26:3];
      far_increment   = increment_even;
      far_exponent    = exponent_r;
      guard           = total_r[2];
      sticky_bits     = |total_r[1:0];
    end else begin
      far_significand = total_r[25:2];
      far_increment   = increment_left;
      far_exponent    = exponent_r - 8'd1;
      guard           = total_r[1];
      sticky_bits     = total_r[0];
    end
  end

  assign round_up = guard & (sticky_bits | far_significand[0]);
  assign rounded  = round_up ? far_increment : {1'b0, far_significand};

  always_ff @(posedge stage_clk[2]) begin
    if (close) begin
      sum <= level[5][31] ? {sign_r, close_exponent, level[5][31:8]} : 33'd0;
    end else if (rounded[24]) begin
      sum <= {sign_r, far_exponent + 8'd1, 24'h800000};
    end else begin
      sum <= {sign_r, far_exponent, rounded[23:0]};
    end
  end

endmodule
