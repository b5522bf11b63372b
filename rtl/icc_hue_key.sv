module icc_hue_key (
  input  logic [1:0]  stage_clk,
  input  logic [2:0]  hue_sector,
  input  logic [7:0]  hue_fraction,
  input  logic        grey,
  input  logic [2:0]  center_sector,
  input  logic [7:0]  center_fraction,
  input  logic [7:0]  width,
  input  logic [7:0]  softness,
  input  logic [9:0]  softness_triple,
  output logic [7:0]  key
);

  // circular distance
  // Only a distance below 256 can give a key. Hue and center are split into a
  // sector and a fraction, and the center is already reduced below 1536. The
  // distance is the fraction difference ahead of or behind the center, taken
  // when the sectors differ by exactly the borrow of that difference, modulo 6.
  logic [8:0] ahead;
  logic [8:0] behind;
  logic [2:0] center_up;
  logic [2:0] center_down;
  logic       ahead_match;
  logic       behind_match;
  logic [7:0] distance;
  logic       near;

  assign ahead        = {1'b0, hue_fraction} - {1'b0, center_fraction};
  assign behind       = {1'b0, center_fraction} - {1'b0, hue_fraction};
  assign center_up    = center_sector == 3'd5 ? 3'd0 : center_sector + 3'd1;
  assign center_down  = center_sector == 3'd0 ? 3'd5 : center_sector - 3'd1;
  assign ahead_match  = hue_sector == (ahead[8] ? center_up : center_sector);
  assign behind_match = hue_sector == (behind[8] ? center_down : center_sector);

  always_ff @(posedge stage_clk[0]) begin
    distance <= ahead_match ? ahead[7:0] : behind[7:0];
    near     <= ahead_match | behind_match;
  end

  // fall with distance
  // Radix-4 digits of the distance pick 0, S, 2S or 3S, so there are four rows and no signs.
  logic [3:0][15:0] rows;
  logic [1:0][15:0] reduced;
  logic [15:0]      fall;
  logic [7:0]       fall_code;
  logic             keep;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (distance[2 * j +: 2])
        2'd0:    rows[j] = '0;
        2'd1:    rows[j] = 16'(softness) << (2 * j);
        2'd2:    rows[j] = 16'({softness, 1'b0}) << (2 * j);
        default: rows[j] = 16'(softness_triple) << (2 * j);
      endcase
    end
  end

  icc_grade_compressor #(
    .ROWS  (4),
    .WIDTH (16)
  ) u_compressor (
    .rows    (rows),
    .reduced (reduced)
  );

  assign fall = reduced[0] + reduced[1];

  // a fall of 1020 or more gives key 0, which ~fall[9:2] already does from 1020 to 1023
  always_ff @(posedge stage_clk[1]) begin
    fall_code <= fall[9:2];
    keep      <= near & ~grey & (distance < width) & (fall[15:10] == 6'd0);
  end

  // the key is formed in the next stage, ahead of the offset products
  assign key = keep ? ~fall_code : 8'd0;

endmodule
