// Radix-4 Booth recoding of a signed 16-bit multiplier into eight digits.
module dpd_lane_booth (
  input  logic [15:0] multiplier,
  output logic [7:0]  one,        // digit is +1 or -1
  output logic [7:0]  two,        // digit is +2 or -2
  output logic [7:0]  negative    // digit is negative, or -0
);

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = multiplier[2*digit+1];
    assign middle = multiplier[2*digit];
    if (digit == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = multiplier[2*digit-1];
    end

    assign one[digit] = middle ^ low;
    assign two[digit] = (high && !middle && !low) || (!high && middle && low);
    assign negative[digit] = high;
  end

endmodule
