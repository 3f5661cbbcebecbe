// Shift test that flushes a known pattern through every scan chain of the netlist.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int  CHAINS         = 16;
  localparam real SCAN_PERIOD    = 10.0;
  localparam real DRIVE_AT       = 5.0;     // ns after a rising edge at the port
  localparam real SAMPLE_AT      = 9.0;
  localparam int  MARGIN         = 8;       // cycles checked past the refill
  localparam int  FAILURES_SHOWN = 4;       // for each chain

  // CHAIN LIST
  // One word a chain from the trace: bit 16 set for an odd number of inversions, bits 15:0
  // the number of flops. A length of zero marks a chain that did not trace.

  logic [19:0] setup [CHAINS];
  int          length [CHAINS];
  bit          inverting [CHAINS];
  int          longest;
  string       chains_file;

  task automatic read_chains();
    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "no +chains=FILE");
    $readmemh(chains_file, setup);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(setup[chain]))
        $fatal(1, "%s has no entry for chain %0d", chains_file, chain);
      length[chain] = int'(setup[chain][15:0]);
      inverting[chain] = setup[chain][16];
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // DESIGN

  logic        scan_clk = 1'b0;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        coef_valid;
  logic [4:0]  coef_index;
  logic [17:0] coef_i;
  logic [17:0] coef_q;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  walvis_dpd dut (
    .core_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (scan_clk),
    .fabric_rst_n  (1'b1),
    .ref_valid     (1'b0),
    .ref_i         (16'd0),
    .ref_q         (16'd0),
    .fb_valid      (1'b0),
    .fb_i          (16'd0),
    .fb_q          (16'd0),
    .coef_valid    (coef_valid),
    .coef_ready    (1'b0),
    .coef_index    (coef_index),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // PATTERN
  // 0011 repeated, with a marker of 1110 and the chain number at the start and again once
  // the chain is full. Three ones in a row never occur in the background, so a chain that
  // is longer or shorter than its trace moves the marker off its place.

  function automatic bit pattern(int chain, int cycle);
    int offset;
    logic [7:0] marker;
    marker = {4'b1110, 4'(chain)};
    if (cycle < 8)
      return marker[7 - cycle];
    offset = cycle - length[chain];
    if (offset >= 0 && offset < 8)
      return marker[7 - offset];
    return bit'((cycle >> 1) & 1);
  endfunction

  // SHIFT
  // After edge k the chain output holds pattern bit k - length, which the first flop took
  // length - 1 edges before, inverted once for each inverting stage. Inputs change at the half
  // period, clear of both edges. Outputs are sampled 1 ns before the next edge, so that a timed
  // run sees the value after the clock tree, the last flop and the wire to the port have settled.

  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    int cycles;
    bit expected;
    scan_en = 1'b1;
    scan_in = '0;
    read_chains();
    cycles = 2 * longest + MARGIN + 1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge scan_clk);
      #(DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #(SAMPLE_AT - DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 || cycle < length[chain] || cycle > 2 * length[chain] + MARGIN)
          continue;
        expected = pattern(chain, cycle - length[chain]) ^ inverting[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= FAILURES_SHOWN)
            $display("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
    end

    report(cycles);
  end

  task automatic report(int cycles);
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    $display("%0d shift cycles at %0.1f ns", cycles, SCAN_PERIOD);
    $display("chain  length  parity     checked  wrong  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = length[chain] > 0 && wrong[chain] == 0 && checked[chain] == length[chain] + MARGIN + 1;
      $display("%5d  %6d  %s  %7d  %5d  %s", chain, length[chain], inverting[chain] ? "inverting" : "true     ",
               checked[chain], wrong[chain], good ? "pass" : "FAIL");
      if (good)
        passed++;
      else
        failed++;
    end
    if (failed > 0)
      $error("%0d scan chains failed the shift test", failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
