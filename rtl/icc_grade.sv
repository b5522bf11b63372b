module icc_grade (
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

  localparam int PRODUCT_WIDTH    = 30;
  localparam int LUMA_WIDTH       = 28;
  localparam int SATURATION_WIDTH = 28;

  // stage markers
  logic [6:1] valid;
  logic [6:1] sof;
  logic [6:1] eol;
  logic [6:1] swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      sof   <= '0;
      eol   <= '0;
      swap  <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
      sof   <= {sof[5:1], in_sof};
      eol   <= {eol[5:1], in_eol};
      swap  <= {swap[5:1], in_swap};
    end
  end

  assign out_valid = valid[6];
  assign out_sof   = sof[6];
  assign out_eol   = eol[6];
  assign out_swap  = swap[6];

  logic [6:1] stage_enable;
  logic [6:1] stage_clk;

  assign stage_enable = {valid[5:1], in_valid};

  for (genvar s = 1; s <= 6; s++) begin : g_stage_gate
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
  logic [11:0] config_data;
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
    config_data    <= cfg_data[11:0];
  end

  // address decode
  logic [2:0] slope_hit;
  logic [2:0] offset_hit;
  logic       saturation_hit;
  logic       hit;
  logic       write;

  for (genvar c = 0; c < 3; c++) begin : g_decode
    assign slope_hit[c]  = config_address == icc_pkg::ADDR_GRADE_SLOPE + 16'(c);
    assign offset_hit[c] = config_address == icc_pkg::ADDR_GRADE_OFFSET + 16'(c);
  end

  assign saturation_hit = config_address == icc_pkg::ADDR_GRADE_SATURATION;
  assign hit            = config_valid & (|slope_hit | |offset_hit | saturation_hit);
  assign write          = hit & (config_op == icc_pkg::OP_WRITE);

  // shadow registers
  logic [2:0][11:0] slope_shadow;
  logic [2:0][11:0] offset_shadow;
  logic [11:0]      saturation_shadow;
  logic             saturation_shadow_clk;

  for (genvar c = 0; c < 3; c++) begin : g_shadow
    logic slope_clk;
    logic offset_clk;

    icc_clock_gate u_slope_gate (
      .clk       (clk),
      .enable    (rst | (write & slope_hit[c])),
      .test_mode (test_mode),
      .gated_clk (slope_clk)
    );

    icc_clock_gate u_offset_gate (
      .clk       (clk),
      .enable    (rst | (write & offset_hit[c])),
      .test_mode (test_mode),
      .gated_clk (offset_clk)
    );

    logic [11:0] slope;
    logic [11:0] offset;

    always_ff @(posedge slope_clk) begin
      slope <= rst ? icc_pkg::FIXED_ONE : config_data;
    end

    always_ff @(posedge offset_clk) begin
      offset <= rst ? 12'd0 : config_data;
    end

    assign slope_shadow[c]  = slope;
    assign offset_shadow[c] = offset;
  end

  icc_clock_gate u_saturation_gate (
    .clk       (clk),
    .enable    (rst | (write & saturation_hit)),
    .test_mode (test_mode),
    .gated_clk (saturation_shadow_clk)
  );

  always_ff @(posedge saturation_shadow_clk) begin
    saturation_shadow <= rst ? icc_pkg::FIXED_ONE : config_data;
  end

  // response
  logic [11:0] read_value;

  always_comb begin
    read_value = saturation_shadow;
    for (int c = 0; c < 3; c++) begin
      if (slope_hit[c]) begin
        read_value = slope_shadow[c];
      end
      if (offset_hit[c]) begin
        read_value = offset_shadow[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_data  <= '0;
    end else begin
      rsp_valid <= hit;
      rsp_data  <= (hit && config_op == icc_pkg::OP_READ) ? {20'd0, read_value} : '0;
    end
  end

  assign rsp_result = icc_pkg::RESULT_OK;

  // active registers
  // slope and offset are used on the input pixel itself, so the pixel that carries
  // the swap takes the shadow value directly while the active copy loads
  logic             input_swap;
  logic             input_swap_clk;
  logic [2:0][11:0] slope_active;
  logic [2:0][11:0] offset_active;

  assign input_swap = in_valid & in_swap;

  icc_clock_gate u_input_swap_gate (
    .clk       (clk),
    .enable    (rst | input_swap),
    .test_mode (test_mode),
    .gated_clk (input_swap_clk)
  );

  always_ff @(posedge input_swap_clk) begin
    for (int c = 0; c < 3; c++) begin
      slope_active[c]  <= rst ? icc_pkg::FIXED_ONE : slope_shadow[c];
      offset_active[c] <= rst ? 12'd0 : offset_shadow[c];
    end
  end

  // the saturation a is used in stage 4 and the Booth digits of b = 1024 - a in
  // stage 5, so each has its own active copy; the digits are decoded before they
  // are stored, and the +1 of each negative digit joins the a * u rows in stage 4
  logic signed [12:0] balance;
  logic [14:0]        balance_bits;
  logic [6:0]         digit_negative;
  logic [6:0][3:0]    digit_select_next;
  logic               saturation_swap_clk;
  logic               balance_swap_clk;
  logic [11:0]        saturation_active;
  logic [6:0]         balance_negative;
  logic [2:0]         first_select;
  logic [5:1][3:0]    middle_select;
  logic               last_select;
  logic [6:0][3:0]    digit_select;

  assign balance      = 13'sd1024 - signed'({1'b0, saturation_shadow});
  assign balance_bits = {balance[12], balance, 1'b0};

  // select order: +Y, +2Y, -Y, -2Y
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      logic one;
      logic two;

      one               = balance_bits[2 * j + 1] ^ balance_bits[2 * j];
      two               = (balance_bits[2 * j + 2] ^ balance_bits[2 * j + 1]) & ~one;
      digit_negative[j] = balance_bits[2 * j + 2] & ~(balance_bits[2 * j + 1] & balance_bits[2 * j]);
      digit_select_next[j] = {two & digit_negative[j], one & digit_negative[j],
                              two & ~digit_negative[j], one & ~digit_negative[j]};
    end
  end

  icc_clock_gate u_saturation_swap_gate (
    .clk       (clk),
    .enable    (rst | (valid[2] & swap[2])),
    .test_mode (test_mode),
    .gated_clk (saturation_swap_clk)
  );

  icc_clock_gate u_balance_swap_gate (
    .clk       (clk),
    .enable    (rst | (valid[3] & swap[3])),
    .test_mode (test_mode),
    .gated_clk (balance_swap_clk)
  );

  // reset values are a = 1024 and b = 0
  always_ff @(posedge saturation_swap_clk) begin
    saturation_active <= rst ? icc_pkg::FIXED_ONE : saturation_shadow;
    balance_negative  <= rst ? 7'd0 : digit_negative;
  end

  // select bits that are never set are not stored, since digit 0 rests on the
  // appended zero and is never +2Y, and digit 6 is only 0 or -Y as b is at most 1024
  always_ff @(posedge balance_swap_clk) begin
    first_select  <= rst ? '0 : {digit_select_next[0][3:2], digit_select_next[0][0]};
    middle_select <= rst ? '0 : digit_select_next[5:1];
    last_select   <= rst ? 1'b0 : digit_select_next[6][2];
  end

  assign digit_select[0]   = {first_select[2:1], 1'b0, first_select[0]};
  assign digit_select[5:1] = middle_select;
  assign digit_select[6]   = {1'b0, last_select, 2'b00};

  // stage 1: slope and offset partial products
  logic [2:0][11:0]                  slope;
  logic [2:0][11:0]                  offset;
  logic [2:0][1:0][PRODUCT_WIDTH-1:0] scaled;
  logic [2:0][1:0][PRODUCT_WIDTH-1:0] scaled_next;

  for (genvar c = 0; c < 3; c++) begin : g_scale
    logic [15:0]                      value;
    logic [12:0][PRODUCT_WIDTH-1:0]   rows;

    assign slope[c]  = input_swap ? slope_shadow[c] : slope_active[c];
    assign offset[c] = input_swap ? offset_shadow[c] : offset_active[c];
    assign value     = in_data[16 * c +: 16];

    // the offset in units of 16 codes sits at bit 14, above the rounding half
    always_comb begin
      for (int j = 0; j < 12; j++) begin
        rows[j] = slope[c][j] ? PRODUCT_WIDTH'(value) << j : '0;
      end
      rows[12] = (PRODUCT_WIDTH'(signed'(offset[c])) << 14) | PRODUCT_WIDTH'(512);
    end

    icc_grade_compressor #(
      .ROWS  (13),
      .WIDTH (PRODUCT_WIDTH)
    ) u_compressor (
      .rows    (rows),
      .reduced (scaled_next[c])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    scaled <= scaled_next;
  end

  // stage 2: rounding, offset and clamp
  logic [2:0][15:0] graded;
  logic [2:0][15:0] graded_next;

  for (genvar c = 0; c < 3; c++) begin : g_clamp
    logic [PRODUCT_WIDTH-1:0] total;
    logic                     tie;
    logic [19:0]              rounded;

    assign total   = scaled[c][0] + scaled[c][1];
    assign tie     = total[9:0] == 10'd0;
    assign rounded = {total[29:11], total[10] & ~tie};

    always_comb begin
      if (rounded[19]) begin
        graded_next[c] = 16'd0;
      end else if (rounded[18:16] != 3'd0) begin
        graded_next[c] = 16'hffff;
      end else begin
        graded_next[c] = rounded[15:0];
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    graded <= graded_next;
  end

  // stage 3: luma products
  logic [1:0][LUMA_WIDTH-1:0]  luma;
  logic [1:0][LUMA_WIDTH-1:0]  luma_next;
  logic [17:0][LUMA_WIDTH-1:0] luma_rows;
  logic [2:0][15:0]            graded_held;

  // 1076, 2777 and 243 bit by bit, plus the rounding half of bit 12
  always_comb begin
    luma_rows[0]  = LUMA_WIDTH'(graded[0]) << 2;
    luma_rows[1]  = LUMA_WIDTH'(graded[0]) << 4;
    luma_rows[2]  = LUMA_WIDTH'(graded[0]) << 5;
    luma_rows[3]  = LUMA_WIDTH'(graded[0]) << 10;
    luma_rows[4]  = LUMA_WIDTH'(graded[1]);
    luma_rows[5]  = LUMA_WIDTH'(graded[1]) << 3;
    luma_rows[6]  = LUMA_WIDTH'(graded[1]) << 4;
    luma_rows[7]  = LUMA_WIDTH'(graded[1]) << 6;
    luma_rows[8]  = LUMA_WIDTH'(graded[1]) << 7;
    luma_rows[9]  = LUMA_WIDTH'(graded[1]) << 9;
    luma_rows[10] = LUMA_WIDTH'(graded[1]) << 11;
    luma_rows[11] = LUMA_WIDTH'(graded[2]);
    luma_rows[12] = LUMA_WIDTH'(graded[2]) << 1;
    luma_rows[13] = LUMA_WIDTH'(graded[2]) << 4;
    luma_rows[14] = LUMA_WIDTH'(graded[2]) << 5;
    luma_rows[15] = LUMA_WIDTH'(graded[2]) << 6;
    luma_rows[16] = LUMA_WIDTH'(graded[2]) << 7;
    luma_rows[17] = LUMA_WIDTH'(2048);
  end

  icc_grade_compressor #(
    .ROWS  (18),
    .WIDTH (LUMA_WIDTH)
  ) u_luma_compressor (
    .rows    (luma_rows),
    .reduced (luma_next)
  );

  always_ff @(posedge stage_clk[3]) begin
    luma        <= luma_next;
    graded_held <= graded;
  end

  // stage 4: luma rounding and saturation products
  logic [LUMA_WIDTH-1:0]                 luma_total;
  logic                                  luma_tie;
  logic [15:0]                           luma_code;
  logic [15:0]                           luma_code_next;
  logic [SATURATION_WIDTH-1:0]           correction;
  logic [2:0][1:0][SATURATION_WIDTH-1:0] saturated;
  logic [2:0][1:0][SATURATION_WIDTH-1:0] saturated_next;

  assign luma_total     = luma[0] + luma[1];
  assign luma_tie       = luma_total[11:0] == 12'd0;
  assign luma_code_next = {luma_total[27:13], luma_total[12] & ~luma_tie};

  // a * u plus the rounding half and the +1 of each negative digit of b
  // both carry-save rows are kept in 28 bits, since a * u and the correction stay below 2^28
  always_comb begin
    correction = SATURATION_WIDTH'(512);
    for (int j = 0; j < 7; j++) begin
      correction = correction | (SATURATION_WIDTH'(balance_negative[j]) << (2 * j));
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_saturate
    logic [12:0][SATURATION_WIDTH-1:0] rows;

    always_comb begin
      for (int j = 0; j < 12; j++) begin
        rows[j] = saturation_active[j] ? SATURATION_WIDTH'(graded_held[c]) << j : '0;
      end
      rows[12] = correction;
    end

    icc_grade_compressor #(
      .ROWS  (13),
      .WIDTH (SATURATION_WIDTH)
    ) u_compressor (
      .rows    (rows),
      .reduced (saturated_next[c])
    );
  end

  always_ff @(posedge stage_clk[4]) begin
    luma_code <= luma_code_next;
    saturated <= saturated_next;
  end

  // stage 5: adds b * Y
  logic [6:0][PRODUCT_WIDTH-1:0]      balance_rows;
  logic [2:0][1:0][PRODUCT_WIDTH-1:0] mixed;
  logic [2:0][1:0][PRODUCT_WIDTH-1:0] mixed_next;
  logic                               luma_lsb;

  always_comb begin
    logic [PRODUCT_WIDTH-1:0] single;
    logic [PRODUCT_WIDTH-1:0] double;
    logic [PRODUCT_WIDTH-1:0] row;
    logic [3:0] select;

    single = PRODUCT_WIDTH'(luma_code);
    double = PRODUCT_WIDTH'(luma_code) << 1;
    for (int j = 0; j < 7; j++) begin
      select = digit_select >> (4 * j);
      row = ({PRODUCT_WIDTH{select[0]}} & single) |
            ({PRODUCT_WIDTH{select[1]}} & double) |
            ({PRODUCT_WIDTH{select[2]}} & ~single) |
            ({PRODUCT_WIDTH{select[3]}} & ~double);
      balance_rows[j] = row << (2 * j);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_mix
    logic [8:0][PRODUCT_WIDTH-1:0] rows;

    always_comb begin
      for (int j = 0; j < 7; j++) begin
        rows[j] = balance_rows[j];
      end
      rows[7] = PRODUCT_WIDTH'(saturated[c][0]);
      rows[8] = PRODUCT_WIDTH'(saturated[c][1]);
    end

    icc_grade_compressor #(
      .ROWS  (9),
      .WIDTH (PRODUCT_WIDTH)
    ) u_compressor (
      .rows    (rows),
      .reduced (mixed_next[c])
    );
  end

  always_ff @(posedge stage_clk[5]) begin
    mixed    <= mixed_next;
    luma_lsb <= luma_code[0];
  end

  // stage 6: rounding and clamp
  // the sum holds Y * 1024 + a * (u - Y) plus the half, so a tie rounds down
  // when the quotient differs in parity from Y
  logic [2:0][15:0] result_next;

  for (genvar c = 0; c < 3; c++) begin : g_result
    logic [PRODUCT_WIDTH-1:0] total;
    logic                     round_down;
    logic [19:0]              rounded;

    assign total      = mixed[c][0] + mixed[c][1];
    assign round_down = (total[9:0] == 10'd0) & (total[10] ^ luma_lsb);
    assign rounded    = total[29:10] - 20'(round_down);

    always_comb begin
      if (rounded[19]) begin
        result_next[c] = 16'd0;
      end else if (rounded[18:16] != 3'd0) begin
        result_next[c] = 16'hffff;
      end else begin
        result_next[c] = rounded[15:0];
      end
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    out_data <= result_next;
  end

endmodule
