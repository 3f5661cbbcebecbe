// Self-checking testbench of the product generator against the model's words.
`timescale 1ns / 1ps

module prodgen_tb;

  localparam int RUN_WORDS = 129;
  localparam int MAX_RUNS = 16;
  localparam int MAX_CYCLES = 290;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clock_enable = 1'b0;
  logic gated_clk;
  logic start = 1'b0;
  logic [2:0] signal = 3'd0;
  logic buffer = 1'b0;
  logic [15:0] gain_re = 16'd0;
  logic [15:0] gain_im = 16'd0;
  logic done;

  logic        cap_ce;
  logic [7:0]  cap_addr;
  logic [63:0] cap_rd;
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

  logic        bench_cap_ce = 1'b0;
  logic        bench_cap_we = 1'b0;
  logic [7:0]  bench_cap_addr = 8'd0;
  logic [63:0] bench_cap_wd = 64'd0;
  logic        bench_buf_ce = 1'b0;
  logic        bench_buf_b = 1'b0;
  logic [6:0]  bench_buf_addr = 7'd0;

  always #0.5 clk = ~clk;

  // Reset is ORed into the gate enable as in the top.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable | rst),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  dpd_prodgen u_prodgen (
    .clk       (gated_clk),
    .rst       (rst),
    .start     (start),
    .signal    (signal),
    .buffer    (buffer),
    .gain_re   (gain_re),
    .gain_im   (gain_im),
    .done      (done),
    .cap_ce    (cap_ce),
    .cap_addr  (cap_addr),
    .cap_rd    (cap_rd),
    .bufa_ce   (bufa_ce),
    .bufa_we   (bufa_we),
    .bufa_addr (bufa_addr),
    .bufa_wd   (bufa_wd),
    .bufb_ce   (bufb_ce),
    .bufb_we   (bufb_we),
    .bufb_addr (bufb_addr),
    .bufb_wd   (bufb_wd)
  );

  sram_256x64 u_cap_buffer (
    .clk  (clk),
    .ce   (cap_ce | bench_cap_ce),
    .we   (bench_cap_we),
    .addr (cap_addr | bench_cap_addr),
    .wd   (bench_cap_wd),
    .rd   (cap_rd)
  );

  sram_128x64 u_buffer_a (
    .clk  (clk),
    .ce   (bufa_ce | (bench_buf_ce & ~bench_buf_b)),
    .we   (bufa_we),
    .addr (bufa_addr | (bench_buf_b ? 7'd0 : bench_buf_addr)),
    .wd   (bufa_wd),
    .rd   (bufa_rd)
  );

  sram_128x64 u_buffer_b (
    .clk  (clk),
    .ce   (bufb_ce | (bench_buf_ce & bench_buf_b)),
    .we   (bufb_we),
    .addr (bufb_addr | (bench_buf_b ? bench_buf_addr : 7'd0)),
    .wd   (bufb_wd),
    .rd   (bufb_rd)
  );

  // CASE DATA
  logic [63:0] words [256 + 1 + MAX_RUNS * RUN_WORDS];
  logic [63:0] expected [128];
  logic written [128];
  logic selected_b = 1'b0;
  logic running = 1'b0;
  int errors = 0;
  int cycle = 0;
  int start_cycle = 0;
  int done_cycle = 0;
  int done_count = 0;
  int writes = 0;
  int reads = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PORT MONITOR
  always @(negedge clk) begin
    if (!rst) begin
      if (!cap_ce && cap_addr != 8'd0) begin
        errors++;
        $display("ERROR cycle %0d: capture buffer address not zero without ce", cycle);
      end
      if (!bufa_ce && (bufa_we || bufa_addr != 7'd0 || bufa_wd != 64'd0)) begin
        errors++;
        $display("ERROR cycle %0d: buffer A lines not zero without ce", cycle);
      end
      if (!bufb_ce && (bufb_we || bufb_addr != 7'd0 || bufb_wd != 64'd0)) begin
        errors++;
        $display("ERROR cycle %0d: buffer B lines not zero without ce", cycle);
      end
      if ((bufa_ce && !bufa_we) || (bufb_ce && !bufb_we)) begin
        errors++;
        $display("ERROR cycle %0d: read of a transform buffer", cycle);
      end
      if ((cap_ce || bufa_ce || bufb_ce) && !running) begin
        errors++;
        $display("ERROR cycle %0d: request outside a run", cycle);
      end
      if (cap_ce) begin
        reads++;
      end
      if (bufa_ce || bufb_ce) begin
        if ((bufa_ce && selected_b) || (bufb_ce && !selected_b)) begin
          errors++;
          $display("ERROR cycle %0d: write to the wrong buffer", cycle);
        end else begin
          logic [6:0] address;
          logic [63:0] data;
          address = bufa_ce ? bufa_addr : bufb_addr;
          data = bufa_ce ? bufa_wd : bufb_wd;
          if (written[address]) begin
            errors++;
            $display("ERROR cycle %0d: word %0d written twice", cycle, address);
          end
          if (data !== expected[address]) begin
            errors++;
            $display("ERROR cycle %0d: word %0d is %016x, expected %016x", cycle, address, data, expected[address]);
          end
          written[address] = 1'b1;
          writes++;
        end
      end
      if (done) begin
        done_count++;
        done_cycle = cycle;
        if (cap_ce || bufa_ce || bufb_ce) begin
          errors++;
          $display("ERROR cycle %0d: request in the done cycle", cycle);
        end
      end
    end
  end

  initial begin
    string path;
    int count;
    int position;
    int failed;
    logic [63:0] header;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("BENCH FAIL: no +cases");
      $finish;
    end
    $readmemh(path, words);

    repeat (16) @(posedge clk);
    #0.1 rst = 1'b0;

    // Load the capture buffer through its port.
    for (int w = 0; w < 256; w++) begin
      bench_cap_ce = 1'b1;
      bench_cap_we = 1'b1;
      bench_cap_addr = 8'(w);
      bench_cap_wd = words[w];
      @(posedge clk);
      #0.1;
    end
    bench_cap_ce = 1'b0;
    bench_cap_we = 1'b0;
    bench_cap_addr = 8'd0;
    bench_cap_wd = 64'd0;

    failed = 0;
    count = int'(words[256]);
    position = 257;
    for (int run = 0; run < count; run++) begin
      int errors_before;
      int opening;
      errors_before = errors;
      header = words[position];
      for (int w = 0; w < 128; w++) begin
        expected[w] = words[position + 1 + w];
        written[w] = 1'b0;
      end
      writes = 0;
      reads = 0;
      done_count = 0;
      opening = 1 + run % 3;

      // The clock opens 1 to 3 cycles before start and closes one cycle after done.
      repeat (3) @(posedge clk);
      #0.1;
      clock_enable = 1'b1;
      repeat (opening) @(posedge clk);
      #0.1;
      gain_re = header[15:0];
      gain_im = header[31:16];
      signal = header[34:32];
      buffer = header[36];
      selected_b = header[36];
      start = 1'b1;
      start_cycle = cycle;
      running = 1'b1;
      @(posedge clk);
      #0.1;
      start = 1'b0;
      signal = 3'(run * 5);
      buffer = ~buffer;
      while (done_count == 0 && cycle - start_cycle < MAX_CYCLES + 20) begin
        @(posedge clk);
        #0.1;
      end
      @(posedge clk);
      #0.1;
      clock_enable = 1'b0;
      running = 1'b0;
      repeat (3) @(posedge clk);
      #0.1;

      if (done_count != 1) begin
        errors++;
        $display("ERROR run %0d: done raised %0d times", run, done_count);
      end else if (done_cycle - start_cycle > MAX_CYCLES) begin
        errors++;
        $display("ERROR run %0d: done %0d cycles after start", run, done_cycle - start_cycle);
      end
      if (writes != 128) begin
        errors++;
        $display("ERROR run %0d: %0d words written", run, writes);
      end

      // Read the buffer back through the ORed port.
      bench_buf_b = selected_b;
      for (int w = 0; w < 128; w++) begin
        logic [63:0] data;
        bench_buf_ce = 1'b1;
        bench_buf_addr = 7'(w);
        @(posedge clk);
        #0.1;
        bench_buf_ce = 1'b0;
        bench_buf_addr = 7'd0;
        data = selected_b ? bufb_rd : bufa_rd;
        if (data !== expected[w]) begin
          errors++;
          $display("ERROR run %0d: buffer word %0d reads %016x, expected %016x", run, w, data, expected[w]);
        end
      end

      $display("run %0d: signal %0d, buffer %0d, gain %04x %04x, done %0d cycles after start, %0d reads, %0d errors",
               run, header[34:32], header[36], header[15:0], header[31:16], done_cycle - start_cycle, reads, errors - errors_before);
      if (errors != errors_before) begin
        failed++;
      end
      position += RUN_WORDS;
    end

    $display("%0d passed, %0d failed", count - failed, failed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 1.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
