// FP32 fused multiply-add for the solver, four cycles from input register to result.
module dpd_fma (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_in,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        negate_product,   // result = -(a*b) + c
  input  logic        negate_addend,    // result = a*b - c
  output logic        valid_out,
  output logic [31:0] result
);

  // Product and addend share a 76-bit two's complement frame. The product takes bits
  // 47:0 and the addend is shifted right from bits 73:50. An addend further above the
  // product stays at bits 73:50, where the product can only change the rounding.
  localparam logic [75:0] BOOTH_OFFSET = 76'h2aaaaaa000000;    // sum of 2**(25 + 2*digit)
  localparam logic [75:0] ROW2_CONSTANT = 76'h2000000000000;   // bit 49
  localparam logic [75:0] BOOTH_CORRECTION = ROW2_CONSTANT - BOOTH_OFFSET;
  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // VALID PIPELINE

  logic [3:0] valid_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      valid_out <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[2:0], valid_in};
      valid_out <= valid_stage[3];
    end
  end

  // INPUT REGISTERS

  logic [31:0] a_reg;
  logic [31:0] b_reg;
  logic [31:0] c_reg;
  logic        negate_product_reg;
  logic        negate_addend_reg;

  always_ff @(posedge clk) begin
    a_reg <= a;
    b_reg <= b;
    c_reg <= c;
    negate_product_reg <= negate_product;
    negate_addend_reg <= negate_addend;
  end

  // STAGE 1: UNPACK, BOOTH ROWS, FIRST REDUCTION, ADDEND ALIGNMENT

  logic        a_zero;
  logic        a_infinite;
  logic        a_nan;
  logic [7:0]  a_exponent;
  logic [23:0] a_significand;
  logic        b_zero;
  logic        b_infinite;
  logic        b_nan;
  logic [7:0]  b_exponent;
  logic [23:0] b_significand;
  logic        c_zero;
  logic        c_infinite;
  logic        c_nan;
  logic [7:0]  c_exponent;
  logic [23:0] c_significand;

  dpd_fma_unpack u_unpack_a (
    .value       (a_reg),
    .zero        (a_zero),
    .infinite    (a_infinite),
    .nan         (a_nan),
    .exponent    (a_exponent),
    .significand (a_significand)
  );

  dpd_fma_unpack u_unpack_b (
    .value       (b_reg),
    .zero        (b_zero),
    .infinite    (b_infinite),
    .nan         (b_nan),
    .exponent    (b_exponent),
    .significand (b_significand)
  );

  dpd_fma_unpack u_unpack_c (
    .value       (c_reg),
    .zero        (c_zero),
    .infinite    (c_infinite),
    .nan         (c_nan),
    .exponent    (c_exponent),
    .significand (c_significand)
  );

  // signs and special operands
  logic product_sign;
  logic addend_sign;
  logic product_zero;
  logic product_infinite;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign product_sign = a_reg[31] ^ b_reg[31] ^ negate_product_reg;
  assign addend_sign = c_reg[31] ^ negate_addend_reg;
  assign product_zero = a_zero | b_zero;
  assign product_infinite = a_infinite | b_infinite;
  assign special_nan = a_nan | b_nan | c_nan | (product_infinite & product_zero) | (product_infinite & c_infinite & (product_sign ^ addend_sign));
  assign special_infinite = product_infinite | c_infinite;
  assign special_sign = product_infinite ? product_sign : addend_sign;

  // booth rows reduced from 14 to 5
  logic [13:0][49:0] booth_rows;
  logic [9:0][49:0]  level1_rows;
  logic [6:0][49:0]  level2_rows;
  logic [4:0][49:0]  level3_rows;

  dpd_fma_booth u_booth (
    .multiplicand (a_significand),
    .multiplier   (b_significand),
    .rows         (booth_rows)
  );

  for (genvar index = 0; index < 4; index++) begin : g_level1
    dpd_fma_csa #(.WIDTH(50)) u_csa (
      .x     (booth_rows[3*index]),
      .y     (booth_rows[3*index+1]),
      .z     (booth_rows[3*index+2]),
      .sum   (level1_rows[2*index]),
      .carry (level1_rows[2*index+1])
    );
  end

  assign level1_rows[8] = booth_rows[12];
  assign level1_rows[9] = booth_rows[13];

  for (genvar index = 0; index < 3; index++) begin : g_level2
    dpd_fma_csa #(.WIDTH(50)) u_csa (
      .x     (level1_rows[3*index]),
      .y     (level1_rows[3*index+1]),
      .z     (level1_rows[3*index+2]),
      .sum   (level2_rows[2*index]),
      .carry (level2_rows[2*index+1])
    );
  end

  assign level2_rows[6] = level1_rows[9];

  for (genvar index = 0; index < 2; index++) begin : g_level3
    dpd_fma_csa #(.WIDTH(50)) u_csa (
      .x     (level2_rows[3*index]),
      .y     (level2_rows[3*index+1]),
      .z     (level2_rows[3*index+2]),
      .sum   (level3_rows[2*index]),
      .carry (level3_rows[2*index+1])
    );
  end

  assign level3_rows[4] = level2_rows[6];

  // addend shift from the exponents
  logic [9:0] exponent_sum;
  logic [9:0] alignment;
  logic       alignment_low;
  logic       addend_first;
  logic [6:0] shift;
  logic [9:0] base_exponent;

  assign exponent_sum = {2'b00, a_exponent} + {2'b00, b_exponent};
  assign alignment = exponent_sum - {2'b00, c_exponent} - 10'd100;
  assign alignment_low = alignment[9] | (alignment == 10'd0);
  assign addend_first = product_zero | (alignment_low & ~c_zero);

  always_comb begin
    if (alignment_low | product_zero)
      shift = 7'd0;
    else if (alignment[8:0] >= 9'd74)
      shift = 7'd74;    // whole addend below the frame
    else
      shift = alignment[6:0];
  end

  // biased exponent of frame bit 74
  assign base_exponent = addend_first ? ({2'b00, c_exponent} + 10'd1) : (exponent_sum - 10'd99);

  // bits 23:0 of the window fall below the frame and only set the sticky bit
  logic [98:0] addend_window;

  assign addend_window = {1'b0, c_significand, 74'd0} >> shift;

  // Row bits outside these ranges are constant for every pair of significands and are
  // not registered. Bit 49 of row 2 is always one and is added with the correction.
  logic [41:0] stage1_row0;
  logic [36:5] stage1_row1;
  logic [47:13] stage1_row2;
  logic [48:19] stage1_row3;
  logic [11:0] stage1_negate;
  logic [73:0] stage1_addend;
  logic        stage1_addend_sticky;
  logic        stage1_subtract;
  logic        stage1_product_sign;
  logic [9:0]  stage1_base_exponent;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_infinite_sign;

  always_ff @(posedge clk) begin
    stage1_row0 <= level3_rows[0][41:0];
    stage1_row1 <= level3_rows[1][36:5];
    stage1_row2 <= level3_rows[2][47:13];
    stage1_row3 <= level3_rows[3][48:19];
    for (int digit = 0; digit < 12; digit++)
      stage1_negate[digit] <= level3_rows[4][2*digit];
    stage1_addend <= addend_window[97:24];
    stage1_addend_sticky <= addend_window[23:0] != 24'd0;
    stage1_subtract <= product_sign ^ addend_sign;
    stage1_product_sign <= product_sign;
    stage1_base_exponent <= base_exponent;
    stage1_nan <= special_nan;
    stage1_infinite <= special_infinite;
    stage1_infinite_sign <= special_sign;
  end

  // STAGE 2: MERGE OF PRODUCT ROWS, ADDEND AND BOOTH CORRECTION

  logic [75:0]      addend_row;
  logic [75:0]      negate_row;
  logic [6:0][75:0] merge_rows;
  logic [4:0][75:0] level4_rows;
  logic [3:0][75:0] level5_rows;
  logic [2:0][75:0] level6_rows;
  logic [1:0][75:0] level7_rows;

  assign addend_row = {2'b00, stage1_addend} ^ {76{stage1_subtract}};

  assign merge_rows[0] = 76'(stage1_row0);
  assign merge_rows[1] = 76'({stage1_row1, 5'd0});
  assign merge_rows[2] = 76'({stage1_row2, 13'd0});
  assign merge_rows[3] = 76'({stage1_row3, 19'd0});

  always_comb begin
    negate_row = '0;
    for (int digit = 0; digit < 12; digit++)
      negate_row[2*digit] = stage1_negate[digit];
  end

  assign merge_rows[4] = negate_row;
  assign merge_rows[5] = addend_row;
  assign merge_rows[6] = BOOTH_CORRECTION;

  for (genvar index = 0; index < 2; index++) begin : g_level4
    dpd_fma_csa #(.WIDTH(76)) u_csa (
      .x     (merge_rows[3*index]),
      .y     (merge_rows[3*index+1]),
      .z     (merge_rows[3*index+2]),
      .sum   (level4_rows[2*index]),
      .carry (level4_rows[2*index+1])
    );
  end

  assign level4_rows[4] = merge_rows[6];

  dpd_fma_csa #(.WIDTH(76)) u_level5 (
    .x     (level4_rows[0]),
    .y     (level4_rows[1]),
    .z     (level4_rows[2]),
    .sum   (level5_rows[0]),
    .carry (level5_rows[1])
  );

  assign level5_rows[2] = level4_rows[3];
  assign level5_rows[3] = level4_rows[4];

  dpd_fma_csa #(.WIDTH(76)) u_level6 (
    .x     (level5_rows[0]),
    .y     (level5_rows[1]),
    .z     (level5_rows[2]),
    .sum   (level6_rows[0]),
    .carry (level6_rows[1])
  );

  assign level6_rows[2] = level5_rows[3];

  dpd_fma_csa #(.WIDTH(76)) u_level7 (
    .x     (level6_rows[0]),
    .y     (level6_rows[1]),
    .z     (level6_rows[2]),
    .sum   (level7_rows[0]),
    .carry (level7_rows[1])
  );

  // A subtracted addend that lost bits below the frame takes no increment. The true
  // difference is then larger by a fraction of one frame bit, which the sticky bit holds.
  logic [75:0] stage2_sum;
  logic [75:3] stage2_carry;     // bits 2:0 of the last carry row are always zero
  logic        stage2_carry_in;
  logic        stage2_addend_sticky;
  logic        stage2_product_sign;
  logic [9:0]  stage2_base_exponent;
  logic        stage2_nan;
  logic        stage2_infinite;
  logic        stage2_infinite_sign;

  always_ff @(posedge clk) begin
    stage2_sum <= level7_rows[0];
    stage2_carry <= level7_rows[1][75:3];
    stage2_carry_in <= stage1_subtract & ~stage1_addend_sticky;
    stage2_addend_sticky <= stage1_addend_sticky;
    stage2_product_sign <= stage1_product_sign;
    stage2_base_exponent <= stage1_base_exponent;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_infinite_sign <= stage1_infinite_sign;
  end

  // STAGE 3: CARRY-PROPAGATE ADD, MAGNITUDE, LEADING ZEROS

  // A negative total only comes with a carry in of one, so the negated total is
  // the sum of the inverted rows plus one.
  logic [75:0] total;
  logic [74:0] negated_total;
  logic        total_negative;
  logic [74:0] magnitude;
  logic [6:0]  leading_zeros;
  logic        magnitude_zero;

  assign total = stage2_sum + {stage2_carry, 3'b000} + 76'(stage2_carry_in);
  assign negated_total = ~stage2_sum[74:0] + ~{stage2_carry[74:3], 3'b000} + 75'd1;
  assign total_negative = total[75];
  assign magnitude = total_negative ? negated_total[74:0] : total[74:0];

  dpd_fma_lzc u_lzc (
    .value (magnitude),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  logic [74:0] stage3_magnitude;
  logic [6:0]  stage3_leading_zeros;
  logic        stage3_zero;
  logic        stage3_sign;
  logic        stage3_addend_sticky;
  logic [9:0]  stage3_base_exponent;
  logic        stage3_nan;
  logic        stage3_infinite;
  logic        stage3_infinite_sign;

  always_ff @(posedge clk) begin
    stage3_magnitude <= magnitude;
    stage3_leading_zeros <= leading_zeros;
    stage3_zero <= magnitude_zero;
    stage3_sign <= stage2_product_sign ^ total_negative;
    stage3_addend_sticky <= stage2_addend_sticky;
    stage3_base_exponent <= stage2_base_exponent;
    stage3_nan <= stage2_nan;
    stage3_infinite <= stage2_infinite;
    stage3_infinite_sign <= stage2_infinite_sign;
  end

  // STAGE 4: NORMALIZE, ROUND, PACK

  logic [74:0] normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic [9:0]  final_exponent;
  logic        underflow;
  logic        overflow;
  logic [31:0] packed_result;

  assign normalized = stage3_magnitude << stage3_leading_zeros;
  assign significand = normalized[74:51];
  assign guard = normalized[50];
  assign sticky = (normalized[49:0] != 50'd0) | stage3_addend_sticky;
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + 25'(round_up);

  // a carry out of the rounding leaves a zero fraction
  assign exponent = stage3_base_exponent - {3'b000, stage3_leading_zeros};
  assign final_exponent = exponent + 10'(rounded[24]);
  assign underflow = final_exponent[9] | (final_exponent == 10'd0);
  assign overflow = ~final_exponent[9] & (final_exponent[8:0] >= 9'd255);

  always_comb begin
    if (stage3_nan)
      packed_result = QUIET_NAN;
    else if (stage3_infinite)
      packed_result = {stage3_infinite_sign, 8'hFF, 23'd0};
    else if (stage3_zero | underflow)
      packed_result = 32'd0;
    else if (overflow)
      packed_result = {stage3_sign, 8'hFF, 23'd0};
    else
      packed_result = {stage3_sign, final_exponent[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
