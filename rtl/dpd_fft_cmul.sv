// Pipelined complex multiply by a twiddle factor with one rounding a part.
module dpd_fft_cmul #(
  parameter int WIDTH = 17,   // data width, signed
  parameter int SHIFT = 16    // rounding shift, 1 to 17
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_re,
  input  logic [WIDTH-1:0] data_im,
  input  logic [15:0]      cosine,
  input  logic [15:0]      minus_sine,
  output logic [15:0]      product_re,   // three cycles after the inputs
  output logic [15:0]      product_im    // three cycles after the inputs
);

  localparam int HIGH_WIDTH = WIDTH + 8;
  localparam int LOW_WIDTH = WIDTH + 9;
  localparam int SUM_WIDTH = WIDTH + 18;
  localparam int QUOTIENT_WIDTH = SUM_WIDTH - SHIFT;

  // The half of the last kept bit is added to the sum, so rounding only
  // truncates and fixes ties.
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< (SHIFT - 1);

  // OPERANDS

  // Each factor is split into a signed high byte and an unsigned low byte, so
  // the first stage holds only 17 x 8 multiplies.
  logic signed [WIDTH-1:0] re;
  logic signed [WIDTH-1:0] im;
  logic signed [7:0]       cosine_high;
  logic signed [8:0]       cosine_low;
  logic signed [7:0]       sine_high;
  logic signed [8:0]       sine_low;

  assign re = data_re;
  assign im = data_im;
  assign cosine_high = cosine[15:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sine_high = minus_sine[15:8];
  assign sine_low = {1'b0, minus_sine[7:0]};

  // PARTIAL PRODUCTS

  logic signed [HIGH_WIDTH-1:0] re_cosine_high;
  logic signed [HIGH_WIDTH-1:0] im_sine_high;
  logic signed [HIGH_WIDTH-1:0] re_sine_high;
  logic signed [HIGH_WIDTH-1:0] im_cosine_high;
  logic signed [LOW_WIDTH-1:0]  re_cosine_low;
  logic signed [LOW_WIDTH-1:0]  im_sine_low;
  logic signed [LOW_WIDTH-1:0]  re_sine_low;
  logic signed [LOW_WIDTH-1:0]  im_cosine_low;

  always_ff @(posedge clk) begin
    re_cosine_high <= re * cosine_high;
    im_sine_high <= im * sine_high;
    re_sine_high <= re * sine_high;
    im_cosine_high <= im * cosine_high;
    re_cosine_low <= re * cosine_low;
    im_sine_low <= im * sine_low;
    re_sine_low <= re * sine_low;
    im_cosine_low <= im * cosine_low;
  end

  // EXACT SUMS

  logic signed [SUM_WIDTH-1:0] high_re;
  logic signed [SUM_WIDTH-1:0] high_im;
  logic signed [SUM_WIDTH-1:0] low_re;
  logic signed [SUM_WIDTH-1:0] low_im;
  logic signed [SUM_WIDTH-1:0] total_re;
  logic signed [SUM_WIDTH-1:0] total_im;

  assign high_re = SUM_WIDTH'(re_cosine_high) - SUM_WIDTH'(im_sine_high);
  assign high_im = SUM_WIDTH'(re_sine_high) + SUM_WIDTH'(im_cosine_high);
  assign low_re = SUM_WIDTH'(re_cosine_low) - SUM_WIDTH'(im_sine_low);
  assign low_im = SUM_WIDTH'(re_sine_low) + SUM_WIDTH'(im_cosine_low);

  always_ff @(posedge clk) begin
    total_re <= (high_re <<< 8) + low_re + HALF;
    total_im <= (high_im <<< 8) + low_im + HALF;
  end

  // ROUNDING AND SATURATION

  logic signed [QUOTIENT_WIDTH-1:0] rounded_re;
  logic signed [QUOTIENT_WIDTH-1:0] rounded_im;
  logic                             tie_re;
  logic                             tie_im;

  assign tie_re = total_re[SHIFT-1:0] == '0;
  assign tie_im = total_im[SHIFT-1:0] == '0;

  // A tie has been rounded up, so clearing bit 0 makes it even.
  assign rounded_re = {total_re[SUM_WIDTH-1:SHIFT+1], total_re[SHIFT] & ~tie_re};
  assign rounded_im = {total_im[SUM_WIDTH-1:SHIFT+1], total_im[SHIFT] & ~tie_im};

  function automatic logic [15:0] saturate(input logic signed [QUOTIENT_WIDTH-1:0] value);
    if (value > QUOTIENT_WIDTH'(32767)) begin
      return 16'h7fff;
    end
    if (value < -QUOTIENT_WIDTH'(32768)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    product_re <= saturate(rounded_re);
    product_im <= saturate(rounded_im);
  end

endmodule
