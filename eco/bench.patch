diff --git a/design.json b/design.json
index 9044c71..3c16a6c 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=r4_pixel_reset",
       "+test=r5_blanking",
       "+test=r6_commit",
-      "+test=reset_min"
+      "+test=reset_min",
+      "+test=clamp"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/icc_tb.sv b/tb/icc_tb.sv
index add9bbc..122d719 100644
--- a/tb/icc_tb.sv
+++ b/tb/icc_tb.sv
@@ -31,6 +31,8 @@ module icc_tb;
   // register map
   localparam logic [15:0] ADDR_STATUS = 16'h0000;
   localparam logic [15:0] ADDR_BLANK_CLOCKS = 16'h0001;
+  localparam logic [15:0] ADDR_CLAMP_LOW = 16'h0004;
+  localparam logic [15:0] ADDR_CLAMP_HIGH = 16'h0005;
   localparam logic [15:0] ADDR_GAIN = 16'h0010;
   localparam logic [15:0] ADDR_MATRIX = 16'h0020;
   localparam logic [15:0] ADDR_GRADE_SLOPE = 16'h0030;
@@ -154,12 +156,39 @@ module icc_tb;
   realtime     pixel_released = 0.0;
   longint      reset_edge = 0;
 
+  // clamp bounds expected at acceptance
+  logic [11:0] clamp_low = 12'h000;
+  logic [11:0] clamp_high = 12'hfff;
+  logic [11:0] armed_low = 12'h000;
+  logic [11:0] armed_high = 12'hfff;
+  bit          clamp_armed = 1'b0;
+
+  function automatic logic [11:0] clamp_code(logic [11:0] code, logic [11:0] low, logic [11:0] high);
+    if (low > high) begin
+      return high;
+    end
+    if (code < low) begin
+      return low;
+    end
+    if (code > high) begin
+      return high;
+    end
+    return code;
+  endfunction
+
+  function automatic logic [35:0] clamp_pixel(logic [35:0] data, logic [11:0] low, logic [11:0] high);
+    return {clamp_code(data[35:24], low, high), clamp_code(data[23:12], low, high), clamp_code(data[11:0], low, high)};
+  endfunction
+
   always @(posedge pix_clk) begin
     pix_edge++;
     if (!pix_rst_n) begin
       if (low_edges == 0) begin
         reset_edge = pix_edge;
         flush_lost();
+        clamp_low = 12'h000;
+        clamp_high = 12'hfff;
+        clamp_armed = 1'b0;
         if (alternate_after_reset) begin
           use_alternate = 1'b1;
         end
@@ -177,7 +206,13 @@ module icc_tb;
     end
 
     if (s_axis_tvalid && high_edges >= 3) begin
-      expected.push_back('{accept: pix_edge, data: use_alternate ? drive_alternate : drive_expected,
+      if (s_axis_tuser && clamp_armed) begin
+        clamp_low = armed_low;
+        clamp_high = armed_high;
+        clamp_armed = 1'b0;
+      end
+      expected.push_back('{accept: pix_edge,
+                           data: clamp_pixel(use_alternate ? drive_alternate : drive_expected, clamp_low, clamp_high),
                            user: s_axis_tuser, last: s_axis_tlast, check: drive_check});
       accepted++;
     end
@@ -1495,6 +1530,401 @@ module icc_tb;
     stop_traffic();
   endtask
 
