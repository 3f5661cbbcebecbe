// Field decode of one FP32 operand with subnormals read as zero.
module dpd_fma_unpack (
  input  logic [31:0] value,
  output logic        zero,
  output logic        infinite,
  output logic        nan,
  output logic [7:0]  exponent,
  output logic [23:0] significand
);

  logic exponent_max;
  logic fraction_zero;

  assign exponent = value[30:23];
  assign zero = exponent == 8'd0;
  assign exponent_max = exponent == 8'hFF;
  assign fraction_zero = value[22:0] == 23'd0;
  assign infinite = exponent_max & fraction_zero;
  assign nan = exponent_max & ~fraction_zero;
  assign significand = zero ? 24'd0 : {1'b1, value[22:0]};

endmodule
