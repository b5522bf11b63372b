module icc_table_port #(
  parameter int STAGE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [23:0] in_address,
  input  logic        sram_valid,
  output logic [95:0] read_data,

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

  localparam logic [7:0] FIRST_PAGE = 8'(int'(icc_pkg::ADDR_TABLE[15:8]) + 3 * STAGE);

  // request entry
  logic [2:0]  hit;
  logic [2:0]  request;
  logic        request_clk;
  logic        request_write;
  logic [7:0]  request_entry;
  logic [31:0] request_data;

  for (genvar c = 0; c < 3; c++) begin : g_hit
    assign hit[c] = cfg_valid & (cfg_address[15:8] == FIRST_PAGE + 8'(c));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
    end else begin
      request <= hit;
    end
  end

  icc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (|hit),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_op == icc_pkg::OP_WRITE;
    request_entry <= cfg_address[7:0];
    request_data  <= cfg_data;
  end

  // idle counter
  // The comparison with blank_clocks is registered from the next count, so that the SRAM enables do not wait for
  // it. blank_clocks changes only when a request executes, and no table request can follow in the next clock.
  logic [15:0] idle_clocks;
  logic [15:0] idle_next;
  logic        idle_reached;

  always_comb begin
    if (in_valid) begin
      idle_next = '0;
    end else if (idle_clocks != 16'hffff) begin
      idle_next = idle_clocks + 16'd1;
    end else begin
      idle_next = idle_clocks;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_clocks  <= '0;
      idle_reached <= icc_pkg::BLANK_CLOCKS_RESET == 16'd0;
    end else begin
      idle_clocks  <= idle_next;
      idle_reached <= idle_next >= blank_clocks;
    end
  end

  assign blanking = ~in_valid & idle_reached;

  // sram ports
  logic [2:0]  access;
  logic [31:0] sram_data [3];

  assign access = request & {3{blanking}};

  for (genvar c = 0; c < 3; c++) begin : g_sram
    icc_sram u_sram (
      .clk          (clk),
      .chip_enable  (in_valid | access[c]),
      .write_enable (access[c] & request_write),
      .address      (in_valid ? in_address[c*8 +: 8] : request_entry),
      .write_data   (request_data),
      .read_data    (sram_data[c])
    );
  end

  // response pipeline
  logic       answer_sram;
  logic       refused_sram;
  logic [2:0] table_read_sram;
  logic       answer_read;
  logic       refused_read;
  logic [2:0] table_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_sram     <= 1'b0;
      refused_sram    <= 1'b0;
      table_read_sram <= '0;
      answer_read     <= 1'b0;
      refused_read    <= 1'b0;
      table_read      <= '0;
    end else begin
      answer_sram     <= |request;
      refused_sram    <= (|request) & ~blanking;
      table_read_sram <= access & {3{~request_write}};
      answer_read     <= answer_sram;
      refused_read    <= refused_sram;
      table_read      <= table_read_sram;
    end
  end

  // read register
  logic read_clk;

  icc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (sram_valid | (|table_read_sram)),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {sram_data[2], sram_data[1], sram_data[0]};
  end

  // response
  assign rsp_valid  = answer_read;
  assign rsp_result = refused_read ? icc_pkg::RESULT_BLANKING : icc_pkg::RESULT_OK;
  assign rsp_data   = ({32{table_read[0]}} & read_data[31:0]) |
                      ({32{table_read[1]}} & read_data[63:32]) |
                      ({32{table_read[2]}} & read_data[95:64]);

endmodule
