`timescale 1ps / 1ps

module icc_fourstate_tb;

  localparam int PIX_PERIOD = 842;
  localparam int RING_PERIOD = 10000;
  localparam int RESET_LENGTH = 40000;
  localparam int RESET_START = 30000;
  localparam int PIXELS = 24;

  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic pix_rst_n = 'x;
  logic ring_rst_n = 'x;
  logic [35:0] s_axis_tdata = 'x;
  logic s_axis_tvalid = 'x;
  logic s_axis_tuser = 'x;
  logic s_axis_tlast = 'x;
  logic ring_in_valid = 'x;
  logic [7:0] ring_in_data = 'x;
  logic [7:0] scan_in = 'x;
  logic scan_en = 'x;
  logic test_mode = 'x;

  wire [35:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire ring_clk_out;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;
  wire scan_en_out;
  wire test_mode_out;

  int ring_phase = 3100;

  initial begin
    void'($value$plusargs("ring_phase_ps=%d", ring_phase));
    #(ring_phase);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;

  icc dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_clk_out(ring_clk_out),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out),
    .scan_en_out(scan_en_out),
    .test_mode_out(test_mode_out)
  );

  // control outputs
  wire [14:0] controls = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, ring_out_valid, ring_clk_out, scan_en_out,
                          test_mode_out, scan_out};
  function automatic string name_of(input int bit_index);
    case (bit_index)
      14: return "m_axis_tvalid";
      13: return "m_axis_tuser";
      12: return "m_axis_tlast";
      11: return "ring_out_valid";
      10: return "ring_clk_out";
      9: return "scan_en_out";
      8: return "test_mode_out";
      default: return $sformatf("scan_out[%0d]", bit_index);
    endcase
  endfunction

  bit released = 0;
  int errors = 0;
  int checks = 0;
  int pixels_out = 0;

  task automatic check(input string when);
    checks++;
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      if ($isunknown(controls[bit_index])) begin
        if (errors < 20) begin
          $display("FAIL %s is %b at %0t ps (%s)", name_of(bit_index), controls[bit_index], $time, when);
        end
        errors++;
      end
    end
  endtask

  always @(posedge pix_clk) if (released) check("pix_clk");
  always @(posedge ring_clk) if (released) check("ring_clk");
  always @(controls) if (released) check("change");
  always @(posedge pix_clk) if (m_axis_tvalid === 1'b1) pixels_out++;

  // stimulus
  // Everything starts unknown with both clocks running. Control inputs become known as the resets are asserted,
  // and data inputs stay unknown while no pixel or word is valid.
  initial begin
    #(RESET_START);
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    #(RESET_LENGTH);
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1;
    check("release");

    repeat (8) @(negedge pix_clk);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = pixel == 0;
      s_axis_tlast = pixel == PIXELS - 1;
      s_axis_tdata = {12'(pixel * 97), 12'(pixel * 61), 12'(pixel * 35)};
      @(negedge pix_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 'x;
    s_axis_tlast = 'x;
    s_axis_tdata = 'x;
    repeat (80) @(negedge pix_clk);
    check("end");

    if (pixels_out != PIXELS) begin
      $display("FAIL %0d pixels left the block, %0d entered", pixels_out, PIXELS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS no control output unknown after reset, %0d checks to %0d ns, %0d pixels through", checks,
               $time / 1000, pixels_out);
    end else begin
      $display("FAIL %0d unknown control output values after reset", errors);
    end
    $finish;
  end

endmodule
