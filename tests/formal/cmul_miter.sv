// Twiddle multiplier against its mutated copy, compared once the pipeline is full.
module cmul_miter (
  input  logic        clk,
  input  logic [16:0] data_re,
  input  logic [16:0] data_im,
  input  logic [15:0] cosine,
  input  logic [15:0] minus_sine
);

  logic [15:0] product_re [2];
  logic [15:0] product_im [2];

  dpd_fft_cmul u_gold (
    .clk        (clk),
    .data_re    (data_re),
    .data_im    (data_im),
    .cosine     (cosine),
    .minus_sine (minus_sine),
    .product_re (product_re[0]),
    .product_im (product_im[0])
  );

  dpd_fft_cmul_mutant u_mutant (
    .clk        (clk),
    .data_re    (data_re),
    .data_im    (data_im),
    .cosine     (cosine),
    .minus_sine (minus_sine),
    .product_re (product_re[1]),
    .product_im (product_im[1])
  );

  // The pipeline has no reset, so both copies start from unrelated contents and
  // are compared only after three cycles.
  logic [1:0] filled = 2'd0;

  always_ff @(posedge clk) begin
    if (filled != 2'd3) begin
      filled <= filled + 2'd1;
    end
  end

  always_comb begin
    if (filled == 2'd3) begin
      assert (product_re[0] == product_re[1]);
      assert (product_im[0] == product_im[1]);
    end
  end

endmodule
