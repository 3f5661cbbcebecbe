// Unsigned 15-bit squarer with a registered carry-save result.
module dpd_prodgen_squarer (
  input  logic        clk,
  input  logic [14:0] value,
  output logic [29:0] square_sum,
  output logic [29:0] square_carry
);

  // Full adder row, returns the shifted carries above the sums.
  function automatic logic [59:0] compress(input logic [29:0] first, input logic [29:0] second, input logic [29:0] third);
    logic [29:0] sum_bits;
    logic [28:0] carry_bits;
    sum_bits = first ^ second ^ third;
    carry_bits = (first[28:0] & second[28:0]) | (first[28:0] & third[28:0]) | (second[28:0] & third[28:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  // PARTIAL PRODUCTS
  // Row i holds v[i] at bit 2i and the cross terms v[i] v[j] (j > i), which
  // appear twice in the square, at bit i + j + 1.
  logic [29:0] rows [15];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      rows[i] = 30'd0;
      rows[i][2 * i] = value[i];
      for (int j = i + 1; j < 15; j++) begin
        rows[i][i + j + 1] = value[i] & value[j];
      end
    end
  end

  // REDUCTION TREE
  logic [29:0] level1 [10];
  logic [29:0] level2 [7];
  logic [29:0] level3 [5];
  logic [29:0] level4 [4];
  logic [29:0] level5 [3];
  logic [29:0] level6 [2];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
    {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
    {level1[9], level1[8]} = compress(rows[12], rows[13], rows[14]);

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
    level2[6] = level1[9];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    level3[4] = level2[6];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    square_sum <= level6[0];
    square_carry <= level6[1];
  end

endmodule
