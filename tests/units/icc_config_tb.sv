module icc_config_tb;
  import icc_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        test_mode = 1'b0;
  logic        request_sync = 1'b0;
  logic [1:0]  request_op = OP_WRITE;
  logic [15:0] request_address = 16'd0;
  logic [31:0] request_data = 32'd0;
  logic        acknowledge;
  logic [1:0]  result;
  logic [31:0] result_data;
  logic        cfg_valid;
  logic [1:0]  cfg_op;
  logic [15:0] cfg_address;
  logic [31:0] cfg_data;
  logic        rsp_valid = 1'b0;
  logic [1:0]  rsp_result = RESULT_OK;
  logic [31:0] rsp_data = 32'd0;
  logic [15:0] blank_clocks;
  logic [2:0]  blanking = 3'b000;
  logic        swap_armed;
  logic        swap_launched;
  logic        swap_done;

  logic [35:0] s_axis_tdata = 36'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic        out_swap;
  logic [35:0] out_data;

  int errors = 0;
  int bus_transfers = 0;
  int acknowledge_rises = 0;
  logic acknowledge_previous = 1'b0;
  int rsp_latency = 2;
  logic [31:0] registers [logic [15:0]];
  logic [36:0] swap_delay;

  always #420.875 clk = ~clk;

  icc_config dut (
    .clk             (clk),
    .rst             (rst),
    .request_sync    (request_sync),
    .request_op      (request_op),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .result          (result),
    .result_data     (result_data),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .rsp_valid       (rsp_valid),
    .rsp_result      (rsp_result),
    .rsp_data        (rsp_data),
    .blank_clocks    (blank_clocks),
    .blanking        (blanking),
    .swap_armed      (swap_armed),
    .swap_launched   (swap_launched),
    .swap_done       (swap_done)
  );

  icc_input u_input (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .swap_armed    (swap_armed),
    .swap_launched (swap_launched),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_swap      (out_swap),
    .out_data      (out_data)
  );

  // swap reaches qualify 36 clocks after the input register
  always @(posedge clk) begin
    if (rst) begin
      swap_delay <= '0;
    end else begin
      swap_delay <= {swap_delay[35:0], out_valid & out_swap};
    end
  end

  assign swap_done = swap_delay[35];

  always @(posedge clk) begin
    if (acknowledge && !acknowledge_previous) begin
      acknowledge_rises = acknowledge_rises + 1;
    end
    acknowledge_previous = acknowledge;
  end

  // units: registers 0x0010 to 0x00ff and tables when in blanking, nothing else answers
  always @(posedge clk) begin
    if (cfg_valid) begin
      bus_transfers = bus_transfers + 1;
      fork
        respond(cfg_op, cfg_address, cfg_data);
      join_none
    end
  end

  task automatic respond(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data);
    logic [1:0] outcome;
    bit         answers;
    answers = 1'b1;
    outcome = RESULT_OK;
    if (address >= 16'h0010 && address < 16'h0100) begin
      outcome = RESULT_OK;
    end else if (address >= ADDR_TABLE && address < ADDR_TABLE + 16'h0900) begin
      outcome = blanking[2'((address - ADDR_TABLE) / 16'h0300)] ? RESULT_OK : RESULT_BLANKING;
    end else begin
      answers = 1'b0;
    end
    if (answers) begin
      if (op == OP_WRITE && outcome == RESULT_OK) begin
        registers[address] = data;
      end
      repeat (rsp_latency) @(posedge clk);
      #100;
      rsp_valid  = 1'b1;
      rsp_result = outcome;
      rsp_data   = (op == OP_READ && outcome == RESULT_OK && registers.exists(address)) ? registers[address] : 32'd0;
      @(posedge clk);
      #100;
      rsp_valid  = 1'b0;
      rsp_result = RESULT_OK;
      rsp_data   = 32'd0;
    end
  endtask

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors = errors + 1;
  endtask

  // one handshake as the ring node would run it
  task automatic access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] outcome, output logic [31:0] read_data);
    int clocks;
    @(posedge clk);
    #100;
    request_op      = op;
    request_address = address;
    request_data    = data;
    request_sync    = 1'b1;
    clocks = 0;
    while (!acknowledge) begin
      @(posedge clk);
      clocks = clocks + 1;
      if (clocks > 40) begin
        fail($sformatf("no acknowledge for op %0d address %h", op, address));
        break;
      end
    end
    #100;
    outcome   = result;
    read_data = result_data;
    request_sync = 1'b0;
    clocks = 0;
    while (acknowledge) begin
      @(posedge clk);
      clocks = clocks + 1;
      if (clocks > 4) begin
        fail("acknowledge stays high");
        break;
      end
    end
  endtask

  task automatic expect_access(input string name, input logic [1:0] op, input logic [15:0] address,
                               input logic [31:0] data, input logic [1:0] expected);
    logic [1:0]  outcome;
    logic [31:0] read_data;
    access(op, address, data, outcome, read_data);
    if (outcome !== expected) begin
      fail($sformatf("%s: outcome %0d, expected %0d", name, outcome, expected));
    end
  endtask

  task automatic expect_read(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [1:0]  outcome;
    logic [31:0] read_data;
    access(OP_READ, address, 32'd0, outcome, read_data);
    if (outcome !== RESULT_OK || read_data !== expected) begin
      fail($sformatf("%s: read %h outcome %0d data %h, expected %h", name, address, outcome, read_data, expected));
    end
  endtask

  task automatic pixel(input logic tuser, input logic tlast, input logic [35:0] data);
    @(posedge clk);
    #100;
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = tuser;
    s_axis_tlast  = tlast;
    s_axis_tdata  = data;
    @(posedge clk);
    #100;
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic reset_block();
    @(posedge clk);
    #100;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #100;
    rst = 1'b0;
  endtask

  task automatic test_local_registers();
    expect_read("status after reset", ADDR_STATUS, 32'd0);
    expect_read("blank_clocks after reset", ADDR_BLANK_CLOCKS, 32'h0000ffff);
    expect_access("status write", OP_WRITE, ADDR_STATUS, 32'd1, RESULT_ADDRESS);
    expect_access("blank_clocks write", OP_WRITE, ADDR_BLANK_CLOCKS, 32'hdead1234, RESULT_OK);
    expect_read("blank_clocks written", ADDR_BLANK_CLOCKS, 32'h00001234);
    if (blank_clocks !== 16'h1234) begin
      fail("blank_clocks port");
    end
    blanking = 3'b101;
    expect_read("status blanking", ADDR_STATUS, 32'h0000000a);
    blanking = 3'b000;
  endtask

  task automatic test_bus();
    int transfers_before;
    transfers_before = bus_transfers;
    expect_access("unit write", OP_WRITE, 16'h0021, 32'h00003800, RESULT_OK);
    expect_read("unit read", 16'h0021, 32'h00003800);
    if (bus_transfers != transfers_before + 2) begin
      fail("unit access not on the bus once");
    end
    expect_access("table write outside blanking", OP_WRITE, 16'h1105, 32'h12345678, RESULT_BLANKING);
    blanking = 3'b001;
    expect_access("table write in blanking", OP_WRITE, 16'h1105, 32'h12345678, RESULT_OK);
    expect_read("table read in blanking", 16'h1105, 32'h12345678);
    blanking = 3'b000;
    expect_access("unmapped write", OP_WRITE, 16'h2000, 32'd0, RESULT_ADDRESS);
    expect_access("unmapped read", OP_READ, 16'h0002, 32'd0, RESULT_ADDRESS);

    // time-out boundary
    rsp_latency = 15;
    expect_access("answer in the 16th clock", OP_WRITE, 16'h0010, 32'h1, RESULT_OK);
    rsp_latency = 16;
    expect_access("answer in the 17th clock", OP_WRITE, 16'h0010, 32'h2, RESULT_ADDRESS);
    repeat (4) @(posedge clk);
    rsp_latency = 0;
    expect_read("immediate answer", 16'h0010, 32'h2);
    rsp_latency = 2;
  endtask

  task automatic test_commit();
    int transfers_before;
    expect_access("shadow write before commit", OP_WRITE, 16'h0030, 32'h300, RESULT_OK);
    expect_access("commit", OP_COMMIT, 16'd0, 32'd0, RESULT_OK);
    if (!swap_armed) begin
      fail("commit does not arm");
    end
    expect_read("status pending", ADDR_STATUS, 32'd1);

    transfers_before = bus_transfers;
    expect_access("shadow write while pending", OP_WRITE, 16'h0031, 32'h301, RESULT_PENDING);
    if (bus_transfers != transfers_before) begin
      fail("refused shadow write reached the bus");
    end
    expect_access("unmapped shadow write while pending", OP_WRITE, 16'h0f00, 32'd0, RESULT_PENDING);
    expect_read("shadow read while pending", 16'h0030, 32'h300);
    blanking = 3'b111;
    expect_access("table write while pending", OP_WRITE, 16'h1800, 32'h5, RESULT_OK);
    blanking = 3'b000;
    expect_access("blank_clocks write while pending", OP_WRITE, ADDR_BLANK_CLOCKS, 32'h40, RESULT_OK);
    expect_access("second commit", OP_COMMIT, 16'd0, 32'd0, RESULT_OK);
    expect_read("still pending", ADDR_STATUS, 32'd1);

    // tuser on an invalid cycle carries nothing
    @(posedge clk);
    #100;
    s_axis_tuser = 1'b1;
    @(posedge clk);
    #100;
    s_axis_tuser = 1'b0;
    if (!swap_armed || out_swap) begin
      fail("swap launched without a valid pixel");
    end

    pixel(1'b0, 1'b0, 36'h1);
    if (out_swap || !swap_armed) begin
      fail("swap launched without tuser");
    end
    pixel(1'b1, 1'b0, 36'h2);
    if (!out_swap || !out_sof || swap_armed) begin
      fail("start of frame does not carry the swap");
    end
    pixel(1'b1, 1'b0, 36'h3);
    if (out_swap) begin
      fail("second start of frame carries a swap");
    end
    expect_access("cancel after launch", OP_CANCEL, 16'd0, 32'd0, RESULT_PENDING);
    expect_read("pending after cancel", ADDR_STATUS, 32'd1);
    repeat (40) @(posedge clk);
    expect_read("pending ends", ADDR_STATUS, 32'd0);
    expect_access("shadow write after swap", OP_WRITE, 16'h0031, 32'h301, RESULT_OK);
    expect_access("cancel with nothing pending", OP_CANCEL, 16'd0, 32'd0, RESULT_OK);
    expect_read("nothing pending", ADDR_STATUS, 32'd0);

    // cancel of an armed commit
    expect_access("commit to cancel", OP_COMMIT, 16'd0, 32'd0, RESULT_OK);
    expect_access("cancel armed", OP_CANCEL, 16'd0, 32'd0, RESULT_OK);
    if (swap_armed) begin
      fail("cancel leaves the swap armed");
    end
    expect_read("cancelled", ADDR_STATUS, 32'd0);
    expect_access("shadow write after cancel", OP_WRITE, 16'h0032, 32'h302, RESULT_OK);
    pixel(1'b1, 1'b0, 36'h4);
    if (out_swap) begin
      fail("cancelled commit still swaps");
    end
  endtask

  // the start-of-frame pixel is accepted at the edge that executes the cancel
  task automatic test_cancel_meets_launch();
    expect_access("commit before race", OP_COMMIT, 16'd0, 32'd0, RESULT_OK);
    @(posedge clk);
    #100;
    request_op   = OP_CANCEL;
    request_sync = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = 1'b1;
    @(posedge clk);
    #100;
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    if (!acknowledge || result !== RESULT_PENDING) begin
      fail($sformatf("cancel against launch: acknowledge %b result %0d", acknowledge, result));
    end
    if (!out_swap) begin
      fail("launch lost to cancel");
    end
    request_sync = 1'b0;
    repeat (2) @(posedge clk);
    expect_read("pending after race", ADDR_STATUS, 32'd1);
    repeat (40) @(posedge clk);
    expect_read("race swap done", ADDR_STATUS, 32'd0);
  endtask

  task automatic test_request_after_reset();
    int transfers_before;
    transfers_before = bus_transfers;
    @(posedge clk);
    #100;
    request_op      = OP_WRITE;
    request_address = 16'h0040;
    request_data    = 32'h7;
    request_sync    = 1'b1;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #100;
    rst = 1'b0;
    repeat (10) @(posedge clk);
    if (acknowledge || bus_transfers != transfers_before) begin
      fail("request raised before reset executed after it");
    end
    request_sync = 1'b0;
    repeat (2) @(posedge clk);
    expect_access("first request after reset", OP_WRITE, 16'h0040, 32'h8, RESULT_OK);
    if (bus_transfers != transfers_before + 1) begin
      fail("first request after reset");
    end

    // reset while armed and pending
    expect_access("commit before reset", OP_COMMIT, 16'd0, 32'd0, RESULT_OK);
    reset_block();
    if (swap_armed) begin
      fail("reset leaves the swap armed");
    end
    expect_read("reset clears pending", ADDR_STATUS, 32'd0);
    expect_read("reset restores blank_clocks", ADDR_BLANK_CLOCKS, 32'h0000ffff);
  endtask

  // a request withdrawn before its answer gets no acknowledge
  task automatic test_withdrawn_request();
    int rises_before;
    rises_before = acknowledge_rises;
    @(posedge clk);
    #100;
    rsp_latency     = 8;
    request_op      = OP_WRITE;
    request_address = 16'h0011;
    request_sync    = 1'b1;
    repeat (3) @(posedge clk);
    #100;
    request_sync = 1'b0;
    repeat (20) @(posedge clk);
    if (acknowledge_rises != rises_before) begin
      fail("withdrawn request acknowledged");
    end
    rsp_latency = 2;
    expect_access("request after withdrawal", OP_WRITE, 16'h0011, 32'h9, RESULT_OK);
  endtask

  task automatic test_input();
    @(posedge clk);
    #100;
    s_axis_tdata  = 36'h123456789;
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = 1'b1;
    @(posedge clk);
    #100;
    s_axis_tdata  = 36'hfedcba987;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b1;
    s_axis_tuser  = 1'b1;
    if (!out_valid || !out_eol || out_sof || out_data !== 36'h123456789) begin
      fail("input register");
    end
    @(posedge clk);
    #100;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    if (out_valid || out_eol || out_sof || out_data !== 36'h123456789) begin
      fail("input register holds through a gap");
    end
    pixel(1'b0, 1'b0, 36'h5);
    rst = 1'b1;
    @(posedge clk);
    #100;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    #100;
    if (out_valid) begin
      fail("pixel accepted in reset");
    end
    rst = 1'b0;
    @(posedge clk);
    #100;
    s_axis_tvalid = 1'b0;
    if (!out_valid) begin
      fail("first pixel after reset");
    end
  endtask

  initial begin
    #5000000;
    $fatal(1, "FAIL time-out");
  end

  initial begin
    repeat (3) @(posedge clk);
    #100;
    rst = 1'b0;
    repeat (2) @(posedge clk);

    test_local_registers();
    test_bus();
    test_commit();
    test_cancel_meets_launch();
    test_request_after_reset();
    test_withdrawn_request();
    test_input();

    if (errors != 0) begin
      $fatal(1, "FAIL icc_config: %0d errors", errors);
    end
    $display("PASS icc_config");
    $finish;
  end

endmodule
