// Start, status and readback crossings between fabric_clk and core_clk.
module dpd_cdc (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         fabric_clk,
  input  logic         fabric_rst,

  input  logic         start_req,
  output logic         start_ack_f,
  output logic         core_busy_f,
  output logic         core_ready_f,
  output logic         rejected_f,
  input  logic         rb_req,
  input  logic [5:0]   rb_index,
  output logic         rb_ack_f,
  output logic [31:0]  rb_data,

  output logic         start_pulse,
  input  logic         core_busy,
  input  logic         rejected,
  input  logic [863:0] shadow,
  input  logic [31:0]  result,
  input  logic [31:0]  iter_cycles,
  input  logic [31:0]  gram_cycles
);

  // CORE STATE

  logic core_ready;
  logic requests_settled;                   // request synchronizers hold samples from after the reset

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready       <= 1'b0;
      requests_settled <= 1'b0;
    end else begin
      core_ready       <= 1'b1;
      requests_settled <= core_ready;
    end
  end

  // REQUEST SYNCHRONIZERS

  logic start_sync;
  logic rb_sync;

  sync_2ff u_start_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (start_req),
    .data_out (start_sync)
  );

  sync_2ff u_rb_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (rb_req),
    .data_out (rb_sync)
  );

  // START HANDSHAKE
  // The edge detectors come out of reset as if the request were high. A request that
  // is still high after a core reset is never taken, because it may have been taken
  // before the reset, but it is acknowledged like any other.

  logic start_seen;
  logic start_ack;

  assign start_pulse = start_sync && !start_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      start_seen <= 1'b1;
    else if (requests_settled)
      start_seen <= start_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      start_ack <= 1'b0;
    else
      start_ack <= start_sync && requests_settled;
  end

  // READBACK RESPONDER
  // A readback still requested after a core reset gets no answer. The slave has ended
  // it with ERROR on CORE_READY low, and a late answer could be taken for the next one.

  logic        rb_seen;
  logic        rb_load;
  logic        rb_loaded;
  logic        rb_ack;
  logic [31:0] source [64];

  assign rb_load = rb_sync && !rb_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      rb_seen <= 1'b1;
    else if (requests_settled)
      rb_seen <= rb_sync;
  end

  for (genvar c = 0; c < 24; c++) begin : g_shadow
    assign source[2*c]   = {{14{shadow[36*c+17]}}, shadow[36*c +: 18]};
    assign source[2*c+1] = {{14{shadow[36*c+35]}}, shadow[36*c+18 +: 18]};
  end

  assign source[48] = result;
  assign source[49] = iter_cycles;
  assign source[50] = gram_cycles;

  for (genvar n = 51; n < 64; n++) begin : g_unmapped
    assign source[n] = 32'b0;
  end

  // rb_index is held by the slave, and rb_data is held until the next request.
  always_ff @(posedge core_clk) begin
    if (rb_load)
      rb_data <= source[rb_index];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rb_loaded <= 1'b0;
      rb_ack    <= 1'b0;
    end else begin
      rb_loaded <= rb_load;
      rb_ack    <= rb_sync && (rb_ack || rb_loaded);
    end
  end

  // ACKNOWLEDGE SYNCHRONIZERS

  sync_2ff u_start_ack_sync (
    .clk      (fabric_clk),
    .rst      (fabric_rst),
    .data_in  (start_ack),
    .data_out (start_ack_f)
  );

  sync_2ff u_rb_ack_sync (
    .clk      (fabric_clk),
    .rst      (fabric_rst),
    .data_in  (rb_ack),
    .data_out (rb_ack_f)
  );

  // STATUS SYNCHRONIZERS
  // These are not reset. They keep sampling through a fabric reset, which lasts longer
  // than two cycles, so STATUS shows the core as it is from the first transfer after it.

  sync_2ff u_busy_sync (
    .clk      (fabric_clk),
    .rst      (1'b0),
    .data_in  (core_busy),
    .data_out (core_busy_f)
  );

  sync_2ff u_ready_sync (
    .clk      (fabric_clk),
    .rst      (1'b0),
    .data_in  (core_ready),
    .data_out (core_ready_f)
  );

  sync_2ff u_rejected_sync (
    .clk      (fabric_clk),
    .rst      (1'b0),
    .data_in  (rejected),
    .data_out (rejected_f)
  );

endmodule
