// Clocks at 4:1 in any phase, resets of at least their minimum lengths, free bus and done pulses.
module start_harness (
  input wire        core_rst_n,
  input wire        fabric_rst_n,
  input wire        hsel,
  input wire [11:0] haddr,
  input wire [1:0]  htrans,
  input wire        hwrite,
  input wire [2:0]  hsize,
  input wire [31:0] hwdata,
  input wire        hready,
  input wire        cap_done,
  input wire        pg_done,
  input wire        fft_done,
  input wire        rot_done,
  input wire        gram_done,
  input wire        solve_done,
  input wire        rejected
);

  // CLOCKS
  // One step is a quarter of a core cycle, so a fabric edge can fall on either core
  // edge or between them.

  (* anyconst *) reg [3:0] fabric_phase;
  reg [3:0] tick = 4'd0;

  always @($global_clock) begin
    tick <= tick + 4'd1;
  end

  wire core_clk = tick[1];

`ifdef EDGES_APART
  // As in the testbench, no fabric edge falls on a core edge.
  always @(*) begin
    assume (fabric_phase[0]);
  end
`endif

  wire [3:0] fabric_tick = tick + fabric_phase;
  wire fabric_clk = fabric_tick[3];

  // RESETS
  // Both are asserted from the start and change only with a rising edge of their own
  // clock. Each may rise only after it was sampled low for its minimum length: 16 core
  // cycles and 4 fabric cycles.

  reg [4:0] core_low = 5'd0;
  reg [2:0] fabric_low = 3'd0;
  reg       first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
    if ($rose(core_clk)) begin
      core_low <= core_rst_n ? 5'd0 : (core_low == 5'd16 ? 5'd16 : core_low + 5'd1);
    end
    if ($rose(fabric_clk)) begin
      fabric_low <= fabric_rst_n ? 3'd0 : (fabric_low == 3'd4 ? 3'd4 : fabric_low + 3'd1);
    end
  end

  always @(*) begin
    if (first) begin
      assume (!core_rst_n);
      assume (!fabric_rst_n);
    end
  end

  always @($global_clock) begin
    if (!first && !$rose(core_clk)) begin
      assume (core_rst_n == $past(core_rst_n));
    end
    if (!first && !$rose(fabric_clk)) begin
      assume (fabric_rst_n == $past(fabric_rst_n));
    end
    if (!first && $rose(core_rst_n)) begin
      assume ($past(core_low) == 5'd16);
    end
    if (!first && $rose(fabric_rst_n)) begin
      assume ($past(fabric_low) == 3'd4);
    end
  end

  // MODEL

  wire core_rst;
  wire stale_start;

  start_model u_model (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .cap_done     (cap_done),
    .pg_done      (pg_done),
    .fft_done     (fft_done),
    .rot_done     (rot_done),
    .gram_done    (gram_done),
    .solve_done   (solve_done),
    .rejected     (rejected),
    .core_rst     (core_rst),
    .stale_start  (stale_start)
  );

  // PROPERTY
  // The flops start unknown, so the property is judged once core edges have sampled
  // the retimed reset twice.

  reg [1:0] reset_edges = 2'd0;

  always @($global_clock) begin
    if ($rose(core_clk) && core_rst && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always @(*) begin
    if (reset_edges == 2'd2) begin
      assert (!stale_start);
    end
  end

endmodule
