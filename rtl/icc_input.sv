module icc_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [35:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        swap_armed,
  output logic        swap_launched,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_swap,
  output logic [35:0] out_data
);

  logic stage_clk;

  // swap carrier
  assign swap_launched = s_axis_tvalid & s_axis_tuser & swap_armed;

  // markers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= 1'b0;
      out_swap  <= 1'b0;
    end else begin
      out_valid <= s_axis_tvalid;
      out_sof   <= s_axis_tvalid & s_axis_tuser;
      out_eol   <= s_axis_tvalid & s_axis_tlast;
      out_swap  <= swap_launched;
    end
  end

  // pixel register
  icc_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (s_axis_tvalid),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) out_data <= s_axis_tdata;

endmodule
