// Self-checking testbench of the solver against the model's coefficients and sets.
`timescale 1ns / 1ps

module solver_tb;

  localparam int BLOCK_WORDS = 634;
  localparam int MAX_WORDS = 1 + 8 * BLOCK_WORDS;
  localparam int SOLVE_LIMIT = 13600;
  localparam int TIMEOUT = 40000;
  localparam int SET_BASE = 200;
  localparam int SET_WORDS = 48;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clock_enable = 1'b0;
  logic gated_clk;

  logic start = 1'b0;
  logic done;
  logic [31:0] lambda = 32'd0;
  logic [31:0] mu = 32'd0;
  logic [1:0] chain = 2'd0;
  logic restart = 1'b0;
  logic smem0_ce;
  logic smem0_we;
  logic [7:0] smem0_addr;
  logic [63:0] smem0_wd;
  logic [63:0] smem0_rd;
  logic smem1_ce;
  logic smem1_we;
  logic [7:0] smem1_addr;
  logic [63:0] smem1_wd;
  logic [63:0] smem1_rd;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic [4:0] coef_index;
  logic [17:0] coef_i;
  logic [17:0] coef_q;
  logic rejected;
  logic [863:0] shadow;

  always #0.5 clk = ~clk;

  // Reset is ORed into the gate enable as in the top.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable | rst),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  dpd_solver u_solver (
    .clk        (gated_clk),
    .rst        (rst),
    .start      (start),
    .done       (done),
    .lambda     (lambda),
    .mu         (mu),
    .chain      (chain),
    .restart    (restart),
    .smem0_ce   (smem0_ce),
    .smem0_we   (smem0_we),
    .smem0_addr (smem0_addr),
    .smem0_wd   (smem0_wd),
    .smem0_rd   (smem0_rd),
    .smem1_ce   (smem1_ce),
    .smem1_we   (smem1_we),
    .smem1_addr (smem1_addr),
    .smem1_wd   (smem1_wd),
    .smem1_rd   (smem1_rd),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_index (coef_index),
    .coef_i     (coef_i),
    .coef_q     (coef_q),
    .rejected   (rejected),
    .shadow     (shadow)
  );

  sram_256x64 u_solver_mem0 (
    .clk  (clk),
    .ce   (smem0_ce),
    .we   (smem0_we),
    .addr (smem0_addr),
    .wd   (smem0_wd),
    .rd   (smem0_rd)
  );

  sram_256x64 u_solver_mem1 (
    .clk  (clk),
    .ce   (smem1_ce),
    .we   (smem1_we),
    .addr (smem1_addr),
    .wd   (smem1_wd),
    .rd   (smem1_rd)
  );

  // CASE DATA

  logic [63:0] words [MAX_WORDS];
  logic [35:0] expected [24];
  logic        expected_rejected;
  int errors = 0;
  int cycle = 0;
  int start_cycle = 0;
  int first_cycle = 0;
  int valid_cycle = 0;
  logic presented = 1'b0;
  int done_cycle = 0;
  int done_count = 0;
  int transfers = 0;
  int worst = 0;
  int ready_percent = 100;
  logic solving = 1'b0;
  logic held = 1'b0;
  logic [40:0] held_port;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PORT MONITOR

  // Checked just before each rising edge, where a transfer is decided.
  always @(negedge clk) begin
    if (!rst) begin
      if (!smem0_ce && (smem0_we || smem0_addr != 8'd0 || smem0_wd != 64'd0)) begin
        errors++;
        $display("ERROR cycle %0d: memory 0 request lines not zero without ce", cycle);
      end
      if (!smem1_ce && (smem1_we || smem1_addr != 8'd0 || smem1_wd != 64'd0)) begin
        errors++;
        $display("ERROR cycle %0d: memory 1 request lines not zero without ce", cycle);
      end
      if ((smem0_ce && !smem0_we || smem1_ce && !smem1_we) && !solving) begin
        errors++;
        $display("ERROR cycle %0d: request while idle", cycle);
      end
      if ((smem0_ce || smem1_ce) && !solving) begin
        errors++;
        $display("ERROR cycle %0d: request while idle", cycle);
      end
      if (done && (smem0_ce || smem1_ce)) begin
        errors++;
        $display("ERROR cycle %0d: memory request in the done cycle", cycle);
      end
      if (held && (!coef_valid || {coef_index, coef_q, coef_i} != held_port)) begin
        errors++;
        $display("ERROR cycle %0d: port changed while held", cycle);
      end
      held = coef_valid && !coef_ready;
      held_port = {coef_index, coef_q, coef_i};
      if (coef_valid && !presented) begin
        presented = 1'b1;
        valid_cycle = cycle;
        if (rejected !== expected_rejected) begin
          errors++;
          $display("ERROR cycle %0d: rejected is %0d at the first coefficient, expected %0d", cycle, rejected,
                   expected_rejected);
        end
      end
      if (coef_valid && coef_ready) begin
        if (transfers == 0) begin
          first_cycle = cycle;
        end
        if (coef_index != transfers[4:0]) begin
          errors++;
          $display("ERROR cycle %0d: coefficient %0d transferred as number %0d", cycle, coef_index, transfers);
        end else if ({coef_q, coef_i} !== expected[coef_index]) begin
          errors++;
          $display("ERROR cycle %0d: coefficient %0d is (%0d, %0d), expected (%0d, %0d)", cycle, coef_index,
                   $signed(coef_i), $signed(coef_q), $signed(expected[coef_index][17:0]),
                   $signed(expected[coef_index][35:18]));
        end
        transfers++;
      end
      if (done) begin
        done_count++;
        done_cycle = cycle;
        if (transfers != 24) begin
          errors++;
          $display("ERROR cycle %0d: done after %0d transfers", cycle, transfers);
        end
      end
    end
  end

  // Back-pressure, changed after each edge.
  always @(posedge clk) begin
    #0.2;
    coef_ready <= ($urandom_range(99) < ready_percent);
  end

  // SEQUENCE OF SOLVES

  task automatic load(input int position, input logic full);
    for (int w = 0; w < 256; w++) begin
      if (full || w < SET_BASE || w >= SET_BASE + SET_WORDS) begin
        u_solver_mem0.u_macro.memory[w] = words[position + 2 + w];
        u_solver_mem1.u_macro.memory[w] = words[position + 2 + 256 + w];
      end
    end
  endtask

  task automatic check_after(input int position, input string name);
    for (int c = 0; c < 24; c++) begin
      if (shadow[36 * c +: 36] !== expected[c]) begin
        errors++;
        $display("ERROR %s: shadow entry %0d is %09x, expected %09x", name, c, shadow[36 * c +: 36], expected[c]);
      end
    end
    for (int w = 0; w < SET_WORDS; w++) begin
      if (u_solver_mem0.u_macro.memory[SET_BASE + w] !== words[position + 538 + w]) begin
        errors++;
        $display("ERROR %s: memory 0 word %0d is %016x, expected %016x", name, SET_BASE + w,
                 u_solver_mem0.u_macro.memory[SET_BASE + w], words[position + 538 + w]);
      end
      if (u_solver_mem1.u_macro.memory[SET_BASE + w] !== words[position + 538 + SET_WORDS + w]) begin
        errors++;
        $display("ERROR %s: memory 1 word %0d is %016x, expected %016x", name, SET_BASE + w,
                 u_solver_mem1.u_macro.memory[SET_BASE + w], words[position + 538 + SET_WORDS + w]);
      end
    end
    if (rejected !== expected_rejected) begin
      errors++;
      $display("ERROR %s: rejected is %0d, expected %0d", name, rejected, expected_rejected);
    end
    if (done_count != 1) begin
      errors++;
      $display("ERROR %s: %0d done pulses", name, done_count);
    end
  endtask

  initial begin
    string path;
    int count;
    int position;
    int solve_cycles;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("BENCH FAIL: no +cases");
      $finish;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 60;
    end
    $readmemh(path, words);

    repeat (16) @(posedge clk);
    #0.1 rst = 1'b0;
    repeat (4) @(posedge clk);

    count = int'(words[0]);
    position = 1;
    for (int block = 0; block < count; block++) begin
      string name;
      name = $sformatf("%0s solve %0d", path, block);
      chain = words[position][1:0];
      restart = words[position][4];
      expected_rejected = words[position][8];
      lambda = words[position + 1][31:0];
      mu = words[position + 1][63:32];
      for (int c = 0; c < 24; c++) begin
        expected[c] = {words[position + 514 + c][49:32], words[position + 514 + c][17:0]};
      end
      load(position, words[position][12]);
      transfers = 0;
      done_count = 0;
      presented = 1'b0;

      // The clock opens one cycle before start and closes one cycle after done.
      @(posedge clk);
      #0.1 clock_enable = 1'b1;
      solving = 1'b1;
      @(posedge clk);
      #0.1 start = 1'b1;
      start_cycle = cycle;
      @(posedge clk);
      #0.1 start = 1'b0;
      while (done_count == 0 && cycle < start_cycle + TIMEOUT) begin
        @(posedge clk);
      end
      if (done_count == 0) begin
        $display("BENCH FAIL %s: no done after %0d cycles", name, TIMEOUT);
        $finish;
      end
      @(posedge clk);
      #0.1 clock_enable = 1'b0;
      solving = 1'b0;
      repeat (3) @(posedge clk);
      check_after(position, name);
      solve_cycles = valid_cycle - start_cycle;
      if (!expected_rejected && solve_cycles > worst) begin
        worst = solve_cycles;
      end
      $display("%s: chain %0d rejected %0d, %0d cycles from start to the first coefficient, %0d to its transfer, %0d to done",
               name, chain, rejected, solve_cycles, first_cycle - start_cycle, done_cycle - start_cycle);
      position += BLOCK_WORDS;
    end
    if (worst > SOLVE_LIMIT) begin
      errors++;
      $display("ERROR: accepted solve took %0d cycles, limit %0d", worst, SOLVE_LIMIT);
    end
    if (errors == 0) begin
      $display("BENCH PASS %0s: %0d solves, accepted solve %0d cycles to the first coefficient", path, count, worst);
    end else begin
      $display("BENCH FAIL %0s: %0d errors", path, errors);
    end
    $finish;
  end

endmodule
