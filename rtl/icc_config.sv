module icc_config
  import icc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        request_sync,
  input  logic [1:0]  request_op,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [1:0]  result,
  output logic [31:0] result_data,
  output logic        cfg_valid,
  output logic [1:0]  cfg_op,
  output logic [15:0] cfg_address,
  output logic [31:0] cfg_data,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_result,
  input  logic [31:0] rsp_data,
  output logic [15:0] blank_clocks,
  input  logic [2:0]  blanking,
  output logic        swap_armed,
  input  logic        swap_launched,
  input  logic        swap_done
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BUS,
    STATE_RELEASE
  } state_t;

  state_t      state;
  logic [3:0]  wait_count;
  logic        commit_pending;
  logic        start;
  logic        is_status;
  logic        is_blank_clocks;
  logic        is_shadow;
  logic        is_write;
  logic        local_answer;
  logic [1:0]  local_result;
  logic [31:0] local_data;
  logic        send;
  logic        bus_done;
  logic        answer;

  // The ring node holds the request fields from before the request rises until the handshake
  // is idle again, so they are decoded directly, without a capture register.
  assign start           = (state == STATE_IDLE) & request_sync;
  assign is_write        = request_op == OP_WRITE;
  assign is_status       = request_address == ADDR_STATUS;
  assign is_blank_clocks = request_address == ADDR_BLANK_CLOCKS;
  assign is_shadow       = request_address < ADDR_TABLE;

  // local execution
  always_comb begin
    local_answer = 1'b1;
    local_result = RESULT_OK;
    local_data   = 32'd0;
    case (request_op)
      OP_COMMIT: local_result = RESULT_OK;
      OP_CANCEL: begin
        if (commit_pending & (~swap_armed | swap_launched)) begin
          local_result = RESULT_PENDING;
        end
      end
      default: begin
        if (is_status) begin
          local_result = is_write ? RESULT_ADDRESS : RESULT_OK;
          local_data   = {28'd0, blanking, commit_pending};
        end else if (is_blank_clocks) begin
          local_data = {16'd0, blank_clocks};
        end else if (is_write & is_shadow & commit_pending) begin
          local_result = RESULT_PENDING;
        end else begin
          local_answer = 1'b0;
        end
      end
    endcase
  end

  assign send = start & ~local_answer;

  // unit answer or time-out
  assign bus_done = (state == STATE_BUS) & (rsp_valid | (wait_count == 4'd15));
  assign answer   = (start & local_answer) | (bus_done & request_sync);

  // Reset waits for the request to be low, so a request raised before a pixel reset is never
  // executed after it. A request dropped before its answer (a ring reset) gets no acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= STATE_RELEASE;
      acknowledge <= 1'b0;
      wait_count  <= 4'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          wait_count <= 4'd0;
          if (send) begin
            state <= STATE_BUS;
          end else if (start) begin
            state       <= STATE_RELEASE;
            acknowledge <= 1'b1;
          end
        end
        STATE_BUS: begin
          if (!cfg_valid) begin
            wait_count <= wait_count + 4'd1;
          end
          if (bus_done & request_sync) begin
            state       <= STATE_RELEASE;
            acknowledge <= 1'b1;
          end else if (bus_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            state       <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // outcome
  always_ff @(posedge clk) begin
    if (answer) begin
      if (state == STATE_BUS) begin
        result      <= rsp_valid ? rsp_result : RESULT_ADDRESS;
        result_data <= rsp_data;
      end else begin
        result      <= local_result;
        result_data <= local_data;
      end
    end
  end

  // configuration bus
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cfg_op      <= request_op;
      cfg_address <= request_address;
      cfg_data    <= request_data;
    end
  end

  // blanking threshold
  always_ff @(posedge clk) begin
    if (rst) begin
      blank_clocks <= BLANK_CLOCKS_RESET;
    end else if (start & is_write & is_blank_clocks) begin
      blank_clocks <= request_data[15:0];
    end
  end

  // commit state, where a launch in the clock of a cancel wins
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_armed     <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (start & (request_op == OP_COMMIT) & ~commit_pending) begin
        swap_armed     <= 1'b1;
        commit_pending <= 1'b1;
      end else if (start & (request_op == OP_CANCEL) & swap_armed & ~swap_launched) begin
        swap_armed     <= 1'b0;
        commit_pending <= 1'b0;
      end else begin
        if (swap_launched) begin
          swap_armed <= 1'b0;
        end
        if (swap_done) begin
          commit_pending <= 1'b0;
        end
      end
    end
  end

endmodule
