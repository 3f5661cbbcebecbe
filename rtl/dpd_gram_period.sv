// Period counters of the Gram and gradient schedule.
module dpd_gram_period #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               advance,
  output logic               own_bank,       // periods 72 to 74
  output logic               gradient,       // periods 75 to 80
  output logic               final_period,
  output logic [1:0]         source,         // broadcast bank m
  output logic [2:0]         group,          // broadcast basis 4q + m
  output logic [2:0]         second_group,   // own-bank second basis
  output logic [LANES*3-1:0] own_group       // own basis 4a + L of lane L, a cycle late
);

  logic [1:0] step;    // r of a broadcast period
  logic [2:0] index;   // i of an own-bank period, a of a gradient period

  // COUNTERS

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      own_bank <= 1'b0;
      gradient <= 1'b0;
      source <= 2'd0;
      group <= 3'd0;
      step <= 2'd0;
      index <= 3'd0;
    end else if (advance) begin
      if (gradient) begin
        if (index != 3'd5) begin
          index <= index + 3'd1;
        end
      end else if (own_bank) begin
        if (index == 3'd2) begin
          own_bank <= 1'b0;
          gradient <= 1'b1;
          index <= 3'd0;
        end else begin
          index <= index + 3'd1;
        end
      end else if (step != 2'd2) begin
        step <= step + 2'd1;
      end else begin
        step <= 2'd0;
        if (group != 3'd5) begin
          group <= group + 3'd1;
        end else begin
          group <= 3'd0;
          if (source != 2'd3) begin
            source <= source + 2'd1;
          end else begin
            own_bank <= 1'b1;
          end
        end
      end
    end
  end

  assign final_period = gradient && index == 3'd5;
  assign second_group = index + 3'd3;

  // OWN BASES

  // The own groups are registered and follow the counters one cycle later. No lane
  // reads its own word in the first cycle of a period, so the delay is never seen.
  logic [LANES*3-1:0] own_group_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_own
    logic [3:0] offset;
    logic [3:0] wrapped;

    // Lanes above the source bank run one basis ahead.
    assign offset = {1'b0, group} + {2'b0, step} + ((lane > int'(source)) ? 4'd1 : 4'd0);
    assign wrapped = (offset >= 4'd6) ? offset - 4'd6 : offset;
    assign own_group_next[3*lane +: 3] = (own_bank || gradient) ? index : wrapped[2:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_group <= '0;
    end else begin
      own_group <= own_group_next;
    end
  end

endmodule
