// Damped Newton step in FP32, coefficient set update and coefficient stream.
module dpd_solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         done,
  input  logic [31:0]  lambda,
  input  logic [31:0]  mu,
  input  logic [1:0]   chain,
  input  logic         restart,
  output logic         smem0_ce,
  output logic         smem0_we,
  output logic [7:0]   smem0_addr,
  output logic [63:0]  smem0_wd,
  input  logic [63:0]  smem0_rd,
  output logic         smem1_ce,
  output logic         smem1_we,
  output logic [7:0]   smem1_addr,
  output logic [63:0]  smem1_wd,
  input  logic [63:0]  smem1_rd,
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [4:0]   coef_index,
  output logic [17:0]  coef_i,
  output logic [17:0]  coef_q,
  output logic         rejected,
  output logic [863:0] shadow
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_SOLVE = 2'd1;
  localparam logic [1:0] STATE_RESTORE = 2'd2;
  localparam logic [1:0] STATE_STREAM = 2'd3;

  logic [1:0] state;
  logic [3:0] set_valid;             // the chain's last streamed set is its stored set, else the unit set
  logic       use_old;

  // READ DATA

  // Each unit issues at most one read a cycle, so one register holds the word.
  logic        read_mem1;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    read_mem1 <= smem1_ce && !smem1_we;
    read_data <= read_mem1 ? smem1_rd : smem0_rd;
  end

  // SOLVE ENGINE

  logic        solve_start;
  logic        solve_running;
  logic        solve_finished;
  logic        pivot_rejected;
  logic        update_rejected;
  logic [1:0]  core_ce;
  logic [1:0]  core_we;
  logic [7:0]  core_addr [2];
  logic [63:0] core_wd;

  assign solve_start = start && (state == STATE_IDLE);

  dpd_solver_core u_core (
    .clk             (clk),
    .rst             (rst),
    .start           (solve_start),
    .lambda          (lambda),
    .mu              (mu),
    .chain           (chain),
    .use_old         (use_old),
    .running         (solve_running),
    .finished        (solve_finished),
    .pivot_rejected  (pivot_rejected),
    .update_rejected (update_rejected),
    .mem_ce          (core_ce),
    .mem_we          (core_we),
    .mem_addr        (core_addr),
    .mem_wd          (core_wd),
    .read_data       (read_data)
  );

  // RESTORE OF THE OLD SET AFTER A NON-FINITE UPDATE

  // Word c is read from the backup area in cycle 2c and written back in cycle 2c + 3.
  logic [5:0]  restore_step;
  logic [4:0]  restore_read;
  logic [4:0]  restore_write;
  logic        restore_reading;
  logic        restore_writing;
  logic [1:0]  restore_ce;
  logic [1:0]  restore_we;
  logic [7:0]  restore_addr [2];

  assign restore_read = restore_step[5:1];
  assign restore_write = restore_read - 5'd1;
  assign restore_reading = (state == STATE_RESTORE) && !restore_step[0] && (restore_step <= 6'd46);
  assign restore_writing = (state == STATE_RESTORE) && restore_step[0] && (restore_step >= 6'd3);

  always_comb begin
    restore_ce = 2'b00;
    restore_we = 2'b00;
    restore_addr[0] = 8'd0;
    restore_addr[1] = 8'd0;
    if (restore_reading) begin
      restore_ce[restore_read[0]] = 1'b1;
      restore_addr[restore_read[0]] = 8'd12 + {4'd0, restore_read[4:1]};
    end
    if (restore_writing) begin
      restore_ce[restore_write[0]] = 1'b1;
      restore_we[restore_write[0]] = 1'b1;
      restore_addr[restore_write[0]] = 8'd200 + {3'd0, chain, 3'b000} + {4'd0, chain, 2'b00} + {4'd0, restore_write[4:1]};
    end
  end

  // STREAM

  logic       stream_start;
  logic [1:0] stream_ce;
  logic [7:0] stream_addr [2];
  logic       stream_done;
  logic       from_memory;

  dpd_solver_stream u_stream (
    .clk         (clk),
    .rst         (rst),
    .start       (stream_start),
    .from_memory (from_memory),
    .chain       (chain),
    .mem_ce      (stream_ce),
    .mem_addr    (stream_addr),
    .read_data   (read_data),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_index  (coef_index),
    .coef_i      (coef_i),
    .coef_q      (coef_q),
    .shadow      (shadow),
    .done        (stream_done)
  );

  // PHASES

  logic solve_rejected;

  assign done = stream_done;

  assign solve_rejected = pivot_rejected || update_rejected;
  assign stream_start = ((state == STATE_SOLVE) && solve_finished && !(update_rejected && !pivot_rejected)) ||
                        ((state == STATE_RESTORE) && (restore_step == 6'd49));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      set_valid <= 4'd0;
      use_old <= 1'b0;
      rejected <= 1'b0;
      from_memory <= 1'b0;
      restore_step <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_SOLVE;
            use_old <= set_valid[chain] && !restart;
          end
        end
        STATE_SOLVE: begin
          if (solve_finished) begin
            rejected <= solve_rejected;
            from_memory <= !solve_rejected || use_old;
            restore_step <= '0;
            if (!solve_rejected) begin
              set_valid[chain] <= 1'b1;
            end else if (!use_old) begin
              set_valid[chain] <= 1'b0;
            end
            state <= (update_rejected && !pivot_rejected) ? STATE_RESTORE : STATE_STREAM;
          end
        end
        STATE_RESTORE: begin
          restore_step <= restore_step + 6'd1;
          if (restore_step == 6'd49) begin
            state <= STATE_STREAM;
          end
        end
        default: begin
          if (stream_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // MEMORY REQUEST REGISTERS

  logic [1:0]  request_ce;
  logic [1:0]  request_we;
  logic [7:0]  request_addr [2];
  logic [63:0] request_wd [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      request_ce[m] = core_ce[m] || restore_ce[m] || stream_ce[m];
      request_we[m] = core_we[m] || restore_we[m];
      request_addr[m] = core_addr[m] | restore_addr[m] | stream_addr[m];
      request_wd[m] = 64'd0;
      if (core_we[m]) begin
        request_wd[m] = core_wd;
      end else if (restore_we[m]) begin
        request_wd[m] = read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smem0_ce <= 1'b0;
      smem0_we <= 1'b0;
      smem0_addr <= '0;
      smem0_wd <= '0;
      smem1_ce <= 1'b0;
      smem1_we <= 1'b0;
      smem1_addr <= '0;
      smem1_wd <= '0;
    end else begin
      smem0_ce <= request_ce[0];
      smem0_we <= request_we[0];
      smem0_addr <= request_addr[0];
      smem0_wd <= request_wd[0];
      smem1_ce <= request_ce[1];
      smem1_we <= request_we[1];
      smem1_addr <= request_addr[1];
      smem1_wd <= request_wd[1];
    end
  end

endmodule