+  // output clamp
+
+  localparam logic [7:0] LINEAR_ENTRY = 8'h5a;
+
+  function automatic logic [31:0] table_word(int base, int slope);
+    return {16'(slope), 16'(base)};
+  endfunction
+
+  // Linearize gives R = f, G = 16 g and B = 1024 + 256 h, or -1279 - 256 h from the next entry, for the
+  // input digits f, g and h. Matrix rows of 1, 2 and 0.5 place n = f + 16 g + 256 h on 1024 binary16
+  // values each, and the other tables map them back to codes, so 2048 pixels give every output code.
+  task automatic clamp_tables();
+    for (int h = 0; h < 4; h++) begin
+      write_register(ADDR_TABLE + 16'h300 + 16'(100 + h), table_word(256 * h, 256));
+      write_register(ADDR_TABLE + 16'h300 + 16'(228 + h), table_word(3327 + 256 * h, -256));
+      write_register(ADDR_TABLE + 16'h400 + 16'(104 + h), table_word(1024 + 256 * h, 256));
+      write_register(ADDR_TABLE + 16'h400 + 16'(232 + h), table_word(1279 + 256 * h, -256));
+      write_register(ADDR_TABLE + 16'h500 + 16'(96 + h), table_word(2048 + 256 * h, 256));
+      write_register(ADDR_TABLE + 16'h500 + 16'(224 + h), table_word(2303 + 256 * h, -256));
+    end
+
+    // probes for the reset matrix, which leave as R = 0, G = 4095 and B = 2053 + 256 h
+    write_register(ADDR_TABLE + 16'h300, table_word(0, 0));
+    write_register(ADDR_TABLE + 16'h400, table_word(4095, 0));
+    write_register(ADDR_TABLE + 16'h700 + 16'd15, table_word(4096 * 15, 4096));
+    for (int h = 0; h < 4; h++) begin
+      write_register(ADDR_TABLE + 16'h500 + 16'(100 + h), table_word(2053 + 256 * h, 0));
+    end
+
+    for (int e = 0; e < 16; e++) begin
+      write_register(ADDR_TABLE + 16'(256 * (e < 4 || e >= 12 ? 6 : e < 8 ? 7 : 8) + e), table_word(4096 * e, 4096));
+    end
+
+    write_register(ADDR_TABLE + 16'h000 + 16'(LINEAR_ENTRY), table_word(0, 'h4c00));
+    write_register(ADDR_TABLE + 16'h100 + 16'(LINEAR_ENTRY), table_word(0, 'h5c00));
+    write_register(ADDR_TABLE + 16'h200 + 16'(LINEAR_ENTRY), table_word('h6400, 'h6c00));
+    write_register(ADDR_TABLE + 16'h200 + 16'(LINEAR_ENTRY) + 16'd1, table_word('he4ff, 'hec00));
+    expect_status(8'h00, "table writes for the clamp");
+  endtask
+
+  task automatic clamp_matrix();
+    for (int r = 0; r < 3; r++) begin
+      for (int k = 0; k < 3; k++) begin
+        write_register(ADDR_MATRIX + 16'(3 * r + k), r == 0 ? 32'h3c00 : r == 1 ? 32'h4000 : 32'h3800);
+      end
+    end
+  endtask
+
+  // pixel m leaves as R = n or 3072 + n, G = 1024 + n and B = 2048 + n, with n = m mod 1024
+  function automatic logic [35:0] code_input(int m);
+    logic [9:0] n = 10'(m);
+    logic [7:0] entry = m >= 1024 ? LINEAR_ENTRY + 8'd1 : LINEAR_ENTRY;
+    return {entry, 2'b00, n[9:8], LINEAR_ENTRY, n[7:4], LINEAR_ENTRY, n[3:0]};
+  endfunction
+
+  function automatic logic [35:0] code_output(int m);
+    int n = m % 1024;
+    return {12'(2048 + n), 12'(1024 + n), 12'(m >= 1024 ? 3072 + n : n)};
+  endfunction
+
+  // pixel for an output code
+  function automatic int code_pixel(int code);
+    if (code < 1024) begin
+      return code;
+    end
+    if (code >= 3072) begin
+      return code - 2048;
+    end
+    return code % 1024;
+  endfunction
+
+  task automatic drive_code(int m, logic user, logic last);
+    pixel(code_input(m), user, last, code_output(m), code_output(m), 1'b1);
+  endtask
+
+  // pixel that two bound pairs clamp differently
+  function automatic int sensitive_pixel(logic [11:0] low, logic [11:0] high, logic [11:0] new_low,
+                                       logic [11:0] new_high, int first);
+    for (int i = 0; i < 2048; i++) begin
+      int m = (first + i) % 2048;
+      if (clamp_pixel(code_output(m), low, high) != clamp_pixel(code_output(m), new_low, new_high)) begin
+        return m;
+      end
+    end
+    return -1;
+  endfunction
+
+  task automatic write_bounds(logic [11:0] low, logic [11:0] high);
+    write_register(ADDR_CLAMP_LOW, {20'($urandom), low});
+    write_register(ADDR_CLAMP_HIGH, {20'($urandom), high});
+  endtask
+
+  task automatic commit_bounds(logic [11:0] low, logic [11:0] high);
+    logic [31:0] data;
+    logic fresh;
+    logic [7:0] status;
+    frame(8'd0, CMD_COMMIT, 16'h0, 32'h0, 8);
+    read_register(ADDR_STATUS, data, fresh, status);
+    if (!fresh || data[0] !== 1'b1 || status != 8'h00) begin
+      fail($sformatf("COMMIT of clamp %h to %h: STATUS %h fresh %b flags %h, expected a pending commit", low, high,
+                     data, fresh, status));
+    end
+    armed_low = low;
+    armed_high = high;
+    clamp_armed = 1'b1;
+  endtask
+
+  // old frame's last pixel, then the same data as the new frame's first
+  task automatic frame_boundary(logic [11:0] low, logic [11:0] high);
+    int m = sensitive_pixel(clamp_low, clamp_high, low, high, int'($urandom_range(2047)));
+    if (m < 0) begin
+      fail($sformatf("no pixel tells clamp %h to %h from %h to %h", clamp_low, clamp_high, low, high));
+      m = 0;
+    end
+    drive_code(int'($urandom_range(2047)), 1'b0, 1'b0);
+    drive_code(m, 1'b0, 1'b1);
+    drive_code(m, 1'b1, 1'b0);
+  endtask
+
+  // codes at and beside both bounds
+  task automatic bound_probes(logic [11:0] low, logic [11:0] high);
+    int codes [$] = '{0, 4095, 2047, 2048};
+    for (int d = -1; d <= 1; d++) begin
+      codes.push_back(int'(low) + d);
+      codes.push_back(int'(high) + d);
+    end
+    repeat (4) codes.push_back(int'($urandom_range(4095)));
+    codes.shuffle();
+    foreach (codes[i]) begin
+      if (codes[i] >= 0 && codes[i] <= 4095) begin
+        drive_code(code_pixel(codes[i]), 1'b0, i == codes.size() - 1);
+      end
+    end
+  endtask
+
+  // workload frames, clamped at quartiles of their codes
+  task automatic clamp_workload();
+    int counts [4096];
+    int total = 0;
+    int sum = 0;
+    logic [11:0] quartile [3];
+    int below = 0;
+    int above = 0;
+    logic [35:0] result;
+
+    load_case("workload");
+    foreach (counts[i]) begin
+      counts[i] = 0;
+    end
+    for (int i = 0; i < CASE_WORDS && kind_at(i) != KIND_END; i++) begin
+      if (kind_at(i) == KIND_PIXEL) begin
+        result = case_memory[i][75:40];
+        for (int c = 0; c < 3; c++) begin
+          counts[result[12 * c +: 12]]++;
+          total++;
+        end
+      end
+    end
+    foreach (quartile[q]) begin
+      quartile[q] = 12'hfff;
+    end
+    for (int code = 0; code < 4096; code++) begin
+      sum += counts[code];
+      for (int q = 0; q < 3; q++) begin
+        if (quartile[q] == 12'hfff && 4 * sum >= (q + 1) * total) begin
+          quartile[q] = 12'(code);
+        end
+      end
+      below += code < int'(quartile[0]) ? counts[code] : 0;
+      above += code > int'(quartile[2]) && quartile[2] != 12'hfff ? counts[code] : 0;
+    end
+    note($sformatf("workload codes: %0d, %0d below %0d and %0d above %0d", total, below, quartile[0], above,
+                   quartile[2]));
+    if (below == 0 || above == 0 || quartile[0] >= quartile[2]) begin
+      fail("the workload codes do not reach beyond both clamp bounds");
+    end
+
+    write_bounds(quartile[0], quartile[2]);
+    expect_register(ADDR_CLAMP_LOW, 32'(quartile[0]), "CLAMP_LOW before the workload");
+    expect_register(ADDR_CLAMP_HIGH, 32'(quartile[2]), "CLAMP_HIGH before the workload");
+    while (kind_at(case_index) != KIND_PIXEL && kind_at(case_index) != KIND_END) begin
+      run_writes();
+    end
+    armed_low = quartile[0];
+    armed_high = quartile[2];
+    clamp_armed = 1'b1;
+    run_pixels();
+    drain();
+
+    // reversed and equal bounds
+    write_bounds(quartile[2], quartile[0]);
+    commit_bounds(quartile[2], quartile[0]);
+    replay_section();
+    write_bounds(quartile[1], quartile[1]);
+    commit_bounds(quartile[1], quartile[1]);
+    replay_section();
+  endtask
+
+  task automatic replay_section();
+    for (int i = section_start; i < section_end; i++) begin
+      play_record(i, 1'b0);
+    end
+    pixel_stop();
+    drain();
+  endtask
+
+  // The start-of-frame pixel is accepted `lead` clocks before the first pixel clock edge after the ring
+  // edge that executes the write, so the write reaches the pixel domain at a known distance from the swap.
+  int late_trials = 0;
+
+  task automatic late_write(logic [15:0] address, logic [11:0] value, int lead, output bit taken);
+    logic [11:0] low = late_trials % 2 == 0 ? 12'd300 : 12'd400;
+    logic [11:0] high = late_trials % 2 == 0 ? 12'd3000 : 12'd2900;
+    logic [11:0] late_low = address == ADDR_CLAMP_LOW ? value : low;
+    logic [11:0] late_high = address == ADDR_CLAMP_HIGH ? value : high;
+    longint first_before;
+    longint anchor;
+    longint start;
+    int m;
+    logic [31:0] data;
+    logic fresh;
+    logic [7:0] status;
+
+    late_trials++;
+    write_bounds(low, high);
+    commit_bounds(low, high);
+    first_before = run_first_edge;
+    fork
+      frame(8'd0, CMD_WRITE, address, {20'($urandom), value});
+      begin
+        wait (run_first_edge != first_before);
+        anchor = longint'($floor((RING_PHASE + real'(run_first_edge + 7) * RING_PERIOD) / period_ns + 0.5)) + 1;
+        start = anchor - longint'(lead) - 2;
+        @(negedge pix_clk);
+        if (pix_edge > start - 2) begin
+          fail($sformatf("late write at lead %0d: the frame starts too late", lead));
+        end
+        while (pix_edge < start - 2) begin
+          @(negedge pix_clk);
+        end
+        frame_boundary(low, high);
+        for (int i = 0; i < 10; i++) begin
+          m = sensitive_pixel(low, high, late_low, late_high, 200 * i);
+          drive_code(m < 0 ? 0 : m, 1'b0, i == 9);
+        end
+        pixel_stop();
+      end
+    join
+
+    ring_idle(7);
+    fetch(fresh, status, data);
+    taken = status == 8'h00;
+    if (status != 8'h00 && status != FLAG_PENDING) begin
+      fail($sformatf("late write at lead %0d: status %h", lead, status));
+    end
+    clear_status();
+    expect_register(address, taken ? 32'(value) : address == ADDR_CLAMP_LOW ? 32'(low) : 32'(high),
+                    $sformatf("clamp register after a write at lead %0d", lead));
+    drain();
+  endtask
+
+  // The outcome turns from PENDING to OK as the lead grows. The distance moves by at most two clocks per
+  // step of the lead, so the bisection always ends on a write accepted within two clocks of the window's end.
+  task automatic late_write_search(logic [15:0] address, logic [11:0] value);
+    int refused = -16;
+    int accepted = 80;
+    int middle;
+    bit taken;
+    late_write(address, value, refused, taken);
+    if (taken) begin
+      fail($sformatf("write to %h accepted at lead %0d, before the pending window ended", address, refused));
+    end
+    late_write(address, value, accepted, taken);
+    if (!taken) begin
+      fail($sformatf("write to %h refused at lead %0d, after the pending window", address, accepted));
+    end
+    while (accepted - refused > 1) begin
+      middle = (accepted + refused) / 2;
+      late_write(address, value, middle, taken);
+      if (taken) begin
+        accepted = middle;
+      end else begin
+        refused = middle;
+      end
+    end
+    note($sformatf("write to %h first accepted at lead %0d", address, accepted));
+  endtask
+
+  task automatic test_clamp();
+    logic [15:0] neighbours [6] = '{16'h0002, 16'h0006, 16'h000c, 16'h0014, 16'h0104, 16'h0805};
+    logic [11:0] lows [10] = '{12'h2aa, 12'h555, 12'h001, 12'h800, 12'h3c3, 12'hfff, 12'hfff, 12'h000, 12'h0f0, 12'h7ff};
+    logic [11:0] highs [10] = '{12'ha55, 12'h9aa, 12'hffe, 12'h7ff, 12'h3c3, 12'h000, 12'hfff, 12'h000, 12'hf0f, 12'h800};
+    logic [11:0] low;
+    logic [11:0] high;
+    logic [31:0] data;
+    logic fresh;
+    logic [7:0] status;
+
+    // reset values and widths
+    expect_register(ADDR_CLAMP_LOW, 32'h000, "reset value of CLAMP_LOW");
+    expect_register(ADDR_CLAMP_HIGH, 32'hfff, "reset value of CLAMP_HIGH");
+    write_register(ADDR_CLAMP_LOW, 32'hfedc_b5a5);
+    write_register(ADDR_CLAMP_HIGH, 32'h0123_4a5a);
+    expect_status(8'h00, "clamp writes");
+    expect_register(ADDR_CLAMP_LOW, 32'h5a5, "CLAMP_LOW keeps 12 bits");
+    expect_register(ADDR_CLAMP_HIGH, 32'ha5a, "CLAMP_HIGH keeps 12 bits");
+    foreach (neighbours[i]) begin
+      write_register(neighbours[i], 32'h0fff);
+      expect_status(FLAG_ADDRESS, $sformatf("WRITE to unmapped %h", neighbours[i]));
+      clear_status();
+    end
+    expect_refused_read(16'h0404, FLAG_ADDRESS, "READ of 0404");
+    clear_status();
+    expect_register(ADDR_CLAMP_LOW, 32'h5a5, "CLAMP_LOW after writes to other addresses");
+    expect_register(ADDR_CLAMP_HIGH, 32'ha5a, "CLAMP_HIGH after writes to other addresses");
+    expect_register(ADDR_BLANK_CLOCKS, 32'hffff, "BLANK_CLOCKS after clamp writes");
+
+    clamp_workload();
+
+    // pixel reset with a commit armed
+    write_bounds(12'h700, 12'h710);
+    commit_bounds(12'h700, 12'h710);
+    pixel_reset(40.0);
+    ring_idle(6);
+    pixel_clocks(4);
+    expect_register(ADDR_STATUS, 32'h0, "STATUS after a pixel reset");
+    expect_register(ADDR_CLAMP_LOW, 32'h000, "CLAMP_LOW after a pixel reset");
+    expect_register(ADDR_CLAMP_HIGH, 32'hfff, "CLAMP_HIGH after a pixel reset");
+    write_register(ADDR_BLANK_CLOCKS, 32'd16);
+    clamp_tables();
+    for (int i = 0; i < 8; i++) begin
+      pixel(code_input(256 * (i % 4)), i % 4 == 0, i % 4 == 3, {12'(2053 + 256 * (i % 4)), 12'd4095, 12'd0},
+            36'h0, 1'b1);
+    end
+    pixel_stop();
+    drain();
+
+    // every code at the reset values
+    clamp_matrix();
+    commit_bounds(12'h000, 12'hfff);
+    for (int m = 0; m < 2048; m++) begin
+      drive_code(m, m == 0, m % 64 == 63);
+    end
+    pixel_stop();
+    drain();
+
+    // bounds committed at a frame boundary
+    foreach (lows[k]) begin
+      write_bounds(lows[k], highs[k]);
+      commit_bounds(lows[k], highs[k]);
+      frame_boundary(lows[k], highs[k]);
+      bound_probes(lows[k], highs[k]);
+      pixel_stop();
+    end
+    drain();
+
+    // refused writes and shadow reads
+    write_bounds(12'h123, 12'hdef);
+    commit_bounds(12'h123, 12'hdef);
+    write_register(ADDR_CLAMP_LOW, 32'h456);
+    expect_status(FLAG_PENDING, "CLAMP_LOW write while a commit is pending");
+    clear_status();
+    write_register(ADDR_CLAMP_HIGH, 32'h789);
+    expect_status(FLAG_PENDING, "CLAMP_HIGH write while a commit is pending");
+    clear_status();
+    expect_register(ADDR_CLAMP_LOW, 32'h123, "CLAMP_LOW after a refused write");
+    expect_register(ADDR_CLAMP_HIGH, 32'hdef, "CLAMP_HIGH after a refused write");
+    frame(8'd0, CMD_CANCEL, 16'h0, 32'h0, 8);
+    expect_status(8'h00, "CANCEL of a clamp commit");
+    clamp_armed = 1'b0;
+    write_bounds(12'h456, 12'h789);
+    expect_register(ADDR_CLAMP_LOW, 32'h456, "CLAMP_LOW shadow copy");
+    expect_register(ADDR_CLAMP_HIGH, 32'h789, "CLAMP_HIGH shadow copy");
+    drive_code(int'($urandom_range(2047)), 1'b1, 1'b0);
+    bound_probes(12'h456, 12'h789);
+    pixel_stop();
+    commit_bounds(12'h456, 12'h789);
+    frame_boundary(12'h456, 12'h789);
+    bound_probes(12'h456, 12'h789);
+    pixel_stop();
+    drain();
+
+    // writes just after the pending window
+    late_write_search(ADDR_CLAMP_LOW, 12'd1200);
+    late_write_search(ADDR_CLAMP_HIGH, 12'd1800);
+    read_register(ADDR_CLAMP_LOW, data, fresh, status);
+    low = data[11:0];
+    read_register(ADDR_CLAMP_HIGH, data, fresh, status);
+    high = data[11:0];
+    commit_bounds(low, high);
+    frame_boundary(low, high);
+    bound_probes(low, high);
+    pixel_stop();
+  endtask
+
   // run
 
   task automatic finish_run();
@@ -1552,6 +1982,7 @@ module icc_tb;
       "r5_blanking": test_r5_blanking();
       "r6_commit": test_r6_commit();
       "reset_min": test_reset_min();
+      "clamp": test_clamp();
       default: fail($sformatf("unknown test '%s'", test));
     endcase
     finish_run();
