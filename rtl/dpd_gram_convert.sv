// Conversion of an exact 44-bit sum S to the FP32 value S * 2**-30.
module dpd_gram_convert #(
  parameter int TAG = 1
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           in_valid,
  input  logic [43:0]    in_value,
  input  logic           in_negate,
  input  logic [TAG-1:0] in_tag,
  output logic           out_valid,
  output logic [31:0]    out_value,
  output logic [TAG-1:0] out_tag
);

  localparam int STAGES = 6;

  // VALID AND TAG

  logic [STAGES-1:0]          valid_pipe;
  logic [STAGES-1:0][TAG-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[STAGES-2:0], in_tag};
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_tag = tag_pipe[STAGES-1];

  // INPUT

  logic [43:0] value;
  logic        negate;

  always_ff @(posedge clk) begin
    value <= in_value;
    negate <= in_negate;
  end

  // MAGNITUDE

  logic [43:0] magnitude;
  logic        sign;

  always_ff @(posedge clk) begin
    magnitude <= value[43] ? -value : value;
    sign <= value[43] ^ negate;
  end

  // NORMALIZE BY 32 AND 16

  logic        step_32;
  logic        step_16;
  logic [43:0] after_32;
  logic [43:0] after_16;
  logic [43:0] shifted_high;
  logic [1:0]  count_high;
  logic        zero_high;
  logic        sign_high;

  assign step_32 = magnitude[43:12] == 32'd0;
  assign after_32 = step_32 ? {magnitude[11:0], 32'd0} : magnitude;
  assign step_16 = after_32[43:28] == 16'd0;
  assign after_16 = step_16 ? {after_32[27:0], 16'd0} : after_32;

  always_ff @(posedge clk) begin
    shifted_high <= after_16;
    count_high <= {step_32, step_16};
    zero_high <= magnitude == 44'd0;
    sign_high <= sign;
  end

  // NORMALIZE BY 8 AND 4

  logic        step_8;
  logic        step_4;
  logic [43:0] after_8;
  logic [43:0] after_4;
  logic [43:0] shifted_middle;
  logic [3:0]  count_middle;
  logic        zero_middle;
  logic        sign_middle;

  assign step_8 = shifted_high[43:36] == 8'd0;
  assign after_8 = step_8 ? {shifted_high[35:0], 8'd0} : shifted_high;
  assign step_4 = after_8[43:40] == 4'd0;
  assign after_4 = step_4 ? {after_8[39:0], 4'd0} : after_8;

  always_ff @(posedge clk) begin
    shifted_middle <= after_4;
    count_middle <= {count_high, step_8, step_4};
    zero_middle <= zero_high;
    sign_middle <= sign_high;
  end

  // NORMALIZE BY 2 AND 1

  logic        step_2;
  logic        step_1;
  logic [43:0] after_2;
  logic [43:0] after_1;
  logic [43:0] normalized;
  logic [5:0]  count;
  logic        zero;
  logic        sign_normalized;

  assign step_2 = shifted_middle[43:42] == 2'd0;
  assign after_2 = step_2 ? {shifted_middle[41:0], 2'd0} : shifted_middle;
  assign step_1 = !after_2[43];
  assign after_1 = step_1 ? {after_2[42:0], 1'b0} : after_2;

  always_ff @(posedge clk) begin
    normalized <= after_1;
    count <= {count_middle, step_2, step_1};
    zero <= zero_middle;
    sign_normalized <= sign_middle;
  end

  // ROUND TO NEAREST EVEN

  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;
  logic [22:0] fraction;

  // The leading one sits at bit 43 - count, so the biased exponent is 43 - count - 30 + 127.
  assign round_up = normalized[19] && ((|normalized[18:0]) || normalized[20]);
  assign rounded = {1'b0, normalized[43:20]} + {24'd0, round_up};
  assign exponent = 8'd140 - {2'd0, count} + {7'd0, rounded[24]};
  assign fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  always_ff @(posedge clk) begin
    out_value <= zero ? 32'd0 : {sign_normalized, exponent, fraction};
  end

endmodule
