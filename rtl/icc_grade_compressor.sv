module icc_grade_compressor #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 16,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // each 3:2 step takes the three oldest rows and appends its sum and carry,
  // which keeps the tree balanced and lets rows placed last enter one level late
  localparam int STEPS = ROWS - OUT_ROWS;
  localparam int SLOTS = ROWS + 2 * STEPS;

  logic [SLOTS-1:0][WIDTH-1:0] queue;

  always_comb begin
    queue = '0;
    for (int i = 0; i < ROWS; i++) begin
      queue[i] = rows[i];
    end
    for (int k = 0; k < STEPS; k++) begin
      queue[ROWS + 2 * k]     = queue[3 * k] ^ queue[3 * k + 1] ^ queue[3 * k + 2];
      queue[ROWS + 2 * k + 1] = ((queue[3 * k] & queue[3 * k + 1]) |
                                 (queue[3 * k] & queue[3 * k + 2]) |
                                 (queue[3 * k + 1] & queue[3 * k + 2])) << 1;
    end
  end

  assign reduced = queue[SLOTS-1 -: OUT_ROWS];

endmodule
