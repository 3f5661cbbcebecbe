// Error and product signal generator, one sample a cycle into a transform buffer.
module dpd_prodgen (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  signal,
  input  logic        buffer,
  input  logic [15:0] gain_re,
  input  logic [15:0] gain_im,
  output logic        done,
  output logic        cap_ce,
  output logic [7:0]  cap_addr,
  input  logic [63:0] cap_rd,
  output logic        bufa_ce,
  output logic        bufa_we,
  output logic [6:0]  bufa_addr,
  output logic [63:0] bufa_wd,
  output logic        bufb_ce,
  output logic        bufb_we,
  output logic [6:0]  bufb_addr,
  output logic [63:0] bufb_wd
);

  // Full adder row with a carry into bit 0 of the shifted carries.
  function automatic logic [65:0] compress(input logic [32:0] first, input logic [32:0] second, input logic [32:0] third, input logic carry_in);
    logic [32:0] sum_bits;
    logic [31:0] carry_bits;
    sum_bits = first ^ second ^ third;
    carry_bits = (first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]);
    return {carry_bits, carry_in, sum_bits};
  endfunction

  // Sum of two carry-save products modulo 2**33, plus twice carry_in.
  function automatic logic [32:0] add_products(input logic [32:0] first_sum, input logic [32:0] first_carry, input logic [32:0] second_sum, input logic [32:0] second_carry, input logic carry_in);
    logic [32:0] partial_sum;
    logic [32:0] partial_carry;
    logic [32:0] final_sum;
    logic [32:0] final_carry;
    {partial_carry, partial_sum} = compress(first_sum, first_carry, second_sum, carry_in);
    {final_carry, final_sum} = compress(partial_sum, partial_carry, second_carry, carry_in);
    return final_sum + final_carry;
  endfunction

  // rnd(value, 15, 16): nearest, ties to even, saturated.
  function automatic logic [15:0] round_value(input logic [33:0] value);
    logic        round_up;
    logic [18:0] quotient;
    round_up = value[14] & ((|value[13:0]) | value[15]);
    quotient = value[33:15] + {18'd0, round_up};
    if (quotient[18:15] == 4'b0000 || quotient[18:15] == 4'b1111) begin
      return quotient[15:0];
    end else if (quotient[18]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  // rnd(first - second, 0, 16)
  function automatic logic [15:0] subtract_saturate(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] difference;
    difference = {first[15], first} - {second[15], second};
    if (difference[16] == difference[15]) begin
      return difference[15:0];
    end else if (difference[16]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  // CONTROL
  // The operand and sum stages have their own copies of the mode bits, which
  // keeps the fanout of one register off the arithmetic paths.
  logic       running;
  logic       active_next;
  logic [8:0] cycle;
  logic [8:0] cycle_next;
  logic       error_mode;
  logic       plain_mode;
  logic       error_operands;
  logic       error_sums;
  logic       plain_sums;
  logic       use_square;
  logic       tap_previous;
  logic       tap_next;
  logic       buffer_b;
  logic       finish;

  assign active_next = start | (running & ~finish);
  assign cycle_next = start ? 9'd0 : cycle + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      cycle <= 9'd0;
      error_mode <= 1'b0;
      plain_mode <= 1'b0;
      error_operands <= 1'b0;
      error_sums <= 1'b0;
      plain_sums <= 1'b0;
      use_square <= 1'b0;
      tap_previous <= 1'b0;
      tap_next <= 1'b0;
      buffer_b <= 1'b0;
    end else begin
      running <= active_next;
      if (active_next) begin
        cycle <= cycle_next;
      end
      if (start) begin
        error_mode <= signal == 3'd0;
        plain_mode <= signal == 3'd1;
        error_operands <= signal == 3'd0;
        error_sums <= signal == 3'd0;
        plain_sums <= signal == 3'd1;
        use_square <= signal == 3'd3 || signal == 3'd5;
        tap_previous <= signal == 3'd4 || signal == 3'd5;
        tap_next <= signal == 3'd6;
        buffer_b <= buffer;
      end
    end
  end

  // READ SCHEDULE
  // The early stream (y, or x for the magnitudes) reads in cycles 0 and 1 of
  // every four, the x stream in cycles 2 and 3, and each read gives two
  // samples of one half of the signal. The early stream runs from two samples
  // before to two samples after each half, so that the neighbours of every
  // sample are formed. Counting from the cycle after start, early samples are
  // at the operand inputs from cycle 2, and x samples from cycle 8 (error
  // signal) or 16 (products), which lines x up with gy and with the magnitude
  // window. Output samples follow x by 3 or 5 cycles.
  logic       error_select;
  logic       early_read_next;
  logic       x_read_next;
  logic [6:0] early_group;
  logic [5:0] x_group;
  logic [7:0] early_addr;
  logic [7:0] x_addr;
  logic [8:0] x_first;
  logic [8:0] x_last;

  assign error_select = start ? signal == 3'd0 : error_mode;
  assign x_first = error_mode ? 9'd6 : 9'd14;
  assign x_last = error_mode ? 9'd261 : 9'd269;
  assign early_read_next = active_next & (cycle_next <= 9'd261) & ~cycle_next[1];
  assign x_read_next = running & ~finish & (cycle_next >= x_first) & (cycle_next <= x_last) & cycle_next[1];

  always_comb begin
    if (cycle_next[0]) begin
      early_addr = {error_select, early_group + 7'd63};
    end else begin
      early_addr = {error_select, early_group - 7'd1};
    end
    x_addr = {1'b0, cycle_next[0], x_group};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_ce <= 1'b0;
      cap_addr <= 8'd0;
    end else begin
      cap_ce <= early_read_next | x_read_next;
      if (early_read_next) begin
        cap_addr <= early_addr;
      end else if (x_read_next) begin
        cap_addr <= x_addr;
      end else begin
        cap_addr <= 8'd0;
      end
    end
  end

  // READ DATA
  // The upper sample of a word is used two cycles after the lower one.
  logic [63:0] read_word;
  logic [31:0] high_delay1;
  logic [31:0] high_delay2;
  logic [31:0] early_sample;
  logic [31:0] x_sample;

  always_ff @(posedge clk) begin
    read_word <= cap_rd;
    high_delay1 <= read_word[63:32];
    high_delay2 <= high_delay1;
  end

  assign early_sample = cycle[1] ? read_word[31:0] : high_delay2;
  assign x_sample = cycle[1] ? high_delay2 : read_word[31:0];

  // MULTIPLIER OPERANDS
  logic [15:0] magnitude_window [5];
  logic [15:0] magnitude_tap;
  logic [15:0] a_multiplicand;
  logic [15:0] a_multiplier;
  logic [15:0] b_multiplicand;
  logic [15:0] b_multiplier;
  logic [15:0] c_multiplicand;
  logic [15:0] c_multiplier;
  logic [15:0] d_multiplicand;
  logic [15:0] d_multiplier;

  // A multiplier of 2**14 with one bit less of rounding passes x unchanged for p0.
  always_comb begin
    if (plain_mode) begin
      magnitude_tap = 16'd16384;
    end else if (tap_previous) begin
      magnitude_tap = magnitude_window[4];
    end else if (tap_next) begin
      magnitude_tap = magnitude_window[0];
    end else begin
      magnitude_tap = magnitude_window[2];
    end
  end

  always_ff @(posedge clk) begin
    a_multiplicand <= error_operands ? gain_re : early_sample[15:0];
    a_multiplier <= early_sample[15:0];
    b_multiplicand <= error_operands ? gain_im : early_sample[31:16];
    b_multiplier <= early_sample[31:16];
    c_multiplicand <= error_operands ? gain_re : x_sample[31:16];
    c_multiplier <= error_operands ? early_sample[31:16] : magnitude_tap;
    d_multiplicand <= error_operands ? gain_im : x_sample[15:0];
    d_multiplier <= error_operands ? early_sample[15:0] : magnitude_tap;
  end

  // PRODUCTS
  logic [32:0] a_sum;
  logic [32:0] a_carry;
  logic [32:0] b_sum;
  logic [32:0] b_carry;
  logic [32:0] c_sum;
  logic [32:0] c_carry;
  logic [32:0] d_sum;
  logic [32:0] d_carry;
  logic [29:0] square_sum;
  logic [29:0] square_carry;
  logic [15:0] rounded_real;

  dpd_prodgen_multiplier u_multiplier_a (
    .clk           (clk),
    .multiplicand  (a_multiplicand),
    .multiplier    (a_multiplier),
    .product_sum   (a_sum),
    .product_carry (a_carry)
  );

  dpd_prodgen_multiplier u_multiplier_b (
    .clk           (clk),
    .multiplicand  (b_multiplicand),
    .multiplier    (b_multiplier),
    .product_sum   (b_sum),
    .product_carry (b_carry)
  );

  dpd_prodgen_multiplier u_multiplier_c (
    .clk           (clk),
    .multiplicand  (c_multiplicand),
    .multiplier    (c_multiplier),
    .product_sum   (c_sum),
    .product_carry (c_carry)
  );

  dpd_prodgen_multiplier u_multiplier_d (
    .clk           (clk),
    .multiplicand  (d_multiplicand),
    .multiplier    (d_multiplier),
    .product_sum   (d_sum),
    .product_carry (d_carry)
  );

  // The magnitude m1 is never negative, so its sign bit is left out.
  dpd_prodgen_squarer u_squarer (
    .clk          (clk),
    .value        (rounded_real[14:0]),
    .square_sum   (square_sum),
    .square_carry (square_carry)
  );

  // SUMS
  // In the error signal the sums are doubled so that one rounding by 2**15
  // serves both shifts.
  logic [32:0] real_total;
  logic [32:0] imag_total;
  logic [32:0] scaled_total;
  logic [33:0] sum_real;
  logic [33:0] sum_imag;
  logic [33:0] sum_scaled;
  logic [29:0] square_product;

  assign real_total = add_products(a_sum, a_carry, b_sum ^ {33{error_sums}}, b_carry ^ {33{error_sums}}, error_sums);
  assign imag_total = add_products(c_sum, c_carry, d_sum & {33{error_sums}}, d_carry & {33{error_sums}}, 1'b0);
  assign scaled_total = d_sum + d_carry;

  always_ff @(posedge clk) begin
    sum_real <= error_sums ? {real_total, 1'b0} : {real_total[32], real_total};
    sum_imag <= (error_sums | plain_sums) ? {imag_total, 1'b0} : {imag_total[32], imag_total};
    sum_scaled <= plain_sums ? {scaled_total, 1'b0} : {scaled_total[32], scaled_total};
    square_product <= square_sum + square_carry;
  end

  // ROUNDING
  logic [15:0] rounded_imag;
  logic [15:0] rounded_scaled;
  logic [15:0] rounded_square;

  always_ff @(posedge clk) begin
    rounded_real <= round_value(sum_real);
    rounded_imag <= round_value(sum_imag);
    rounded_scaled <= round_value(sum_scaled);
    rounded_square <= round_value({4'd0, square_product});
  end

  // MAGNITUDE WINDOW
  // Entry 2 holds the magnitude of the sample in the multipliers' next
  // cycle, entries 0 and 4 those of its neighbours in the same half.
  logic [15:0] magnitude_delay [3];

  always_ff @(posedge clk) begin
    magnitude_delay[0] <= rounded_real;
    magnitude_delay[1] <= magnitude_delay[0];
    magnitude_delay[2] <= magnitude_delay[1];
    magnitude_window[0] <= use_square ? rounded_square : magnitude_delay[2];
    for (int k = 1; k < 5; k++) begin
      magnitude_window[k] <= magnitude_window[k - 1];
    end
  end

  // ERROR SIGNAL AND OUTPUT SAMPLE
  logic [31:0] x_delay1;
  logic [31:0] x_delay2;
  logic [31:0] sample_out;

  always_ff @(posedge clk) begin
    x_delay1 <= x_sample;
    x_delay2 <= x_delay1;
    if (error_mode) begin
      sample_out <= {subtract_saturate(x_delay2[31:16], rounded_imag), subtract_saturate(x_delay2[15:0], rounded_real)};
    end else begin
      sample_out <= {rounded_imag, rounded_scaled};
    end
  end

  // BUFFER WRITES
  logic        out_valid_next;
  logic        out_valid;
  logic [8:0]  out_first;
  logic [8:0]  out_last;
  logic [7:0]  out_index;
  logic [31:0] low_sample;
  logic        write_valid;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  assign out_first = error_mode ? 9'd11 : 9'd21;
  assign out_last = error_mode ? 9'd266 : 9'd276;
  assign out_valid_next = running & ~finish & (cycle_next >= out_first) & (cycle_next <= out_last);
  assign finish = write_valid & (write_addr == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_index <= 8'd0;
      write_valid <= 1'b0;
      early_group <= 7'd0;
      x_group <= 6'd0;
      done <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      write_valid <= out_valid & out_index[0];
      done <= finish;
      if (finish) begin
        out_index <= 8'd0;
        early_group <= 7'd0;
        x_group <= 6'd0;
      end else begin
        if (out_valid) begin
          out_index <= out_index + 8'd1;
        end
        if (early_read_next & cycle_next[0]) begin
          early_group <= early_group + 7'd1;
        end
        if (x_read_next & cycle_next[0]) begin
          x_group <= x_group + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid & ~out_index[0]) begin
      low_sample <= sample_out;
    end
    write_addr <= out_index[7:1];
    write_data <= {sample_out, low_sample};
  end

  assign bufa_ce = write_valid & ~buffer_b;
  assign bufa_we = bufa_ce;
  assign bufa_addr = write_addr & {7{bufa_ce}};
  assign bufa_wd = write_data & {64{bufa_ce}};
  assign bufb_ce = write_valid & buffer_b;
  assign bufb_we = bufb_ce;
  assign bufb_addr = write_addr & {7{bufb_ce}};
  assign bufb_wd = write_data & {64{bufb_ce}};

endmodule
