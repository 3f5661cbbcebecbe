// Self-checking testbench of the capture unit against the model's words.
`timescale 1ns / 1ps

module capture_tb;

  localparam int MAX_LINES = 20000;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clock_enable = 1'b0;
  logic gated_clk;
  logic arm = 1'b0;
  logic ref_valid = 1'b0;
  logic [15:0] ref_i = 16'd0;
  logic [15:0] ref_q = 16'd0;
  logic fb_valid = 1'b0;
  logic [15:0] fb_i = 16'd0;
  logic [15:0] fb_q = 16'd0;
  logic done;
  logic cap_ce;
  logic cap_we;
  logic [7:0] cap_addr;
  logic [63:0] cap_wd;

  logic bench_ce = 1'b0;
  logic [7:0] bench_addr = 8'd0;
  logic [63:0] buffer_rd;

  always #0.5 clk = ~clk;

  // Reset is ORed into the gate enable as in the top.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable | rst),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  dpd_capture u_capture (
    .clk       (gated_clk),
    .rst       (rst),
    .arm       (arm),
    .ref_valid (ref_valid),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .fb_valid  (fb_valid),
    .fb_i      (fb_i),
    .fb_q      (fb_q),
    .done      (done),
    .cap_ce    (cap_ce),
    .cap_we    (cap_we),
    .cap_addr  (cap_addr),
    .cap_wd    (cap_wd)
  );

  sram_256x64 u_cap_buffer (
    .clk  (clk),
    .ce   (cap_ce | bench_ce),
    .we   (cap_we),
    .addr (cap_addr | bench_addr),
    .wd   (cap_wd),
    .rd   (buffer_rd)
  );

  // CASE DATA
  logic [67:0] lines [MAX_LINES];
  logic [63:0] expected [256];
  int errors = 0;
  int cycle = 0;
  int arm_cycle = 0;
  int done_cycle = 0;
  int done_count = 0;
  int writes = 0;
  logic written [256];
  logic capturing = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PORT MONITOR
  always @(negedge clk) begin
    if (!rst) begin
      if (!cap_ce && (cap_we || cap_addr != 8'd0 || cap_wd != 64'd0)) begin
        errors++;
        $display("ERROR cycle %0d: request lines not zero without ce", cycle);
      end
      if (cap_ce && !cap_we) begin
        errors++;
        $display("ERROR cycle %0d: read request from the capture unit", cycle);
      end
      if (cap_ce && !capturing) begin
        errors++;
        $display("ERROR cycle %0d: write outside a capture (word %0d)", cycle, cap_addr);
      end
      if (cap_ce && capturing) begin
        if (written[cap_addr]) begin
          errors++;
          $display("ERROR cycle %0d: word %0d written twice", cycle, cap_addr);
        end
        if (cap_wd !== expected[cap_addr]) begin
          errors++;
          $display("ERROR cycle %0d: word %0d is %016x, expected %016x", cycle, cap_addr, cap_wd, expected[cap_addr]);
        end
        written[cap_addr] = 1'b1;
        writes++;
      end
      if (done) begin
        done_count++;
        done_cycle = cycle;
        if (cap_ce) begin
          errors++;
          $display("ERROR cycle %0d: write request in the done cycle", cycle);
        end
        if (writes != 256) begin
          errors++;
          $display("ERROR cycle %0d: done after %0d writes", cycle, writes);
        end
      end
    end
  end

  // STIMULUS
  task automatic apply(input logic [67:0] line);
    ref_i = line[15:0];
    ref_q = line[31:16];
    fb_i = line[47:32];
    fb_q = line[63:48];
    ref_valid = line[64];
    fb_valid = line[65];
    arm = line[66];
  endtask

  initial begin
    string path;
    int position;
    int count;
    int length;
    int last;
    int opening;
    int arm_line;
    int captures;
    int failed;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("BENCH FAIL: no +cases");
      $finish;
    end
    for (int n = 0; n < MAX_LINES; n++) begin
      lines[n] = 'x;
    end
    $readmemh(path, lines);

    repeat (16) @(posedge clk);
    #0.1 rst = 1'b0;

    captures = 0;
    failed = 0;
    position = 1;
    count = int'(lines[0]);
    for (int block = 0; block < count; block++) begin
      int errors_before;
      errors_before = errors;
      length = int'(lines[position][15:0]);
      last = int'(lines[position][31:16]);
      opening = int'(lines[position][47:32]);
      for (int w = 0; w < 256; w++) begin
        expected[w] = lines[position + 1 + length + w][63:0];
        written[w] = 1'b0;
      end
      arm_line = -1;
      for (int r = 0; r < length; r++) begin
        if (lines[position + 1 + r][66]) begin
          arm_line = r;
        end
      end
      writes = 0;
      done_count = 0;

      // Stimulus line r goes to the ports in cycle r. The clock opens the
      // given number of cycles before arming and closes one cycle after done.
      for (int r = 0; r < length; r++) begin
        @(posedge clk);
        #0.1;
        apply(lines[position + 1 + r]);
        if (r == arm_line - opening) begin
          clock_enable = 1'b1;
        end
        if (r == arm_line) begin
          arm_cycle = cycle;
          capturing = 1'b1;
        end
        if (done_count != 0 && cycle == done_cycle + 1) begin
          clock_enable = 1'b0;
        end
      end
      @(posedge clk);
      #0.1;
      apply(68'd0);
      clock_enable = 1'b0;
      repeat (4) @(posedge clk);

      if (done_count != 1) begin
        errors++;
        $display("ERROR capture %0d: done raised %0d times", block, done_count);
      end else if (done_cycle - arm_cycle > last + 3 || done_cycle - arm_cycle <= last) begin
        errors++;
        $display("ERROR capture %0d: done %0d cycles after arming, last sample at %0d", block, done_cycle - arm_cycle, last);
      end
      capturing = 1'b0;

      // Read the buffer back through the ORed port.
      for (int w = 0; w < 256; w++) begin
        @(posedge clk);
        #0.1;
        bench_ce = 1'b1;
        bench_addr = 8'(w);
        @(posedge clk);
        #0.1;
        bench_ce = 1'b0;
        bench_addr = 8'd0;
        if (buffer_rd !== expected[w]) begin
          errors++;
          $display("ERROR capture %0d: buffer word %0d reads %016x, expected %016x", block, w, buffer_rd, expected[w]);
        end
      end

      $display("capture %0d: done %0d cycles after arming, last sample at %0d, %0d errors", block, done_cycle - arm_cycle, last, errors - errors_before);
      if (errors != errors_before) begin
        failed++;
      end
      captures++;
      position += 1 + length + 256;
    end

    $display("%0d passed, %0d failed", captures - failed, failed);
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
