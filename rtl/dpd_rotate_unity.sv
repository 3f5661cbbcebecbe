// Tap 0 of the rotator, the product with W**0 = 32767 / 32768.
module dpd_rotate_unity (
  input  logic        clk,
  input  logic        scale,    // 0 passes the sample unchanged
  input  logic [31:0] data,
  output logic [31:0] result    // three cycles after data
);

  // EXACT PRODUCT

  logic signed [15:0] re;
  logic signed [15:0] im;
  logic signed [30:0] total_re;
  logic signed [30:0] total_im;
  logic [31:0]        passed;
  logic               scaling;

  assign re = data[15:0];
  assign im = data[31:16];

  // The half of the last kept bit is added with the product.
  always_ff @(posedge clk) begin
    total_re <= (31'(re) <<< 15) - 31'(re) + 31'sd16384;
    total_im <= (31'(im) <<< 15) - 31'(im) + 31'sd16384;
    passed <= data;
    scaling <= scale;
  end

  // ROUNDING

  // A product with 32767 / 32768 always rounds into 16 bits, so it needs no
  // saturation. A tie has been rounded up and clearing bit 0 makes it even.
  logic [15:0] rounded_re;
  logic [15:0] rounded_im;
  logic [31:0] result_early;

  assign rounded_re = {total_re[30:16], total_re[15] & (total_re[14:0] != '0)};
  assign rounded_im = {total_im[30:16], total_im[15] & (total_im[14:0] != '0)};

  always_ff @(posedge clk) begin
    result_early <= scaling ? {rounded_im, rounded_re} : passed;
    result <= result_early;
  end

endmodule
