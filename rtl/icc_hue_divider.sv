module icc_hue_divider (
  input  logic [3:0]  stage_clk,
  input  logic [15:0] numerator,
  input  logic [15:0] denominator,
  output logic [7:0]  quotient
);

  // two quotient bits per clock, with both outcomes of the first bit tried at once.
  // The numerator never exceeds the denominator, so neither does any remainder, and
  // every trial that is used lies within one denominator of zero. The trials are
  // therefore taken modulo 2^17, with bit 16 as the sign.
  for (genvar k = 0; k < 4; k++) begin : g_step
    logic [15:0]    remainder;
    logic [15:0]    divisor;
    logic [16:0]    twice;
    logic [16:0]    four_times;
    logic [16:0]    single;
    logic           first;
    logic           second;
    logic [2*k+1:0] bits;

    if (k == 0) begin : g_input
      assign remainder = numerator;
      assign divisor   = denominator;
    end else begin : g_input
      assign remainder = g_step[k - 1].g_trial.remainder_out;
      assign divisor   = g_step[k - 1].g_trial.divisor_out;
    end

    assign twice      = {remainder, 1'b0};
    assign four_times = {remainder[14:0], 2'b00};
    assign single     = {1'b0, divisor};

    if (k < 3) begin : g_trial
      logic [16:0] double;
      logic [16:0] sum;
      logic [16:0] carry;
      logic [16:0] less_one;
      logic [16:0] four_less_one;
      logic [16:0] four_less_three;
      logic [15:0] four_less_two;
      logic [15:0] remainder_next;
      logic [15:0] remainder_out;
      logic [15:0] divisor_out;

      assign double = {divisor, 1'b0};
      assign sum    = four_times ^ ~single ^ ~double;
      assign carry  = {(four_times[15:0] & ~single[15:0]) |
                       (four_times[15:0] & ~double[15:0]) |
                       (~single[15:0] & ~double[15:0]), 1'b0};

      assign less_one        = twice - single;
      assign four_less_one   = four_times - single;
      assign four_less_three = sum + carry + 17'd2;
      assign four_less_two   = 16'({less_one[15:0], 1'b0});

      assign first  = ~less_one[16];
      assign second = first ? ~four_less_three[16] : ~four_less_one[16];

      always_comb begin
        case ({first, second})
          2'b00:   remainder_next = four_times[15:0];
          2'b01:   remainder_next = four_less_one[15:0];
          2'b10:   remainder_next = four_less_two;
          default: remainder_next = four_less_three[15:0];
        endcase
      end

      always_ff @(posedge stage_clk[k]) begin
        remainder_out <= remainder_next;
        divisor_out   <= divisor;
      end
    end else begin : g_last
      // last step: only the two bits are needed, not the remainder
      logic [15:0] less_one;

      assign less_one = {remainder[14:0], 1'b0} - divisor;
      assign first    = twice >= single;
      assign second   = first ? {less_one, 1'b0} >= single : four_times >= single;
    end

    if (k == 0) begin : g_bits
      always_ff @(posedge stage_clk[k]) begin
        bits <= {first, second};
      end
    end else begin : g_bits
      always_ff @(posedge stage_clk[k]) begin
        bits <= {g_step[k - 1].bits, first, second};
      end
    end
  end

  assign quotient = g_step[3].bits;

endmodule
