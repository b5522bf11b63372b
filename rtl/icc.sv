module icc #(
  parameter int HUE_VECTORS = 4
) (
  // video in
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic [35:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // video out
  output logic [35:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // configuration ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_clk_out,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // scan
  input  logic [7:0]  scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [7:0]  scan_out,
  output logic        scan_en_out,
  output logic        test_mode_out
);

  // reset synchronizers
  logic pix_rst_n_sync;
  logic ring_rst_n_sync;
  logic pix_rst;
  logic ring_rst;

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

  // ring to pixel handshake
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

  assign ring_clk_out = ring_clk;

  // configuration bus
  logic        cfg_valid;
  logic [1:0]  cfg_op;
  logic [15:0] cfg_address;
  logic [31:0] cfg_data;
  logic [15:0] blank_clocks;
  logic [2:0]  blanking;
  logic        swap_armed;
  logic        swap_launched;
  logic        swap_done;

  logic        linearize_rsp_valid;
  logic [1:0]  linearize_rsp_result;
  logic [31:0] linearize_rsp_data;
  logic        gain_rsp_valid;
  logic [1:0]  gain_rsp_result;
  logic [31:0] gain_rsp_data;
  logic        matrix_rsp_valid;
  logic [1:0]  matrix_rsp_result;
  logic [31:0] matrix_rsp_data;
  logic        log_rsp_valid;
  logic [1:0]  log_rsp_result;
  logic [31:0] log_rsp_data;
  logic        grade_rsp_valid;
  logic [1:0]  grade_rsp_result;
  logic [31:0] grade_rsp_data;
  logic        qualify_rsp_valid;
  logic [1:0]  qualify_rsp_result;
  logic [31:0] qualify_rsp_data;
  logic        reencode_rsp_valid;
  logic [1:0]  reencode_rsp_result;
  logic [31:0] reencode_rsp_data;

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
    .rsp_valid       (linearize_rsp_valid | gain_rsp_valid | matrix_rsp_valid | log_rsp_valid |
                      grade_rsp_valid | qualify_rsp_valid | reencode_rsp_valid),
    .rsp_result      (linearize_rsp_result | gain_rsp_result | matrix_rsp_result | log_rsp_result |
                      grade_rsp_result | qualify_rsp_result | reencode_rsp_result),
    .rsp_data        (linearize_rsp_data | gain_rsp_data | matrix_rsp_data | log_rsp_data |
                      grade_rsp_data | qualify_rsp_data | reencode_rsp_data),
    .blank_clocks    (blank_clocks),
    .blanking        (blanking),
    .swap_armed      (swap_armed),
    .swap_launched   (swap_launched),
    .swap_done       (swap_done)
  );

  // pixel pipeline
  logic        input_valid;
  logic        input_sof;
  logic        input_eol;
  logic        input_swap;
  logic [35:0] input_data;

  icc_input u_input (
    .clk           (pix_clk),
    .rst           (pix_rst),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .swap_armed    (swap_armed),
    .swap_launched (swap_launched),
    .out_valid     (input_valid),
    .out_sof       (input_sof),
    .out_eol       (input_eol),
    .out_swap      (input_swap),
    .out_data      (input_data)
  );

  logic        linear_valid;
  logic        linear_sof;
  logic        linear_eol;
  logic        linear_swap;
  logic [47:0] linear_data;

  icc_linearize u_linearize (
    .clk          (pix_clk),
    .rst          (pix_rst),
    .test_mode    (test_mode),
    .in_valid     (input_valid),
    .in_sof       (input_sof),
    .in_eol       (input_eol),
    .in_swap      (input_swap),
    .in_data      (input_data),
    .out_valid    (linear_valid),
    .out_sof      (linear_sof),
    .out_eol      (linear_eol),
    .out_swap     (linear_swap),
    .out_data     (linear_data),
    .cfg_valid    (cfg_valid),
    .cfg_op       (cfg_op),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .rsp_valid    (linearize_rsp_valid),
    .rsp_result   (linearize_rsp_result),
    .rsp_data     (linearize_rsp_data),
    .blank_clocks (blank_clocks),
    .blanking     (blanking[0])
  );

  logic        gain_valid;
  logic        gain_sof;
  logic        gain_eol;
  logic        gain_swap;
  logic [47:0] gain_data;

  icc_gain u_gain (
    .clk         (pix_clk),
    .rst         (pix_rst),
    .test_mode   (test_mode),
    .in_valid    (linear_valid),
    .in_sof      (linear_sof),
    .in_eol      (linear_eol),
    .in_swap     (linear_swap),
    .in_data     (linear_data),
    .out_valid   (gain_valid),
    .out_sof     (gain_sof),
    .out_eol     (gain_eol),
    .out_swap    (gain_swap),
    .out_data    (gain_data),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .rsp_valid   (gain_rsp_valid),
    .rsp_result  (gain_rsp_result),
    .rsp_data    (gain_rsp_data)
  );

  logic        matrix_valid;
  logic        matrix_sof;
  logic        matrix_eol;
  logic        matrix_swap;
  logic [47:0] matrix_data;

  icc_matrix u_matrix (
    .clk         (pix_clk),
    .rst         (pix_rst),
    .test_mode   (test_mode),
    .in_valid    (gain_valid),
    .in_sof      (gain_sof),
    .in_eol      (gain_eol),
    .in_swap     (gain_swap),
    .in_data     (gain_data),
    .out_valid   (matrix_valid),
    .out_sof     (matrix_sof),
    .out_eol     (matrix_eol),
    .out_swap    (matrix_swap),
    .out_data    (matrix_data),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .rsp_valid   (matrix_rsp_valid),
    .rsp_result  (matrix_rsp_result),
    .rsp_data    (matrix_rsp_data)
  );

  logic        log_valid;
  logic        log_sof;
  logic        log_eol;
  logic        log_swap;
  logic [47:0] log_data;

  icc_log u_log (
    .clk          (pix_clk),
    .rst          (pix_rst),
    .test_mode    (test_mode),
    .in_valid     (matrix_valid),
    .in_sof       (matrix_sof),
    .in_eol       (matrix_eol),
    .in_swap      (matrix_swap),
    .in_data      (matrix_data),
    .out_valid    (log_valid),
    .out_sof      (log_sof),
    .out_eol      (log_eol),
    .out_swap     (log_swap),
    .out_data     (log_data),
    .cfg_valid    (cfg_valid),
    .cfg_op       (cfg_op),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .rsp_valid    (log_rsp_valid),
    .rsp_result   (log_rsp_result),
    .rsp_data     (log_rsp_data),
    .blank_clocks (blank_clocks),
    .blanking     (blanking[1])
  );

  logic        grade_valid;
  logic        grade_sof;
  logic        grade_eol;
  logic        grade_swap;
  logic [47:0] grade_data;

  icc_grade u_grade (
    .clk         (pix_clk),
    .rst         (pix_rst),
    .test_mode   (test_mode),
    .in_valid    (log_valid),
    .in_sof      (log_sof),
    .in_eol      (log_eol),
    .in_swap     (log_swap),
    .in_data     (log_data),
    .out_valid   (grade_valid),
    .out_sof     (grade_sof),
    .out_eol     (grade_eol),
    .out_swap    (grade_swap),
    .out_data    (grade_data),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .rsp_valid   (grade_rsp_valid),
    .rsp_result  (grade_rsp_result),
    .rsp_data    (grade_rsp_data)
  );

  logic        qualify_valid;
  logic        qualify_sof;
  logic        qualify_eol;
  logic        qualify_swap;
  logic [47:0] qualify_data;

  icc_qualify #(
    .HUE_VECTORS (HUE_VECTORS)
  ) u_qualify (
    .clk         (pix_clk),
    .rst         (pix_rst),
    .test_mode   (test_mode),
    .in_valid    (grade_valid),
    .in_sof      (grade_sof),
    .in_eol      (grade_eol),
    .in_swap     (grade_swap),
    .in_data     (grade_data),
    .out_valid   (qualify_valid),
    .out_sof     (qualify_sof),
    .out_eol     (qualify_eol),
    .out_swap    (qualify_swap),
    .out_data    (qualify_data),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .rsp_valid   (qualify_rsp_valid),
    .rsp_result  (qualify_rsp_result),
    .rsp_data    (qualify_rsp_data)
  );

  assign swap_done = qualify_valid & qualify_swap;

  icc_reencode u_reencode (
    .clk           (pix_clk),
    .rst           (pix_rst),
    .test_mode     (test_mode),
    .in_valid      (qualify_valid),
    .in_sof        (qualify_sof),
    .in_eol        (qualify_eol),
    .in_swap       (qualify_swap),
    .in_data       (qualify_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_valid     (cfg_valid),
    .cfg_op        (cfg_op),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .rsp_valid     (reencode_rsp_valid),
    .rsp_result    (reencode_rsp_result),
    .rsp_data      (reencode_rsp_data),
    .blank_clocks  (blank_clocks),
    .blanking      (blanking[2])
  );

  // scan ports, stitched by the flow
  assign scan_out      = 8'b0;
  assign scan_en_out   = scan_en;
  assign test_mode_out = test_mode;

endmodule
