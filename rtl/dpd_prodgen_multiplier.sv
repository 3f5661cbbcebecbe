// Signed 16-bit multiplier with a registered carry-save product.
module dpd_prodgen_multiplier (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [32:0] product_sum,
  output logic [32:0] product_carry
);

  // Full adder row, returns the shifted carries above the sums.
  function automatic logic [65:0] compress(input logic [32:0] first, input logic [32:0] second, input logic [32:0] third);
    logic [32:0] sum_bits;
    logic [31:0] carry_bits;
    sum_bits = first ^ second ^ third;
    carry_bits = (first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  // PARTIAL PRODUCTS
  // Modified Baugh-Wooley rows. The constant 2**16 - 2**31 is added modulo
  // 2**33 as ones in bits 16, 31 and 32, which are free in rows 0 and 15.
  logic [32:0] rows [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rows[j] = 33'd0;
      for (int i = 0; i < 16; i++) begin
        rows[j][i + j] = (multiplicand[i] & multiplier[j]) ^ ((i == 15) != (j == 15));
      end
    end
    rows[0][16] = 1'b1;
    rows[15][31] = 1'b1;
    rows[15][32] = 1'b1;
  end

  // REDUCTION TREE
  logic [32:0] level1 [11];
  logic [32:0] level2 [8];
  logic [32:0] level3 [6];
  logic [32:0] level4 [4];
  logic [32:0] level5 [3];
  logic [32:0] level6 [2];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
    {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
    {level1[9], level1[8]} = compress(rows[12], rows[13], rows[14]);
    level1[10] = rows[15];

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
    level2[6] = level1[9];
    level2[7] = level1[10];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    level3[4] = level2[6];
    level3[5] = level2[7];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    {level4[3], level4[2]} = compress(level3[3], level3[4], level3[5]);

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    product_sum <= level6[0];
    product_carry <= level6[1];
  end

endmodule
