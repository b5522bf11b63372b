module icc_reencode (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_swap,
  input  logic [47:0] in_data,
  output logic [35:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_data,
  output logic        rsp_valid,
  output logic [1:0]  rsp_result,
  output logic [31:0] rsp_data,

  input  logic [15:0] blank_clocks,
  output logic        blanking
);

  // markers
  logic [4:1] valid;
  logic [4:1] sof;
  logic [4:1] eol;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid         <= '0;
      sof           <= '0;
      eol           <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      valid         <= {valid[3:1], in_valid};
      sof           <= {sof[3:1], in_sof};
      eol           <= {eol[3:1], in_eol};
      m_axis_tvalid <= valid[4];
      m_axis_tuser  <= valid[4] & sof[4];
      m_axis_tlast  <= valid[4] & eol[4];
    end
  end

  // stage clocks
  logic [5:1] stage_clk;

  icc_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (stage_clk[1])
  );

  for (genvar s = 2; s <= 4; s++) begin : g_gate
    icc_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[s-1]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // the port keeps the last pixel that left, so a pixel lost in a reset must not load it
  icc_clock_gate u_gate_5 (
    .clk       (clk),
    .enable    (valid[4] & ~rst),
    .test_mode (test_mode),
    .gated_clk (stage_clk[5])
  );

  // table read
  logic [23:0] address;
  logic [23:0] weight_sram;
  logic [23:0] weight_read;
  logic [95:0] read_data;

  for (genvar c = 0; c < 3; c++) begin : g_address
    assign address[c*8 +: 8] = in_data[c*16+8 +: 8];

    always_ff @(posedge stage_clk[1]) begin
      weight_sram[c*8 +: 8] <= in_data[c*16 +: 8];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    weight_read <= weight_sram;
  end

  icc_table_port #(
    .STAGE (icc_pkg::TABLE_REENCODE)
  ) u_port (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .in_valid     (in_valid),
    .in_address   (address),
    .sram_valid   (valid[1]),
    .read_data    (read_data),
    .cfg_valid    (cfg_valid),
    .cfg_op       (cfg_op),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .rsp_valid    (rsp_valid),
    .rsp_result   (rsp_result),
    .rsp_data     (rsp_data),
    .blank_clocks (blank_clocks),
    .blanking     (blanking)
  );

  for (genvar c = 0; c < 3; c++) begin : g_component

    // slope product in carry-save form
    logic [25:0] partial_sum;
    logic [25:0] partial_carry;

    icc_table_product #(
      .CONSTANT (26'h800)
    ) u_product (
      .base   (read_data[c*32 +: 16]),
      .slope  (read_data[c*32+16 +: 16]),
      .weight (weight_read[c*8 +: 8]),
      .sum    (partial_sum),
      .carry  (partial_carry)
    );

    logic [25:0] row_sum;
    logic [25:0] row_carry;

    always_ff @(posedge stage_clk[3]) begin
      row_sum   <= partial_sum;
      row_carry <= partial_carry;
    end

    // half a step is already in the rows, so an exact tie only clears the lsb
    logic [25:0] total;
    logic [13:0] quotient;
    logic        tie;

    assign total = row_sum + row_carry;

    always_ff @(posedge stage_clk[4]) begin
      quotient <= total[25:12];
      tie      <= total[11:0] == 12'h000;
    end

    // clamp to 12 bits
    logic [13:0] rounded;

    assign rounded = {quotient[13:1], quotient[0] & ~tie};

    always_ff @(posedge stage_clk[5]) begin
      if (rounded[13]) begin
        m_axis_tdata[c*12 +: 12] <= 12'h000;
      end else if (rounded[12]) begin
        m_axis_tdata[c*12 +: 12] <= 12'hfff;
      end else begin
        m_axis_tdata[c*12 +: 12] <= rounded[11:0];
      end
    end
  end

endmodule
