// Register slave, crossings and sequencer of the top, with the units' done pulses free.
module start_model (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        cap_done,
  input  logic        pg_done,
  input  logic        fft_done,
  input  logic        rot_done,
  input  logic        gram_done,
  input  logic        solve_done,
  input  logic        rejected,
  output logic        core_rst,
  output logic        stale_start            // a held-back request meets an idle sequencer
);

  // RESET RETIMING

  logic fabric_rst;

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_rst <= ~fabric_rst_n;
  end

  // SEQUENCER

  logic         start_pulse;
  logic         core_busy;
  logic [255:0] launch_mask;
  logic [31:0]  launch_lambda;
  logic [31:0]  launch_mu;
  logic [31:0]  launch_gain;
  logic [1:0]   launch_chain;
  logic         launch_restart;
  logic [31:0]  result;
  logic [31:0]  iter_cycles;
  logic [31:0]  gram_cycles_last;

  dpd_seq u_seq (
    .clk              (core_clk),
    .rst              (core_rst),
    .start_pulse      (start_pulse),
    .launch_mask      (launch_mask),
    .launch_lambda    (launch_lambda),
    .launch_mu        (launch_mu),
    .launch_gain      (launch_gain),
    .launch_chain     (launch_chain),
    .launch_restart   (launch_restart),
    .busy             (core_busy),
    .mask             (),
    .lambda           (),
    .mu               (),
    .gain_re          (),
    .gain_im          (),
    .chain            (),
    .restart          (),
    .cap_arm          (),
    .cap_done         (cap_done),
    .pg_start         (),
    .pg_signal        (),
    .pg_buffer        (),
    .pg_done          (pg_done),
    .fft_start        (),
    .fft_buffer       (),
    .fft_done         (fft_done),
    .rot_start        (),
    .rot_signal       (),
    .rot_buffer       (),
    .rot_done         (rot_done),
    .gram_start       (),
    .gram_done        (gram_done),
    .gram_cycles      (16'd0),
    .solve_start      (),
    .solve_done       (solve_done),
    .rejected         (rejected),
    .cap_clk_en       (),
    .pg_clk_en        (),
    .fft_clk_en       (),
    .rot_clk_en       (),
    .lane_clk_en      (),
    .solver_clk_en    (),
    .result           (result),
    .iter_cycles      (iter_cycles),
    .gram_cycles_last (gram_cycles_last)
  );

  // REGISTER SLAVE AND CROSSINGS

  logic        hreadyout;
  logic        start_req;
  logic        start_ack_f;
  logic        core_busy_f;
  logic        core_ready_f;
  logic        rejected_f;
  logic        rb_req;
  logic [5:0]  rb_index;
  logic        rb_ack_f;
  logic [31:0] rb_data;

  dpd_ahb u_ahb (
    .clk            (fabric_clk),
    .rst            (fabric_rst),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (),
    .hreadyout      (hreadyout),
    .hresp          (),
    .start_req      (start_req),
    .start_ack      (start_ack_f),
    .core_busy      (core_busy_f),
    .core_ready     (core_ready_f),
    .rejected       (rejected_f),
    .rb_req         (rb_req),
    .rb_index       (rb_index),
    .rb_ack         (rb_ack_f),
    .rb_data        (rb_data),
    .launch_mask    (launch_mask),
    .launch_lambda  (launch_lambda),
    .launch_mu      (launch_mu),
    .launch_gain    (launch_gain),
    .launch_chain   (launch_chain),
    .launch_restart (launch_restart)
  );

  dpd_cdc u_cdc (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .fabric_clk   (fabric_clk),
    .fabric_rst   (fabric_rst),
    .start_req    (start_req),
    .start_ack_f  (start_ack_f),
    .core_busy_f  (core_busy_f),
    .core_ready_f (core_ready_f),
    .rejected_f   (rejected_f),
    .rb_req       (rb_req),
    .rb_index     (rb_index),
    .rb_ack_f     (rb_ack_f),
    .rb_data      (rb_data),
    .start_pulse  (start_pulse),
    .core_busy    (core_busy),
    .rejected     (rejected),
    .shadow       (864'd0),
    .result       (result),
    .iter_cycles  (iter_cycles),
    .gram_cycles  (gram_cycles_last)
  );

  // The mutant's start pulse differs from this one only where the edge detector holds
  // a synchronized request back, and the sequencer reads the pulse only while idle.
  assign stale_start = u_cdc.start_sync && u_cdc.start_seen && u_seq.phase == 4'd0;

endmodule
