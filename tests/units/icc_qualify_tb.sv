module icc_qualify_tb #(
  parameter int HUE_VECTORS = 6
);

  timeunit 1ps;
  timeprecision 1fs;

  logic        clk = 1'b0;
  logic        rst;
  logic        test_mode = 1'b0;
  logic        in_valid;
  logic        in_sof;
  logic        in_eol;
  logic        in_swap;
  logic [47:0] in_data;
  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic        out_swap;
  logic [47:0] out_data;
  logic        cfg_valid;
  logic [1:0]  cfg_op;
  logic [15:0] cfg_address;
  logic [31:0] cfg_data;
  logic        rsp_valid;
  logic [1:0]  rsp_result;
  logic [31:0] rsp_data;

  always #420.875 clk = ~clk;

  icc_qualify #(
    .HUE_VECTORS (HUE_VECTORS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_sof      (in_sof),
    .in_eol      (in_eol),
    .in_swap     (in_swap),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eol     (out_eol),
    .out_swap    (out_swap),
    .out_data    (out_data),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .rsp_valid   (rsp_valid),
    .rsp_result  (rsp_result),
    .rsp_data    (rsp_data)
  );

  int          stimulus_file;
  int          expected_file;
  string       directory;
  string       line;
  int          errors = 0;
  int          pixels = 0;
  int          answers = 0;
  int          clocks = 0;

  logic        next_rst;
  logic        next_valid;
  logic        next_sof;
  logic        next_eol;
  logic        next_swap;
  logic [47:0] next_data;
  logic        next_cfg_valid;
  logic [1:0]  next_cfg_op;
  logic [15:0] next_cfg_address;
  logic [31:0] next_cfg_data;

  logic        known;
  logic        expect_valid;
  logic        expect_sof;
  logic        expect_eol;
  logic        expect_swap;
  logic        expect_check_data;
  logic [47:0] expect_data;
  logic        expect_rsp_valid;
  logic [1:0]  expect_rsp_result;
  logic [31:0] expect_rsp_data;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("mismatch: %s", message);
    end
  endtask

  function automatic int read_stimulus();
    return $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h", next_rst, next_valid, next_sof, next_eol,
                   next_swap, next_data, next_cfg_valid, next_cfg_op, next_cfg_address, next_cfg_data);
  endfunction

  task automatic apply();
    rst         = next_rst;
    in_valid    = next_valid;
    in_sof      = next_sof;
    in_eol      = next_eol;
    in_swap     = next_swap;
    in_data     = next_data;
    cfg_valid   = next_cfg_valid;
    cfg_op      = next_cfg_op;
    cfg_address = next_cfg_address;
    cfg_data    = next_cfg_data;
  endtask

  task automatic check(input int cycle);
    if ($fgets(line, expected_file) == 0) begin
      fail($sformatf("cycle %0d has no expected line", cycle));
      return;
    end
    if (line.substr(0, 0) == "0") begin
      return;
    end
    if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h", known, expect_valid, expect_sof, expect_eol, expect_swap,
                expect_check_data, expect_data, expect_rsp_valid, expect_rsp_result, expect_rsp_data) != 10) begin
      fail($sformatf("cycle %0d has a bad expected line", cycle));
      return;
    end
    if ({out_valid, out_sof, out_eol, out_swap} !== {expect_valid, expect_sof, expect_eol, expect_swap}) begin
      fail($sformatf("cycle %0d markers %b%b%b%b, expected %b%b%b%b", cycle, out_valid, out_sof, out_eol, out_swap,
                     expect_valid, expect_sof, expect_eol, expect_swap));
    end
    if (expect_check_data && out_data !== expect_data) begin
      fail($sformatf("cycle %0d data %012h, expected %012h (input %012h)", cycle, out_data, expect_data, in_data));
    end
    if (expect_valid) begin
      pixels++;
    end
    if ({rsp_valid, rsp_result, rsp_data} !== {expect_rsp_valid, expect_rsp_result, expect_rsp_data}) begin
      fail($sformatf("cycle %0d response %b %h %h, expected %b %h %h", cycle, rsp_valid, rsp_result, rsp_data,
                     expect_rsp_valid, expect_rsp_result, expect_rsp_data));
    end
    if (rsp_valid === 1'b1) begin
      answers++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL no +vectors directory");
    end
    stimulus_file = $fopen({directory, "/stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "FAIL vectors missing in %s", directory);
    end

    // inputs change at the falling edge, outputs are compared just after it
    while (read_stimulus() == 10) begin
      @(negedge clk);
      apply();
      #1;
      check(clocks);
      clocks++;
    end

    if ($fgets(line, expected_file) != 0) begin
      fail("expected lines left over");
    end
    if (errors != 0 || pixels < 5000 || answers < 100) begin
      $fatal(1, "FAIL %m: %0d errors, %0d clocks, %0d pixels, %0d answers", errors, clocks, pixels, answers);
    end
    $display("PASS %m: %0d clocks, %0d pixels, %0d answers", clocks, pixels, answers);
    $finish;
  end

endmodule
