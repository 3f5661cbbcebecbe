// Complex multiply-accumulate lane of the Gram and gradient phase.
module dpd_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] own_rd,
  input  logic [127:0] bcast_word,
  input  logic         prefetch,      // own_rd holds the second own word
  input  logic         load,          // own_rd holds the own word
  input  logic         valid,
  input  logic [1:0]   slot,
  input  logic         first,
  input  logic         last,
  output logic [127:0] second_word,
  output logic         accumulate,
  output logic         result_valid,
  output logic [43:0]  result_re,
  output logic [43:0]  result_im
);

  // OPERAND REGISTERS

  logic [127:0] own_word;

  always_ff @(posedge clk) begin
    if (load) begin
      own_word <= own_rd;
    end
    if (prefetch) begin
      second_word <= own_rd;
    end
  end

  // CONTROL PIPELINE

  // Index 0 is the bin select stage and index 2 the product sum.
  logic [2:0] valid_pipe;
  logic [2:0] first_pipe;
  logic [2:0] last_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 3'd0;
      first_pipe <= 3'd0;
      last_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], valid};
      first_pipe <= {first_pipe[1:0], first};
      last_pipe <= {last_pipe[1:0], last};
    end
  end

  // BIN SELECT AND BOOTH RECODING

  // V is kept as its Booth digits, part 0 the real and part 1 the imaginary part.
  logic [31:0]      v_next;
  logic [1:0][7:0]  one_next;
  logic [1:0][7:0]  two_next;
  logic [1:0][7:0]  negative_next;
  logic [31:0]      u_slot;
  logic [1:0][7:0]  v_one;
  logic [1:0][7:0]  v_two;
  logic [1:0][7:0]  v_negative;

  assign v_next = bcast_word[32*slot +: 32];

  for (genvar part = 0; part < 2; part++) begin : g_booth
    dpd_lane_booth u_booth (
      .multiplier (v_next[16*part +: 16]),
      .one        (one_next[part]),
      .two        (two_next[part]),
      .negative   (negative_next[part])
    );
  end

  always_ff @(posedge clk) begin
    u_slot <= own_word[32*slot +: 32];
    v_one <= one_next;
    v_two <= two_next;
    v_negative <= negative_next;
  end

  // MULTIPLY

  // Product k: 0 u.re*v.re, 1 u.im*v.im, 2 u.re*v.im, 3 u.im*v.re, each kept as a
  // carry-save pair. Row bits that are always zero are not kept: the sum row of k is
  // partial_sum[31k +: 31] (bits 30 to 0) and its carry row partial_carry[30k +: 30]
  // (bits 31 to 2).
  localparam logic [3:0] V_PART = 4'b0110;   // v.im for products 1 and 2

  logic [3:0][15:0] left;
  logic [123:0]     sum_next;
  logic [119:0]     carry_next;
  logic [123:0]     partial_sum;
  logic [119:0]     partial_carry;

  assign left = {u_slot[31:16], u_slot[15:0], u_slot[31:16], u_slot[15:0]};

  for (genvar k = 0; k < 4; k++) begin : g_multiply
    dpd_lane_multiply u_multiply (
      .multiplicand (left[k]),
      .one          (v_one[V_PART[k]]),
      .two          (v_two[V_PART[k]]),
      .negative     (v_negative[V_PART[k]]),
      .sum_row      (sum_next[31*k +: 31]),
      .carry_row    (carry_next[30*k +: 30])
    );
  end

  always_ff @(posedge clk) begin
    partial_sum <= sum_next;
    partial_carry <= carry_next;
  end

  // PRODUCT SUM

  // Each pair holds its product plus 0x5555_0000. The real part removes the offset of
  // both pairs with one constant, and in the imaginary part the offsets cancel.
  // Subtracting a pair is adding both rows inverted and 2.
  localparam logic [32:0] OFFSET_TWICE = 33'h0_AAAA_0000;

  logic [3:0][32:0] sum_row;
  logic [3:0][32:0] carry_row;
  logic [32:0]      sum_re;
  logic [32:0]      sum_im;

  for (genvar k = 0; k < 4; k++) begin : g_rows
    assign sum_row[k] = {2'd0, partial_sum[31*k +: 31]};
    assign carry_row[k] = {1'd0, partial_carry[30*k +: 30], 2'd0};
  end

  always_ff @(posedge clk) begin
    sum_re <= sum_row[0] + carry_row[0] + sum_row[1] + carry_row[1] - OFFSET_TWICE;
    sum_im <= sum_row[2] + carry_row[2] + ~sum_row[3] + ~carry_row[3] + 33'd2;
  end

  // ACCUMULATE

  // The first product of a sum replaces the accumulator, so sums follow without a bubble.
  logic [43:0] acc_re;
  logic [43:0] acc_im;
  logic [43:0] next_re;
  logic [43:0] next_im;

  assign next_re = (first_pipe[2] ? 44'd0 : acc_re) + {{11{sum_re[32]}}, sum_re};
  assign next_im = (first_pipe[2] ? 44'd0 : acc_im) + {{11{sum_im[32]}}, sum_im};

  always_ff @(posedge clk) begin
    acc_re <= next_re;
    acc_im <= next_im;
  end

  assign accumulate = valid_pipe[2];

  // RESULT

  always_ff @(posedge clk) begin
    if (last_pipe[2]) begin
      result_re <= next_re;
      result_im <= next_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_pipe[2] && last_pipe[2];
    end
  end

endmodule
