module icc_fp_product_tree (
  input  logic [15:0] data,
  input  logic [16:0] coefficient,
  output logic [21:0] sum_row,
  output logic [21:0] carry_row,
  output logic        sign,
  output logic [5:0]  exponent_sum,
  output logic [4:0]  shift,
  output logic        zero
);

  function automatic logic [3:0] leading_zeros(input logic [10:0] value);
    leading_zeros = 4'd11;
    for (int i = 0; i < 11; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(10 - i);
      end
    end
  endfunction

  function automatic logic [43:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // operand decode
  logic        data_normal;
  logic [10:0] data_significand;
  logic [4:0]  data_exponent;
  logic [10:0] coefficient_significand;
  logic [4:0]  coefficient_exponent;

  assign data_normal      = |data[14:10];
  assign data_significand = {data_normal, data[9:0]};
  assign data_exponent    = data_normal ? data[14:10] : 5'd1;

  // coefficients arrive decoded from their registers
  assign coefficient_exponent    = coefficient[15:11];
  assign coefficient_significand = coefficient[10:0];

  assign sign         = data[15] ^ coefficient[16];
  assign exponent_sum = 6'(data_exponent) + 6'(coefficient_exponent);
  assign shift        = 5'(leading_zeros(data_significand)) + 5'(leading_zeros(coefficient_significand));
  assign zero         = (data[14:0] == 15'd0) | (coefficient_significand == 11'd0);

  // partial products
  logic [21:0] partial [11];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      partial[i] = data_significand[i] ? (22'(coefficient_significand) << i) : 22'd0;
    end
  end

  // carry-save reduction, 11 rows to 2
  logic [21:0] level1 [8];
  logic [21:0] level2 [6];
  logic [21:0] level3 [4];
  logic [21:0] level4 [3];

  always_comb begin
    {level1[1], level1[0]} = compress(partial[0], partial[1], partial[2]);
    {level1[3], level1[2]} = compress(partial[3], partial[4], partial[5]);
    {level1[5], level1[4]} = compress(partial[6], partial[7], partial[8]);
    level1[6] = partial[9];
    level1[7] = partial[10];

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {carry_row, sum_row} = compress(level4[0], level4[1], level4[2]);
  end

endmodule
