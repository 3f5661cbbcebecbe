// Radix-4 Booth partial products of a 24-bit unsigned multiply.
module dpd_fma_booth (
  input  logic [23:0]       multiplicand,
  input  logic [23:0]       multiplier,
  output logic [13:0][49:0] rows           // rows 0 to 12 are digits, row 13 holds the negate bits
);

  logic [26:0] window;
  logic [12:0] negative;
  logic [12:0] single;
  logic [12:0] double;
  logic [49:0] negate_row;

  assign window = {2'b00, multiplier, 1'b0};

  // DIGIT RECODING
  for (genvar digit = 0; digit < 13; digit++) begin : g_recode
    assign negative[digit] = window[2*digit+2];
    assign single[digit] = window[2*digit+1] ^ window[2*digit];
    assign double[digit] = (window[2*digit+2] & ~window[2*digit+1] & ~window[2*digit]) | (~window[2*digit+2] & window[2*digit+1] & window[2*digit]);
  end

  // PARTIAL PRODUCTS
  // Each row carries the inverted sign in bit 25 instead of a sign extension, so the
  // rows sum to the product plus the constant sum of 2**(25 + 2*digit).
  for (genvar digit = 0; digit < 13; digit++) begin : g_row
    logic [24:0] magnitude;

    assign magnitude = ({25{single[digit]}} & {1'b0, multiplicand}) | ({25{double[digit]}} & {multiplicand, 1'b0});
    assign rows[digit] = 50'({~negative[digit], magnitude ^ {25{negative[digit]}}}) << (2 * digit);
    assign negate_row[2*digit] = negative[digit];
    assign negate_row[2*digit+1] = 1'b0;
  end

  assign negate_row[49:26] = '0;
  assign rows[13] = negate_row;

endmodule
