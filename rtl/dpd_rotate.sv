// Rotator storing the kept bins of a spectrum as four taps or as error slots.
module dpd_rotate (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [2:0]   signal,
  input  logic         buffer,
  input  logic [255:0] mask,
  output logic         done,

  output logic         bufa_ce,
  output logic [6:0]   bufa_addr,
  input  logic [63:0]  bufa_rd,
  output logic         bufb_ce,
  output logic [6:0]   bufb_addr,
  input  logic [63:0]  bufb_rd,

  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [511:0] bank_wd,

  output logic         smem0_ce,
  output logic         smem0_we,
  output logic [7:0]   smem0_addr,
  output logic [63:0]  smem0_wd,
  output logic         smem1_ce,
  output logic         smem1_we,
  output logic [7:0]   smem1_addr,
  output logic [63:0]  smem1_wd
);

  // Slots travel in pairs. With the even slot of a pair at the walker output
  // in cycle x, its bins are read at x + 1 and x + 2, the two multipliers work
  // from x + 3 to x + 5 and the taps are collected from x + 6 to x + 8.

  // SETTINGS

  logic       source;     // buffer holding the spectrum, 1 for B
  logic       product;    // product signal, else the error signal
  logic [2:0] basis_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      source <= 1'b0;
      product <= 1'b0;
      basis_group <= '0;
    end else if (start) begin
      source <= buffer;
      product <= signal != 3'd0;
      basis_group <= signal - 3'd1;
    end
  end

  // KEPT BINS

  logic       slot_valid;
  logic       slot_second;
  logic       bin_valid;
  logic [7:0] bin;
  logic       pair_start;
  logic [8:1] pair_delay;   // bit i is high in cycle x + i

  dpd_rotate_bins u_bins (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .mask        (mask),
    .slot_valid  (slot_valid),
    .slot_second (slot_second),
    .bin_valid   (bin_valid),
    .bin         (bin)
  );

  assign pair_start = slot_valid & ~slot_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_delay <= '0;
    end else begin
      pair_delay <= {pair_delay[7:1], pair_start};
    end
  end

  // SPECTRUM READ

  // Bin k sits at position bitrev8(k), so its word is bits 1 to 7 of k
  // reversed and its half is bit 0.
  logic [6:0] bin_word;

  assign bin_word = {bin[1], bin[2], bin[3], bin[4], bin[5], bin[6], bin[7]};

  always_ff @(posedge clk) begin
    if (rst) begin
      bufa_ce <= 1'b0;
      bufa_addr <= '0;
      bufb_ce <= 1'b0;
      bufb_addr <= '0;
    end else begin
      bufa_ce <= bin_valid & ~source;
      bufa_addr <= (bin_valid & ~source) ? bin_word : '0;
      bufb_ce <= bin_valid & source;
      bufb_addr <= (bin_valid & source) ? bin_word : '0;
    end
  end

  // OPERANDS

  logic [1:0]  read_delay;   // bin read for the slot
  logic [1:0]  half_delay;
  logic [63:0] read_word;
  logic [31:0] read_sample;
  logic [31:0] second_sample;
  logic [31:0] data_x;
  logic [31:0] data_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay <= '0;
      half_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], bin_valid};
      half_delay <= {half_delay[0], bin[0]};
    end
  end

  // Slots without a bin read nothing and carry zero through the taps.
  assign read_word = source ? bufb_rd : bufa_rd;
  assign read_sample = !read_delay[1] ? '0 : (half_delay[1] ? read_word[63:32] : read_word[31:0]);

  // Multiplier X takes the even bin at x + 3 and x + 4 and the odd bin at
  // x + 5. Multiplier Y takes the even bin at x + 3 and the odd bin at x + 4
  // and x + 5.
  always_ff @(posedge clk) begin
    if (pair_delay[2]) begin
      data_x <= read_sample;
    end else if (pair_delay[4]) begin
      data_x <= second_sample;
    end
    if (pair_delay[2] | pair_delay[3]) begin
      data_y <= read_sample;
    end
    if (pair_delay[3]) begin
      second_sample <= read_sample;
    end
  end

  // TWIDDLE EXPONENTS

  // Multiplier X forms taps 1 and 3 of the even bin, then tap 2 of the odd
  // bin. Multiplier Y forms tap 2 of the even bin, then taps 1 and 3 of the
  // odd bin.
  logic [7:0]  first_triple;
  logic [7:0]  second_bin;
  logic [7:0]  second_triple;
  logic [7:0]  exponent_x;
  logic [7:0]  exponent_y;
  logic [15:0] cosine_x;
  logic [15:0] minus_sine_x;
  logic [15:0] cosine_y;
  logic [15:0] minus_sine_y;

  always_ff @(posedge clk) begin
    if (pair_start) begin
      first_triple <= bin + (bin << 1);
    end
    if (slot_second) begin
      second_bin <= bin;
      second_triple <= bin + (bin << 1);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      exponent_x <= bin;
      exponent_y <= bin << 1;
    end else if (pair_delay[1]) begin
      exponent_x <= first_triple;
      exponent_y <= bin;
    end else begin
      exponent_x <= second_bin << 1;
      exponent_y <= second_triple;
    end
  end

  dpd_twiddle u_twiddle_x (
    .clk        (clk),
    .exponent   (exponent_x),
    .cosine     (cosine_x),
    .minus_sine (minus_sine_x)
  );

  dpd_twiddle u_twiddle_y (
    .clk        (clk),
    .exponent   (exponent_y),
    .cosine     (cosine_y),
    .minus_sine (minus_sine_y)
  );

  // TAPS

  logic [31:0] tap_x;
  logic [31:0] tap_y;
  logic [31:0] tap_unity;

  dpd_fft_cmul #(
    .WIDTH (16),
    .SHIFT (15)
  ) u_cmul_x (
    .clk        (clk),
    .data_re    (data_x[15:0]),
    .data_im    (data_x[31:16]),
    .cosine     (cosine_x),
    .minus_sine (minus_sine_x),
    .product_re (tap_x[15:0]),
    .product_im (tap_x[31:16])
  );

  dpd_fft_cmul #(
    .WIDTH (16),
    .SHIFT (15)
  ) u_cmul_y (
    .clk        (clk),
    .data_re    (data_y[15:0]),
    .data_im    (data_y[31:16]),
    .cosine     (cosine_y),
    .minus_sine (minus_sine_y),
    .product_re (tap_y[15:0]),
    .product_im (tap_y[31:16])
  );

  // Tap 0 follows multiplier Y with the constant W**0 and passes the bin
  // unchanged for the error signal.
  dpd_rotate_unity u_unity (
    .clk     (clk),
    .scale   (product),
    .data    (data_y),
    .result  (tap_unity)
  );

  // WORD ASSEMBLY

  // Each bank shifts in two slots a pair, the even slot first, so four slots
  // fill a word over two pairs.
  logic [3:0][127:0] collect;

  always_ff @(posedge clk) begin
    if (pair_delay[6] | pair_delay[7]) begin
      collect[0] <= {tap_unity, collect[0][127:32]};
    end
    if (pair_delay[6]) begin
      collect[1] <= {tap_x, collect[1][127:32]};
    end else if (pair_delay[7]) begin
      collect[1] <= {tap_y, collect[1][127:32]};
    end
    if (pair_delay[6]) begin
      collect[2] <= {tap_y, collect[2][127:32]};
    end else if (pair_delay[8]) begin
      collect[2] <= {tap_x, collect[2][127:32]};
    end
    if (pair_delay[7]) begin
      collect[3] <= {tap_x, collect[3][127:32]};
    end else if (pair_delay[8]) begin
      collect[3] <= {tap_y, collect[3][127:32]};
    end
  end

  // STORES

  logic       pair_odd;     // second pair of the word
  logic [4:0] word_index;
  logic       word_full;
  logic       store_bank;
  logic       store_error;
  logic       finishing;    // last store on the port

  assign word_full = pair_delay[8] & pair_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_odd <= 1'b0;
      word_index <= '0;
      store_bank <= 1'b0;
      store_error <= 1'b0;
      bank_addr <= '0;
      smem0_addr <= '0;
      smem1_addr <= '0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        pair_odd <= 1'b0;
        word_index <= '0;
      end else if (pair_delay[8]) begin
        pair_odd <= ~pair_odd;
        word_index <= word_index + 5'(pair_odd);
      end
      store_bank <= word_full & product;
      store_error <= word_full & ~product;
      bank_addr <= (word_full & product) ? {4{basis_group, word_index}} : '0;
      smem0_addr <= (word_full & ~product) ? {3'b000, word_index} : '0;
      smem1_addr <= (word_full & ~product) ? {3'b000, word_index} : '0;
      finishing <= word_full & (word_index == 5'd31);
      done <= finishing;
    end
  end

  assign bank_ce = {4{store_bank}};
  assign bank_we = {4{store_bank}};
  assign smem0_ce = store_error;
  assign smem0_we = store_error;
  assign smem1_ce = store_error;
  assign smem1_we = store_error;

  // The collect registers keep their data between stores, so the write data
  // is gated to keep the ports at zero.
  for (genvar m = 0; m < 4; m++) begin : g_bank_data
    assign bank_wd[128*m +: 128] = collect[m] & {128{store_bank}};
  end

  assign smem0_wd = collect[0][63:0] & {64{store_error}};
  assign smem1_wd = collect[0][127:64] & {64{store_error}};

endmodule
