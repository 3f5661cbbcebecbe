// Walvis-DPD predistortion adaptation engine, flat top level.
module walvis_dpd #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,

  input  logic        fb_valid,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [4:0]  coef_index,
  output logic [17:0] coef_i,
  output logic [17:0] coef_q,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET RETIMING

  logic core_rst;
  logic fabric_rst;

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_rst <= ~fabric_rst_n;
  end

  // Scan chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

  // SETTINGS AND SEQUENCER

  logic         start_pulse;
  logic         core_busy;
  logic [255:0] launch_mask;
  logic [31:0]  launch_lambda;
  logic [31:0]  launch_mu;
  logic [31:0]  launch_gain;
  logic [1:0]   launch_chain;
  logic         launch_restart;

  logic [255:0] mask;
  logic [31:0]  lambda;
  logic [31:0]  mu;
  logic [15:0]  gain_re;
  logic [15:0]  gain_im;
  logic [1:0]   chain;
  logic         restart;

  logic         cap_arm;
  logic         cap_done;
  logic         pg_start;
  logic [2:0]   pg_signal;
  logic         pg_buffer;
  logic         pg_done;
  logic         fft_start;
  logic         fft_buffer;
  logic         fft_done;
  logic         rot_start;
  logic [2:0]   rot_signal;
  logic         rot_buffer;
  logic         rot_done;
  logic         gram_start;
  logic         gram_done;
  logic [15:0]  gram_cycles;
  logic         solve_start;
  logic         solve_done;
  logic         rejected;

  logic         cap_clk_en;
  logic         pg_clk_en;
  logic         fft_clk_en;
  logic         rot_clk_en;
  logic         lane_clk_en;
  logic         solver_clk_en;

  logic [31:0]  result;
  logic [31:0]  iter_cycles;
  logic [31:0]  gram_cycles_last;
  logic [863:0] shadow;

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
    .mask             (mask),
    .lambda           (lambda),
    .mu               (mu),
    .gain_re          (gain_re),
    .gain_im          (gain_im),
    .chain            (chain),
    .restart          (restart),
    .cap_arm          (cap_arm),
    .cap_done         (cap_done),
    .pg_start         (pg_start),
    .pg_signal        (pg_signal),
    .pg_buffer        (pg_buffer),
    .pg_done          (pg_done),
    .fft_start        (fft_start),
    .fft_buffer       (fft_buffer),
    .fft_done         (fft_done),
    .rot_start        (rot_start),
    .rot_signal       (rot_signal),
    .rot_buffer       (rot_buffer),
    .rot_done         (rot_done),
    .gram_start       (gram_start),
    .gram_done        (gram_done),
    .gram_cycles      (gram_cycles),
    .solve_start      (solve_start),
    .solve_done       (solve_done),
    .rejected         (rejected),
    .cap_clk_en       (cap_clk_en),
    .pg_clk_en        (pg_clk_en),
    .fft_clk_en       (fft_clk_en),
    .rot_clk_en       (rot_clk_en),
    .lane_clk_en      (lane_clk_en),
    .solver_clk_en    (solver_clk_en),
    .result           (result),
    .iter_cycles      (iter_cycles),
    .gram_cycles_last (gram_cycles_last)
  );

  // REGISTER SLAVE AND CROSSINGS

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
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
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
    .shadow       (shadow),
    .result       (result),
    .iter_cycles  (iter_cycles),
    .gram_cycles  (gram_cycles_last)
  );

  // CLOCK GATES

  logic capture_clk;
  logic prodgen_clk;
  logic fft_clk;
  logic rotate_clk;
  logic gram_clk;
  logic solver_clk;

  clock_gate u_cg_capture (
    .clk         (core_clk),
    .enable      (cap_clk_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_cg_prodgen (
    .clk         (core_clk),
    .enable      (pg_clk_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (prodgen_clk)
  );

  clock_gate u_cg_fft (
    .clk         (core_clk),
    .enable      (fft_clk_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  clock_gate u_cg_rotate (
    .clk         (core_clk),
    .enable      (rot_clk_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  clock_gate u_cg_gram (
    .clk         (core_clk),
    .enable      (lane_clk_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (gram_clk)
  );

  clock_gate u_cg_solver (
    .clk         (core_clk),
    .enable      (solver_clk_en | core_rst),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // MEMORY REQUESTS

  logic        capture_cap_ce;
  logic        capture_cap_we;
  logic [7:0]  capture_cap_addr;
  logic [63:0] capture_cap_wd;
  logic        prodgen_cap_ce;
  logic [7:0]  prodgen_cap_addr;
  logic [63:0] cap_rd;

  logic        prodgen_bufa_ce;
  logic        prodgen_bufa_we;
  logic [6:0]  prodgen_bufa_addr;
  logic [63:0] prodgen_bufa_wd;
  logic        prodgen_bufb_ce;
  logic        prodgen_bufb_we;
  logic [6:0]  prodgen_bufb_addr;
  logic [63:0] prodgen_bufb_wd;
  logic        fft_bufa_ce;
  logic        fft_bufa_we;
  logic [6:0]  fft_bufa_addr;
  logic [63:0] fft_bufa_wd;
  logic        fft_bufb_ce;
  logic        fft_bufb_we;
  logic [6:0]  fft_bufb_addr;
  logic [63:0] fft_bufb_wd;
  logic        rotate_bufa_ce;
  logic [6:0]  rotate_bufa_addr;
  logic        rotate_bufb_ce;
  logic [6:0]  rotate_bufb_addr;
  logic [63:0] bufa_rd;
  logic [63:0] bufb_rd;

  logic [3:0]   rotate_bank_ce;
  logic [3:0]   rotate_bank_we;
  logic [31:0]  rotate_bank_addr;
  logic [511:0] rotate_bank_wd;
  logic [LANES-1:0]     gram_bank_ce;
  logic [LANES*8-1:0]   gram_bank_addr;
  logic [LANES*128-1:0] bank_rd;

  logic        rotate_smem0_ce;
  logic        rotate_smem0_we;
  logic [7:0]  rotate_smem0_addr;
  logic [63:0] rotate_smem0_wd;
  logic        rotate_smem1_ce;
  logic        rotate_smem1_we;
  logic [7:0]  rotate_smem1_addr;
  logic [63:0] rotate_smem1_wd;
  logic        gram_smem0_ce;
  logic        gram_smem0_we;
  logic [7:0]  gram_smem0_addr;
  logic [63:0] gram_smem0_wd;
  logic        gram_smem1_ce;
  logic        gram_smem1_we;
  logic [7:0]  gram_smem1_addr;
  logic [63:0] gram_smem1_wd;
  logic        solver_smem0_ce;
  logic        solver_smem0_we;
  logic [7:0]  solver_smem0_addr;
  logic [63:0] solver_smem0_wd;
  logic        solver_smem1_ce;
  logic        solver_smem1_we;
  logic [7:0]  solver_smem1_addr;
  logic [63:0] solver_smem1_wd;
  logic [63:0] smem0_rd;
  logic [63:0] smem1_rd;

  // CAPTURE

  dpd_capture u_capture (
    .clk       (capture_clk),
    .rst       (core_rst),
    .arm       (cap_arm),
    .ref_valid (ref_valid),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .fb_valid  (fb_valid),
    .fb_i      (fb_i),
    .fb_q      (fb_q),
    .done      (cap_done),
    .cap_ce    (capture_cap_ce),
    .cap_we    (capture_cap_we),
    .cap_addr  (capture_cap_addr),
    .cap_wd    (capture_cap_wd)
  );

  sram_256x64 u_cap_buffer (
    .clk  (core_clk),
    .ce   (capture_cap_ce | prodgen_cap_ce),
    .we   (capture_cap_we),
    .addr (capture_cap_addr | prodgen_cap_addr),
    .wd   (capture_cap_wd),
    .rd   (cap_rd)
  );

  // SIGNALS AND TRANSFORM

  dpd_prodgen u_prodgen (
    .clk       (prodgen_clk),
    .rst       (core_rst),
    .start     (pg_start),
    .signal    (pg_signal),
    .buffer    (pg_buffer),
    .gain_re   (gain_re),
    .gain_im   (gain_im),
    .done      (pg_done),
    .cap_ce    (prodgen_cap_ce),
    .cap_addr  (prodgen_cap_addr),
    .cap_rd    (cap_rd),
    .bufa_ce   (prodgen_bufa_ce),
    .bufa_we   (prodgen_bufa_we),
    .bufa_addr (prodgen_bufa_addr),
    .bufa_wd   (prodgen_bufa_wd),
    .bufb_ce   (prodgen_bufb_ce),
    .bufb_we   (prodgen_bufb_we),
    .bufb_addr (prodgen_bufb_addr),
    .bufb_wd   (prodgen_bufb_wd)
  );

  dpd_fft u_fft (
    .clk       (fft_clk),
    .rst       (core_rst),
    .start     (fft_start),
    .buffer    (fft_buffer),
    .done      (fft_done),
    .bufa_ce   (fft_bufa_ce),
    .bufa_we   (fft_bufa_we),
    .bufa_addr (fft_bufa_addr),
    .bufa_wd   (fft_bufa_wd),
    .bufa_rd   (bufa_rd),
    .bufb_ce   (fft_bufb_ce),
    .bufb_we   (fft_bufb_we),
    .bufb_addr (fft_bufb_addr),
    .bufb_wd   (fft_bufb_wd),
    .bufb_rd   (bufb_rd)
  );

  sram_128x64 u_buffer_a (
    .clk  (core_clk),
    .ce   (prodgen_bufa_ce | fft_bufa_ce | rotate_bufa_ce),
    .we   (prodgen_bufa_we | fft_bufa_we),
    .addr (prodgen_bufa_addr | fft_bufa_addr | rotate_bufa_addr),
    .wd   (prodgen_bufa_wd | fft_bufa_wd),
    .rd   (bufa_rd)
  );

  sram_128x64 u_buffer_b (
    .clk  (core_clk),
    .ce   (prodgen_bufb_ce | fft_bufb_ce | rotate_bufb_ce),
    .we   (prodgen_bufb_we | fft_bufb_we),
    .addr (prodgen_bufb_addr | fft_bufb_addr | rotate_bufb_addr),
    .wd   (prodgen_bufb_wd | fft_bufb_wd),
    .rd   (bufb_rd)
  );

  // ROTATION

  dpd_rotate u_rotate (
    .clk        (rotate_clk),
    .rst        (core_rst),
    .start      (rot_start),
    .signal     (rot_signal),
    .buffer     (rot_buffer),
    .mask       (mask),
    .done       (rot_done),
    .bufa_ce    (rotate_bufa_ce),
    .bufa_addr  (rotate_bufa_addr),
    .bufa_rd    (bufa_rd),
    .bufb_ce    (rotate_bufb_ce),
    .bufb_addr  (rotate_bufb_addr),
    .bufb_rd    (bufb_rd),
    .bank_ce    (rotate_bank_ce),
    .bank_we    (rotate_bank_we),
    .bank_addr  (rotate_bank_addr),
    .bank_wd    (rotate_bank_wd),
    .smem0_ce   (rotate_smem0_ce),
    .smem0_we   (rotate_smem0_we),
    .smem0_addr (rotate_smem0_addr),
    .smem0_wd   (rotate_smem0_wd),
    .smem1_ce   (rotate_smem1_ce),
    .smem1_we   (rotate_smem1_we),
    .smem1_addr (rotate_smem1_addr),
    .smem1_wd   (rotate_smem1_wd)
  );

  // BANKS

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    sram_256x128 u_bank (
      .clk  (core_clk),
      .ce   (rotate_bank_ce[lane] | gram_bank_ce[lane]),
      .we   (rotate_bank_we[lane]),
      .addr (rotate_bank_addr[8*lane +: 8] | gram_bank_addr[8*lane +: 8]),
      .wd   (rotate_bank_wd[128*lane +: 128]),
      .rd   (bank_rd[128*lane +: 128])
    );
  end

  // LANES, BROADCAST AND GRAM CONTROL

  logic                 bcast_prefetch;
  logic                 bcast_prefetch_zero;
  logic                 bcast_load;
  logic                 bcast_own_bank;
  logic [LANES:0]       bcast_select;
  logic                 bcast_valid;
  logic [1:0]           bcast_slot;
  logic                 bcast_first;
  logic                 bcast_last;
  logic [LANES*128-1:0] lane_word;
  logic [LANES*128-1:0] lane_second_word;
  logic [LANES-1:0]     lane_prefetch;
  logic [LANES-1:0]     lane_load;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*2-1:0]   lane_slot;
  logic [LANES-1:0]     lane_first;
  logic [LANES-1:0]     lane_last;
  logic [LANES-1:0]     lane_accumulate;
  logic [LANES-1:0]     lane_result_valid;
  logic [LANES*44-1:0]  lane_result_re;
  logic [LANES*44-1:0]  lane_result_im;

  dpd_gram #(
    .LANES (LANES)
  ) u_gram (
    .clk                 (gram_clk),
    .rst                 (core_rst),
    .start               (gram_start),
    .done                (gram_done),
    .cycles              (gram_cycles),
    .bank_ce             (gram_bank_ce),
    .bank_addr           (gram_bank_addr),
    .smem0_ce            (gram_smem0_ce),
    .smem0_we            (gram_smem0_we),
    .smem0_addr          (gram_smem0_addr),
    .smem0_wd            (gram_smem0_wd),
    .smem0_rd            (smem0_rd),
    .smem1_ce            (gram_smem1_ce),
    .smem1_we            (gram_smem1_we),
    .smem1_addr          (gram_smem1_addr),
    .smem1_wd            (gram_smem1_wd),
    .smem1_rd            (smem1_rd),
    .bcast_prefetch      (bcast_prefetch),
    .bcast_prefetch_zero (bcast_prefetch_zero),
    .bcast_load          (bcast_load),
    .bcast_own_bank      (bcast_own_bank),
    .bcast_select        (bcast_select),
    .bcast_valid         (bcast_valid),
    .bcast_slot          (bcast_slot),
    .bcast_first         (bcast_first),
    .bcast_last          (bcast_last),
    .lane_accumulate     (lane_accumulate),
    .lane_result_valid   (lane_result_valid),
    .lane_result_re      (lane_result_re),
    .lane_result_im      (lane_result_im)
  );

  dpd_bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk           (gram_clk),
    .rst           (core_rst),
    .bank_rd       (bank_rd),
    .smem0_rd      (smem0_rd),
    .smem1_rd      (smem1_rd),
    .second_word   (lane_second_word),
    .prefetch      (bcast_prefetch),
    .prefetch_zero (bcast_prefetch_zero),
    .load          (bcast_load),
    .own_bank      (bcast_own_bank),
    .select        (bcast_select),
    .valid         (bcast_valid),
    .slot          (bcast_slot),
    .first         (bcast_first),
    .last          (bcast_last),
    .lane_word     (lane_word),
    .lane_prefetch (lane_prefetch),
    .lane_load     (lane_load),
    .lane_valid    (lane_valid),
    .lane_slot     (lane_slot),
    .lane_first    (lane_first),
    .lane_last     (lane_last)
  );

  // Each lane has its own gate beside its bank, on the same enable as u_cg_gram.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_cg_lane (
      .clk         (core_clk),
      .enable      (lane_clk_en | core_rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    dpd_lane u_lane (
      .clk          (lane_clk),
      .rst          (core_rst),
      .own_rd       (bank_rd[128*lane +: 128]),
      .bcast_word   (lane_word[128*lane +: 128]),
      .prefetch     (lane_prefetch[lane]),
      .load         (lane_load[lane]),
      .valid        (lane_valid[lane]),
      .slot         (lane_slot[2*lane +: 2]),
      .first        (lane_first[lane]),
      .last         (lane_last[lane]),
      .second_word  (lane_second_word[128*lane +: 128]),
      .accumulate   (lane_accumulate[lane]),
      .result_valid (lane_result_valid[lane]),
      .result_re    (lane_result_re[44*lane +: 44]),
      .result_im    (lane_result_im[44*lane +: 44])
    );
  end

  // SOLVER

  dpd_solver u_solver (
    .clk        (solver_clk),
    .rst        (core_rst),
    .start      (solve_start),
    .done       (solve_done),
    .lambda     (lambda),
    .mu         (mu),
    .chain      (chain),
    .restart    (restart),
    .smem0_ce   (solver_smem0_ce),
    .smem0_we   (solver_smem0_we),
    .smem0_addr (solver_smem0_addr),
    .smem0_wd   (solver_smem0_wd),
    .smem0_rd   (smem0_rd),
    .smem1_ce   (solver_smem1_ce),
    .smem1_we   (solver_smem1_we),
    .smem1_addr (solver_smem1_addr),
    .smem1_wd   (solver_smem1_wd),
    .smem1_rd   (smem1_rd),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_index (coef_index),
    .coef_i     (coef_i),
    .coef_q     (coef_q),
    .rejected   (rejected),
    .shadow     (shadow)
  );

  sram_256x64 u_solver_mem0 (
    .clk  (core_clk),
    .ce   (rotate_smem0_ce | gram_smem0_ce | solver_smem0_ce),
    .we   (rotate_smem0_we | gram_smem0_we | solver_smem0_we),
    .addr (rotate_smem0_addr | gram_smem0_addr | solver_smem0_addr),
    .wd   (rotate_smem0_wd | gram_smem0_wd | solver_smem0_wd),
    .rd   (smem0_rd)
  );

  sram_256x64 u_solver_mem1 (
    .clk  (core_clk),
    .ce   (rotate_smem1_ce | gram_smem1_ce | solver_smem1_ce),
    .we   (rotate_smem1_we | gram_smem1_we | solver_smem1_we),
    .addr (rotate_smem1_addr | gram_smem1_addr | solver_smem1_addr),
    .wd   (rotate_smem1_wd | gram_smem1_wd | solver_smem1_wd),
    .rd   (smem1_rd)
  );

endmodule
