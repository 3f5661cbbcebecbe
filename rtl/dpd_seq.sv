// Phase sequencer of one iteration, with the clock-gate enables and the cycle counters.
module dpd_seq (
  input  logic         clk,
  input  logic         rst,

  input  logic         start_pulse,
  input  logic [255:0] launch_mask,
  input  logic [31:0]  launch_lambda,
  input  logic [31:0]  launch_mu,
  input  logic [31:0]  launch_gain,
  input  logic [1:0]   launch_chain,
  input  logic         launch_restart,

  output logic         busy,
  output logic [255:0] mask,
  output logic [31:0]  lambda,
  output logic [31:0]  mu,
  output logic [15:0]  gain_re,
  output logic [15:0]  gain_im,
  output logic [1:0]   chain,
  output logic         restart,

  output logic         cap_arm,
  input  logic         cap_done,
  output logic         pg_start,
  output logic [2:0]   pg_signal,
  output logic         pg_buffer,
  input  logic         pg_done,
  output logic         fft_start,
  output logic         fft_buffer,
  input  logic         fft_done,
  output logic         rot_start,
  output logic [2:0]   rot_signal,
  output logic         rot_buffer,
  input  logic         rot_done,
  output logic         gram_start,
  input  logic         gram_done,
  input  logic [15:0]  gram_cycles,
  output logic         solve_start,
  input  logic         solve_done,
  input  logic         rejected,

  output logic         cap_clk_en,
  output logic         pg_clk_en,
  output logic         fft_clk_en,
  output logic         rot_clk_en,
  output logic         lane_clk_en,
  output logic         solver_clk_en,

  output logic [31:0]  result,
  output logic [31:0]  iter_cycles,
  output logic [31:0]  gram_cycles_last
);

  // PHASES
  // Every phase first spends one cycle with the clocks of its units open, and then
  // pulses their starts.

  typedef enum logic [3:0] {
    IDLE,
    CAPTURE_OPEN,
    CAPTURE,
    SIGNAL_OPEN,
    SIGNAL,
    TRANSFORM_OPEN,
    TRANSFORM,
    ROTATE_OPEN,
    ROTATE,
    GRAM_OPEN,
    GRAM,
    SOLVE_OPEN,
    SOLVE
  } phase_t;

  phase_t     phase;
  logic [2:0] signal;                       // signal in the transform: 0 error, 1 to 6 p0 to p5
  logic       pg_finished;
  logic       rot_finished;

  logic       take;
  logic       last_signal;
  logic       step_finished;

  assign take          = phase == IDLE && start_pulse;
  assign last_signal   = signal == 3'd6;
  assign step_finished = (pg_finished || pg_done) && (rot_finished || rot_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= IDLE;
      signal       <= 3'd0;
      pg_finished  <= 1'b0;
      rot_finished <= 1'b0;
      busy         <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_pulse) begin
            phase <= CAPTURE_OPEN;
            busy  <= 1'b1;
          end
        end
        CAPTURE_OPEN: phase <= CAPTURE;
        CAPTURE: begin
          if (cap_done)
            phase <= SIGNAL_OPEN;
        end
        SIGNAL_OPEN: phase <= SIGNAL;
        SIGNAL: begin
          if (pg_done) begin
            phase  <= TRANSFORM_OPEN;
            signal <= 3'd0;
          end
        end
        TRANSFORM_OPEN: phase <= TRANSFORM;
        TRANSFORM: begin
          if (fft_done)
            phase <= ROTATE_OPEN;
        end
        ROTATE_OPEN: begin
          phase        <= ROTATE;
          pg_finished  <= last_signal;
          rot_finished <= 1'b0;
        end
        ROTATE: begin
          if (pg_done)
            pg_finished <= 1'b1;
          if (rot_done)
            rot_finished <= 1'b1;
          if (step_finished && last_signal)
            phase <= GRAM_OPEN;
          else if (step_finished) begin
            phase  <= TRANSFORM_OPEN;
            signal <= signal + 3'd1;
          end
        end
        GRAM_OPEN: phase <= GRAM;
        GRAM: begin
          if (gram_done)
            phase <= SOLVE_OPEN;
        end
        SOLVE_OPEN: phase <= SOLVE;
        SOLVE: begin
          if (solve_done) begin
            phase <= IDLE;
            busy  <= 1'b0;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // UNIT STARTS AND OPERANDS
  // Error and p1, p3, p5 use buffer A, and p0, p2, p4 buffer B, so a signal number
  // selects its buffer by its lowest bit.

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_arm     <= 1'b0;
      pg_start    <= 1'b0;
      fft_start   <= 1'b0;
      rot_start   <= 1'b0;
      gram_start  <= 1'b0;
      solve_start <= 1'b0;
      pg_signal   <= 3'd0;
      pg_buffer   <= 1'b0;
      fft_buffer  <= 1'b0;
      rot_signal  <= 3'd0;
      rot_buffer  <= 1'b0;
    end else begin
      cap_arm     <= phase == CAPTURE_OPEN;
      pg_start    <= phase == SIGNAL_OPEN || (phase == ROTATE_OPEN && !last_signal);
      fft_start   <= phase == TRANSFORM_OPEN;
      rot_start   <= phase == ROTATE_OPEN;
      gram_start  <= phase == GRAM_OPEN;
      solve_start <= phase == SOLVE_OPEN;
      if (phase == SIGNAL_OPEN) begin
        pg_signal <= 3'd0;
        pg_buffer <= 1'b0;
      end else if (phase == ROTATE_OPEN && !last_signal) begin
        pg_signal <= signal + 3'd1;
        pg_buffer <= !signal[0];
      end
      if (phase == TRANSFORM_OPEN)
        fft_buffer <= signal[0];
      if (phase == ROTATE_OPEN) begin
        rot_signal <= signal;
        rot_buffer <= signal[0];
      end
    end
  end

  // CLOCK ENABLES
  // An enable rises on entry to the phase, one cycle before the start, and falls one
  // cycle after the done pulse.

  logic cap_done_delay;
  logic pg_done_delay;
  logic fft_done_delay;
  logic rot_done_delay;
  logic gram_done_delay;
  logic solve_done_delay;

  logic enter_capture;
  logic enter_signal;
  logic enter_transform;
  logic enter_rotate;
  logic enter_gram;
  logic enter_solve;

  assign enter_capture   = take;
  assign enter_signal    = phase == CAPTURE && cap_done;
  assign enter_transform = (phase == SIGNAL && pg_done) || (phase == ROTATE && step_finished && !last_signal);
  assign enter_rotate    = phase == TRANSFORM && fft_done;
  assign enter_gram      = phase == ROTATE && step_finished && last_signal;
  assign enter_solve     = phase == GRAM && gram_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_done_delay   <= 1'b0;
      pg_done_delay    <= 1'b0;
      fft_done_delay   <= 1'b0;
      rot_done_delay   <= 1'b0;
      gram_done_delay  <= 1'b0;
      solve_done_delay <= 1'b0;
    end else begin
      cap_done_delay   <= cap_done;
      pg_done_delay    <= pg_done;
      fft_done_delay   <= fft_done;
      rot_done_delay   <= rot_done;
      gram_done_delay  <= gram_done;
      solve_done_delay <= solve_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_clk_en    <= 1'b0;
      pg_clk_en     <= 1'b0;
      fft_clk_en    <= 1'b0;
      rot_clk_en    <= 1'b0;
      lane_clk_en   <= 1'b0;
      solver_clk_en <= 1'b0;
    end else begin
      cap_clk_en    <= enter_capture || (cap_clk_en && !cap_done_delay);
      pg_clk_en     <= enter_signal || (enter_rotate && !last_signal) || (pg_clk_en && !pg_done_delay);
      fft_clk_en    <= enter_transform || (fft_clk_en && !fft_done_delay);
      rot_clk_en    <= enter_rotate || (rot_clk_en && !rot_done_delay);
      lane_clk_en   <= enter_gram || (lane_clk_en && !gram_done_delay);
      solver_clk_en <= enter_solve || (solver_clk_en && !solve_done_delay);
    end
  end

  // SETTINGS
  // Copied from the launch registers when a start is taken, and static until the next.

  always_ff @(posedge clk) begin
    if (take) begin
      mask    <= launch_mask;
      lambda  <= launch_lambda;
      mu      <= launch_mu;
      gain_re <= launch_gain[15:0];
      gain_im <= launch_gain[31:16];
      chain   <= launch_chain;
      restart <= launch_restart;
    end
  end

  // CYCLE COUNTERS AND RESULT
  // The running count includes the cycle of the start. The solver raises done in the
  // cycle after the transfer of coefficient 23, so the count stored at done runs from
  // the start to that transfer, both included.

  logic [31:0] elapsed;
  logic        finish;

  assign finish = phase == SOLVE && solve_done;

  always_ff @(posedge clk) begin
    if (rst)
      elapsed <= 32'd0;
    else if (take)
      elapsed <= 32'd1;
    else if (busy)
      elapsed <= elapsed + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result           <= 32'b0;
      iter_cycles      <= 32'b0;
      gram_cycles_last <= 32'b0;
    end else if (finish) begin
      result           <= {result[31:16] + 16'd1, 7'b0, rejected, 3'b0, 1'b1, 2'b0, chain};
      iter_cycles      <= elapsed;
      gram_cycles_last <= {16'b0, gram_cycles};
    end
  end

endmodule
