// Solver core against its mutated copy, same inputs from the same start.
module solver_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] lambda,
  input  logic [31:0] mu,
  input  logic [1:0]  chain,
  input  logic        use_old,
  input  logic [63:0] read_data
);

  logic        running [2];
  logic        finished [2];
  logic        pivot_rejected [2];
  logic        update_rejected [2];
  logic [1:0]  mem_ce [2];
  logic [1:0]  mem_we [2];
  logic [63:0] mem_wd [2];
  logic [7:0]  gold_addr [2];
  logic [7:0]  mutant_addr [2];

  dpd_solver_core u_gold (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .lambda          (lambda),
    .mu              (mu),
    .chain           (chain),
    .use_old         (use_old),
    .running         (running[0]),
    .finished        (finished[0]),
    .pivot_rejected  (pivot_rejected[0]),
    .update_rejected (update_rejected[0]),
    .mem_ce          (mem_ce[0]),
    .mem_we          (mem_we[0]),
    .mem_addr        (gold_addr),
    .mem_wd          (mem_wd[0]),
    .read_data       (read_data)
  );

  dpd_solver_core_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .lambda          (lambda),
    .mu              (mu),
    .chain           (chain),
    .use_old         (use_old),
    .running         (running[1]),
    .finished        (finished[1]),
    .pivot_rejected  (pivot_rejected[1]),
    .update_rejected (update_rejected[1]),
    .mem_ce          (mem_ce[1]),
    .mem_we          (mem_we[1]),
    .mem_addr        (mutant_addr),
    .mem_wd          (mem_wd[1]),
    .read_data       (read_data)
  );

  // START IN RESET

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // STATE EQUAL
  // The outputs alone are not inductive, so every flop and array word must also be equal,
  // apart from those that the mutation touches. An abort leaves the pending entries as
  // they are in one copy and clears them in the other, which the next start resets and
  // the pipeline flushes in three cycles. Until then only go-gated fields may differ.

  logic [2:0] aborted_before = 3'b000;

  always_ff @(posedge clk) begin
    aborted_before <= {aborted_before[1:0], u_gold.aborted};
  end

  always_comb begin
    `include "solver_state.svh"
`ifdef PENDING_VALID
    for (int t = 0; t < 5; t++) begin
      if (!u_gold.aborted) begin
        assert (u_gold.pending_valid[t] == u_mutant.pending_valid[t]);
      end
    end
    if (!aborted_before[0]) begin
      assert (u_gold.active_pending == u_mutant.active_pending);
    end
    if (!aborted_before[1]) begin
      assert (u_gold.decoded_finish == u_mutant.decoded_finish);
      assert (u_gold.decoded_write == u_mutant.decoded_write);
      assert (u_gold.decoded_write_kind == u_mutant.decoded_write_kind);
      assert (u_gold.decoded_write_x == u_mutant.decoded_write_x);
      assert (u_gold.decoded_write_y == u_mutant.decoded_write_y);
      assert (u_gold.decoded_write_data == u_mutant.decoded_write_data);
    end
    if (!aborted_before[2]) begin
      assert (u_gold.issue_finish == u_mutant.issue_finish);
      assert (u_gold.issue_write == u_mutant.issue_write);
      assert (u_gold.issue_write_address == u_mutant.issue_write_address);
      assert (u_gold.issue_write_data == u_mutant.issue_write_data);
    end
`endif
`ifdef PENDING_COLUMN
    // Here the entries differ wherever they are not pending.
    for (int t = 0; t < 5; t++) begin
      if (u_gold.pending_valid[t] && !u_gold.aborted) begin
        assert (u_gold.pending_column[t] == u_mutant.pending_column[t]);
      end
    end
    if (u_gold.active_pending && !aborted_before[0]) begin
      assert (u_gold.active_pending_column == u_mutant.active_pending_column);
    end
    if (!aborted_before[1]) begin
      assert (u_gold.decoded_write_x == u_mutant.decoded_write_x);
      if (u_gold.decoded_finish) begin
        assert (u_gold.decoded_finish_column == u_mutant.decoded_finish_column);
      end
    end
    if (!aborted_before[2]) begin
      assert (u_gold.issue_write_address == u_mutant.issue_write_address);
      if (u_gold.issue_finish) begin
        assert (u_gold.issue_finish_column == u_mutant.issue_finish_column);
      end
    end
`endif
  end

  // OUTPUTS EQUAL

  always_comb begin
    assert (running[0] == running[1]);
    assert (finished[0] == finished[1]);
    assert (pivot_rejected[0] == pivot_rejected[1]);
    assert (update_rejected[0] == update_rejected[1]);
    assert (mem_ce[0] == mem_ce[1]);
    assert (mem_we[0] == mem_we[1]);
    assert (gold_addr[0] == mutant_addr[0]);
    assert (gold_addr[1] == mutant_addr[1]);
    assert (mem_wd[0] == mem_wd[1]);
  end

endmodule
