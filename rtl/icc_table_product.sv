module icc_table_product #(
  parameter logic [25:0] CONSTANT = '0
) (
  input  logic [15:0] base,
  input  logic [15:0] slope,
  input  logic [7:0]  weight,
  output logic [25:0] sum,
  output logic [25:0] carry
);

  function automatic logic [51:0] compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] bit_sum;
    logic [24:0] bit_carry;
    bit_sum   = a ^ b ^ c;
    bit_carry = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
    return {bit_carry, 1'b0, bit_sum};
  endfunction

  // partial products, base and constant
  logic [25:0] row [10];

  for (genvar i = 0; i < 8; i++) begin : g_partial
    assign row[i] = weight[i] ? 26'($signed(slope)) << i : 26'd0;
  end

  assign row[8] = {2'b00, base, 8'h00};
  assign row[9] = CONSTANT;

  // carry-save tree, ten rows to two
  logic [25:0] level1 [7];
  logic [25:0] level2 [5];
  logic [25:0] level3 [4];
  logic [25:0] level4 [3];

  assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
  assign {level1[5], level1[4]} = compress(row[7], row[8], row[9]);
  assign level1[6] = row[6];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level3[3] = level2[4];

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {carry, sum} = compress(level4[0], level4[1], level4[2]);

endmodule
