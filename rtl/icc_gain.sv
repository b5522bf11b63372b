module icc_gain (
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

  localparam int STAGES = 3;

  // pixel markers
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] sof;
  logic [STAGES-1:0] eol;
  logic [STAGES-1:0] swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      sof   <= '0;
      eol   <= '0;
      swap  <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      sof   <= {sof[STAGES-2:0], in_sof};
      eol   <= {eol[STAGES-2:0], in_eol};
      swap  <= {swap[STAGES-2:0], in_swap};
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_sof   = sof[STAGES-1];
  assign out_eol   = eol[STAGES-1];
  assign out_swap  = swap[STAGES-1];

  // stage clock gates
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  assign stage_enable = {valid[STAGES-2:0], in_valid};

  for (genvar k = 0; k < STAGES; k++) begin : stage
    icc_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[k]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[k])
    );
  end

  // configuration request
  logic        cfg_clk;
  logic        cfg_valid_q;
  logic [1:0]  cfg_op_q;
  logic [15:0] cfg_address_q;
  logic [15:0] cfg_data_q;

  icc_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_op_q      <= cfg_op;
    cfg_address_q <= cfg_address;
    cfg_data_q    <= cfg_data[15:0];
  end

  logic       hit;
  logic [3:0] index;

  assign index = cfg_address_q[3:0];
  assign hit   = cfg_valid_q & (cfg_address_q[15:4] == icc_pkg::ADDR_GAIN[15:4]) & (index < 4'd3);

  // shadow coefficients, kept as written for reads and decoded for the products
  localparam logic [16:0] DECODED_ONE = {1'b0, 5'd15, 11'h400};

  logic [16:0] cfg_decoded;

  icc_fp_coefficient_decode u_decode (
    .value   (cfg_data_q),
    .decoded (cfg_decoded)
  );

  logic [15:0] shadow [3];
  logic [16:0] shadow_decoded [3];
  logic [2:0]  shadow_clk;

  for (genvar i = 0; i < 3; i++) begin : coefficient
    icc_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (rst | (hit & (cfg_op_q == icc_pkg::OP_WRITE) & (index == 4'(i)))),
      .test_mode (test_mode),
      .gated_clk (shadow_clk[i])
    );

    logic [15:0] value;
    logic [16:0] decoded;

    always_ff @(posedge shadow_clk[i]) begin
      if (rst) begin
        value   <= icc_pkg::BINARY16_ONE;
        decoded <= DECODED_ONE;
      end else begin
        value   <= cfg_data_q;
        decoded <= cfg_decoded;
      end
    end

    assign shadow[i]         = value;
    assign shadow_decoded[i] = decoded;
  end

  // active gains, swapped as the swap pixel enters the product
  logic        swap_in;
  logic        active_clk;
  logic [16:0] active [3];
  logic [16:0] coefficient_used [3];

  assign swap_in = in_valid & in_swap;

  icc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (rst | swap_in),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (rst) begin
        active[i] <= DECODED_ONE;
      end else begin
        active[i] <= shadow_decoded[i];
      end
    end
  end

  // the swap pixel itself already takes the new set
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      coefficient_used[i] = swap_in ? shadow_decoded[i] : active[i];
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= hit;
    end
  end

  assign rsp_result = rsp_valid ? icc_pkg::RESULT_OK : 2'd0;

  always_ff @(posedge clk) begin
    rsp_data <= (hit & (cfg_op_q == icc_pkg::OP_READ)) ? {16'h0000, shadow[index[1:0]]} : 32'd0;
  end

  // product and rounding per component
  for (genvar c = 0; c < 3; c++) begin : component
    icc_fp_scale u_scale (
      .stage_clk   (stage_clk),
      .data        (in_data[16*c +: 16]),
      .coefficient (coefficient_used[c]),
      .result      (out_data[16*c +: 16])
    );
  end

endmodule
