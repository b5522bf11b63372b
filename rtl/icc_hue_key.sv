module icc_hue_key (
  input  logic [1:0]  stage_clk,
  input  logic [10:0] hue,
  input  logic        grey,
  input  logic [10:0] center,
  input  logic [7:0]  width,
  input  logic [7:0]  softness,
  input  logic [9:0]  softness_triple,
  output logic [7:0]  key
);

  // circular distance
  // The distance never exceeds 768, so it is formed modulo 1024, where 1536 - d
  // and d - 1536 are d + 512 and -d + 512, a flip of bit 9.
  logic [11:0] ahead;
  logic [11:0] behind;
  logic        past_center;
  logic [9:0]  distance_next;
  logic [9:0]  distance;

  assign ahead         = {1'b0, hue} - {1'b0, center};
  assign behind        = {1'b0, center} - {1'b0, hue};
  assign past_center = ~ahead[11];

  always_comb begin
    if (past_center) begin
      if (ahead <= 12'd768) begin
        distance_next = ahead[9:0];
      end else begin
        distance_next = {~behind[9], behind[8:0]};
      end
    end else begin
      if (behind <= 12'd768) begin
        distance_next = behind[9:0];
      end else if (behind <= 12'd1536) begin
        distance_next = {~ahead[9], ahead[8:0]};
      end else begin
        distance_next = {~behind[9], behind[8:0]};
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    distance <= distance_next;
  end

  // fall with distance
  // Radix-4 digits of the distance pick 0, S, 2S or 3S, so there are four rows and no signs.
  logic [3:0][15:0] rows;
  logic [1:0][15:0] reduced;
  logic [15:0]      fall;
  logic             in_range;
  logic             saturated;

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

  assign fall      = reduced[0] + reduced[1];
  assign saturated = fall >= 16'd1020;
  assign in_range    = ~grey & (distance[9:8] == 2'd0) & (distance[7:0] < width);

  always_ff @(posedge stage_clk[1]) begin
    key <= (in_range & ~saturated) ? ~fall[9:2] : 8'd0;
  end

endmodule
