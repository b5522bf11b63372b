module icc_ring_node
  import icc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        pix_in_reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request,
  output logic [1:0]  request_op,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_sync,
  input  logic [1:0]  result,
  input  logic [31:0] result_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_RELEASE
  } state_t;

  logic        aligned;
  logic        in_valid;
  logic [7:0]  in_data;
  logic [3:0]  word_count;
  logic        first_word;
  logic        run_end;
  logic        run_addressed;
  logic        run_hop_zero;
  logic [7:0]  frame_command;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  logic [7:0]  hop_out;
  logic [7:0]  forward_data;
  logic        snapshot;
  logic        fetch_active;
  logic        snapshot_fresh;
  logic [5:0]  snapshot_status;
  logic [31:0] snapshot_result;
  logic        execute;
  logic        length_error;
  logic        needs_pixel;
  logic        unknown_command;
  logic [1:0]  frame_op;
  logic        issue;
  logic        refuse_reset;
  logic        refuse_busy;
  state_t      state;
  logic        taken;
  logic        abandon;
  logic        new_result;
  logic        fetch_done;
  logic        clear;
  logic        renewed;
  logic        fresh;
  logic [31:0] result_copy;
  logic [5:0]  status;
  logic [5:0]  status_set;

  // Words are taken only once an idle word has been seen since reset, so a run cut by the
  // reset is dropped whole and none of its later words is read as a hop count.
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned  <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        aligned <= 1'b1;
      end
      in_valid <= ring_in_valid & aligned;
    end
  end

  always_ff @(posedge clk) in_data <= ring_in_data;

  // run position
  assign first_word = in_valid & (word_count == 4'd0);
  assign run_end    = ~in_valid & (word_count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= 4'd0;
    end else if (!in_valid) begin
      word_count <= 4'd0;
    end else if (word_count != 4'd9) begin
      word_count <= word_count + 4'd1;
    end
  end

  // hop count rewrite
  always_comb begin
    case (in_data)
      8'd0:          hop_out = HOP_SPENT;
      HOP_SPENT:     hop_out = HOP_SPENT;
      HOP_BROADCAST: hop_out = HOP_BROADCAST;
      default:       hop_out = in_data - 8'd1;
    endcase
  end

  // fetch reply
  assign snapshot = in_valid & (word_count == 4'd1) & run_hop_zero & (in_data == CMD_FETCH);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
    end else if (snapshot) begin
      fetch_active <= 1'b1;
    end else if (!in_valid) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      snapshot_fresh  <= fresh;
      snapshot_status <= status;
      snapshot_result <= result_copy;
    end
  end

  always_comb begin
    forward_data = in_data;
    if (first_word) begin
      forward_data = hop_out;
    end else if (fetch_active) begin
      case (word_count)
        4'd2:    forward_data = {7'd0, snapshot_fresh};
        4'd3:    forward_data = {2'd0, snapshot_status};
        4'd4:    forward_data = snapshot_result[31:24];
        4'd5:    forward_data = snapshot_result[23:16];
        4'd6:    forward_data = snapshot_result[15:8];
        4'd7:    forward_data = snapshot_result[7:0];
        default: forward_data = in_data;
      endcase
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) ring_out_data <= forward_data;

  // frame assembly
  always_ff @(posedge clk) begin
    if (in_valid) begin
      case (word_count)
        4'd0: begin
          run_addressed <= (in_data == 8'd0) | (in_data == HOP_BROADCAST);
          run_hop_zero  <= in_data == 8'd0;
        end
        4'd1:    frame_command        <= in_data;
        4'd2:    frame_address[15:8]  <= in_data;
        4'd3:    frame_address[7:0]   <= in_data;
        4'd4:    frame_data[31:24]    <= in_data;
        4'd5:    frame_data[23:16]    <= in_data;
        4'd6:    frame_data[15:8]     <= in_data;
        4'd7:    frame_data[7:0]      <= in_data;
        default: ;
      endcase
    end
  end

  // execution
  assign execute      = run_end & (word_count == 4'd8) & run_addressed;
  assign length_error = run_end & (word_count != 4'd8) & run_addressed;

  always_comb begin
    needs_pixel     = 1'b0;
    unknown_command = 1'b0;
    frame_op        = OP_WRITE;
    case (frame_command)
      CMD_WRITE: begin
        needs_pixel = 1'b1;
        frame_op    = OP_WRITE;
      end
      CMD_READ: begin
        needs_pixel = 1'b1;
        frame_op    = OP_READ;
      end
      CMD_COMMIT: begin
        needs_pixel = 1'b1;
        frame_op    = OP_COMMIT;
      end
      CMD_CANCEL: begin
        needs_pixel = 1'b1;
        frame_op    = OP_CANCEL;
      end
      CMD_FETCH, CMD_CLEAR: ;
      default: unknown_command = 1'b1;
    endcase
  end

  assign issue        = execute & needs_pixel & ~pix_in_reset & (state == STATE_IDLE);
  assign refuse_reset = execute & needs_pixel & pix_in_reset;
  assign refuse_busy  = execute & needs_pixel & ~pix_in_reset & (state != STATE_IDLE);
  assign fetch_done   = execute & run_hop_zero & (frame_command == CMD_FETCH);
  assign clear        = execute & (frame_command == CMD_CLEAR);

  // A pixel reset abandons an outstanding request. An acknowledge seen in the same clock wins,
  // because its result was latched before the reset.
  assign taken   = (state == STATE_REQUEST) & acknowledge_sync;
  assign abandon = (state == STATE_REQUEST) & ~acknowledge_sync & pix_in_reset;

  // A ring reset can end while the pixel side still answers an earlier request, so the
  // handshake leaves reset busy and becomes idle only once the acknowledge is seen low.
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= STATE_RELEASE;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (issue) begin
            state   <= STATE_REQUEST;
            request <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (taken | abandon) begin
            state   <= STATE_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_op      <= frame_op;
      request_address <= frame_address;
      request_data    <= frame_data;
    end
  end

  // read result
  assign new_result = taken & (result == RESULT_OK) & (request_op == OP_READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_copy <= 32'd0;
    end else if (new_result) begin
      result_copy <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh   <= 1'b0;
      renewed <= 1'b0;
    end else begin
      if (new_result) begin
        fresh <= 1'b1;
      end else if (fetch_done & ~renewed) begin
        fresh <= 1'b0;
      end

      if (new_result) begin
        renewed <= 1'b1;
      end else if (snapshot) begin
        renewed <= 1'b0;
      end
    end
  end

  // status flags
  always_comb begin
    status_set                  = 6'd0;
    status_set[STATUS_BLANKING] = taken & (result == RESULT_BLANKING);
    status_set[STATUS_PENDING]  = taken & (result == RESULT_PENDING);
    status_set[STATUS_RESET]    = refuse_reset | abandon;
    status_set[STATUS_BUSY]     = refuse_busy;
    status_set[STATUS_LENGTH]   = length_error;
    status_set[STATUS_ADDRESS]  = (taken & (result == RESULT_ADDRESS)) | (execute & unknown_command);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 6'd0;
    end else if (clear) begin
      status <= status_set;
    end else begin
      status <= status | status_set;
    end
  end

endmodule
