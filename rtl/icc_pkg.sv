package icc_pkg;

  // pixel-side request operations
  localparam logic [1:0] OP_WRITE  = 2'd0;
  localparam logic [1:0] OP_READ   = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_CANCEL = 2'd3;

  // request outcomes
  localparam logic [1:0] RESULT_OK       = 2'd0;
  localparam logic [1:0] RESULT_BLANKING = 2'd1;
  localparam logic [1:0] RESULT_PENDING  = 2'd2;
  localparam logic [1:0] RESULT_ADDRESS  = 2'd3;

  // ring commands
  localparam logic [7:0] CMD_WRITE  = 8'h01;
  localparam logic [7:0] CMD_READ   = 8'h02;
  localparam logic [7:0] CMD_COMMIT = 8'h03;
  localparam logic [7:0] CMD_CANCEL = 8'h04;
  localparam logic [7:0] CMD_FETCH  = 8'h05;
  localparam logic [7:0] CMD_CLEAR  = 8'h06;

  // hop counts
  localparam logic [7:0] HOP_SPENT     = 8'd254;
  localparam logic [7:0] HOP_BROADCAST = 8'd255;

  // ring status flags
  localparam int STATUS_BLANKING = 0;
  localparam int STATUS_PENDING  = 1;
  localparam int STATUS_RESET    = 2;
  localparam int STATUS_BUSY     = 3;
  localparam int STATUS_LENGTH   = 4;
  localparam int STATUS_ADDRESS  = 5;

  // register map
  localparam logic [15:0] ADDR_STATUS      = 16'h0000;
  localparam logic [15:0] ADDR_BLANK_CLOCKS = 16'h0001;
  localparam logic [15:0] ADDR_GAIN        = 16'h0010;
  localparam logic [15:0] ADDR_MATRIX      = 16'h0020;
  localparam logic [15:0] ADDR_GRADE_SLOPE = 16'h0030;
  localparam logic [15:0] ADDR_GRADE_OFFSET = 16'h0034;
  localparam logic [15:0] ADDR_GRADE_SATURATION = 16'h0038;
  localparam logic [15:0] ADDR_HUE         = 16'h0040;
  localparam logic [15:0] ADDR_TABLE       = 16'h1000;

  // table stages, each with one table per component at ADDR_TABLE + 256 * (3 * stage + component)
  localparam int TABLE_LINEARIZE = 0;
  localparam int TABLE_LOG       = 1;
  localparam int TABLE_REENCODE  = 2;

  // reset values
  localparam logic [15:0] BINARY16_ONE     = 16'h3c00;
  localparam logic [11:0] FIXED_ONE        = 12'h400;
  localparam logic [15:0] BLANK_CLOCKS_RESET = 16'hffff;

endpackage
