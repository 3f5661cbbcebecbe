// Kept-bin walker giving slots in pairs, two slots every three cycles.
module dpd_rotate_bins (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [255:0] mask,
  output logic         slot_valid,    // slots 0 to 127 in rising order
  output logic         slot_second,   // odd slot, one cycle after its pair's even slot
  output logic         bin_valid,     // the slot holds a kept bin, else zero
  output logic [7:0]   bin
);

  // The mask is walked in 16 groups of 16 bits. The current group gives one
  // bin a step, and the next nonzero group waits in next_bits to replace it
  // after its last bin, so groups with a single bit still give a bin at every
  // step.

  // SEQUENCE

  // Two slots are given and then one cycle is skipped, because the rotator's
  // two multipliers take three cycles for the six products of a pair.
  logic [1:0] warming;    // fetch of the first two groups
  logic       walking;
  logic [1:0] pace;
  logic [6:0] count;      // slots given
  logic       emit;
  logic       step;

  assign emit = walking & (pace != 2'd2);
  assign step = (warming != 2'b00) | emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      warming <= '0;
      walking <= 1'b0;
      pace <= '0;
      count <= '0;
    end else begin
      warming <= {warming[0], start};
      if (start) begin
        walking <= 1'b0;
        pace <= '0;
        count <= '0;
      end else if (warming[1]) begin
        walking <= 1'b1;
      end else if (walking) begin
        pace <= (pace == 2'd2) ? 2'd0 : pace + 2'd1;
        if (emit) begin
          count <= count + 7'd1;
          walking <= count != 7'd127;
        end
      end
    end
  end

  // GROUP FETCH

  logic [15:0] pending;   // nonzero groups not yet fetched
  logic [15:0] next_bits;
  logic [3:0]  next_group;
  logic [15:0] group_nonzero;
  logic [15:0] pending_lowest;
  logic [15:0] fetch_bits;
  logic [3:0]  fetch_group;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_nonzero[g] = |mask[16*g +: 16];
  end

  assign pending_lowest = pending & (~pending + 16'd1);

  always_comb begin
    fetch_bits = '0;
    for (int g = 0; g < 16; g++) begin
      fetch_bits = fetch_bits | ({16{pending_lowest[g]}} & mask[16*g +: 16]);
    end
  end

  always_comb begin
    fetch_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (pending[g]) begin
        fetch_group = 4'(g);
      end
    end
  end

  // CURRENT GROUP

  logic [15:0] current_bits;
  logic [3:0]  current_group;
  logic [15:0] current_rest;
  logic [3:0]  current_index;
  logic        current_last;   // at most one bit left

  assign current_rest = current_bits & (current_bits - 16'd1);
  assign current_last = current_rest == '0;

  always_comb begin
    current_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (current_bits[i]) begin
        current_index = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      next_bits <= '0;
      next_group <= '0;
      current_bits <= '0;
      current_group <= '0;
    end else if (start) begin
      pending <= group_nonzero;
      next_bits <= '0;
      next_group <= '0;
      current_bits <= '0;
      current_group <= '0;
    end else if (step) begin
      if (current_last) begin
        current_bits <= next_bits;
        current_group <= next_group;
        pending <= pending & ~pending_lowest;
        next_bits <= fetch_bits;
        next_group <= fetch_group;
      end else begin
        current_bits <= current_rest;
      end
    end
  end

  // SLOT OUTPUT

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_second <= 1'b0;
      bin_valid <= 1'b0;
      bin <= '0;
    end else begin
      slot_valid <= emit;
      slot_second <= emit & count[0];
      bin_valid <= emit & (current_bits != '0);
      bin <= {current_group, current_index};
    end
  end

endmodule
