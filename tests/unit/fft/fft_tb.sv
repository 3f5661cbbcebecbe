`timescale 1ns / 1ps

module fft_tb;

  localparam int BLOCK = 385;
  localparam int ABORT_CYCLES = 700;
  localparam int TIMEOUT = 2000;
  localparam int MAX_CYCLES = 1104;
  localparam int MAX_TRANSFORMS = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic buffer = 1'b0;
  logic done;

  logic        bufa_ce;
  logic        bufa_we;
  logic [6:0]  bufa_addr;
  logic [63:0] bufa_wd;
  logic [63:0] bufa_rd;
  logic        bufb_ce;
  logic        bufb_we;
  logic [6:0]  bufb_addr;
  logic [63:0] bufb_wd;
  logic [63:0] bufb_rd;

  always #0.5 clk = ~clk;

  dpd_fft u_fft (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .buffer    (buffer),
    .done      (done),
    .bufa_ce   (bufa_ce),
    .bufa_we   (bufa_we),
    .bufa_addr (bufa_addr),
    .bufa_wd   (bufa_wd),
    .bufa_rd   (bufa_rd),
    .bufb_ce   (bufb_ce),
    .bufb_we   (bufb_we),
    .bufb_addr (bufb_addr),
    .bufb_wd   (bufb_wd),
    .bufb_rd   (bufb_rd)
  );

  sram_128x64 u_buffer_a (
    .clk  (clk),
    .ce   (bufa_ce),
    .we   (bufa_we),
    .addr (bufa_addr),
    .wd   (bufa_wd),
    .rd   (bufa_rd)
  );

  sram_128x64 u_buffer_b (
    .clk  (clk),
    .ce   (bufb_ce),
    .we   (bufb_we),
    .addr (bufb_addr),
    .wd   (bufb_wd),
    .rd   (bufb_rd)
  );

  // PROTOCOL MONITOR

  logic busy = 1'b0;
  int   cycles = 0;
  int   protocol_errors = 0;

  logic requests_zero;

  assign requests_zero = {bufa_ce, bufa_we, bufa_addr, bufa_wd, bufb_ce, bufb_we, bufb_addr, bufb_wd} === '0;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        cycles <= 0;
      end else if (busy) begin
        cycles <= cycles + 1;
      end
      if (done) begin
        busy <= 1'b0;
      end
      if (done === 1'b1 && !busy) begin
        $error("done without a transform");
        protocol_errors <= protocol_errors + 1;
      end
      if ((!busy || done) && !requests_zero) begin
        $error("memory request while idle or in the done cycle");
        protocol_errors <= protocol_errors + 1;
      end
      if ($isunknown({bufa_ce, bufa_we, bufb_ce, bufb_we})) begin
        $error("unknown request");
        protocol_errors <= protocol_errors + 1;
      end
      if ((bufa_ce !== 1'b1 && {bufa_we, bufa_addr, bufa_wd} !== '0) ||
          (bufb_ce !== 1'b1 && {bufb_we, bufb_addr, bufb_wd} !== '0) ||
          (bufa_we !== 1'b1 && bufa_wd !== '0) || (bufb_we !== 1'b1 && bufb_wd !== '0)) begin
        $error("request fields set without a request");
        protocol_errors <= protocol_errors + 1;
      end
      if (bufa_ce === 1'b1 && bufb_ce === 1'b1 && bufa_we === bufb_we) begin
        $error("both buffers read or both written in one cycle");
        protocol_errors <= protocol_errors + 1;
      end
    end
  end

  // CASES

  logic [63:0] vectors [1 + MAX_TRANSFORMS * BLOCK];
  string       path;
  int          errors = 0;
  int          transforms;
  int          base;
  int          mismatches;
  logic [63:0] expected;
  logic [63:0] actual;

  task automatic fill(input int which, input int first);
    for (int w = 0; w < 128; w++) begin
      if (which == 0) begin
        u_buffer_a.u_macro.memory[w] = vectors[first + w];
      end else begin
        u_buffer_b.u_macro.memory[w] = vectors[first + w];
      end
    end
  endtask

  task automatic scramble(input int which);
    for (int w = 0; w < 128; w++) begin
      if (which == 0) begin
        u_buffer_a.u_macro.memory[w] = {$urandom(), $urandom()};
      end else begin
        u_buffer_b.u_macro.memory[w] = {$urandom(), $urandom()};
      end
    end
  endtask

  function automatic logic [63:0] stored(input int which, input int w);
    return which == 0 ? u_buffer_a.u_macro.memory[w] : u_buffer_b.u_macro.memory[w];
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= file given");
    end
    $readmemh(path, vectors);
    transforms = int'(vectors[0]);
    if (transforms < 1 || transforms > MAX_TRANSFORMS) begin
      $fatal(1, "%s: bad transform count %0d", path, transforms);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // A transform cut short by reset must leave every request at zero.
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (ABORT_CYCLES) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int t = 0; t < transforms; t++) begin
      int source;
      int timeout;

      base = 1 + t * BLOCK;
      source = int'(vectors[base][0]);
      scramble(1 - source);
      fill(source, base + 1);

      @(negedge clk);
      buffer = source[0];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      buffer = ~source[0];

      timeout = 0;
      while (!done && timeout < TIMEOUT) begin
        @(posedge clk);
        timeout++;
      end
      if (!done) begin
        $fatal(1, "transform %0d: no done after %0d cycles", t, TIMEOUT);
      end
      @(posedge clk);

      mismatches = 0;
      for (int w = 0; w < 128; w++) begin
        expected = vectors[base + 129 + w];
        actual = stored(source, w);
        if (actual !== expected) begin
          if (mismatches < 8) begin
            $display("transform %0d: spectrum word %0d is %016x, expected %016x", t, w, actual, expected);
          end
          mismatches++;
        end
        expected = vectors[base + 257 + w];
        actual = stored(1 - source, w);
        if (actual !== expected) begin
          if (mismatches < 8) begin
            $display("transform %0d: stage 6 word %0d is %016x, expected %016x", t, w, actual, expected);
          end
          mismatches++;
        end
      end
      $display("transform %0d (buffer %0d): %0d cycles from start to done, %0d mismatching words",
               t, source, cycles, mismatches);
      if (cycles > MAX_CYCLES) begin
        $error("transform %0d takes %0d cycles, more than %0d", t, cycles, MAX_CYCLES);
        errors++;
      end
      errors += mismatches;
      repeat (3) @(posedge clk);
    end

    errors += protocol_errors;
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", path, errors);
    end
    $display("PASS %s: %0d transforms", path, transforms);
    $finish;
  end

endmodule
