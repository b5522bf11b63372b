module icc_gain_tb;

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

  icc_gain dut (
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
  int          responses_file;
  string       directory;
  int          errors = 0;
  int          pixels = 0;
  int          answers = 0;
  int          count;
  int          request_cycle [$];
  logic [1:0]  request_result [$];
  logic [31:0] request_data [$];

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
  logic        expect_valid;
  logic        expect_sof;
  logic        expect_eol;
  logic        expect_swap;
  logic [47:0] expect_data;
  int          response_cycle;
  logic [1:0]  response_result;
  logic [31:0] response_data;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("mismatch: %s", message);
    end
  endtask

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
    count = $fscanf(expected_file, "%h %h %h %h %h", expect_valid, expect_sof, expect_eol, expect_swap, expect_data);
    if (count != 5) begin
      fail($sformatf("cycle %0d has no expected line", cycle));
      return;
    end
    if ({out_valid, out_sof, out_eol, out_swap} !== {expect_valid, expect_sof, expect_eol, expect_swap}) begin
      fail($sformatf("cycle %0d markers %b%b%b%b, expected %b%b%b%b", cycle, out_valid, out_sof, out_eol, out_swap,
                     expect_valid, expect_sof, expect_eol, expect_swap));
    end
    if (expect_valid) begin
      pixels++;
      if (out_data !== expect_data) begin
        fail($sformatf("cycle %0d data %012h, expected %012h", cycle, out_data, expect_data));
      end
    end

    if (rsp_valid !== 1'b1) begin
      if (rsp_valid !== 1'b0 || rsp_result !== 2'd0 || rsp_data !== 32'd0) begin
        fail($sformatf("cycle %0d idle response %b %h %h", cycle, rsp_valid, rsp_result, rsp_data));
      end
    end else if (request_cycle.size() == 0) begin
      fail($sformatf("cycle %0d unexpected response", cycle));
    end else begin
      response_cycle  = request_cycle.pop_front();
      response_result = request_result.pop_front();
      response_data   = request_data.pop_front();
      answers++;
      if (cycle - response_cycle > 12 || rsp_result !== response_result || rsp_data !== response_data) begin
        fail($sformatf("cycle %0d response %h %h to the request of cycle %0d, expected %h %h", cycle, rsp_result,
                       rsp_data, response_cycle, response_result, response_data));
      end
    end
    if (request_cycle.size() != 0 && cycle - request_cycle[0] > 12) begin
      fail($sformatf("request of cycle %0d not answered", request_cycle[0]));
      void'(request_cycle.pop_front());
      void'(request_result.pop_front());
      void'(request_data.pop_front());
    end
  endtask

  function automatic int read_stimulus();
    return $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h", next_rst, next_valid, next_sof, next_eol,
                   next_swap, next_data, next_cfg_valid, next_cfg_op, next_cfg_address, next_cfg_data);
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL no +vectors directory");
    end
    stimulus_file  = $fopen({directory, "/stimulus.txt"}, "r");
    expected_file  = $fopen({directory, "/expected.txt"}, "r");
    responses_file = $fopen({directory, "/responses.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0 || responses_file == 0) begin
      $fatal(1, "FAIL vectors missing in %s", directory);
    end

    while ($fscanf(responses_file, "%h %h %h", response_cycle, response_result, response_data) == 3) begin
      request_cycle.push_back(response_cycle);
      request_result.push_back(response_result);
      request_data.push_back(response_data);
    end

    if (read_stimulus() != 10) begin
      $fatal(1, "FAIL empty stimulus");
    end
    apply();

    for (int cycle = 0; ; cycle++) begin
      @(negedge clk);
      check(cycle);
      if (read_stimulus() != 10) begin
        break;
      end
      apply();
    end

    if (request_cycle.size() != 0) begin
      fail($sformatf("%0d requests never answered", request_cycle.size()));
    end
    if (errors != 0 || pixels == 0) begin
      $fatal(1, "FAIL %m: %0d errors, %0d pixels, %0d answers", errors, pixels, answers);
    end
    $display("PASS %m: %0d pixels, %0d answers", pixels, answers);
    $finish;
  end

endmodule
