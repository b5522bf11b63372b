module icc_ring_node_tb;
  import icc_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int EDGES = 400000;

  // clocks and resets at the pins
  logic       pix_clk = 1'b0;
  logic       pix_run = 1'b1;
  logic       ring_clk = 1'b0;
  logic       pix_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  always begin
    #420.875;
    pix_clk = pix_run ? ~pix_clk : 1'b0;
  end

  initial begin
    #3137;
    forever begin
      #5000;
      ring_clk = ~ring_clk;
    end
  end

  // control path as wired in the top
  logic        pix_rst_n_sync;
  logic        ring_rst_n_sync;
  logic        pix_rst;
  logic        ring_rst;
  logic        request;
  logic [1:0]  request_op;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [1:0]  result;
  logic [31:0] result_data;
  logic        pix_rst_n_ring;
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

  icc_sync u_pix_reset_sync (
    .clk      (pix_clk),
    .async_in (pix_rst_n),
    .sync_out (pix_rst_n_sync)
  );

  icc_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_n_sync)
  );

  assign pix_rst  = ~pix_rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  icc_sync u_request_sync (
    .clk      (pix_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  icc_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  icc_sync u_pix_reset_state_sync (
    .clk      (ring_clk),
    .async_in (pix_rst_n_sync),
    .sync_out (pix_rst_n_ring)
  );

  icc_ring_node u_ring_node (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .pix_in_reset     (~pix_rst_n_ring),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request          (request),
    .request_op       (request_op),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge_sync (acknowledge_sync),
    .result           (result),
    .result_data      (result_data)
  );

  icc_config u_config (
    .clk             (pix_clk),
    .rst             (pix_rst),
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
    .swap_launched   (1'b0),
    .swap_done       (1'b0)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors = errors + 1;
  endtask

  // units: registers 0x0010 to 0x00ff, tables in blanking, nothing else answers
  logic [31:0] registers [logic [15:0]];
  int          executions [logic [15:0]];
  int          rsp_latency = 2;

  always @(posedge pix_clk) begin
    if (cfg_valid && !pix_rst) begin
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
    if (address >= ADDR_TABLE && address < ADDR_TABLE + 16'h0900) begin
      outcome = blanking[2'((address - ADDR_TABLE) / 16'h0300)] ? RESULT_OK : RESULT_BLANKING;
    end else if (address < 16'h0010 || address >= 16'h0100) begin
      answers = 1'b0;
    end
    if (answers) begin
      if (op == OP_WRITE && outcome == RESULT_OK) begin
        registers[address] = data;
        executions[address] = executions.exists(address) ? executions[address] + 1 : 1;
      end
      repeat (rsp_latency) @(posedge pix_clk);
      #100;
      rsp_valid  = 1'b1;
      rsp_result = outcome;
      rsp_data   = (op == OP_READ && outcome == RESULT_OK && registers.exists(address)) ? registers[address] : 32'd0;
      @(posedge pix_clk);
      #100;
      rsp_valid  = 1'b0;
      rsp_result = RESULT_OK;
      rsp_data   = 32'd0;
    end
  endtask

  function automatic int executed(input logic [15:0] address);
    return executions.exists(address) ? executions[address] : 0;
  endfunction

  // reference model of forwarding, from the words sampled at each ring edge
  int          edge_index = 0;
  bit          sampled_valid [EDGES];
  logic [7:0]  sampled_data [EDGES];
  bit          sampled_reset [EDGES];
  bit          accepted [EDGES];
  int          position [EDGES];
  bit          model_aligned = 1'b0;
  logic [7:0]  reply [8];
  int          reply_words = 0;
  int          words_out = 0;

  function automatic logic [7:0] rewrite(input logic [7:0] hop);
    if (hop == 8'd0) begin
      return HOP_SPENT;
    end
    if (hop >= HOP_SPENT) begin
      return hop;
    end
    return hop - 8'd1;
  endfunction

  always @(posedge ring_clk) begin
    int          n;
    int          word;
    int          run_start;
    bit          expect_valid;
    logic [7:0]  expect_data;
    bit          replaced;

    n = edge_index;
    sampled_valid[n] = ring_in_valid;
    sampled_data[n]  = ring_in_data;
    sampled_reset[n] = ring_rst;
    accepted[n]      = !ring_rst && ring_in_valid && model_aligned;
    position[n]      = 0;
    if (accepted[n] && n > 0 && accepted[n-1]) begin
      position[n] = position[n-1] + 1;
    end
    if (ring_rst) begin
      model_aligned = 1'b0;
    end else if (!ring_in_valid) begin
      model_aligned = 1'b1;
    end

    // the word sampled two edges ago is on the output now
    if (n >= 2) begin
      word         = n - 2;
      expect_valid = accepted[word] && !sampled_reset[word + 1];
      expect_data  = sampled_data[word];
      replaced     = 1'b0;
      if (expect_valid && position[word] == 0) begin
        expect_data = rewrite(sampled_data[word]);
      end else if (expect_valid && position[word] >= 2 && position[word] <= 7) begin
        run_start = word - position[word];
        replaced  = sampled_data[run_start] == 8'd0 && sampled_data[run_start + 1] == CMD_FETCH;
      end
      if (ring_out_valid !== expect_valid) begin
        fail($sformatf("edge %0d: ring_out_valid %b, expected %b", n, ring_out_valid, expect_valid));
      end else if (expect_valid && !replaced && ring_out_data !== expect_data) begin
        fail($sformatf("edge %0d: ring_out_data %h, expected %h", n, ring_out_data, expect_data));
      end
      if (expect_valid) begin
        words_out = words_out + 1;
      end
      if (replaced) begin
        reply[position[word]] = ring_out_data;
        if (position[word] == 7) begin
          reply_words = reply_words + 1;
        end
      end
    end
    edge_index = n + 1;
  end

  // handshake length from execution to idle, in ring clocks
  int issue_edge = -1;
  int handshake_clocks = 0;
  int handshake_longest = 0;
  int handshakes = 0;
  int ring_clocks = 0;

  always @(posedge ring_clk) begin
    ring_clocks = ring_clocks + 1;
    if (u_ring_node.issue) begin
      issue_edge = ring_clocks;
    end
    if (issue_edge >= 0 && int'(u_ring_node.state) == 2 && !acknowledge_sync && !ring_rst) begin
      handshake_clocks = ring_clocks - issue_edge;
      handshakes = handshakes + 1;
      if (handshake_clocks > handshake_longest) begin
        handshake_longest = handshake_clocks;
      end
      issue_edge = -1;
    end
    if (ring_rst) begin
      issue_edge = -1;
    end
  end

  // ring driver
  task automatic word(input logic valid, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data  = data;
  endtask

  task automatic idle(input int count);
    repeat (count) word(1'b0, 8'h5a);
  endtask

  task automatic send(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                      input logic [31:0] data);
    word(1'b1, hop);
    word(1'b1, command);
    word(1'b1, address[15:8]);
    word(1'b1, address[7:0]);
    word(1'b1, data[31:24]);
    word(1'b1, data[23:16]);
    word(1'b1, data[15:8]);
    word(1'b1, data[7:0]);
    word(1'b0, 8'h00);
  endtask

  task automatic send_run(input int length, input logic [7:0] hop, input logic [7:0] command);
    for (int i = 0; i < length; i++) begin
      word(1'b1, i == 0 ? hop : i == 1 ? command : 8'(i * 17));
    end
    word(1'b0, 8'h00);
  endtask

  task automatic settle();
    idle(10);
  endtask

  task automatic fetch(output logic fresh, output logic [7:0] status, output logic [31:0] data);
    int replies;
    replies = reply_words;
    send(8'd0, CMD_FETCH, 16'hffff, 32'hffffffff);
    idle(3);
    if (reply_words != replies + 1) begin
      fail("no fetch reply");
    end
    fresh  = reply[2][0];
    status = reply[3];
    data   = {reply[4], reply[5], reply[6], reply[7]};
    if (reply[2][7:1] != 7'd0) begin
      fail("fetch word 2 high bits");
    end
  endtask

  task automatic expect_status(input string name, input logic [7:0] expected);
    logic        fresh;
    logic [7:0]  status;
    logic [31:0] data;
    fetch(fresh, status, data);
    if (status !== expected) begin
      fail($sformatf("%s: status %h, expected %h", name, status, expected));
    end
  endtask

  task automatic expect_fetch(input string name, input logic expected_fresh, input logic [7:0] expected_status,
                              input logic [31:0] expected_data);
    logic        fresh;
    logic [7:0]  status;
    logic [31:0] data;
    fetch(fresh, status, data);
    if (fresh !== expected_fresh || status !== expected_status || data !== expected_data) begin
      fail($sformatf("%s: fetch %b %h %h, expected %b %h %h", name, fresh, status, data,
                     expected_fresh, expected_status, expected_data));
    end
  endtask

  task automatic clear_status();
    send(8'd0, CMD_CLEAR, 16'd0, 32'd0);
  endtask

  task automatic pixel_reset(input realtime length);
    pix_rst_n = 1'b0;
    #length;
    pix_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input realtime length);
    ring_rst_n = 1'b0;
    #length;
    ring_rst_n = 1'b1;
  endtask

  localparam logic [7:0] FLAG_BLANKING = 8'h01;
  localparam logic [7:0] FLAG_PENDING  = 8'h02;
  localparam logic [7:0] FLAG_RESET    = 8'h04;
  localparam logic [7:0] FLAG_BUSY     = 8'h08;
  localparam logic [7:0] FLAG_LENGTH   = 8'h10;
  localparam logic [7:0] FLAG_ADDRESS  = 8'h20;

  task automatic test_forwarding();
    logic [7:0] hops [8] = '{8'd0, 8'd1, 8'd2, 8'd77, 8'd253, 8'd254, 8'd255, 8'd128};
    for (int length = 1; length <= 10; length++) begin
      for (int h = 0; h < 8; h++) begin
        send_run(length, hops[h], 8'h7f);
        idle(h % 3);
      end
    end
    settle();
    expect_status("runs of other lengths", FLAG_LENGTH | FLAG_ADDRESS);
    clear_status();
    expect_status("clear", 8'h00);
  endtask

  task automatic test_write_read();
    send(8'd0, CMD_WRITE, 16'h0021, 32'h00003555);
    send(8'd3, CMD_WRITE, 16'h0021, 32'h00001111);
    send(8'd254, CMD_WRITE, 16'h0021, 32'h00002222);
    settle();
    if (registers[16'h0021] !== 32'h00003555 || executed(16'h0021) != 1) begin
      fail("addressed write");
    end
    expect_fetch("no read yet", 1'b0, 8'h00, 32'd0);
    send(8'd0, CMD_READ, 16'h0021, 32'd0);
    settle();
    expect_fetch("read", 1'b1, 8'h00, 32'h00003555);
    expect_fetch("second fetch", 1'b0, 8'h00, 32'h00003555);
    send(8'd255, CMD_WRITE, 16'h0021, 32'h00000042);
    send(8'd255, CMD_READ, 16'h0021, 32'd0);
    settle();
    send(8'd255, CMD_FETCH, 16'd0, 32'd0);
    settle();
    expect_fetch("broadcast write and read", 1'b1, 8'h00, 32'h00000042);

    // a refused read keeps the copy
    send(8'd0, CMD_READ, 16'h1000, 32'd0);
    settle();
    expect_fetch("refused read", 1'b0, FLAG_BLANKING, 32'h00000042);
    send(8'd0, CMD_READ, 16'h0500, 32'd0);
    settle();
    expect_fetch("unmapped read", 1'b0, FLAG_BLANKING | FLAG_ADDRESS, 32'h00000042);
    clear_status();
    send(8'd0, 8'h00, 16'h0021, 32'd0);
    send(8'd0, 8'h07, 16'h0021, 32'd0);
    send(8'd255, 8'hff, 16'h0021, 32'd0);
    expect_status("unknown commands", FLAG_ADDRESS);
    clear_status();
    blanking = 3'b100;
    send(8'd0, CMD_WRITE, 16'h1703, 32'h12345678);
    send(8'd0, CMD_READ, 16'h1703, 32'd0);
    settle();
    expect_fetch("table in blanking", 1'b1, 8'h00, 32'h12345678);
    blanking = 3'b000;
    send(8'd0, CMD_WRITE, ADDR_STATUS, 32'd0);
    settle();
    expect_status("status write", FLAG_ADDRESS);
    clear_status();
  endtask

  // the read result arrives between the fetch snapshot and the fetch execution
  task automatic test_fresh_renewal();
    registers[16'h0050] = 32'ha5a5a5a5;
    send(8'd0, CMD_READ, 16'h0050, 32'd0);
    send(8'd0, CMD_FETCH, 16'd0, 32'd0);
    idle(3);
    if (reply[2][0] !== 1'b0 || {reply[4], reply[5], reply[6], reply[7]} === 32'ha5a5a5a5) begin
      fail("fetch snapshot taken after the read result");
    end
    expect_fetch("renewed result stays fresh", 1'b1, 8'h00, 32'ha5a5a5a5);
    expect_fetch("renewed result fetched", 1'b0, 8'h00, 32'ha5a5a5a5);
  endtask

  // frames every nine ring clocks, with the slowest answer (time-out) among them
  task automatic test_back_to_back();
    int first_writes;
    first_writes = executed(16'h0060);
    handshake_longest = 0;
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: send(8'd0, CMD_WRITE, 16'h0060, 32'(i));
        1: send(8'd0, CMD_READ, 16'h0060, 32'd0);
        2: send(8'd0, CMD_WRITE, 16'h0700, 32'(i));
        default: send(8'd255, CMD_READ, 16'h1000, 32'd0);
      endcase
    end
    settle();
    expect_status("back to back", FLAG_BLANKING | FLAG_ADDRESS);
    if (executed(16'h0060) != first_writes + 10) begin
      fail("back-to-back writes");
    end
    if (handshake_longest > 7) begin
      fail($sformatf("handshake took %0d ring clocks", handshake_longest));
    end
    $display("FIGURE handshake_ring_clocks %0d", handshake_longest);
    clear_status();
  endtask

  task automatic test_busy();
    pix_run = 1'b0;
    send(8'd0, CMD_WRITE, 16'h0061, 32'd1);
    send(8'd0, CMD_WRITE, 16'h0061, 32'd2);
    send(8'd0, CMD_FETCH, 16'd0, 32'd0);
    idle(3);
    pix_run = 1'b1;
    settle();
    if (reply[3] !== FLAG_BUSY) begin
      fail($sformatf("busy: status %h", reply[3]));
    end
    if (registers[16'h0061] !== 32'd1 || executed(16'h0061) != 1) begin
      fail("busy write");
    end
    clear_status();
  endtask

  task automatic test_pixel_in_reset();
    int writes;
    writes = executed(16'h0062);
    pix_rst_n = 1'b0;
    idle(4);
    send(8'd0, CMD_WRITE, 16'h0062, 32'd1);
    send(8'd0, CMD_COMMIT, 16'd0, 32'd0);
    send(8'd0, CMD_CLEAR, 16'd0, 32'd0);
    send(8'd0, CMD_READ, 16'h0062, 32'd0);
    if (request) begin
      fail("request raised during a pixel reset");
    end
    expect_status("refused in pixel reset", FLAG_RESET);
    pix_rst_n = 1'b1;
    settle();
    if (executed(16'h0062) != writes) begin
      fail("write executed in pixel reset");
    end
    clear_status();
    send(8'd0, CMD_WRITE, 16'h0062, 32'd3);
    settle();
    expect_status("after pixel reset", 8'h00);
    if (executed(16'h0062) != writes + 1) begin
      fail("write after pixel reset");
    end
  endtask

  // ring reset ending at the first word of a frame (word 0 at edge 9, last reset edge 9 - k)
  task automatic test_ring_reset_at_frame_start();
    int writes;
    int words;
    for (int k = -3; k <= 3; k++) begin
      writes = executed(16'h0063);
      words  = words_out;
      idle(3);
      fork
        begin
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (7 - k) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        begin
          idle(8);
          send(8'd0, CMD_WRITE, 16'h0063, 32'(k));
        end
      join
      settle();
      words = words_out - words;
      writes = executed(16'h0063) - writes;
      if (k <= 1 && (words != 0 || writes != 0)) begin
        fail($sformatf("reset ending %0d clocks before word 0: %0d words forwarded, %0d executions", 1 - k, words, writes));
      end
      if (k >= 2 && (words != 8 || writes != 1)) begin
        fail($sformatf("reset ending %0d clocks before word 0: %0d words forwarded, %0d executions", 1 - k, words, writes));
      end
      if (k == 0) begin
        $display("TEST ring_reset_at_frame_start, word 0 at the last reset edge: words forwarded %0d, executions %0d",
                 words, writes);
      end
      if (k == 1) begin
        $display("TEST ring_reset_at_frame_start, word 0 at the first edge after reset: words forwarded %0d, executions %0d",
                 words, writes);
      end
      send(8'd0, CMD_WRITE, 16'h0063, 32'h100 + k);
      settle();
      if (registers[16'h0063] !== 32'h100 + k) begin
        fail($sformatf("frame after ring reset %0d", k));
      end
    end
  endtask

  // a ring reset released in each word of a burst
  task automatic test_ring_reset_in_burst();
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          repeat (6 + k) @(posedge ring_clk);
          #1300;
          ring_reset(40000);
        end
        begin
          for (int i = 0; i < 4; i++) begin
            send(8'd0, CMD_WRITE, 16'h0064, 32'(i));
          end
        end
      join
      idle(4);
      send(8'd0, CMD_WRITE, 16'h0064, 32'h200 + k);
      settle();
      if (registers[16'h0064] !== 32'h200 + k) begin
        fail($sformatf("write after a ring reset at word %0d", k));
      end
      clear_status();
    end
  endtask

  // wait for the falling edge before the execution edge
  task automatic wait_issue_early();
    do begin
      @(negedge ring_clk);
    end while (!u_ring_node.issue);
  endtask

  // wait for the execution edge of the frame being sent
  task automatic wait_issue();
    do begin
      @(posedge ring_clk);
    end while (!u_ring_node.issue);
  endtask

  // pixel reset with a request outstanding
  task automatic test_pixel_reset_abandons_request();
    int writes;
    writes = executed(16'h0065);
    fork
      send(8'd0, CMD_WRITE, 16'h0065, 32'd5);
      begin
        wait_issue();
        #1000;
        pixel_reset(40000);
      end
    join
    settle();
    expect_status("abandoned request", FLAG_RESET);
    $display("TEST pixel_reset_abandons_request: status %h, executions %0d", reply[3], executed(16'h0065) - writes);
    if (executed(16'h0065) > writes + 1) begin
      fail("abandoned request executed twice");
    end
    clear_status();
    send(8'd0, CMD_WRITE, 16'h0065, 32'd6);
    settle();
    expect_status("after abandon", 8'h00);
    if (registers[16'h0065] !== 32'd6) begin
      fail("write after abandon");
    end
  endtask

  // pixel reset while the acknowledge is high but not yet synchronized
  task automatic test_pixel_reset_meets_acknowledge();
    int writes;
    int repeats;
    int abandoned;
    int taken;
    logic        fresh;
    logic [7:0]  status;
    logic [31:0] data;
    abandoned = 0;
    taken = 0;
    for (int i = 0; i < 24; i++) begin
      writes = executed(16'h0066);
      rsp_latency = 2 + i % 12;
      #(i * 431);
      fork
        send(8'd0, CMD_WRITE, 16'h0066, 32'(i));
        begin
          @(posedge acknowledge);
          #50;
          pixel_reset(40000);
        end
      join
      idle(30);
      repeats = executed(16'h0066) - writes;
      fetch(fresh, status, data);
      if (status == FLAG_RESET) begin
        abandoned++;
      end else if (status == 8'h00) begin
        taken++;
      end else begin
        fail($sformatf("reset against acknowledge: status %h", status));
      end
      if (repeats != 1) begin
        fail($sformatf("reset against acknowledge: %0d executions", repeats));
      end
      clear_status();
    end
    rsp_latency = 2;
    $display("TEST pixel_reset_meets_acknowledge: 24 runs, abandoned %0d, answered %0d, each executed once",
             abandoned, taken);
  endtask

  // a minimum pixel reset started at each point of a handshake
  task automatic test_pixel_reset_sweep();
    int writes;
    int repeats;
    int abandoned;
    logic        fresh;
    logic [7:0]  status;
    logic [31:0] data;
    abandoned = 0;
    for (int i = 0; i < 90; i++) begin
      writes = executed(16'h0067);
      fork
        send(8'd0, CMD_WRITE, 16'h0067, 32'(i));
        begin
          wait_issue_early();
          #(i * 700);
          pixel_reset(40000);
        end
      join
      idle(12);
      repeats = executed(16'h0067) - writes;
      fetch(fresh, status, data);
      if (status == FLAG_RESET) begin
        abandoned++;
        if (repeats > 1) begin
          fail($sformatf("pixel reset at %0d ps: %0d executions", i * 700 - 5000, repeats));
        end
      end else if (status != 8'h00 || repeats != 1) begin
        fail($sformatf("pixel reset at %0d ps: status %h, %0d executions", i * 700 - 5000, status, repeats));
      end
      clear_status();
      send(8'd0, CMD_WRITE, 16'h0067, 32'h300);
      send(8'd0, CMD_READ, 16'h0067, 32'h0);
      settle();
      expect_fetch("pixel reset sweep read", 1'b1, 8'h00, 32'h300);
    end
    $display("TEST pixel_reset_sweep: 90 offsets, abandoned %0d", abandoned);
  endtask

  // a minimum ring reset started at each point of a handshake, then a read of another register
  task automatic test_ring_reset_sweep();
    int writes;
    int repeats;
    registers[16'h0069] = 32'h69696969;
    for (int i = 0; i < 40; i++) begin
      writes = executed(16'h0068);
      fork
        send(8'd0, CMD_WRITE, 16'h0068, 32'(i));
        begin
          wait_issue();
          #(i * 600);
          ring_reset(40000);
        end
      join
      idle(6);
      send(8'd0, CMD_READ, 16'h0069, 32'd0);
      settle();
      repeats = executed(16'h0068) - writes;
      if (repeats > 1) begin
        fail($sformatf("ring reset at %0d ps: %0d executions", i * 600, repeats));
      end
      expect_fetch("read after ring reset", 1'b1, 8'h00, 32'h69696969);
    end
  endtask

  // the pixel clock stops with the acknowledge high, and a ring reset drops the request
  task automatic test_ring_reset_with_acknowledge_held();
    registers[16'h006b] = 32'hbbbbbbbb;
    registers[16'h006c] = 32'hcccccccc;
    fork
      send(8'd0, CMD_READ, 16'h006c, 32'd0);
      begin
        @(posedge acknowledge);
        pix_run = 1'b0;
        ring_reset(40000);
      end
    join
    idle(6);
    send(8'd0, CMD_READ, 16'h006b, 32'd0);
    idle(4);
    pix_run = 1'b1;
    settle();
    expect_fetch("new request against an old acknowledge", 1'b0, FLAG_BUSY, 32'd0);
    clear_status();
    send(8'd0, CMD_READ, 16'h006b, 32'd0);
    settle();
    expect_fetch("read after the old acknowledge", 1'b1, 8'h00, 32'hbbbbbbbb);
  endtask

  task automatic test_both_resets();
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          send(8'd0, CMD_WRITE, 16'h006a, 32'(i));
        end
      end
      begin
        repeat (20) @(posedge ring_clk);
        #2100;
        fork
          pixel_reset(40000);
          ring_reset(40000);
        join
      end
    join
    idle(4);
    send(8'd0, CMD_WRITE, 16'h006a, 32'h400);
    send(8'd0, CMD_READ, 16'h006a, 32'h0);
    settle();
    expect_fetch("after both resets", 1'b1, 8'h00, 32'h400);
  endtask

  initial begin
    #3000000000;
    $fatal(1, "FAIL time-out");
  end

  initial begin
    #45000;
    pix_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    idle(6);

    $display("RUN forwarding");
    test_forwarding();
    $display("RUN write_read");
    test_write_read();
    $display("RUN fresh_renewal");
    test_fresh_renewal();
    $display("RUN back_to_back");
    test_back_to_back();
    $display("RUN busy");
    test_busy();
    $display("RUN pixel_in_reset");
    test_pixel_in_reset();
    $display("RUN ring_reset_at_frame_start");
    test_ring_reset_at_frame_start();
    $display("RUN ring_reset_in_burst");
    test_ring_reset_in_burst();
    $display("RUN pixel_reset_abandons_request");
    test_pixel_reset_abandons_request();
    $display("RUN pixel_reset_meets_acknowledge");
    test_pixel_reset_meets_acknowledge();
    $display("RUN pixel_reset_sweep");
    test_pixel_reset_sweep();
    $display("RUN ring_reset_sweep");
    test_ring_reset_sweep();
    $display("RUN ring_reset_with_acknowledge_held");
    test_ring_reset_with_acknowledge_held();
    $display("RUN both_resets");
    test_both_resets();

    $display("FIGURE handshakes %0d words_forwarded %0d", handshakes, words_out);
    if (errors != 0) begin
      $fatal(1, "FAIL icc_ring_node: %0d errors", errors);
    end
    $display("PASS icc_ring_node");
    $finish;
  end

endmodule
