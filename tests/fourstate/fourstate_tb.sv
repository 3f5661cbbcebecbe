// Four-state check that the control outputs are known once both resets have ended.
`timescale 1ns / 1ps
module fourstate_tb;

  localparam real CORE_PERIOD         = 1.0;
  localparam real FABRIC_PERIOD       = 4.0;
  localparam real FABRIC_PHASE        = 0.37;  // fabric edges fall between core edges
  localparam int  CORE_RESET_CYCLES   = 16;
  localparam int  FABRIC_RESET_CYCLES = 4;
  localparam int  FABRIC_CHECK_CYCLES = 300;
  localparam int  READ_START_CYCLE    = 10;    // fabric cycles after the release
  localparam int  FAILURES_SHOWN      = 20;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [31:0] IDENTIFIER     = 32'h5744_0001;
  localparam logic [1:0]  HTRANS_IDLE    = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ  = 2'b10;

  // DESIGN

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n;
  logic        ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        fb_valid;
  logic [15:0] fb_i;
  logic [15:0] fb_q;
  logic        coef_valid;
  logic        coef_ready;
  logic [4:0]  coef_index;
  logic [17:0] coef_i;
  logic [17:0] coef_q;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  walvis_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ref_valid     (ref_valid),
    .ref_i         (ref_i),
    .ref_q         (ref_q),
    .fb_valid      (fb_valid),
    .fb_i          (fb_i),
    .fb_q          (fb_q),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_index    (coef_index),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // RESULTS

  int passed = 0;
  int failed = 0;

  task automatic expect_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    string bits;
    mask = (width == 32) ? 32'hFFFF_FFFF : (32'd1 << width) - 32'd1;
    if ($isunknown(value & mask)) begin
      failed++;
      bits = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--)
        bits = {bits, $sformatf("%b", value[bit_index])};
      if (failed <= FAILURES_SHOWN)
        $display("%0t ps: %s is %s", $time, name, bits);
    end else begin
      passed++;
    end
  endtask

  task automatic expect_value(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      failed++;
      if (failed <= FAILURES_SHOWN)
        $display("%0t ps: %s is %h, expected %h", $time, name, value, expected);
    end else begin
      passed++;
    end
  endtask

  // FUNCTIONAL INPUTS
  // Every input has a defined value from time zero, and only the resets and one read move.

  initial begin
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    ref_valid    = 1'b0;
    ref_i        = '0;
    ref_q        = '0;
    fb_valid     = 1'b0;
    fb_i         = '0;
    fb_q         = '0;
    coef_ready   = 1'b1;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = HTRANS_IDLE;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
  end

  // RESETS AT THEIR MINIMUM LENGTH
  // Inputs change a quarter period after the rising edge and outputs are sampled a quarter
  // period before the next, so that no sample meets an edge.

  bit core_released = 1'b0;
  bit fabric_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4.0);
    fabric_rst_n = 1'b1;
    fabric_released = 1'b1;
  end

  // CORE OUTPUTS

  always @(posedge core_clk) begin
    if (core_released) begin
      #(CORE_PERIOD * 0.75);
      expect_known("coef_valid", 32'(coef_valid), 1);
      expect_known("coef_index", 32'(coef_index), 5);
    end
  end

  // REGISTER READS
  // Reads of ID and then STATUS, back to back, then the bus stays idle. The transfer state
  // advances by the hready sampled before each edge.

  localparam logic [11:0] READ_ADDRESSES [2] = '{ADDRESS_ID, ADDRESS_STATUS};

  int reads_done = 0;

  initial begin
    int address_index;
    int data_index;
    address_index = -1;
    data_index = -1;
    wait (fabric_released);
    for (int cycle = 0; cycle < FABRIC_CHECK_CYCLES; cycle++) begin
      if (cycle == READ_START_CYCLE)
        address_index = 0;
      if (address_index >= 0) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hwrite = 1'b0;
        ahb_haddr  = READ_ADDRESSES[address_index];
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_haddr  = '0;
      end

      #(FABRIC_PERIOD / 2.0);
      expect_known("ahb_hreadyout", 32'(ahb_hreadyout), 1);
      expect_known("ahb_hresp", 32'(ahb_hresp), 1);
      if (data_index >= 0 && ahb_hreadyout === 1'b1) begin
        expect_known($sformatf("ahb_hrdata of %h", READ_ADDRESSES[data_index]), ahb_hrdata, 32);
        expect_value($sformatf("ahb_hresp of %h", READ_ADDRESSES[data_index]), 32'(ahb_hresp), 32'd0);
        if (READ_ADDRESSES[data_index] == ADDRESS_ID)
          expect_value("ID", ahb_hrdata, IDENTIFIER);
        data_index = -1;
        reads_done++;
      end
      if (address_index >= 0 && ahb_hreadyout === 1'b1) begin
        data_index = address_index;
        address_index = (address_index + 1 < $size(READ_ADDRESSES)) ? address_index + 1 : -1;
      end

      @(posedge fabric_clk);
      #(FABRIC_PERIOD / 4.0);
    end

    expect_value("reads completed", reads_done, $size(READ_ADDRESSES));
    if (failed > 0)
      $error("%0d samples unknown or wrong after reset", failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
