module icc_fp_coefficient_decode (
  input  logic [15:0] value,
  output logic [16:0] decoded
);

  logic       normal;
  logic       saturated;
  logic [4:0] exponent;
  logic [10:0] significand;

  // all-ones exponent reads as the largest finite value
  assign normal      = |value[14:10];
  assign saturated   = &value[14:10];
  assign exponent    = saturated ? 5'd30 : (normal ? value[14:10] : 5'd1);
  assign significand = saturated ? 11'h7ff : {normal, value[9:0]};
  assign decoded     = {value[15], exponent, significand};

endmodule
