`timescale 1ns / 10ps

module icc_scan_flush_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam real PERIOD = 10.0;
  localparam real RING_OFFSET = 3.0;
  localparam int PATTERN_BITS = 64;

  // Copy B's clocks lag copy A's, as the die's skew and the forwarded ring clock make them.
  real copy_delay = 0.3;

  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out_a;
  wire [7:0] scan_out_b;

  wire scan_en_a_out;
  wire test_mode_a_out;
  wire ring_clk_a_out;
  wire ring_valid_a_out;
  wire [7:0] ring_data_a_out;
  logic pix_clk_b = 1'b0;
  logic ring_clk_b = 1'b0;

  always #(PERIOD / 2) pix_clk = ~pix_clk;

  initial begin
    void'($value$plusargs("copy_delay_ns=%f", copy_delay));
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(pix_clk) pix_clk_b <= #(copy_delay) pix_clk;
  always @(ring_clk_a_out) ring_clk_b <= #(copy_delay) ring_clk_a_out;

  // copy A, driven by the tester
  icc copy_a (
    .pix_clk(pix_clk),
    .pix_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .s_axis_tdata(36'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .ring_clk(ring_clk),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_clk_out(ring_clk_a_out),
    .ring_out_valid(ring_valid_a_out),
    .ring_out_data(ring_data_a_out),
    .scan_in(scan_in),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_out(scan_out_a),
    .scan_en_out(scan_en_a_out),
    .test_mode_out(test_mode_a_out)
  );

  // copy B, abutted below copy A
  icc copy_b (
    .pix_clk(pix_clk_b),
    .pix_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .s_axis_tdata(36'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .ring_clk(ring_clk_b),
    .ring_in_valid(ring_valid_a_out),
    .ring_in_data(ring_data_a_out),
    .ring_clk_out(),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_in(scan_out_a),
    .scan_en(scan_en_a_out),
    .test_mode(test_mode_a_out),
    .scan_out(scan_out_b),
    .scan_en_out(),
    .test_mode_out()
  );

  localparam int CYCLES = LONGEST_CHAIN * 2 + PATTERN_BITS;

  int errors = 0;
  logic [CYCLES + 3:0] stream [CHAINS];
  int first_known [2][CHAINS];
  int checked [2][CHAINS];

  // Chain k shifts in bit n of its stream at rising edge n of its clock. The stream is a pseudo-random pattern
  // followed by zeros, so the netlist settles once the pattern has passed and the run stays short.
  initial begin
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ (16'h1357 * (chain + 1));
      for (int n = 0; n < CYCLES + 4; n++) begin
        stream[chain][n] = n < PATTERN_BITS ? state[0] : 1'b0;
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
      for (int copy = 0; copy < 2; copy++) begin
        first_known[copy][chain] = -1;
        checked[copy][chain] = 0;
      end
    end
  end

  // Before edge L the output still shows the unknown start state, and from edge L on it shows bit n - L.
  function automatic void strobe(input int copy, input int chain, input int n, input logic value);
    int length;
    logic expected;
    length = chain_length(chain) * (copy + 1);
    if (value !== 1'bx && first_known[copy][chain] < 0) begin
      first_known[copy][chain] = n;
    end
    if (n < length) begin
      if (value !== 1'bx) begin
        $display("FAIL chain %0d copy %s: scan_out is %b at edge %0d, before its %0d flip-flops have shifted", chain,
                 copy ? "B" : "A", value, n, length);
        errors++;
      end
      return;
    end
    expected = stream[chain][n - length] ^ (chain_inverts(chain) & copy == 0);
    if (value !== expected) begin
      if (errors < 40) begin
        $display("FAIL chain %0d copy %s: scan_out is %b at edge %0d, expected %b", chain, copy ? "B" : "A", value,
                 n, expected);
      end
      errors++;
    end
    checked[copy][chain]++;
  endfunction

  // tester drive, after each falling edge
  initial begin
    #0;
    for (int n = 0; n <= CYCLES; n++) begin
      for (int chain = 0; chain < RING_CHAIN; chain++) scan_in[chain] = stream[chain][n];
      @(negedge pix_clk);
    end
  end

  initial begin
    #0;
    for (int n = 0; n <= CYCLES; n++) begin
      scan_in[RING_CHAIN] = stream[RING_CHAIN][n];
      @(negedge ring_clk);
    end
  end

  // strobes, at the rising edges of each copy's own clocks
  initial begin
    for (int n = 0; n <= CYCLES; n++) begin
      @(posedge pix_clk);
      if (n % 500 == 0) $display("edge %0d of %0d", n, CYCLES);
      for (int chain = 0; chain < RING_CHAIN; chain++) strobe(0, chain, n, scan_out_a[chain]);
    end
  end

  initial begin
    for (int n = 0; n <= CYCLES; n++) begin
      @(posedge ring_clk);
      strobe(0, RING_CHAIN, n, scan_out_a[RING_CHAIN]);
    end
  end

  initial begin
    for (int n = 0; n <= CYCLES; n++) begin
      @(posedge pix_clk_b);
      for (int chain = 0; chain < RING_CHAIN; chain++) strobe(1, chain, n, scan_out_b[chain]);
    end
  end

  initial begin
    for (int n = 0; n <= CYCLES; n++) begin
      @(posedge ring_clk_b);
      strobe(1, RING_CHAIN, n, scan_out_b[RING_CHAIN]);
    end
  end

  initial begin
    #1;
    #(PERIOD * (CYCLES + 2) + RING_OFFSET + copy_delay);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %4d flip-flops, %s, first bit at scan_out of copy A at edge %0d, of copy B at edge %0d, %0d and %0d bits checked",
               chain, chain_length(chain), chain_inverts(chain) ? "inverting    " : "non-inverting",
               first_known[0][chain], first_known[1][chain], checked[0][chain], checked[1][chain]);
      if (checked[0][chain] < PATTERN_BITS || checked[1][chain] < PATTERN_BITS) begin
        $display("FAIL chain %0d: fewer than %0d bits checked", chain, PATTERN_BITS);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS scan flush of %0d chains through copy A and through copies A and B, copy B %0d ps later", CHAINS,
               $rtoi(copy_delay * 1000.0 + 0.5));
    end else begin
      $display("FAIL scan flush, %0d errors", errors);
    end
    $finish;
  end

endmodule
