`timescale 1ns/1ps

/* verilator lint_off ZERODLY */

module icc_tb;

  localparam longint LATENCY = 46;
  localparam longint LATENCY_LIMIT = 56;
  localparam longint RING_DELAY = 2;
  localparam int CASE_WORDS = 4096;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;
  localparam real WATCHDOG_NS = 120000.0;

  // ring commands, hop counts and status flags
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;
  localparam logic [7:0] CMD_COMMIT = 8'h03;
  localparam logic [7:0] CMD_CANCEL = 8'h04;
  localparam logic [7:0] CMD_FETCH = 8'h05;
  localparam logic [7:0] CMD_CLEAR = 8'h06;
  localparam logic [7:0] HOP_SPENT = 8'd254;
  localparam logic [7:0] HOP_BROADCAST = 8'd255;
  localparam logic [7:0] FLAG_BLANKING = 8'h01;
  localparam logic [7:0] FLAG_PENDING = 8'h02;
  localparam logic [7:0] FLAG_RESET = 8'h04;
  localparam logic [7:0] FLAG_BUSY = 8'h08;
  localparam logic [7:0] FLAG_LENGTH = 8'h10;
  localparam logic [7:0] FLAG_ADDRESS = 8'h20;

  // register map
  localparam logic [15:0] ADDR_STATUS = 16'h0000;
  localparam logic [15:0] ADDR_BLANK_CLOCKS = 16'h0001;
  localparam logic [15:0] ADDR_GAIN = 16'h0010;
  localparam logic [15:0] ADDR_MATRIX = 16'h0020;
  localparam logic [15:0] ADDR_GRADE_SLOPE = 16'h0030;
  localparam logic [15:0] ADDR_GRADE_OFFSET = 16'h0034;
  localparam logic [15:0] ADDR_GRADE_SATURATION = 16'h0038;
  localparam logic [15:0] ADDR_HUE = 16'h0040;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam int HUE_VECTORS = 4;

  // case file records
  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_PIXEL = 8'h02;
  localparam logic [7:0] KIND_COMMIT = 8'h03;
  localparam logic [7:0] KIND_CANCEL = 8'h04;
  localparam logic [7:0] KIND_MARK = 8'h05;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic [35:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [35:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_clk_out;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  logic        scan_en_out;
  logic        test_mode_out;

  icc dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_clk_out  (ring_clk_out),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_in       (8'h00),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_out      (scan_out),
    .scan_en_out   (scan_en_out),
    .test_mode_out (test_mode_out)
  );

  string test = "";
  real   period_ns = 0.0;
  int    failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25) begin
      $display("BENCH FAIL %s t=%0.3f ns: %s", test, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note %s t=%0.3f ns: %s", test, $realtime, message);
  endfunction

  // clocks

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

  // pixel side: acceptance, expectations and the output check

  typedef struct packed {
    longint      accept;
    logic [35:0] data;
    logic        user;
    logic        last;
    logic        check;
  } expected_t;

  expected_t   expected[$];
  longint      pix_edge = 0;
  int          high_edges = 0;
  int          low_edges = 0;
  bit          monitor_on = 1'b0;
  bit          alternate_after_reset = 1'b0;
  bit          use_alternate = 1'b0;
  logic [35:0] drive_expected = '0;
  logic [35:0] drive_alternate = '0;
  logic        drive_check = 1'b0;
  longint      accepted = 0;
  realtime     pixel_released = 0.0;
  longint      reset_edge = 0;

  always @(posedge pix_clk) begin
    pix_edge++;
    if (!pix_rst_n) begin
      if (low_edges == 0) begin
        reset_edge = pix_edge;
        flush_lost();
        if (alternate_after_reset) begin
          use_alternate = 1'b1;
        end
      end
      low_edges++;
      high_edges = 0;
      if (low_edges >= 3) begin
        monitor_on = 1'b1;
      end
    end else begin
      low_edges = 0;
      if (high_edges < 1000000) begin
        high_edges++;
      end
    end

    if (s_axis_tvalid && high_edges >= 3) begin
      expected.push_back('{accept: pix_edge, data: use_alternate ? drive_alternate : drive_expected,
                           user: s_axis_tuser, last: s_axis_tlast, check: drive_check});
      accepted++;
    end
  end

  // a pixel that would reach the receiver after the second edge of a reset is lost in the pipeline
  function automatic void flush_lost();
    while (expected.size() > 0 && expected[$].accept + LATENCY >= reset_edge + 3) begin
      void'(expected.pop_back());
    end
  endfunction

  longint      outputs = 0;
  longint      first_output_edge = 0;
  longint      last_output_edge = 0;
  longint      latency_min = 1000;
  longint      latency_max = -1;
  logic [35:0] last_output = '0;
  bit          have_output = 1'b0;

  always @(negedge pix_clk) begin
    if (monitor_on) begin
      check_output(pix_edge + 1);
    end
  end

  task automatic check_output(longint now);
    expected_t entry;
    longint latency;
    if (m_axis_tvalid) begin
      if (expected.size() == 0) begin
        fail($sformatf("output pixel %h at edge %0d with none expected", m_axis_tdata, now));
      end else begin
        entry = expected.pop_front();
        latency = now - entry.accept;
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        if (latency != LATENCY) begin
          fail($sformatf("pixel accepted at edge %0d left after %0d clocks, expected %0d",
                         entry.accept, latency, LATENCY));
        end
        if (entry.check && m_axis_tdata !== entry.data) begin
          fail($sformatf("pixel accepted at edge %0d: m_axis_tdata %h, expected %h",
                         entry.accept, m_axis_tdata, entry.data));
        end
        if (m_axis_tuser !== entry.user || m_axis_tlast !== entry.last) begin
          fail($sformatf("pixel accepted at edge %0d: tuser %b tlast %b, expected %b %b",
                         entry.accept, m_axis_tuser, m_axis_tlast, entry.user, entry.last));
        end
      end
      if (outputs == 0) begin
        first_output_edge = now;
      end
      outputs++;
      last_output_edge = now;
      last_output = m_axis_tdata;
      have_output = 1'b1;
    end else begin
      if (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) begin
        fail($sformatf("tuser %b tlast %b while tvalid is low at edge %0d", m_axis_tuser, m_axis_tlast, now));
      end
      if (have_output && m_axis_tdata !== last_output) begin
        fail($sformatf("m_axis_tdata changed to %h while tvalid is low at edge %0d, held %h",
                       m_axis_tdata, now, last_output));
        last_output = m_axis_tdata;
      end
      if (expected.size() > 0 && now > expected[0].accept + LATENCY_LIMIT) begin
        fail($sformatf("pixel accepted at edge %0d never left", expected[0].accept));
        void'(expected.pop_front());
      end
    end
  endtask

  // pixel driver, at the falling edge

  task automatic pixel(logic [35:0] data, logic user, logic last, logic [35:0] result,
                       logic [35:0] alternate, logic check);
    @(negedge pix_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    drive_expected = result;
    drive_alternate = alternate;
    drive_check = check;
  endtask

  // the sideband is left random in gaps, since it must be ignored there
  task automatic pixel_gap(int clocks);
    repeat (clocks) begin
      @(negedge pix_clk);
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {4'($urandom), 32'($urandom)};
      s_axis_tuser = 1'($urandom);
      s_axis_tlast = 1'($urandom);
    end
  endtask

  task automatic pixel_stop();
    @(negedge pix_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic pixel_clocks(int clocks);
    repeat (clocks) @(negedge pix_clk);
  endtask

  task automatic drain();
    longint clocks = 0;
    while (expected.size() > 0 && clocks < 4 * LATENCY_LIMIT) begin
      @(negedge pix_clk);
      clocks++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d pixels still expected after draining", expected.size()));
      expected.delete();
    end
    pixel_clocks(4);
  endtask

  // ring side: driver, forwarding check and FETCH replies

  typedef struct packed {
    logic [127:0] words;
    logic [7:0]   length;
    logic         fetch;
    longint       first_edge;
  } ring_run_t;

  ring_run_t    ring_expected[$];
  ring_run_t    ring_observed[$];
  longint       ring_edge = 0;
  int           ring_low_edges = 0;
  bit           ring_monitor_on = 1'b0;
  bit           ring_free = 1'b0;
  longint       run_first_edge = 0;
  longint       exec_edge = 0;
  event         exec_drive;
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
    run.words = words;
    run.words[127:120] = forwarded_hop(words[127:120]);
    run.length = 8'(length);
    run.fetch = length >= 3 && words[127:120] == 8'd0 && words[119:112] == CMD_FETCH;
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      if (i == 0) begin
        run.first_edge = ring_edge + 1;
        run_first_edge = run.first_edge;
        if (!ring_free) begin
          ring_expected.push_back(run);
        end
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
    exec_edge = run_first_edge + 8;
    ring_idle(1);
    -> exec_drive;
    ring_idle(idle - 1);
  endtask

  logic [127:0] out_words = '0;
  int           out_length = 0;
  longint       out_first = 0;

  always @(negedge ring_clk_out) begin
    if (ring_monitor_on) begin
      if (ring_out_valid) begin
        if (out_length == 0) begin
          out_first = ring_edge + 1;
        end
        if (out_length < 16) begin
          out_words[127 - 8 * out_length -: 8] = ring_out_data;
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
    ring_run_t seen;
    seen.words = out_words;
    seen.length = 8'(out_length > 255 ? 255 : out_length);
    seen.fetch = 1'b0;
    seen.first_edge = out_first;
    if (ring_free) begin
      ring_observed.push_back(seen);
      return;
    end
    if (ring_expected.size() == 0) begin
      fail($sformatf("forwarded run of %0d words (%h) with none expected", out_length, out_words));
      return;
    end
    run = ring_expected.pop_front();
    if (out_length != int'(run.length)) begin
      fail($sformatf("forwarded run of %0d words, sent %0d (%h)", out_length, run.length, run.words));
    end
    for (int i = 0; i < out_length && i < 16; i++) begin
      if (!(run.fetch && i >= 2 && i <= 7) && out_words[127 - 8 * i -: 8] !== run.words[127 - 8 * i -: 8]) begin
        fail($sformatf("forwarded word %0d is %h, expected %h (run %h)", i, out_words[127 - 8 * i -: 8],
                       run.words[127 - 8 * i -: 8], run.words));
      end
    end
    if (out_first != run.first_edge + RING_DELAY) begin
      fail($sformatf("run sampled at ring edge %0d was forwarded at edge %0d, expected %0d", run.first_edge,
                     out_first, run.first_edge + RING_DELAY));
    end
    if (run.fetch && out_length == 8) begin
      reply = out_words[111:64];
      replies++;
    end
  endtask

  task automatic fetch(output logic fresh, output logic [7:0] status, output logic [31:0] result);
    int replies_before = replies;
    int waited = 0;
    frame(8'd0, CMD_FETCH, 16'h0, 32'h0);
    while (replies == replies_before && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    fresh = 1'b0;
    status = '0;
    result = '0;
    if (replies == replies_before) begin
      fail("no FETCH reply came back");
      return;
    end
    fresh = reply[40];
    status = reply[39:32];
    result = reply[31:0];
    if (reply[47:41] !== 7'd0 || status[7:6] !== 2'd0) begin
      fail($sformatf("FETCH reply has bits set that must be 0: %h", reply));
    end
  endtask

  // the previous request's outcome reaches the status register up to seven ring clocks after it executes
  task automatic expect_status(logic [7:0] value, string what);
    logic fresh;
    logic [7:0] status;
    logic [31:0] result;
    ring_idle(7);
    fetch(fresh, status, result);
    if (status !== value) begin
      fail($sformatf("%s: status %h, expected %h", what, status, value));
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    frame(8'd0, CMD_WRITE, address, data);
  endtask

  task automatic clear_status();
    frame(8'd0, CMD_CLEAR, 16'h0, 32'h0);
  endtask

  // eight idle words cover the request handshake, which takes at most seven ring clocks
  task automatic read_register(logic [15:0] address, output logic [31:0] data, output logic fresh,
                               output logic [7:0] status);
    frame(8'd0, CMD_READ, address, 32'h0, 8);
    fetch(fresh, status, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    read_register(address, data, fresh, status);
    if (!fresh) begin
      fail($sformatf("%s: READ %h refused, status %h", what, address, status));
    end else if (data !== value) begin
      fail($sformatf("%s: READ %h gave %h, expected %h", what, address, data, value));
    end
  endtask

  task automatic expect_refused_read(logic [15:0] address, logic [7:0] flag, string what);
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    read_register(address, data, fresh, status);
    if (fresh) begin
      fail($sformatf("%s: READ %h was answered (%h), expected a refusal", what, address, data));
    end
    if ((status & flag) == 8'h0) begin
      fail($sformatf("%s: READ %h status %h lacks flag %h", what, address, status, flag));
    end
  endtask

  // resets, moved off the pixel clock's rising edges

  task automatic pixel_reset(real length);
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    #(length);
    pix_rst_n = 1'b1;
    pixel_released = $realtime;
  endtask

  task automatic ring_reset(real length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(real length);
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length);
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    pixel_released = $realtime;
  endtask

  task automatic power_up(real length);
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    pixel_released = $realtime;
    ring_idle(3);
    pixel_clocks(4);
  endtask

  // case files

  logic [159:0] case_memory [CASE_WORDS];
  int           case_index = 0;
  int           section_start = 0;
  int           section_end = 0;

  function automatic logic [7:0] kind_at(int index);
    return index < CASE_WORDS ? case_memory[index][159:152] : KIND_END;
  endfunction

  function automatic logic [15:0] record_address(int index);
    return case_memory[index][95:80];
  endfunction

  function automatic logic [31:0] record_data(int index);
    return case_memory[index][71:40];
  endfunction

  // a table address that the case file never writes, searched upward from `first`
  function automatic logic [15:0] unused_entry(logic [15:0] first);
    logic [15:0] address = first;
    for (int i = 0; i < CASE_WORDS; i++) begin
      if (kind_at(i) == KIND_WRITE && record_address(i) == address) begin
        address++;
        i = -1;
      end
    end
    return address;
  endfunction

  task automatic load_case(string name);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_memory[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);
    if (kind_at(0) == KIND_END) begin
      fail($sformatf("case file tests/cases/%s.hex is missing or empty", name));
    end
    case_index = 0;
  endtask

  task automatic run_writes(logic [7:0] hop = 8'd0);
    logic [7:0] kind;
    while (kind_at(case_index) inside {KIND_WRITE, KIND_COMMIT, KIND_CANCEL}) begin
      kind = kind_at(case_index);
      if (kind == KIND_WRITE) begin
        frame(hop, CMD_WRITE, record_address(case_index), record_data(case_index));
      end else begin
        frame(hop, kind == KIND_COMMIT ? CMD_COMMIT : CMD_CANCEL, 16'h0, 32'h0);
      end
      case_index++;
    end
    ring_idle(8);
    expect_status(8'h00, "configuration frames");
  endtask

  task automatic play_record(int index, bit gapless);
    logic [159:0] record;
    int gap;
    record = case_memory[index];
    gap = gapless ? 0 : int'(record[143:128]);
    if (gap > 0) begin
      pixel_gap(gap);
    end
    pixel(record[115:80], record[144], record[145], record[75:40], record[35:0], record[146]);
  endtask

  task automatic run_pixels();
    section_start = case_index;
    while (kind_at(case_index) == KIND_PIXEL) begin
      play_record(case_index, 1'b0);
      case_index++;
    end
    section_end = case_index;
    pixel_stop();
  endtask

  task automatic run_to_mark(output int mark);
    logic [7:0] kind;
    forever begin
      kind = kind_at(case_index);
      if (kind inside {KIND_WRITE, KIND_COMMIT, KIND_CANCEL}) begin
        drain();
        run_writes();
      end else if (kind == KIND_PIXEL) begin
        run_pixels();
      end else if (kind == KIND_MARK) begin
        mark = int'(record_address(case_index));
        case_index++;
        return;
      end else begin
        if (kind != KIND_END) begin
          fail($sformatf("unknown record kind %h at line %0d of the case file", kind, case_index));
        end
        mark = -1;
        return;
      end
    end
  endtask

  task automatic run_case();
    int mark;
    do begin
      run_to_mark(mark);
    end while (mark >= 0);
    drain();
  endtask

  task automatic expect_mark(int wanted);
    int mark;
    run_to_mark(mark);
    if (mark != wanted) begin
      fail($sformatf("case file out of step: reached mark %0d, expected %0d", mark, wanted));
    end
  endtask

  // background video, replaying a pixel section until stopped

  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  bit traffic_gapless = 1'b0;

  task automatic traffic();
    int index = section_start;
    traffic_running = 1'b1;
    while (traffic_on) begin
      play_record(index, traffic_gapless);
      index = index + 1 == section_end ? section_start : index + 1;
    end
    pixel_stop();
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic(bit gapless);
    traffic_gapless = gapless;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait (traffic_running);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!traffic_running);
    drain();
  endtask

  // forwarded runs collected while a ring reset is in progress

  task automatic free_begin();
    ring_idle(4);
    if (ring_expected.size() != 0) begin
      fail($sformatf("%0d sent runs were never forwarded", ring_expected.size()));
      ring_expected.delete();
    end
    ring_observed.delete();
    ring_free = 1'b1;
  endtask

  task automatic free_end();
    ring_idle(4);
    ring_free = 1'b0;
  endtask

  // index of the first sent run from `first` on whose forwarded form starts with the observed run, or -1
  function automatic int match_run(ring_run_t seen, logic [127:0] sent [4], int count, int first);
    for (int i = first; i < count; i++) begin
      logic [127:0] mask;
      mask = seen.length >= 16 ? '1 : ~({128{1'b1}} >> (8 * seen.length));
      if ((seen.words & mask) == (sent[i] & mask) && seen.length <= 8) begin
        return i;
      end
    end
    return -1;
  endfunction

  // the full register list: address, width and reset value

  typedef struct packed {
    logic [15:0] address;
    int          width;
    logic [31:0] reset;
  } register_t;

  register_t registers[$];

  function automatic void build_registers();
    registers.delete();
    for (int c = 0; c < 3; c++) begin
      registers.push_back('{ADDR_GAIN + 16'(c), 16, 32'h3c00});
    end
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 3; k++) begin
        registers.push_back('{ADDR_MATRIX + 16'(3 * r + k), 16, r == k ? 32'h3c00 : 32'h0});
      end
    end
    for (int c = 0; c < 3; c++) begin
      registers.push_back('{ADDR_GRADE_SLOPE + 16'(c), 12, 32'h400});
      registers.push_back('{ADDR_GRADE_OFFSET + 16'(c), 12, 32'h0});
    end
    registers.push_back('{ADDR_GRADE_SATURATION, 12, 32'h400});
    for (int i = 0; i < HUE_VECTORS; i++) begin
      registers.push_back('{ADDR_HUE + 16'(4 * i), 11, 32'h0});
      registers.push_back('{ADDR_HUE + 16'(4 * i + 1), 8, 32'h0});
      registers.push_back('{ADDR_HUE + 16'(4 * i + 2), 8, 32'h0});
      registers.push_back('{ADDR_HUE + 16'(4 * i + 3), 24, 32'h0});
    end
  endfunction

  function automatic logic [31:0] mask_of(int width);
    return width >= 32 ? 32'hffffffff : (32'h1 << width) - 32'h1;
  endfunction

  // tests

  task automatic run_workload();
    longint inputs_before;
    longint span;
    real throughput;
    load_case("workload");
    while (kind_at(case_index) != KIND_PIXEL && kind_at(case_index) != KIND_END) begin
      run_writes();
    end
    drain();
    inputs_before = accepted;
    outputs = 0;
    run_pixels();
    drain();
    span = last_output_edge - first_output_edge + 1;
    if (outputs == 0 || outputs != accepted - inputs_before) begin
      fail($sformatf("workload: %0d pixels accepted, %0d left", accepted - inputs_before, outputs));
    end
    throughput = outputs == 0 ? 0.0 : real'(outputs) / real'(span);
    $display("FIGURE throughput_ppc %0.3f", throughput);
    if (outputs != longint'(section_end) - longint'(section_start)) begin
      fail($sformatf("workload: %0d of %0d pixels left the block", outputs, section_end - section_start));
    end
    if (throughput < 1.0) begin
      fail($sformatf("workload: %0d pixels over %0d clocks", outputs, span));
    end
  endtask

  task automatic test_commands();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] table_word;
    logic [15:0] table_address;
    logic fresh;
    logic [7:0] status;
    logic [15:0] unmapped [16] = '{16'h0002, 16'h000f, 16'h0013, 16'h0029, 16'h0033, 16'h0037, 16'h0039,
                                   16'h0050, 16'h005b, 16'h0100, 16'h0fff, 16'h1900, 16'h0240, 16'h0241,
                                   16'h0242, 16'h024f};
    logic [31:0] last_vector [4] = '{32'h05a3, 32'h00c6, 32'h009b, 32'ha55a3c};
    logic [31:0] word;
    int mark;

    // reset values, before anything is written
    build_registers();
    expect_register(ADDR_BLANK_CLOCKS, 32'hffff, "reset value of BLANK_CLOCKS");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    foreach (registers[i]) begin
      if (i % 3 == 0 || i == registers.size() - 1) begin
        expect_register(registers[i].address, registers[i].reset, "reset value");
      end
    end

    load_case("basic");
    run_to_mark(mark);
    table_address = record_address(1);
    table_word = record_data(1);

    // table words in blanking, away from the entries that the pixels read
    expect_register(table_address, table_word, "table word written in blanking");
    table_address = unused_entry(ADDR_TABLE + 16'h0880);
    write_register(table_address, 32'hdeadbeef);
    expect_register(table_address, 32'hdeadbeef, "table word of the last table");
    table_address = unused_entry(ADDR_TABLE);
    write_register(table_address, 32'h8001fffe);
    expect_register(table_address, 32'h8001fffe, "table word of the first table");

    // the second write leaves the first word on the SRAM output, so a stale read register shows it
    for (int t = 3; t < 6; t++) begin
      table_address = unused_entry(ADDR_TABLE + 16'(256 * t + 16 * t));
      word = 32'h7f01_c003 ^ (32'(t) << 20);
      write_register(table_address, ~word);
      write_register(table_address, word);
      expect_register(table_address, word, $sformatf("log encode table word of table %0d", t));
    end

    // every coefficient register holds its own value and only its width
    foreach (registers[i]) begin
      write_register(registers[i].address, 32'ha5c3_0000 ^ {registers[i].address, registers[i].address} ^ 32'($urandom));
    end
    foreach (registers[i]) begin
      frame(8'd0, CMD_READ, registers[i].address, 32'h0, 8);
      fetch(fresh, status, data);
      if (!fresh || (data & ~mask_of(registers[i].width)) != 32'h0) begin
        fail($sformatf("register %h read back %h (fresh %b), wider than %0d bits", registers[i].address, data,
                       fresh, registers[i].width));
      end
      registers[i].reset = data;
    end
    foreach (registers[i]) begin
      if (i % 4 == 1) begin
        write_register(registers[i].address, 32'hffffffff);
        registers[i].reset = mask_of(registers[i].width);
      end
    end
    foreach (registers[i]) begin
      expect_register(registers[i].address, registers[i].reset, "register after writes to all others");
    end
    expect_status(8'h00, "register writes");
    write_register(ADDR_BLANK_CLOCKS, 32'h1234_0020);
    expect_register(ADDR_BLANK_CLOCKS, 32'h0020, "BLANK_CLOCKS keeps 16 bits");

    // vector 3 first, then the same fields of the other vectors and a register outside qualify
    foreach (last_vector[f]) begin
      write_register(ADDR_HUE + 16'(12 + f), last_vector[f]);
      registers[registers.size() - 4 + f].reset = last_vector[f];
    end
    foreach (registers[i]) begin
      if (registers[i].address >= ADDR_HUE && registers[i].address < ADDR_HUE + 16'd12) begin
        registers[i].reset = (32'h0013_5a21 + 32'h0101_0101 * registers[i].address) & mask_of(registers[i].width);
        write_register(registers[i].address, registers[i].reset);
      end
    end
    write_register(ADDR_GAIN + 16'd1, registers[1].reset);
    foreach (registers[i]) begin
      if (registers[i].address >= ADDR_HUE) begin
        expect_register(registers[i].address, registers[i].reset, "hue register after writes to the other vectors");
      end
    end

    // unmapped addresses and STATUS answer ADDRESS, and a refused READ keeps the result copy
    expect_register(ADDR_GAIN, registers[0].reset, "result copy before refused reads");
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'h1);
      expect_status(FLAG_ADDRESS, $sformatf("WRITE to unmapped %h", unmapped[i]));
      clear_status();
    end
    write_register(ADDR_STATUS, 32'h1);
    expect_status(FLAG_ADDRESS, "WRITE to STATUS");
    clear_status();
    expect_refused_read(16'h0058, FLAG_ADDRESS, "READ of a seventh hue vector");
    fetch(fresh, status, data);
    if (fresh || data !== registers[0].reset) begin
      fail($sformatf("refused READ changed the result copy to %h (fresh %b)", data, fresh));
    end
    clear_status();
    expect_refused_read(16'h0243, FLAG_ADDRESS, "READ of a hue address with bit 9 set");
    clear_status();
    foreach (registers[i]) begin
      if (registers[i].address >= ADDR_HUE) begin
        expect_register(registers[i].address, registers[i].reset, "hue register after writes with bit 9 set");
      end
    end

    // unknown commands
    foreach (unmapped[i]) begin
      if (i < 4) begin
        frame(8'd0, i == 0 ? 8'h00 : i == 1 ? 8'h07 : i == 2 ? 8'h80 : 8'hff, ADDR_GAIN, 32'h1111);
        expect_status(FLAG_ADDRESS, "unknown command");
        clear_status();
      end
    end
    expect_register(ADDR_GAIN, registers[0].reset, "unknown command must not write");

    // fresh flag: set by READ, cleared by FETCH, result kept after later writes
    frame(8'd0, CMD_READ, ADDR_GAIN + 16'd1, 32'h0, 8);
    fetch(fresh, status, data);
    if (!fresh || data !== registers[1].reset) begin
      fail($sformatf("READ then FETCH gave %h fresh %b", data, fresh));
    end
    write_register(ADDR_GAIN + 16'd1, 32'h3555);
    fetch(fresh, status, value);
    if (fresh || value !== data) begin
      fail($sformatf("second FETCH gave %h fresh %b, expected %h not fresh", value, fresh, data));
    end
    registers[1].reset = 32'h3555;

    // hop counts: only 0 and 255 execute
    frame(8'd1, CMD_WRITE, ADDR_GAIN, 32'h1001);
    frame(8'd253, CMD_WRITE, ADDR_GAIN, 32'h1002);
    frame(8'd254, CMD_WRITE, ADDR_GAIN, 32'h1003);
    frame(8'd7, CMD_CLEAR, 16'h0, 32'h0);
    expect_register(ADDR_GAIN, registers[0].reset, "frames for other nodes must not execute");

    // broadcast WRITE, READ, FETCH and CLEAR
    frame(HOP_BROADCAST, CMD_WRITE, ADDR_GAIN + 16'd2, 32'h4321);
    expect_register(ADDR_GAIN + 16'd2, 32'h4321, "broadcast WRITE");
    frame(HOP_BROADCAST, CMD_READ, ADDR_GAIN + 16'd2, 32'h0, 8);
    frame(HOP_BROADCAST, CMD_FETCH, 16'h0, 32'h0, 2);
    fetch(fresh, status, data);
    if (!fresh || data !== 32'h4321) begin
      fail($sformatf("broadcast READ then FETCH gave %h fresh %b (a broadcast FETCH must do nothing)", data, fresh));
    end
    write_register(16'h0002, 32'h0);
    frame(HOP_BROADCAST, CMD_CLEAR, 16'h0, 32'h0);
    expect_status(8'h00, "broadcast CLEAR");

    // frames of seven and nine words, a single word and two frames without an idle word
    ring_run({8'd0, CMD_WRITE, ADDR_GAIN, 32'h2007, 64'h0}, 7);
    ring_idle(1);
    expect_status(FLAG_LENGTH, "seven-word frame");
    clear_status();
    ring_run({8'd0, CMD_WRITE, ADDR_GAIN, 32'h2009, 8'h55, 56'h0}, 9);
    ring_idle(1);
    expect_status(FLAG_LENGTH, "nine-word frame");
    clear_status();
    ring_run({8'd0, 120'h0}, 1);
    ring_idle(1);
    expect_status(FLAG_LENGTH, "one-word run");
    clear_status();
    ring_run({8'd0, CMD_WRITE, ADDR_GAIN, 32'h2016, 8'd0, CMD_WRITE, ADDR_GAIN, 32'h2017}, 16);
    ring_idle(1);
    expect_status(FLAG_LENGTH, "two frames without an idle word");
    clear_status();
    ring_run({8'd3, CMD_WRITE, ADDR_GAIN, 32'h2003, 64'h0}, 7);
    ring_idle(1);
    ring_run({8'd3, CMD_WRITE, ADDR_GAIN, 32'h2003, 8'h00, 56'h0}, 9);
    ring_idle(1);
    expect_status(8'h00, "wrong lengths for another node");
    expect_register(ADDR_GAIN, registers[0].reset, "runs of the wrong length must not execute");

    // commit and cancel with no video
    frame(8'd0, CMD_COMMIT, 16'h0, 32'h0, 8);
    expect_register(ADDR_STATUS, 32'h1 | 32'he, "STATUS with a commit pending in blanking");

    // A refused write sets its flag no sooner than four ring clocks after the idle word that
    // executes it (request, first acknowledge flop, and two clocks to take the result). A FETCH
    // after one or two idle words has taken its snapshot by then, so word 3 must not show the
    // flag, even though it can arrive while word 2 passes.
    for (int trial = 0; trial < 8; trial++) begin
      int idle = 1 + trial % 2;
      ring_idle(trial);
      frame(8'd0, CMD_WRITE, ADDR_GAIN, 32'h1, idle);
      fetch(fresh, status, data);
      if (status !== 8'h00) begin
        fail($sformatf("FETCH %0d idle words after a refused write: status %h, expected 00", idle, status));
      end
      fetch(fresh, status, data);
      if (status !== FLAG_PENDING) begin
        fail($sformatf("second FETCH after a refused write: status %h, expected %h", status, FLAG_PENDING));
      end
      clear_status();
    end
    frame(8'd0, CMD_CANCEL, 16'h0, 32'h0, 8);
    expect_register(ADDR_STATUS, 32'he, "STATUS after CANCEL in blanking");
    expect_status(8'h00, "COMMIT and CANCEL");

    // pixels with the reset coefficients, since nothing was committed
    run_case();
  endtask

  task automatic test_r2_framing();
    logic [127:0] sent [4];
    logic [31:0] values [4];
    logic [15:0] targets [4] = '{ADDR_GAIN, ADDR_GAIN + 16'd1, ADDR_GAIN + 16'd2, ADDR_MATRIX + 16'd1};
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    bit forwarded [4];
    bit whole [4];
    int index;

    load_case("basic");
    expect_mark(1);
    run_pixels();
    drain();
    start_traffic(1'b0);

    // a frame of seven or nine words is not executed, and the next frame is
    ring_run({8'd0, CMD_WRITE, ADDR_GAIN, 32'h1007, 64'h0}, 7);
    ring_idle(1);
    frame(8'd0, CMD_WRITE, ADDR_GAIN + 16'd1, 32'h2007);
    ring_run({8'd0, CMD_WRITE, ADDR_GAIN, 32'h1009, 8'h00, 56'h0}, 9);
    ring_idle(1);
    frame(8'd0, CMD_WRITE, ADDR_GAIN + 16'd2, 32'h2009, 8);
    expect_status(FLAG_LENGTH, "frames of seven and nine words");
    clear_status();
    expect_register(ADDR_GAIN, 32'h3c00, "frames of seven and nine words must not execute");
    expect_register(ADDR_GAIN + 16'd1, 32'h2007, "frame after a seven-word run");
    expect_register(ADDR_GAIN + 16'd2, 32'h2009, "frame after a nine-word run");

    // a burst with the ring reset released at each word of its second frame
    for (int k = 0; k <= 8; k++) begin
      foreach (values[i]) begin
        values[i] = 32'h0100 * (k + 1) + 32'(i);
        sent[i] = {HOP_SPENT, CMD_WRITE, targets[i], values[i], 64'h0};
      end
      free_begin();
      fork
        begin
          frame(8'd0, CMD_WRITE, targets[0], values[0], 6);
          frame(8'd0, CMD_WRITE, targets[1], values[1]);
          frame(8'd0, CMD_WRITE, targets[2], values[2]);
          frame(8'd0, CMD_WRITE, targets[3], values[3]);
        end
        begin
          repeat (14 + k - 4) @(negedge ring_clk);
          ring_reset(40.0);
        end
      join
      ring_idle(12);
      free_end();

      foreach (forwarded[i]) begin
        forwarded[i] = 1'b0;
        whole[i] = 1'b0;
      end
      index = 0;
      foreach (ring_observed[j]) begin
        index = match_run(ring_observed[j], sent, 4, index);
        if (index < 0) begin
          fail($sformatf("release at word %0d: forwarded run %h of %0d words matches no sent frame",
                         k, ring_observed[j].words, ring_observed[j].length));
          index = 0;
        end else begin
          forwarded[index] = 1'b1;
          whole[index] = ring_observed[j].length == 8;
          index++;
        end
      end
      if (!whole[0]) begin
        fail($sformatf("release at word %0d: frame before the reset was not forwarded whole", k));
      end
      if (whole[1]) begin
        fail($sformatf("release at word %0d: frame that began in the reset was forwarded whole", k));
      end
      if (forwarded[1] && k < 4) begin
        fail($sformatf("release at word %0d: part of a frame that began in the reset was forwarded", k));
      end
      if (k <= 5 && !whole[2]) begin
        fail($sformatf("release at word %0d: the frame after the idle word was not forwarded", k));
      end
      if (forwarded[2] && !whole[2]) begin
        fail($sformatf("release at word %0d: part of the frame after the reset was forwarded", k));
      end
      if (!whole[3]) begin
        fail($sformatf("release at word %0d: the last frame of the burst was not forwarded", k));
      end

      for (int i = 1; i < 4; i++) begin
        read_register(targets[i], data, fresh, status);
        if (!fresh) begin
          fail($sformatf("release at word %0d: READ %h refused, status %h", k, targets[i], status));
        end else if ((data == values[i]) != whole[i]) begin
          fail($sformatf("release at word %0d: frame %0d executed %b but forwarded whole %b", k, i,
                         data == values[i], whole[i]));
        end
      end
      expect_status(8'h00, $sformatf("release at word %0d", k));
    end

    stop_traffic();
  endtask

  task automatic test_r3_reload();
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    int first_fresh;

    // the reload is sent at the nine-clock spacing and its status read back at the end
    load_case("r3_reload");
    run_case();

    // twenty reads back to back, each needing the pixel domain
    for (int i = 0; i < 20; i++) begin
      frame(8'd0, CMD_READ, i % 2 == 0 ? ADDR_GAIN : ADDR_GRADE_SATURATION, 32'h0);
    end
    ring_idle(8);
    fetch(fresh, status, data);
    if ((status & FLAG_BUSY) != 8'h00) begin
      fail("a READ at the nine-clock spacing was refused as BUSY");
    end
    if (status != 8'h00 || !fresh) begin
      fail($sformatf("reads at the nine-clock spacing: status %h fresh %b", status, fresh));
    end

    // handshake length: the smallest gap between a READ and the FETCH that finds the result
    first_fresh = -1;
    for (int idle = 1; idle <= 9; idle++) begin
      fetch(fresh, status, data);
      frame(8'd0, CMD_READ, ADDR_GAIN + 16'd1, 32'h0, idle);
      fetch(fresh, status, data);
      if (fresh && first_fresh < 0) begin
        first_fresh = idle;
      end
    end
    if (first_fresh < 0) begin
      fail("no READ result came back within nine idle words");
    end else begin
      note($sformatf("READ result taken within %0d ring clocks of execution", first_fresh + 1));
    end
    expect_status(8'h00, "handshake measurement");
  endtask

  task automatic test_r4_pixel_reset();
    int mark;
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    logic [31:0] value;
    logic [7:0] read_status;
    longint fall_edge;
    int offset;

    load_case("r4_pixel_reset");
    run_to_mark(mark);
    drain();
    alternate_after_reset = 1'b1;

    // a minimum-length pixel reset in gapless traffic, with pixels in every clock after it
    start_traffic(1'b1);
    pixel_clocks(300);
    pixel_reset(40.0);
    pixel_clocks(200);
    stop_traffic();
    if (!use_alternate) begin
      fail("pixel reset was not seen by the bench");
    end
    start_traffic(1'b0);

    // frames started in each ring clock around both edges of the reset
    for (int start = -17; start <= 2; start++) begin
      value = 32'h5000 + 32'(start + 32);
      fork
        begin
          ring_idle(start < 0 ? 0 : start);
          frame(8'd0, CMD_WRITE, ADDR_GAIN, value);
        end
        begin
          repeat (start < 0 ? -start : 0) @(negedge ring_clk);
          @(posedge ring_clk);
          fall_edge = ring_edge + 1;
          pixel_reset(40.0);
        end
      join
      offset = int'(exec_edge - fall_edge);
      ring_idle(12);
      fetch(fresh, status, data);
      read_register(ADDR_GAIN, data, fresh, read_status);
      if (!fresh) begin
        fail($sformatf("frame ending %0d ring clocks after the fall: READ refused", offset));
      end else begin
        value = 32'h5000 + 32'(start + 32);
        if (data != 32'h3c00 && data != value) begin
          fail($sformatf("frame ending %0d ring clocks after the fall: GAIN[0] %h, expected %h or 3c00", offset,
                         data, value));
        end
        if ((status & FLAG_RESET) != 0 && data != 32'h3c00) begin
          fail($sformatf("frame ending %0d ring clocks after the fall: RESET set but the write took effect", offset));
        end
        if (offset >= 0 && offset <= 5 && ((status & FLAG_RESET) == 0 || data != 32'h3c00)) begin
          fail($sformatf("frame ending %0d ring clocks after the fall: status %h GAIN[0] %h, expected RESET",
                         offset, status, data));
        end
        if (offset <= -8 && (status != 8'h00 || data != 32'h3c00)) begin
          fail($sformatf("frame ending %0d ring clocks before the fall: status %h GAIN[0] %h", -offset, status, data));
        end
        if (offset >= 9 && (status != 8'h00 || data != value)) begin
          fail($sformatf("frame ending %0d ring clocks after the fall: status %h GAIN[0] %h, expected %h", offset,
                         status, data, value));
        end
      end
      clear_status();
    end

    stop_traffic();
  endtask

  task automatic test_r5_blanking();
    logic [15:0] entry;
    logic [31:0] word;
    logic [15:0] late_entry;
    logic [31:0] late_word;
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    longint last_pixel_edge;
    longint clocks;
    int accepted_reads;
    int refused_reads;

    // no source yet: a table write 0.5 us after reset is refused
    load_case("r5_blanking");
    entry = record_address(0);
    word = record_data(0);
    #(pixel_released + 500.0 - 90.0 - $realtime);
    write_register(entry, ~word);
    expect_status(FLAG_BLANKING, "table write 0.5 us after reset with no source");
    clear_status();
    expect_register(ADDR_STATUS, 32'h0, "STATUS shows no stage in blanking after reset");

    // short blanking, then the tables of the first picture
    write_register(ADDR_BLANK_CLOCKS, 32'd200);
    ring_idle(4);
    expect_register(ADDR_STATUS, 32'he, "STATUS shows every stage in blanking");
    run_writes();
    late_entry = record_address(case_index - 1);
    late_word = record_data(case_index - 1);
    expect_mark(1);

    // a table write in a horizontal gap shorter than BLANK_CLOCKS is refused
    fork
      expect_mark(2);
      begin
        #300.0;
        write_register(late_entry, ~late_word);
        expect_register(ADDR_STATUS, 32'h0, "STATUS in the active picture");
        expect_refused_read(late_entry, FLAG_BLANKING, "table READ in a horizontal gap");
        clear_status();
      end
    join
    drain();
    pixel_clocks(220);

    // the source stopped in mid-frame: the stages are in blanking again
    expect_register(late_entry, late_word, "table word after a refused write");
    run_writes();
    late_entry = record_address(case_index - 1);
    late_word = record_data(case_index - 1);
    expect_mark(3);
    expect_mark(4);

    // a pixel reset ending in a horizontal gap, and a table write 0.5 us later
    drain();
    expect_mark(5);
    fork
      begin
        #12.0;
        pixel_reset(40.0);
      end
      expect_mark(6);
      begin
        #(12.0 + 40.0 + 500.0 - 80.0);
        write_register(late_entry, ~late_word);
        ring_idle(8);
      end
    join
    expect_status(FLAG_BLANKING, "table write 0.5 us after a pixel reset in a horizontal gap");
    clear_status();
    drain();

    // BLANK_CLOCKS counts from the last pixel
    last_pixel_edge = pix_edge;
    write_register(ADDR_BLANK_CLOCKS, 32'd1500);
    frame(8'd0, CMD_WRITE, late_entry, ~late_word, 8);
    clocks = pix_edge - last_pixel_edge;
    expect_status(clocks < 1400 ? FLAG_BLANKING : 8'h00,
                  $sformatf("table write %0d clocks after the last pixel with BLANK_CLOCKS 1500", clocks));
    clear_status();
    while (pix_edge - last_pixel_edge < 1600) begin
      ring_idle(1);
    end
    frame(8'd0, CMD_WRITE, late_entry, late_word, 8);
    clocks = pix_edge - last_pixel_edge;
    expect_status(8'h00, $sformatf("table write %0d clocks after the last pixel with BLANK_CLOCKS 1500", clocks));
    expect_register(late_entry, late_word, "table word written in blanking");

    // BLANK_CLOCKS 0: gapless pixels refuse every table access, sparse ones race them
    write_register(ADDR_BLANK_CLOCKS, 32'd0);
    accepted_reads = 0;
    refused_reads = 0;
    fork
      expect_mark(-1);
      begin
        frame(8'd0, CMD_WRITE, late_entry, ~late_word);
        expect_status(FLAG_BLANKING, "table write between gapless pixels with BLANK_CLOCKS 0");
        clear_status();
        expect_refused_read(late_entry, FLAG_BLANKING, "table READ between gapless pixels with BLANK_CLOCKS 0");
        clear_status();
        for (int i = 0; i < 8; i++) begin
          frame(8'd0, CMD_WRITE, late_entry, late_word);
          read_register(late_entry, data, fresh, status);
          if (fresh) begin
            accepted_reads++;
            if (data !== late_word) begin
              fail($sformatf("table READ between pixels gave %h, expected %h", data, late_word));
            end
          end else begin
            refused_reads++;
          end
          clear_status();
        end
      end
    join
    note($sformatf("table READs between sparse pixels: %0d answered, %0d refused", accepted_reads, refused_reads));
  endtask

  task automatic test_r6_commit();
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    logic [15:0] address;
    logic [31:0] value;

    load_case("r6_commit");
    expect_mark(1);
    expect_mark(2);
    expect_mark(3);

    // commit pending between two parts of a frame
    expect_register(ADDR_STATUS, 32'hf, "STATUS with a commit armed in a pause of the picture");
    write_register(ADDR_GAIN, 32'h1234);
    expect_status(FLAG_PENDING, "shadow write while a commit is pending");
    clear_status();

    // the old frame's last pixel and the new frame's first pixel, back to back
    expect_mark(4);
    drain();
    expect_register(ADDR_STATUS, 32'he, "STATUS after the swap");

    // a commit with no video is withdrawn by CANCEL
    address = record_address(case_index);
    value = record_data(case_index);
    expect_mark(5);
    frame(8'd0, CMD_COMMIT, 16'h0, 32'h0, 8);
    expect_register(ADDR_STATUS, 32'hf, "STATUS with a commit pending and no video");
    write_register(address, value ^ 32'h0001);
    expect_status(FLAG_PENDING, "shadow write while a commit is pending with no video");
    clear_status();
    expect_register(address, value, "shadow register after a refused write");
    frame(8'd0, CMD_COMMIT, 16'h0, 32'h0, 8);
    expect_status(8'h00, "second COMMIT while pending");
    frame(8'd0, CMD_CANCEL, 16'h0, 32'h0, 8);
    expect_status(8'h00, "CANCEL of an armed commit");
    expect_register(ADDR_STATUS, 32'he, "STATUS after CANCEL");
    write_register(address, value);
    frame(8'd0, CMD_CANCEL, 16'h0, 32'h0, 8);
    expect_status(8'h00, "shadow write after CANCEL, and CANCEL with nothing pending");

    // CANCEL arriving just after the start-of-frame pixel is refused, and the swap completes
    expect_mark(6);
    fork
      frame(8'd0, CMD_CANCEL, 16'h0, 32'h0, 8);
      begin
        @(exec_drive);
        #3.5;
        expect_mark(7);
      end
    join
    drain();
    expect_status(FLAG_PENDING, "CANCEL after the start-of-frame pixel");
    clear_status();
    expect_register(ADDR_STATUS, 32'he, "STATUS after a refused CANCEL");

    // a cancelled commit leaves the next frame on the old set
    expect_mark(8);
    frame(8'd0, CMD_COMMIT, 16'h0, 32'h0, 8);
    frame(8'd0, CMD_CANCEL, 16'h0, 32'h0, 8);
    expect_status(8'h00, "COMMIT then CANCEL before video");
    expect_mark(9);
    run_case();
  endtask

  task automatic test_reset_min();
    longint target;
    logic [31:0] data;
    logic fresh;
    logic [7:0] status;
    logic [31:0] value;
    logic [31:0] previous;

    load_case("basic");
    expect_mark(1);
    run_pixels();
    drain();
    start_traffic(1'b0);
    previous = 32'h3c00;

    // a ring reset started in each ring clock of a request's handshake
    for (int start = -3; start <= 9; start++) begin
      value = 32'h6000 + 32'(start + 16);
      free_begin();
      target = ring_edge + 8 + longint'(start);
      fork
        frame(8'd0, CMD_WRITE, ADDR_GAIN + 16'd1, value, 12);
        begin
          wait (ring_edge >= target);
          ring_reset(40.0);
        end
      join
      ring_idle(8);
      free_end();
      foreach (ring_observed[j]) begin
        if (ring_observed[j].length > 8 || ring_observed[j].words[127:120] != HOP_SPENT
            || (ring_observed[j].length > 1 && ring_observed[j].words[119:112] != CMD_WRITE)) begin
          fail($sformatf("ring reset at %0d: forwarded run %h of %0d words", start, ring_observed[j].words,
                         ring_observed[j].length));
        end
      end
      fetch(fresh, status, data);
      if (fresh || status != 8'h00 || data != 32'h0) begin
        fail($sformatf("ring reset at %0d: fresh %b status %h result %h, expected all cleared", start, fresh,
                       status, data));
      end
      write_register(ADDR_GAIN + 16'd2, value);
      read_register(ADDR_GAIN + 16'd1, data, fresh, status);
      if (status != 8'h00) begin
        fail($sformatf("ring reset at %0d: the next WRITE was refused, status %h", start, status));
      end
      if (!fresh || (data != value && data != previous)) begin
        fail($sformatf("ring reset at %0d: GAIN[1] %h fresh %b, expected %h or %h", start, data, fresh, value, previous));
      end else if ((start <= -3 && data != previous) || (start >= 9 && data != value)) begin
        fail($sformatf("ring reset at %0d: GAIN[1] %h", start, data));
      end
      previous = data;
      expect_register(ADDR_GAIN + 16'd2, value, $sformatf("WRITE after a ring reset at %0d", start));
      exec_edge = 0;
    end

    // both resets together, over the same clocks
    for (int start = -3; start <= 9; start++) begin
      value = 32'h7000 + 32'(start + 16);
      free_begin();
      target = ring_edge + 8 + longint'(start);
      fork
        frame(8'd0, CMD_WRITE, ADDR_GAIN + 16'd1, value, 12);
        begin
          wait (ring_edge >= target);
          both_resets(40.0);
        end
      join
      ring_idle(8);
      free_end();
      fetch(fresh, status, data);
      if (fresh || status != 8'h00 || data != 32'h0) begin
        fail($sformatf("both resets at %0d: fresh %b status %h result %h, expected all cleared", start, fresh,
                       status, data));
      end
      expect_register(ADDR_GAIN + 16'd1, 32'h3c00, $sformatf("GAIN[1] after both resets at %0d", start));
      write_register(ADDR_GAIN + 16'd2, value);
      expect_register(ADDR_GAIN + 16'd2, value, $sformatf("WRITE after both resets at %0d", start));
      expect_status(8'h00, $sformatf("after both resets at %0d", start));
      exec_edge = 0;
    end

    stop_traffic();
  endtask

  // run

  task automatic finish_run();
    drain();
    ring_idle(6);
    if (ring_expected.size() != 0) begin
      fail($sformatf("%0d sent runs were never forwarded", ring_expected.size()));
    end
    if (latency_max < 0) begin
      fail("no pixel left the block, so the latency was not measured");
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

    power_up(test == "reset_min" ? 40.0 : 100.0);
    case (test)
      "workload": run_workload();
      "gaps": begin load_case("gaps"); run_case(); end
      "extremes_float": begin load_case("extremes_float"); run_case(); end
      "extremes_fixed": begin load_case("extremes_fixed"); run_case(); end
      "commands": test_commands();
      "r2_framing": test_r2_framing();
      "r3_reload": test_r3_reload();
      "r4_pixel_reset": test_r4_pixel_reset();
      "r5_blanking": test_r5_blanking();
      "r6_commit": test_r6_commit();
      "reset_min": test_reset_min();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();

    // stopping the clocks and the watchdog ends the run with the verdict as its last line
    disable fork;
  end

endmodule
