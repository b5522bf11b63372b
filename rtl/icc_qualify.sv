module icc_qualify #(
  parameter int HUE_VECTORS = 6
) (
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
  output logic [31:0] rsp_data
);

  localparam int FIRST_VECTOR = int'(icc_pkg::ADDR_HUE) / 4;

  // 20 bits hold the offset sum and the code for up to eight vectors
  localparam int SUM_WIDTH = 20;
  localparam int SUM_ROWS  = 8 * HUE_VECTORS + 2;
  localparam int HALF_ROWS = partial_rows(SUM_ROWS);

  // rows left after the six levels of 3:2 compression done in the first offset stage
  function automatic int partial_rows(int rows);
    int count;

    count = rows;
    for (int level = 0; level < 6; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // stage markers
  logic [10:1] valid;
  logic [10:1] sof;
  logic [10:1] eol;
  logic [10:1] swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      sof   <= '0;
      eol   <= '0;
      swap  <= '0;
    end else begin
      valid <= {valid[9:1], in_valid};
      sof   <= {sof[9:1], in_sof};
      eol   <= {eol[9:1], in_eol};
      swap  <= {swap[9:1], in_swap};
    end
  end

  assign out_valid = valid[10];
  assign out_sof   = sof[10];
  assign out_eol   = eol[10];
  assign out_swap  = swap[10];

  logic [10:1] stage_enable;
  logic [10:1] stage_clk;

  assign stage_enable = {valid[9:1], in_valid};

  for (genvar s = 1; s <= 10; s++) begin : g_stage_gate
    icc_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[s]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // configuration request
  logic        config_valid;
  logic [1:0]  config_op;
  logic [15:0] config_address;
  logic [23:0] config_data;
  logic        config_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  icc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_op      <= cfg_op;
    config_address <= cfg_address;
    config_data    <= cfg_data[23:0];
  end

  // address decode
  logic [13:0] vector_address;
  logic [13:0] vector_index;
  logic        hit;
  logic        write;

  assign vector_address = config_address[15:2];
  assign vector_index   = vector_address - 14'(FIRST_VECTOR);
  assign hit            = config_valid & (vector_address >= 14'(FIRST_VECTOR)) &
                          (vector_index < 14'(HUE_VECTORS));
  assign write          = hit & (config_op == icc_pkg::OP_WRITE);

  // swap strobes of the key and offset stages
  logic center_swap_clk;
  logic shape_swap_clk;
  logic offset_swap_clk;

  icc_clock_gate u_center_swap_gate (
    .clk       (clk),
    .enable    (rst | (valid[4] & swap[4])),
    .test_mode (test_mode),
    .gated_clk (center_swap_clk)
  );

  icc_clock_gate u_shape_swap_gate (
    .clk       (clk),
    .enable    (rst | (valid[5] & swap[5])),
    .test_mode (test_mode),
    .gated_clk (shape_swap_clk)
  );

  icc_clock_gate u_offset_swap_gate (
    .clk       (clk),
    .enable    (rst | (valid[6] & swap[6])),
    .test_mode (test_mode),
    .gated_clk (offset_swap_clk)
  );

  // vector registers
  logic [HUE_VECTORS-1:0][10:0]     center_shadow;
  logic [HUE_VECTORS-1:0][7:0]      width_shadow;
  logic [HUE_VECTORS-1:0][7:0]      softness_shadow;
  logic [HUE_VECTORS-1:0][23:0]     offset_shadow;
  logic [HUE_VECTORS-1:0][2:0]      center_sector;
  logic [HUE_VECTORS-1:0][7:0]      center_fraction;
  logic [HUE_VECTORS-1:0][7:0]      width_active;
  logic [HUE_VECTORS-1:0][7:0]      softness_active;
  logic [HUE_VECTORS-1:0][9:0]      triple_active;
  logic [HUE_VECTORS-1:0][2:0][7:0] offset_active;

  for (genvar i = 0; i < HUE_VECTORS; i++) begin : g_vector
    logic [3:0] field_write;
    logic [3:0] field_clk;

    for (genvar f = 0; f < 4; f++) begin : g_field
      assign field_write[f] = write & (vector_index == 14'(i)) & (config_address[1:0] == 2'(f));

      icc_clock_gate u_gate (
        .clk       (clk),
        .enable    (rst | field_write[f]),
        .test_mode (test_mode),
        .gated_clk (field_clk[f])
      );
    end

    logic [10:0] center;
    logic [7:0]  width;
    logic [7:0]  softness;
    logic [23:0] offset;

    always_ff @(posedge field_clk[0]) begin
      center <= rst ? 11'd0 : config_data[10:0];
    end

    always_ff @(posedge field_clk[1]) begin
      width <= rst ? 8'd0 : config_data[7:0];
    end

    always_ff @(posedge field_clk[2]) begin
      softness <= rst ? 8'd0 : config_data[7:0];
    end

    always_ff @(posedge field_clk[3]) begin
      offset <= rst ? 24'd0 : config_data;
    end

    assign center_shadow[i]   = center;
    assign width_shadow[i]    = width;
    assign softness_shadow[i] = softness;
    assign offset_shadow[i]   = offset;

    // a center from 1536 up is stored as the one 1536 below it, so the sector is below 6;
    // three times the softness is kept with it, so the key stage needs no adder for it
    always_ff @(posedge center_swap_clk) begin
      center_sector[i]   <= rst ? 3'd0 : (center_shadow[i][10:9] == 2'b11 ? {2'b00, center_shadow[i][8]} : center_shadow[i][10:8]);
      center_fraction[i] <= rst ? 8'd0 : center_shadow[i][7:0];
    end

    always_ff @(posedge shape_swap_clk) begin
      width_active[i]    <= rst ? 8'd0 : width_shadow[i];
      softness_active[i] <= rst ? 8'd0 : softness_shadow[i];
      triple_active[i]   <= rst ? 10'd0 : 10'(softness_shadow[i]) + 10'({softness_shadow[i], 1'b0});
    end

    always_ff @(posedge offset_swap_clk) begin
      offset_active[i] <= rst ? 24'd0 : offset_shadow[i];
    end
  end

  // response
  logic [23:0] read_value;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < HUE_VECTORS; i++) begin
      if (vector_index == 14'(i)) begin
        case (config_address[1:0])
          2'd0:    read_value = 24'(center_shadow[i]);
          2'd1:    read_value = 24'(width_shadow[i]);
          2'd2:    read_value = 24'(softness_shadow[i]);
          default: read_value = offset_shadow[i];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_data  <= '0;
    end else begin
      rsp_valid <= hit;
      rsp_data  <= (hit && config_op == icc_pkg::OP_READ) ? {8'd0, read_value} : '0;
    end
  end

  assign rsp_result = icc_pkg::RESULT_OK;

  // stage 1: order
  logic [15:0] red;
  logic [15:0] green;
  logic [15:0] blue;
  logic [16:0] red_green;
  logic [15:0] green_red;
  logic [16:0] green_blue;
  logic [15:0] blue_green;
  logic [16:0] red_blue;
  logic [15:0] blue_red;
  logic [2:0]  sector_next;
  logic [15:0] middle_next;
  logic [15:0] spread_next;
  logic [15:0] middle;
  logic [15:0] spread;

  assign red        = in_data[15:0];
  assign green      = in_data[31:16];
  assign blue       = in_data[47:32];
  assign red_green  = {1'b0, red} - {1'b0, green};
  assign green_red  = green - red;
  assign green_blue = {1'b0, green} - {1'b0, blue};
  assign blue_green = blue - green;
  assign red_blue   = {1'b0, red} - {1'b0, blue};
  assign blue_red   = blue - red;

  // middle - minimum and maximum - minimum in each sector; the two orders that
  // cannot occur share the last branch
  always_comb begin
    case ({red_green[16], green_blue[16], red_blue[16]})
      3'b000: begin
        sector_next = 3'd0;
        middle_next = green_blue[15:0];
        spread_next = red_blue[15:0];
      end
      3'b100: begin
        sector_next = 3'd1;
        middle_next = red_blue[15:0];
        spread_next = green_blue[15:0];
      end
      3'b101: begin
        sector_next = 3'd2;
        middle_next = blue_red;
        spread_next = green_red;
      end
      3'b111: begin
        sector_next = 3'd3;
        middle_next = green_red;
        spread_next = blue_red;
      end
      3'b011: begin
        sector_next = 3'd4;
        middle_next = red_green[15:0];
        spread_next = blue_green;
      end
      default: begin
        sector_next = 3'd5;
        middle_next = blue_green;
        spread_next = red_green[15:0];
      end
    endcase
  end

  always_ff @(posedge stage_clk[1]) begin
    middle <= middle_next;
    spread <= spread_next;
  end

  // stages 1 to 7: the graded pixel travels with its hue
  for (genvar s = 1; s <= 7; s++) begin : g_color
    logic [47:0] value;

    if (s == 1) begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        value <= in_data;
      end
    end else begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        value <= g_color[s - 1].value;
      end
    end
  end

  for (genvar s = 1; s <= 5; s++) begin : g_sector
    logic [2:0] value;

    if (s == 1) begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        value <= sector_next;
      end
    end else begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        value <= g_sector[s - 1].value;
      end
    end
  end

  for (genvar s = 1; s <= 6; s++) begin : g_grey
    logic value;

    if (s == 1) begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        value <= (red == green) & (green == blue);
      end
    end else begin : g_load
      always_ff @(posedge stage_clk[s]) begin
        value <= g_grey[s - 1].value;
      end
    end
  end

  // stages 2 to 5: hue fraction
  logic [7:0] fraction;

  icc_hue_divider u_divider (
    .stage_clk   (stage_clk[5:2]),
    .numerator   (middle),
    .denominator (spread),
    .quotient    (fraction)
  );

  // stages 6 and 7: keys
  logic [2:0]                   sector;
  logic [7:0]                   hue_fraction;
  logic [HUE_VECTORS-1:0][7:0]  key;

  assign sector       = g_sector[5].value;
  assign hue_fraction = fraction ^ {8{sector[0]}};

  for (genvar i = 0; i < HUE_VECTORS; i++) begin : g_key
    icc_hue_key u_key (
      .stage_clk       (stage_clk[7:6]),
      .hue_sector      (sector),
      .hue_fraction    (hue_fraction),
      .grey            (g_grey[6].value),
      .center_sector   (center_sector[i]),
      .center_fraction (center_fraction[i]),
      .width           (width_active[i]),
      .softness        (softness_active[i]),
      .softness_triple (triple_active[i]),
      .key             (key[i])
    );
  end

  // stages 8 to 10: offsets
  // Each key times a signed offset is eight unsigned rows, with the sign bit of the
  // offset inverted in place, and the constant row takes back 2^15 - 2^7 per vector.
  // The rounding adds 1 plus bit 2 of the offset sum, which rounds ties to even with
  // no decrement after the final add. That bit is the sum modulo 8 of the products
  // of the low three bits, and it enters bit 0 of the carry row, which is always clear.
  logic [2:0][HALF_ROWS-1:0][SUM_WIDTH-1:0] partial;
  logic [2:0][HALF_ROWS-1:0][SUM_WIDTH-1:0] partial_next;
  logic [2:0][1:0][SUM_WIDTH-1:0]           reduced;
  logic [2:0][1:0][SUM_WIDTH-1:0]           reduced_next;
  logic [2:0]                               parity_next;
  logic [2:0]                               parity_partial;
  logic [2:0]                               parity_reduced;
  logic [47:0]                              color;
  logic [2:0][15:0]                         result_next;

  assign color = g_color[7].value;

  for (genvar c = 0; c < 3; c++) begin : g_offset
    logic [SUM_ROWS-1:0][SUM_WIDTH-1:0] rows;

    always_comb begin
      for (int i = 0; i < HUE_VECTORS; i++) begin
        logic [7:0] vector_key;
        logic [23:0] vector_offsets;
        logic [7:0] offset;
        vector_key = key >> (8 * i);
        vector_offsets = offset_active >> (24 * i);
        offset = vector_offsets >> (8 * c);
        for (int j = 0; j < 8; j++) begin
          rows[8 * i + j] = SUM_WIDTH'({~(vector_key[j] & offset[7]),
                                        (vector_key[j] ? offset[6:0] : 7'd0)}) << j;
        end
      end
      rows[SUM_ROWS - 2] = SUM_WIDTH'(color[16 * c +: 16]) << 2;
      rows[SUM_ROWS - 1] = SUM_WIDTH'(1 - 32640 * HUE_VECTORS);
    end

    icc_grade_compressor #(
      .ROWS     (SUM_ROWS),
      .WIDTH    (SUM_WIDTH),
      .OUT_ROWS (HALF_ROWS)
    ) u_first_half (
      .rows    (rows),
      .reduced (partial_next[c])
    );

    icc_grade_compressor #(
      .ROWS  (HALF_ROWS),
      .WIDTH (SUM_WIDTH)
    ) u_second_half (
      .rows    (partial[c]),
      .reduced (reduced_next[c])
    );

    always_comb begin
      logic [2:0] sum;

      sum = '0;
      for (int i = 0; i < HUE_VECTORS; i++) begin
        logic [7:0] vector_key;
        logic [23:0] vector_offsets;
        logic [7:0] offset;
        vector_key = key >> (8 * i);
        vector_offsets = offset_active >> (24 * i);
        offset = vector_offsets >> (8 * c);
        sum = sum + vector_key[2:0] * offset[2:0];
      end
      parity_next[c] = sum[2];
    end

    logic [SUM_WIDTH-1:0] total;

    assign total = reduced[c][0] + {reduced[c][1][SUM_WIDTH-1:1], parity_reduced[c]};

    always_comb begin
      if (total[19]) begin
        result_next[c] = 16'd0;
      end else if (total[18]) begin
        result_next[c] = 16'hffff;
      end else begin
        result_next[c] = total[17:2];
      end
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    partial        <= partial_next;
    parity_partial <= parity_next;
  end

  always_ff @(posedge stage_clk[9]) begin
    reduced        <= reduced_next;
    parity_reduced <= parity_partial;
  end

  always_ff @(posedge stage_clk[10]) begin
    out_data <= result_next;
  end

endmodule
