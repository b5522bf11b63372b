`timescale 1ns/1ps

/* verilator lint_off ZERODLY */
module icc_chain_tb;

  localparam int COPIES = 3;
  localparam longint LATENCY = 46;
  localparam longint LATENCY_LIMIT = 56;
  localparam longint RING_DELAY = 2 * COPIES;
  localparam int CASE_WORDS = 4096;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;
  localparam real WATCHDOG_NS = 60000.0;

  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;
  localparam logic [7:0] CMD_FETCH = 8'h05;
  localparam logic [7:0] HOP_SPENT = 8'd254;
  localparam logic [7:0] HOP_BROADCAST = 8'd255;
  localparam logic [15:0] ADDR_GAIN = 16'h0010;

  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_PIXEL = 8'h02;
  localparam logic [7:0] KIND_MARK = 8'h05;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic [35:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;

  logic [35:0] m_axis_tdata [COPIES];
  logic        m_axis_tvalid [COPIES];
  logic        m_axis_tuser [COPIES];
  logic        m_axis_tlast [COPIES];
  logic        link_clk [COPIES + 1];
  logic        link_valid [COPIES + 1];
  logic [7:0]  link_data [COPIES + 1];
  logic [7:0]  scan_link [COPIES + 1];
  logic        scan_en_link [COPIES + 1];
  logic        test_mode_link [COPIES + 1];

  assign link_clk[0] = ring_clk;
  assign link_valid[0] = ring_in_valid;
  assign link_data[0] = ring_in_data;
  assign scan_link[0] = 8'h00;
  assign scan_en_link[0] = 1'b0;
  assign test_mode_link[0] = 1'b0;

  for (genvar copy = 0; copy < COPIES; copy++) begin : column
    icc dut (
      .pix_clk       (pix_clk),
      .pix_rst_n     (pix_rst_n),
      .s_axis_tdata  (s_axis_tdata),
      .s_axis_tvalid (s_axis_tvalid),
      .s_axis_tuser  (s_axis_tuser),
      .s_axis_tlast  (s_axis_tlast),
      .m_axis_tdata  (m_axis_tdata[copy]),
      .m_axis_tvalid (m_axis_tvalid[copy]),
      .m_axis_tuser  (m_axis_tuser[copy]),
      .m_axis_tlast  (m_axis_tlast[copy]),
      .ring_clk      (link_clk[copy]),
      .ring_rst_n    (ring_rst_n),
      .ring_in_valid (link_valid[copy]),
      .ring_in_data  (link_data[copy]),
      .ring_clk_out  (link_clk[copy + 1]),
      .ring_out_valid(link_valid[copy + 1]),
      .ring_out_data (link_data[copy + 1]),
      .scan_in       (scan_link[copy]),
      .scan_en       (scan_en_link[copy]),
      .test_mode     (test_mode_link[copy]),
      .scan_out      (scan_link[copy + 1]),
      .scan_en_out   (scan_en_link[copy + 1]),
      .test_mode_out (test_mode_link[copy + 1])
    );
  end

  string test = "";
  real   period_ns = 0.0;
  int    failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25) begin
      $display("BENCH FAIL %s t=%0.3f ns: %s", test, $realtime, message);
    end
  endfunction

  task automatic pixel_clock();
    longint half = 0;
    forever begin
      half++;
      #(half * period_ns / 2.0 - $realtime);
      pix_clk = ~pix_clk;
    end
  endtask

  task automatic ring_clock();
    longint half = 0;
    forever begin
      #(RING_PHASE + half * RING_PERIOD / 2.0 - $realtime);
      ring_clk = ~ring_clk;
      half++;
    end
  endtask

  // every copy gets the same pixels: the first copy is checked against the expectation
  // and the others against the first

  typedef struct packed {
    longint      accept;
    logic [35:0] data;
    logic        user;
    logic        last;
  } expected_t;

  expected_t   expected[$];
  longint      pix_edge = 0;
  int          high_edges = 0;
  int          low_edges = 0;
  bit          monitor_on = 1'b0;
  logic [35:0] drive_expected = '0;
  longint      latency_min = 1000;
  longint      latency_max = -1;
  logic [35:0] last_output = '0;
  bit          have_output = 1'b0;

  always @(posedge pix_clk) begin
    pix_edge++;
    if (!pix_rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 3) begin
        monitor_on = 1'b1;
      end
    end else begin
      low_edges = 0;
      high_edges++;
    end
    if (s_axis_tvalid && high_edges >= 3) begin
      expected.push_back('{accept: pix_edge, data: drive_expected, user: s_axis_tuser, last: s_axis_tlast});
    end
  end

  always @(negedge pix_clk) begin
    if (monitor_on) begin
      check_output(pix_edge + 1);
    end
  end

  task automatic check_output(longint now);
    expected_t entry;
    longint latency;
    // m_axis_tdata is undefined until the first pixel leaves
    for (int copy = 1; copy < COPIES; copy++) begin
      if ({m_axis_tvalid[copy], m_axis_tuser[copy], m_axis_tlast[copy]}
          !== {m_axis_tvalid[0], m_axis_tuser[0], m_axis_tlast[0]}
          || ((have_output || m_axis_tvalid[0]) && m_axis_tdata[copy] !== m_axis_tdata[0])) begin
        fail($sformatf("copy %0d: output %b %b %b %h differs from copy 0 (%b %b %b %h)", copy, m_axis_tvalid[copy],
                       m_axis_tuser[copy], m_axis_tlast[copy], m_axis_tdata[copy], m_axis_tvalid[0], m_axis_tuser[0],
                       m_axis_tlast[0], m_axis_tdata[0]));
      end
    end
    if (m_axis_tvalid[0]) begin
      if (expected.size() == 0) begin
        fail($sformatf("output pixel %h with none expected", m_axis_tdata[0]));
      end else begin
        entry = expected.pop_front();
        latency = now - entry.accept;
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        if (latency != LATENCY) begin
          fail($sformatf("pixel accepted at edge %0d left after %0d clocks, expected %0d", entry.accept, latency,
                         LATENCY));
        end
        if (m_axis_tdata[0] !== entry.data || m_axis_tuser[0] !== entry.user || m_axis_tlast[0] !== entry.last) begin
          fail($sformatf("pixel accepted at edge %0d is %h %b %b, expected %h %b %b", entry.accept, m_axis_tdata[0],
                         m_axis_tuser[0], m_axis_tlast[0], entry.data, entry.user, entry.last));
        end
      end
      last_output = m_axis_tdata[0];
      have_output = 1'b1;
    end else begin
      if (m_axis_tuser[0] !== 1'b0 || m_axis_tlast[0] !== 1'b0 || (have_output && m_axis_tdata[0] !== last_output)) begin
        fail("output moved while tvalid is low");
        last_output = m_axis_tdata[0];
      end
      if (expected.size() > 0 && now > expected[0].accept + LATENCY_LIMIT) begin
        fail($sformatf("pixel accepted at edge %0d never left", expected[0].accept));
        void'(expected.pop_front());
      end
    end
  endtask

  task automatic pixel(logic [35:0] data, logic user, logic last, logic [35:0] result);
    @(negedge pix_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    drive_expected = result;
  endtask

  task automatic pixel_gap(int clocks);
    repeat (clocks) begin
      @(negedge pix_clk);
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {4'($urandom), 32'($urandom)};
      s_axis_tuser = 1'($urandom);
      s_axis_tlast = 1'($urandom);
    end
  endtask

  task automatic drain();
    longint clocks = 0;
    pixel_gap(1);
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    while (expected.size() > 0 && clocks < 4 * LATENCY_LIMIT) begin
      @(negedge pix_clk);
      clocks++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d pixels still expected after draining", expected.size()));
      expected.delete();
    end
  endtask

  // ring: runs go in at the first copy and are checked as they leave the last

  typedef struct packed {
    logic [127:0] words;
    logic [7:0]   length;
    logic         fetch;
    longint       first_edge;
  } ring_run_t;

  ring_run_t    ring_expected[$];
  longint       ring_edge = 0;
  int           ring_low_edges = 0;
  bit           ring_monitor_on = 1'b0;
  logic [47:0]  reply = '0;
  int           replies = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges >= 3) begin
        ring_monitor_on = 1'b1;
      end
    end else begin
      ring_low_edges = 0;
    end
  end

  function automatic logic [7:0] forwarded_hop(logic [7:0] hop);
    if (hop == 8'd0) begin
      return HOP_SPENT;
    end
    if (hop < HOP_SPENT) begin
      return hop - 8'd1;
    end
    return hop;
  endfunction

  task automatic ring_run(logic [127:0] words, int length);
    ring_run_t run;
    logic [7:0] hop;
    hop = words[127:120];
    run.fetch = 1'b0;
    for (int copy = 0; copy < COPIES; copy++) begin
      if (hop == 8'd0 && words[119:112] == CMD_FETCH) begin
        run.fetch = 1'b1;
      end
      hop = forwarded_hop(hop);
    end
    run.words = words;
    run.words[127:120] = hop;
    run.length = 8'(length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      if (i == 0) begin
        run.first_edge = ring_edge + 1;
        ring_expected.push_back(run);
      end
      ring_in_valid = 1'b1;
      ring_in_data = words[127 - 8 * i -: 8];
    end
  endtask

  task automatic ring_idle(int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  task automatic frame(logic [7:0] hop, logic [7:0] command, logic [15:0] address, logic [31:0] data,
                       int idle = 1);
    ring_run({hop, command, address, data, 64'h0}, 8);
    ring_idle(idle);
  endtask

  logic [127:0] out_words = '0;
  int           out_length = 0;
  longint       out_first = 0;

  always @(negedge link_clk[COPIES]) begin
    if (ring_monitor_on) begin
      if (link_valid[COPIES]) begin
        if (out_length == 0) begin
          out_first = ring_edge + 1;
        end
        if (out_length < 16) begin
          out_words[127 - 8 * out_length -: 8] = link_data[COPIES];
        end
        out_length++;
      end else if (out_length > 0) begin
        ring_run_done();
        out_length = 0;
        out_words = '0;
      end
    end
  end

  task automatic ring_run_done();
    ring_run_t run;
    if (ring_expected.size() == 0) begin
      fail($sformatf("run of %0d words (%h) left the chain with none expected", out_length, out_words));
      return;
    end
    run = ring_expected.pop_front();
    if (out_length != int'(run.length)) begin
      fail($sformatf("run of %0d words left the chain, sent %0d", out_length, run.length));
    end
    for (int i = 0; i < out_length && i < 16; i++) begin
      if (!(run.fetch && i >= 2 && i <= 7) && out_words[127 - 8 * i -: 8] !== run.words[127 - 8 * i -: 8]) begin
        fail($sformatf("word %0d left the chain as %h, expected %h (run %h)", i, out_words[127 - 8 * i -: 8],
                       run.words[127 - 8 * i -: 8], run.words));
      end
    end
    if (out_first != run.first_edge + RING_DELAY) begin
      fail($sformatf("run sent at ring edge %0d left the chain at edge %0d, expected %0d", run.first_edge, out_first,
                     run.first_edge + RING_DELAY));
    end
    if (run.fetch) begin
      reply = out_words[111:64];
      replies++;
    end
  endtask

  task automatic fetch(logic [7:0] hop, output logic fresh, output logic [7:0] status, output logic [31:0] result);
    int replies_before = replies;
    int waited = 0;
    frame(hop, CMD_FETCH, 16'h0, 32'h0);
    while (replies == replies_before && waited < 30) begin
      @(negedge ring_clk);
      waited++;
    end
    fresh = reply[40];
    status = reply[39:32];
    result = reply[31:0];
    if (replies == replies_before) begin
      fail($sformatf("no FETCH reply from hop %0d", hop));
      fresh = 1'b0;
    end
  endtask

  task automatic expect_register(logic [7:0] hop, logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    frame(hop, CMD_READ, address, 32'h0, 8);
    fetch(hop, fresh, status, data);
    if (!fresh) begin
      fail($sformatf("%s: READ %h at hop %0d refused, status %h", what, address, hop, status));
    end else if (data !== value) begin
      fail($sformatf("%s: READ %h at hop %0d gave %h, expected %h", what, address, hop, data, value));
    end
  endtask

  task automatic expect_status(logic [7:0] hop, logic [7:0] value, string what);
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    fetch(hop, fresh, status, data);
    if (status !== value) begin
      fail($sformatf("%s: status at hop %0d is %h, expected %h", what, hop, status, value));
    end
  endtask

  logic [159:0] case_memory [CASE_WORDS];

  task automatic test_hop_count();
    int index = 0;

    // tables and blanking for every copy at once
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_memory[i] = '0;
    end
    $readmemh("tests/cases/basic.hex", case_memory);
    if (case_memory[0][159:152] != KIND_WRITE) begin
      fail("case file tests/cases/basic.hex is missing or empty");
    end
    while (case_memory[index][159:152] == KIND_WRITE) begin
      frame(HOP_BROADCAST, CMD_WRITE, case_memory[index][95:80], case_memory[index][71:40]);
      index++;
    end
    ring_idle(8);
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_status(8'(copy), 8'h00, "broadcast configuration");
    end

    // each copy by its hop count, and no copy after its target
    for (int target = 0; target < COPIES; target++) begin
      frame(8'(target), CMD_WRITE, ADDR_GAIN, 32'h1000 + 32'(target), 8);
      for (int copy = 0; copy < COPIES; copy++) begin
        expect_register(8'(copy), ADDR_GAIN, copy <= target ? 32'h1000 + 32'(copy) : 32'h3c00,
                        $sformatf("after the write to hop %0d", target));
      end
    end

    // broadcast
    frame(HOP_BROADCAST, CMD_WRITE, ADDR_GAIN + 16'd1, 32'h2222, 8);
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_register(8'(copy), ADDR_GAIN + 16'd1, 32'h2222, "broadcast WRITE");
    end

    // a frame for a fourth copy leaves the chain with hop count 0, executed nowhere
    frame(8'(COPIES), CMD_WRITE, ADDR_GAIN + 16'd2, 32'h3333, 8);
    for (int copy = 0; copy < COPIES; copy++) begin
      expect_register(8'(copy), ADDR_GAIN + 16'd2, 32'h3c00, "frame beyond the chain");
      expect_status(8'(copy), 8'h00, "frame beyond the chain");
    end

    // pixels through every copy, with the reset coefficients
    while (case_memory[index][159:152] == KIND_MARK) begin
      index++;
    end
    while (case_memory[index][159:152] == KIND_PIXEL) begin
      if (case_memory[index][143:128] != 16'h0) begin
        pixel_gap(int'(case_memory[index][143:128]));
      end
      pixel(case_memory[index][115:80], case_memory[index][144], case_memory[index][145], case_memory[index][75:40]);
      index++;
    end
    drain();
    if (case_memory[index][159:152] != KIND_END) begin
      fail("case file tests/cases/basic.hex has records the chain does not use");
    end
  endtask

  task automatic watchdog();
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL %s: watchdog", test);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("+period_ns is missing");
      period_ns = 0.84175;
    end
    fork
      pixel_clock();
      ring_clock();
      watchdog();
    join_none

    #100.0;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(3);

    if (test == "r1_hop_count") begin
      test_hop_count();
    end else begin
      fail($sformatf("unknown test '%s'", test));
    end

    ring_idle(10);
    if (ring_expected.size() != 0) begin
      fail($sformatf("%0d runs never left the chain", ring_expected.size()));
    end
    if (latency_max < 0) begin
      fail("no pixel left the chain, so the latency was not measured");
    end else begin
      $display("FIGURE latency_clocks %0d", latency_max);
      if (latency_min != latency_max) begin
        fail($sformatf("latency varied from %0d to %0d clocks", latency_min, latency_max));
      end
    end
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d failures", test, failures);
    end else begin
      $display("BENCH PASS");
    end

    // stopping the clocks and the watchdog ends the run with the verdict as its last line
    disable fork;
  end

endmodule
