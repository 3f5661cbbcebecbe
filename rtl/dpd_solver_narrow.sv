// FP32 to Q2.16 narrowing, rnd(x * 2**16) saturated to 18 bits, in two stages.
module dpd_solver_narrow (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [17:0] fixed       // two cycles after value
);

  // STAGE 1: ALIGN AND ROUND DECISION

  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] significand;
  logic [7:0]  shift;
  logic        saturate;
  logic        underflow;
  logic [47:0] aligned;
  logic [16:0] whole;
  logic        guard;
  logic        sticky;
  logic        round_up;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign significand = {exponent != 8'd0, value[22:0]};
  assign saturate = exponent[7];
  assign underflow = (exponent < 8'd110);
  assign shift = 8'd134 - exponent;
  assign aligned = {significand, 24'd0} >> shift[4:0];
  assign whole = (underflow || saturate) ? 17'd0 : aligned[40:24];
  assign guard = !underflow && !saturate && aligned[23];
  assign sticky = |aligned[22:0];
  assign round_up = guard && (sticky || whole[0]);

  logic        sign_1;
  logic        saturate_1;
  logic        overflow_1;
  logic [17:0] signed_whole_1;
  logic        increment_1;

  // -(w + r) is formed as ~w + (1 - r), so one adder serves both signs.
  always_ff @(posedge clk) begin
    sign_1 <= sign;
    saturate_1 <= saturate;
    overflow_1 <= !sign && round_up && (whole == 17'h1FFFF);
    signed_whole_1 <= sign ? ~{1'b0, whole} : {1'b0, whole};
    increment_1 <= sign ? !round_up : round_up;
  end

  // STAGE 2: INCREMENT AND SATURATE

  always_ff @(posedge clk) begin
    if (saturate_1) begin
      fixed <= sign_1 ? 18'h20000 : 18'h1FFFF;
    end else if (overflow_1) begin
      fixed <= 18'h1FFFF;
    end else begin
      fixed <= signed_whole_1 + {17'd0, increment_1};
    end
  end

endmodule
