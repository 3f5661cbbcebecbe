`timescale 1ns / 1ps

module rotate_tb;

  localparam int BLOCK = 259;
  localparam int MAX_ROTATIONS = 16;
  localparam int ABORT_CYCLES = 120;
  localparam int TIMEOUT = 1000;
  localparam int MAX_CYCLES = 256;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [2:0]   signal = '0;
  logic         buffer = 1'b0;
  logic [255:0] mask = '0;
  logic         done;

  logic         bufa_ce;
  logic [6:0]   bufa_addr;
  logic [63:0]  bufa_rd;
  logic         bufb_ce;
  logic [6:0]   bufb_addr;
  logic [63:0]  bufb_rd;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [31:0]  bank_addr;
  logic [511:0] bank_wd;
  logic [511:0] bank_rd;
  logic         smem0_ce;
  logic         smem0_we;
  logic [7:0]   smem0_addr;
  logic [63:0]  smem0_wd;
  logic [63:0]  smem0_rd;
  logic         smem1_ce;
  logic         smem1_we;
  logic [7:0]   smem1_addr;
  logic [63:0]  smem1_wd;
  logic [63:0]  smem1_rd;

  always #0.5 clk = ~clk;

  dpd_rotate u_rotate (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .signal     (signal),
    .buffer     (buffer),
    .mask       (mask),
    .done       (done),
    .bufa_ce    (bufa_ce),
    .bufa_addr  (bufa_addr),
    .bufa_rd    (bufa_rd),
    .bufb_ce    (bufb_ce),
    .bufb_addr  (bufb_addr),
    .bufb_rd    (bufb_rd),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wd    (bank_wd),
    .smem0_ce   (smem0_ce),
    .smem0_we   (smem0_we),
    .smem0_addr (smem0_addr),
    .smem0_wd   (smem0_wd),
    .smem1_ce   (smem1_ce),
    .smem1_we   (smem1_we),
    .smem1_addr (smem1_addr),
    .smem1_wd   (smem1_wd)
  );

  // MEMORIES

  sram_128x64 u_buffer_a (
    .clk  (clk),
    .ce   (bufa_ce),
    .we   (1'b0),
    .addr (bufa_addr),
    .wd   (64'd0),
    .rd   (bufa_rd)
  );

  sram_128x64 u_buffer_b (
    .clk  (clk),
    .ce   (bufb_ce),
    .we   (1'b0),
    .addr (bufb_addr),
    .wd   (64'd0),
    .rd   (bufb_rd)
  );

  for (genvar m = 0; m < 4; m++) begin : g_bank
    sram_256x128 u_bank (
      .clk  (clk),
      .ce   (bank_ce[m]),
      .we   (bank_we[m]),
      .addr (bank_addr[8*m +: 8]),
      .wd   (bank_wd[128*m +: 128]),
      .rd   (bank_rd[128*m +: 128])
    );
  end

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

  // PROTOCOL MONITOR

  logic busy = 1'b0;
  int   cycles = 0;
  int   bank_writes = 0;
  int   error_writes = 0;
  int   protocol_errors = 0;
  int   buffer_under_test = 0;

  logic requests_zero;

  assign requests_zero = {bufa_ce, bufa_addr, bufb_ce, bufb_addr, bank_ce, bank_we, bank_addr, bank_wd,
                          smem0_ce, smem0_we, smem0_addr, smem0_wd, smem1_ce, smem1_we, smem1_addr, smem1_wd} === '0;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        cycles <= 0;
        bank_writes <= 0;
        error_writes <= 0;
      end else if (busy) begin
        cycles <= cycles + 1;
        bank_writes <= bank_writes + int'(bank_ce[0] === 1'b1);
        error_writes <= error_writes + int'(smem0_ce === 1'b1);
      end
      if (done) begin
        busy <= 1'b0;
      end
      if (done === 1'b1 && !busy) begin
        $error("done without a rotation");
        protocol_errors <= protocol_errors + 1;
      end
      if ((!busy || done) && !requests_zero) begin
        $error("memory request while idle or in the done cycle");
        protocol_errors <= protocol_errors + 1;
      end
      if ($isunknown({bufa_ce, bufb_ce, bank_ce, bank_we, smem0_ce, smem0_we, smem1_ce, smem1_we})) begin
        $error("unknown request");
        protocol_errors <= protocol_errors + 1;
      end
      if ((bufa_ce !== 1'b1 && bufa_addr !== '0) || (bufb_ce !== 1'b1 && bufb_addr !== '0) ||
          (bank_ce === 4'b0000 && {bank_addr, bank_wd} !== '0) ||
          (smem0_ce !== 1'b1 && {smem0_addr, smem0_wd} !== '0) ||
          (smem1_ce !== 1'b1 && {smem1_addr, smem1_wd} !== '0)) begin
        $error("request fields set without a request");
        protocol_errors <= protocol_errors + 1;
      end
      if (bank_ce !== bank_we || (bank_ce !== 4'b0000 && bank_ce !== 4'b1111) ||
          bank_addr !== {4{bank_addr[7:0]}}) begin
        $error("banks not written together");
        protocol_errors <= protocol_errors + 1;
      end
      if (smem0_ce !== smem0_we || smem1_ce !== smem1_we || smem0_ce !== smem1_ce || smem0_addr !== smem1_addr) begin
        $error("solver memories not written together");
        protocol_errors <= protocol_errors + 1;
      end
      if ((bufa_ce === 1'b1 && buffer_under_test != 0) || (bufb_ce === 1'b1 && buffer_under_test != 1)) begin
        $error("read from the buffer that does not hold the spectrum");
        protocol_errors <= protocol_errors + 1;
      end
    end
  end

  // CASES

  logic [127:0] vectors [1 + MAX_ROTATIONS * BLOCK];
  logic [127:0] bank_image [4][256];
  logic [63:0]  solver_image [2][256];
  string        path;
  int           errors = 0;
  int           rotations;
  int           base;
  int           mismatches;

  function automatic logic [127:0] background(input int memory, input int w);
    return {32'hb0d1_0000 | 32'(memory << 8) | 32'(w), 32'h5a5a_a5a5 ^ 32'(w * 977), 32'(memory * 7919 + w), 32'hc3c3_3c3c};
  endfunction

  task automatic compare_bank(input int t, input int m, input int w);
    logic [127:0] actual;
    actual = g_bank[0].u_bank.u_macro.memory[w];
    case (m)
      1: actual = g_bank[1].u_bank.u_macro.memory[w];
      2: actual = g_bank[2].u_bank.u_macro.memory[w];
      3: actual = g_bank[3].u_bank.u_macro.memory[w];
      default: ;
    endcase
    if (actual !== bank_image[m][w]) begin
      if (mismatches < 8) begin
        $display("rotation %0d: bank %0d word %0d is %032x, expected %032x", t, m, w, actual, bank_image[m][w]);
      end
      mismatches++;
    end
  endtask

  task automatic compare_solver(input int t, input int memory, input int w);
    logic [63:0] actual;
    actual = memory == 0 ? u_solver_mem0.u_macro.memory[w] : u_solver_mem1.u_macro.memory[w];
    if (actual !== solver_image[memory][w]) begin
      if (mismatches < 8) begin
        $display("rotation %0d: solver memory %0d word %0d is %016x, expected %016x", t, memory, w, actual,
                 solver_image[memory][w]);
      end
      mismatches++;
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= file given");
    end
    $readmemh(path, vectors);
    rotations = int'(vectors[0]);
    if (rotations < 1 || rotations > MAX_ROTATIONS) begin
      $fatal(1, "%s: bad rotation count %0d", path, rotations);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // A rotation cut short by reset must leave every request at zero.
    @(negedge clk);
    mask = '1;
    signal = 3'd3;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (ABORT_CYCLES) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int w = 0; w < 256; w++) begin
      for (int m = 0; m < 4; m++) begin
        bank_image[m][w] = background(m, w);
      end
      solver_image[0][w] = background(4, w)[63:0];
      solver_image[1][w] = background(5, w)[63:0];
      g_bank[0].u_bank.u_macro.memory[w] = bank_image[0][w];
      g_bank[1].u_bank.u_macro.memory[w] = bank_image[1][w];
      g_bank[2].u_bank.u_macro.memory[w] = bank_image[2][w];
      g_bank[3].u_bank.u_macro.memory[w] = bank_image[3][w];
      u_solver_mem0.u_macro.memory[w] = solver_image[0][w];
      u_solver_mem1.u_macro.memory[w] = solver_image[1][w];
    end

    for (int t = 0; t < rotations; t++) begin
      int kind;
      int source;
      int timeout;

      base = 1 + t * BLOCK;
      kind = int'(vectors[base][2:0]);
      source = int'(vectors[base][4]);
      buffer_under_test = source;
      for (int w = 0; w < 128; w++) begin
        if (source == 0) begin
          u_buffer_a.u_macro.memory[w] = vectors[base + 3 + w][63:0];
          u_buffer_b.u_macro.memory[w] = {$urandom(), $urandom()};
        end else begin
          u_buffer_b.u_macro.memory[w] = vectors[base + 3 + w][63:0];
          u_buffer_a.u_macro.memory[w] = {$urandom(), $urandom()};
        end
      end

      // Inputs change on the falling edge, and signal and buffer are
      // disturbed after start to show that the rotator keeps its own copy.
      @(negedge clk);
      mask = {vectors[base + 2], vectors[base + 1]};
      signal = kind[2:0];
      buffer = source[0];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      signal = 3'(t * 5 + 3);
      buffer = ~source[0];

      timeout = 0;
      while (!done && timeout < TIMEOUT) begin
        @(posedge clk);
        timeout++;
      end
      if (!done) begin
        $fatal(1, "rotation %0d: no done after %0d cycles", t, TIMEOUT);
      end
      @(posedge clk);

      for (int a = 0; a < 32; a++) begin
        if (kind == 0) begin
          solver_image[0][a] = vectors[base + 131 + a][63:0];
          solver_image[1][a] = vectors[base + 163 + a][63:0];
        end else begin
          for (int m = 0; m < 4; m++) begin
            bank_image[m][32 * (kind - 1) + a] = vectors[base + 131 + 32 * m + a];
          end
        end
      end

      mismatches = 0;
      for (int w = 0; w < 256; w++) begin
        for (int m = 0; m < 4; m++) begin
          compare_bank(t, m, w);
        end
        compare_solver(t, 0, w);
        compare_solver(t, 1, w);
      end
      if (kind != 0 && (bank_writes != 32 || error_writes != 0)) begin
        $error("rotation %0d: %0d bank and %0d solver memory writes, expected 32 and 0", t, bank_writes,
               error_writes);
        errors++;
      end
      if (kind == 0 && (bank_writes != 0 || error_writes != 32)) begin
        $error("rotation %0d: %0d bank and %0d solver memory writes, expected 0 and 32", t, bank_writes,
               error_writes);
        errors++;
      end
      $display("rotation %0d (signal %0d, buffer %0d, %0d mask bits): %0d cycles from start to done, %0d mismatching words",
               t, kind, source, $countones({vectors[base + 2], vectors[base + 1]}), cycles, mismatches);
      if (cycles > MAX_CYCLES) begin
        $error("rotation %0d takes %0d cycles, more than %0d", t, cycles, MAX_CYCLES);
        errors++;
      end
      errors += mismatches;
      repeat (3) @(posedge clk);
    end

    errors += protocol_errors;
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", path, errors);
    end
    $display("PASS %s: %0d rotations", path, rotations);
    $finish;
  end

endmodule
