// Signed 16x16 multiply of Booth-recoded digits to a carry-save pair by a 3:2 tree.
module dpd_lane_multiply (
  input  logic [15:0] multiplicand,
  input  logic [7:0]  one,
  input  logic [7:0]  two,
  input  logic [7:0]  negative,
  output logic [30:0] sum_row,     // bits 32 and 31 are always zero
  output logic [31:2] carry_row    // bits 32, 1 and 0 are always zero
);

  // BOOTH ROWS

  // Each row holds its digit times the multiplicand in 17 bits with the sign bit inverted.
  // Inverting the sign bit of row i adds 2**(16 + 2i), and the sum of these offsets
  // (0x5555_0000) is left in the pair for the lane to take out after adding two pairs.
  // The +1 of the negative digits shares one more row.
  logic [16:0]       extended;
  logic [16:0]       doubled;
  logic [16:0]       negatives;
  logic [8:0][32:0]  rows;

  assign extended = {multiplicand[15], multiplicand};
  assign doubled = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [16:0] selected;
    logic [16:0] signed_row;

    assign selected = (one[digit] ? extended : 17'd0) | (two[digit] ? doubled : 17'd0);
    assign signed_row = negative[digit] ? ~selected : selected;
    assign rows[digit] = 33'({~signed_row[16], signed_row[15:0]}) << (2 * digit);
    assign negatives[2*digit] = negative[digit];
    assign negatives[2*digit+1] = 1'b0;
  end

  assign negatives[16] = 1'b0;
  assign rows[8] = {16'd0, negatives};

  // 3:2 TREE, NINE ROWS TO TWO

  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [65:0] level1_a;
  logic [65:0] level1_b;
  logic [65:0] level1_c;
  logic [65:0] level2_a;
  logic [65:0] level2_b;
  logic [65:0] level3;
  logic [65:0] level4;

  assign level1_a = compress(rows[0], rows[1], rows[2]);
  assign level1_b = compress(rows[3], rows[4], rows[5]);
  assign level1_c = compress(rows[6], rows[7], rows[8]);
  assign level2_a = compress(level1_a[32:0], level1_a[65:33], level1_b[32:0]);
  assign level2_b = compress(level1_b[65:33], level1_c[32:0], level1_c[65:33]);
  assign level3 = compress(level2_a[32:0], level2_a[65:33], level2_b[32:0]);
  assign level4 = compress(level3[32:0], level3[65:33], level2_b[65:33]);

  assign sum_row = level4[30:0];
  assign carry_row = level4[64:35];

endmodule
