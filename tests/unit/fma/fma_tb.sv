// Self-checking testbench that streams model cases through the FP32 multiply-add.
module fma_tb;

  parameter int CASES_MAX = 1 << 21;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        valid_in = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic        negate_product = 1'b0;
  logic        negate_addend = 1'b0;
  logic        valid_out;
  logic [31:0] result;

  dpd_fma u_dut (
    .clk            (clk),
    .rst            (rst),
    .valid_in       (valid_in),
    .a              (a),
    .b              (b),
    .c              (c),
    .negate_product (negate_product),
    .negate_addend  (negate_addend),
    .valid_out      (valid_out),
    .result         (result)
  );

  always #1 clk = ~clk;

  // CASES
  // A case is {flags, a, b, c, expected} with flags bit 0 for negate_product and bit 1
  // for negate_addend. Words left at all ones mark the end of the file.
  logic [131:0] cases [CASES_MAX];
  int           case_count;
  string        case_file;

  initial begin
    if (!$value$plusargs("cases=%s", case_file))
      case_file = "tests/cases/fma/fma.hex";
    for (int index = 0; index < CASES_MAX; index++)
      cases[index] = '1;
    $readmemh(case_file, cases);
    case_count = 0;
    while (case_count < CASES_MAX && cases[case_count][131:128] != 4'hF)
      case_count++;
  end

  // STIMULUS
  // Inputs change on the falling edge, away from the edge that samples them. Reset is
  // held for one rising edge only, with valid_in high, and nothing sampled then may
  // reach valid_out.
  int issued = 0;

  initial begin
    valid_in = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    valid_in = 1'b0;
    @(negedge clk);
    while (issued < case_count) begin
      valid_in = 1'b1;
      negate_product = cases[issued][128];
      negate_addend = cases[issued][129];
      a = cases[issued][127:96];
      b = cases[issued][95:64];
      c = cases[issued][63:32];
      issued++;
      @(negedge clk);
    end
    valid_in = 1'b0;
  end

  // CHECK
  // Every result must be loaded exactly four rising edges after its operands.
  int rising_edges = 0;
  int sample_edges[$];
  int passed = 0;
  int failed = 0;
  int received = 0;

  always @(posedge clk) begin
    rising_edges++;
    if (valid_in && !rst)
      sample_edges.push_back(rising_edges);
  end

  always @(negedge clk) begin
    if (valid_out) begin
      if (received >= case_count || sample_edges.size() == 0) begin
        $display("unexpected valid_out after rising edge %0d", rising_edges);
        failed++;
      end else if (rising_edges != sample_edges[0] + 4) begin
        failed++;
        if (failed <= 20)
          $display("case %0d: result after rising edge %0d, sampled at %0d", received, rising_edges, sample_edges[0]);
      end else if (result === cases[received][31:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20)
          $display("case %0d: a %08h b %08h c %08h flags %0d: result %08h, expected %08h", received, cases[received][127:96], cases[received][95:64], cases[received][63:32], cases[received][129:128], result, cases[received][31:0]);
      end
      if (sample_edges.size() > 0)
        void'(sample_edges.pop_front());
      received++;
    end
  end

  // END
  initial begin
    wait (case_count > 0 && issued == case_count);
    repeat (8) @(posedge clk);
    if (received != case_count) begin
      $display("%0d results for %0d cases", received, case_count);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "fma_tb failed");
    end
  end

  initial begin
    #(2 * (CASES_MAX + 100));
    $display("BENCH FAIL");
    $fatal(1, "fma_tb timed out");
  end

endmodule
