// Capture arming after START, at the top level, for any ratio of the two clocks.
//
// The interface notes (section Capture streams) arm capture no later than 8 core_clk cycles
// after the fabric_clk edge that ends the START data phase, and the top-level testbench
// presents x[0] on the ninth core edge after it. This bench measures, for each START, which
// core edge after that fabric edge presented the first captured sample, with a sample on both
// streams at every core edge, each carrying the number of its edge. Three kinds of START:
//   plain      an accepted START; must be captured from an edge within the bound.
//   cut_end    fabric_rst_n first sampled low at the edge that ends the data phase; the
//              request may be taken (then within the bound) or never raised.
//   cut_wait   fabric_rst_n first sampled low at the edge that ends the wait state; the
//              request must never be raised, so nothing may be captured.
// Every trial ends with both resets. Plusargs: +core_ps, +fabric_ps, +phase_ps (the fabric
// clock's first rising edge), +trials (of each kind), +bound (edges, default 9).
`timescale 1ps / 1ps

module arm_tb;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h008;
  localparam int PLAIN = 0;
  localparam int CUT_END = 1;
  localparam int CUT_WAIT = 2;

  int core_ps = 1000;
  int fabric_ps = 4000;
  int phase_ps = 1370;
  int trials = 8;
  int bound = 9;

  // CLOCKS
  // Both periods are whole picoseconds, the bench's time unit, so that the ratio is exact.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("fabric_ps=%d", fabric_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("bound=%d", bound));
  end

  initial begin
    #1;
    forever begin
      #(core_ps / 2) core_clk = 1'b1;
      #(core_ps - core_ps / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #1;
    #(phase_ps);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_ps / 2) fabric_clk = 1'b0;
      #(fabric_ps - fabric_ps / 2);
    end
  end

  // CORE EDGES
  // Every rising core edge gets a number, and its time is kept, so that edges can be counted
  // after any fabric edge without relying on the order of two events in one time step.
  longint core_edge_ps [$];
  int     core_edges = 0;

  always @(posedge core_clk) begin
    core_edge_ps.push_back(longint'($time));
    core_edges = core_edges + 1;
  end

  // Number of core edges strictly after time t_ps, up to and including edge n (1-based).
  function automatic int edges_after(longint t_ps, int n);
    automatic int count = 0;
    for (int k = n - 1; k >= 0 && core_edge_ps[k] > t_ps; k--) begin
      count++;
    end
    return count;
  endfunction

  // DESIGN
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        ref_valid = 1'b0;
  logic [15:0] ref_i = '0;
  logic        fb_valid = 1'b0;
  logic [15:0] fb_i = '0;
  logic        coef_valid;
  logic [4:0]  coef_index;
  logic [17:0] coef_i;
  logic [17:0] coef_q;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] scan_out;

  walvis_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ref_valid     (ref_valid),
    .ref_i         (ref_i),
    .ref_q         (16'h0),
    .fb_valid      (fb_valid),
    .fb_i          (fb_i),
    .fb_q          (16'h0),
    .coef_valid    (coef_valid),
    .coef_ready    (1'b1),
    .coef_index    (coef_index),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // STREAMS
  // Driven on the falling core edge with the number of the next rising edge.
  bit streaming = 1'b0;

  always @(negedge core_clk) begin
    ref_valid <= streaming;
    fb_valid <= streaming;
    ref_i <= 16'(core_edges + 1);
    fb_i <= 16'(core_edges + 1);
  end

  // The first word that the capture writes to each half of its buffer holds x[0] or y[0] in its
  // low half. This reads the capture buffer port, below the top level.
  int ref_first = -1;
  int fb_first = -1;

  always @(posedge core_clk) begin
    if (dut.u_capture.cap_we && dut.u_capture.cap_addr == 8'h00 && ref_first < 0)
      ref_first = int'(dut.u_capture.cap_wd[15:0]);
    if (dut.u_capture.cap_we && dut.u_capture.cap_addr == 8'h80 && fb_first < 0)
      fb_first = int'(dut.u_capture.cap_wd[15:0]);
  end

  // Edge number from its low 16 bits, taking the latest edge that matches.
  function automatic int unwrap(int low);
    automatic int n = core_edges - ((core_edges - low) & 16'hFFFF);
    return n;
  endfunction

  // CHECKING
  int checks = 0;
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $time / 1000.0, text);
  endtask

  // BUS
  // One transfer at a time, driven on the falling fabric edge. Returns the time of the rising
  // edge that ends its data phase (HREADYOUT high).
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, int reset_at,
                          output longint end_ps, output logic [31:0] rdata);
    automatic int cycle = 0;
    @(negedge fabric_clk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr <= address;
    // The slave is idle between these transfers, so every address phase takes one cycle.
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    forever begin
      cycle++;
      if (cycle == reset_at) fabric_rst_n <= 1'b0;
      @(posedge fabric_clk);
      if (hreadyout || cycle > 16) break;
      @(negedge fabric_clk);
    end
    end_ps = longint'($time);
    rdata = hrdata;
    if (cycle > 16) fail("data phase longer than 16 fabric cycles");
  endtask

  task automatic both_resets();
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b0;
    repeat (4) @(negedge fabric_clk);
    fabric_rst_n <= 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic wait_ready();
    automatic longint end_ps;
    automatic logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      transfer(1'b0, STATUS_ADDRESS, 32'h0, 0, end_ps, status);
      if (status[1] && !status[0]) return;
      repeat (4) @(posedge fabric_clk);
    end
    fail("STATUS never read CORE_READY 1 and BUSY 0 after the resets");
    $finish;
  endtask

  // One trial of the given kind.
  int worst [3];
  int earliest [3] = '{99, 99, 99};
  int taken [3];

  task automatic trial(int kind);
    automatic longint end_ps;
    automatic logic [31:0] rdata;
    automatic int reset_at;
    automatic int ref_edge;
    automatic int fb_edge;
    automatic int n;
    both_resets();
    wait_ready();
    repeat ($urandom_range(0, 6)) @(posedge fabric_clk);
    ref_first = -1;
    fb_first = -1;
    streaming = 1'b1;
    // The data phase of a START has one wait state: fabric_rst_n driven low in data cycle 2 is
    // first sampled by the edge that ends the data phase, and in cycle 1 by the edge that ends
    // the wait state.
    reset_at = (kind == CUT_END) ? 2 : (kind == CUT_WAIT) ? 1 : 0;
    transfer(1'b1, CONTROL_ADDRESS, 32'h1, reset_at, end_ps, rdata);
    if (kind != PLAIN) begin
      repeat (4) @(negedge fabric_clk);
      fabric_rst_n <= 1'b1;
    end
    repeat (300) @(posedge core_clk);
    streaming = 1'b0;
    checks++;
    if (ref_first < 0) begin
      if (kind == PLAIN) fail("accepted START: nothing captured within 300 core cycles");
      if (fb_first >= 0) fail("y[0] captured without x[0]");
      return;
    end
    if (kind == CUT_WAIT) begin
      fail("START cut in its wait state was taken");
      return;
    end
    ref_edge = unwrap(ref_first);
    fb_edge = (fb_first < 0) ? -1 : unwrap(fb_first);
    n = edges_after(end_ps, ref_edge);
    taken[kind]++;
    if (n > worst[kind]) worst[kind] = n;
    if (n < earliest[kind]) earliest[kind] = n;
    if (fb_edge != ref_edge) begin
      fail($sformatf("y[0] from core edge %0d, x[0] from edge %0d", fb_edge, ref_edge));
    end
    if (n < 1 || n > bound) begin
      fail($sformatf("%s START: x[0] presented on core edge %0d after the edge that ends the data phase, bound %0d",
                     kind == PLAIN ? "plain" : "cut_end", n, bound));
    end
  endtask

  string names [3] = '{"plain", "cut_end", "cut_wait"};

  initial begin
    #2;
    $display("core %0d ps, fabric %0d ps, phase %0d ps, %0d trials of each kind, bound %0d edges",
             core_ps, fabric_ps, phase_ps, trials, bound);
    for (int t = 0; t < trials; t++) begin
      for (int kind = 0; kind < 3; kind++) begin
        trial(kind);
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (taken[kind] == 0) $display("%-8s taken 0 of %0d", names[kind], trials);
      else $display("%-8s taken %0d of %0d, x[0] on core edges %0d to %0d", names[kind], taken[kind], trials,
                    earliest[kind], worst[kind]);
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
