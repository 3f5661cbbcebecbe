// Self-checking testbench of the phase sequencer with stand-in units.
module seq_tb;

  // UNITS
  localparam int CAPTURE = 0;
  localparam int PRODGEN = 1;
  localparam int FFT     = 2;
  localparam int ROTATE  = 3;
  localparam int GRAM    = 4;
  localparam int SOLVER  = 5;
  localparam int UNITS   = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic         start_pulse = 1'b0;
  logic [255:0] launch_mask = '0;
  logic [31:0]  launch_lambda = '0;
  logic [31:0]  launch_mu = '0;
  logic [31:0]  launch_gain = '0;
  logic [1:0]   launch_chain = '0;
  logic         launch_restart = 1'b0;

  logic         busy;
  logic [255:0] mask;
  logic [31:0]  lambda;
  logic [31:0]  mu;
  logic [15:0]  gain_re;
  logic [15:0]  gain_im;
  logic [1:0]   chain;
  logic         restart;

  logic         cap_arm;
  logic         pg_start;
  logic [2:0]   pg_signal;
  logic         pg_buffer;
  logic         fft_start;
  logic         fft_buffer;
  logic         rot_start;
  logic [2:0]   rot_signal;
  logic         rot_buffer;
  logic         gram_start;
  logic         solve_start;
  logic [15:0]  gram_cycles = '0;
  logic         rejected = 1'b0;

  logic         cap_clk_en;
  logic         pg_clk_en;
  logic         fft_clk_en;
  logic         rot_clk_en;
  logic         lane_clk_en;
  logic         solver_clk_en;

  logic [31:0]  result;
  logic [31:0]  iter_cycles;
  logic [31:0]  gram_cycles_last;

  logic [UNITS-1:0] done = '0;

  dpd_seq u_seq (
    .clk              (clk),
    .rst              (rst),
    .start_pulse      (start_pulse),
    .launch_mask      (launch_mask),
    .launch_lambda    (launch_lambda),
    .launch_mu        (launch_mu),
    .launch_gain      (launch_gain),
    .launch_chain     (launch_chain),
    .launch_restart   (launch_restart),
    .busy             (busy),
    .mask             (mask),
    .lambda           (lambda),
    .mu               (mu),
    .gain_re          (gain_re),
    .gain_im          (gain_im),
    .chain            (chain),
    .restart          (restart),
    .cap_arm          (cap_arm),
    .cap_done         (done[CAPTURE]),
    .pg_start         (pg_start),
    .pg_signal        (pg_signal),
    .pg_buffer        (pg_buffer),
    .pg_done          (done[PRODGEN]),
    .fft_start        (fft_start),
    .fft_buffer       (fft_buffer),
    .fft_done         (done[FFT]),
    .rot_start        (rot_start),
    .rot_signal       (rot_signal),
    .rot_buffer       (rot_buffer),
    .rot_done         (done[ROTATE]),
    .gram_start       (gram_start),
    .gram_done        (done[GRAM]),
    .gram_cycles      (gram_cycles),
    .solve_start      (solve_start),
    .solve_done       (done[SOLVER]),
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

  logic [UNITS-1:0] start;
  logic [UNITS-1:0] enable;

  assign start  = {solve_start, gram_start, rot_start, fft_start, pg_start, cap_arm};
  assign enable = {solver_clk_en, lane_clk_en, rot_clk_en, fft_clk_en, pg_clk_en, cap_clk_en};

  // CHECK COUNTING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // STAND-IN UNITS
  // Stimulus changes at the falling edge, and the monitors sample at the rising edge, so
  // a value seen at the edge that ends cycle n is the one of cycle n. Each unit answers a
  // start in cycle s with done in cycle s + latency, and needs its clock from the cycle
  // of the start to the cycle of done.
  int          cycle = 0;
  int          latency_min [UNITS];
  int          latency_max [UNITS];
  bit          running [UNITS];
  int          done_cycle [UNITS];
  int          opened_at [UNITS];
  int          done_at [UNITS];
  logic [3:0]  operand [UNITS];              // {signal, buffer} latched at start
  logic [UNITS-1:0] start_previous = '0;
  logic [UNITS-1:0] enable_previous = '0;
  logic             rst_previous = 1'b1;

  // Start log: unit in bits 7:4, signal in 3:1, buffer in 0.
  logic [7:0]  log_entry [64];
  int          log_cycle [64];
  int          log_count = 0;

  int          take_cycle = -1;
  int          finish_cycle = -1;
  int          iterations = 0;

  function automatic logic [3:0] operand_of(input int unit);
    case (unit)
      PRODGEN: return {pg_signal, pg_buffer};
      FFT:     return {3'd0, fft_buffer};
      ROTATE:  return {rot_signal, rot_buffer};
      default: return 4'd0;
    endcase
  endfunction

  task automatic units_reset();
    for (int unit = 0; unit < UNITS; unit++) begin
      running[unit]    = 1'b0;
      done_cycle[unit] = -10;
      opened_at[unit]  = -10;
      done_at[unit]    = -10;
    end
    start_previous  = '0;
    enable_previous = '0;
  endtask

  always @(posedge clk) begin
    logic [UNITS-1:0] done_next;
    cycle = $rtoi($realtime);
    done_next = '0;
    if (rst) begin
      units_reset();
      if (rst_previous)
        check(!busy && start == '0 && enable == '0, "sequencer active in reset");
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (enable[unit] && !enable_previous[unit] && !running[unit])
          opened_at[unit] = cycle;
        if (start[unit]) begin
          check(!start_previous[unit], $sformatf("unit %0d start longer than a cycle", unit));
          check(!running[unit], $sformatf("unit %0d started while running", unit));
          check(opened_at[unit] == cycle - 1, $sformatf("unit %0d enable opened at %0d, start at %0d",
                unit, opened_at[unit], cycle));
          check(enable[unit] && enable_previous[unit], $sformatf("unit %0d started without its clock", unit));
          running[unit]    = 1'b1;
          done_cycle[unit] = cycle + latency_min[unit] + $urandom_range(latency_max[unit] - latency_min[unit]);
          operand[unit]    = operand_of(unit);
          log_entry[log_count] = {unit[3:0], operand_of(unit)};
          log_cycle[log_count] = cycle;
          if (log_count < 63)
            log_count++;
        end else if (running[unit]) begin
          check(enable[unit], $sformatf("unit %0d clock stopped while running", unit));
          check(operand_of(unit) == operand[unit], $sformatf("unit %0d operands changed while running", unit));
          if (done_cycle[unit] == cycle) begin
            running[unit] = 1'b0;
            done_at[unit] = cycle;
          end
        end else if (done_at[unit] == cycle - 1) begin
          check(enable[unit], $sformatf("unit %0d enable fell in the cycle after done", unit));
        end else if (opened_at[unit] != cycle) begin
          check(!enable[unit], $sformatf("unit %0d enable high while idle", unit));
        end
        if (running[unit] && done_cycle[unit] == cycle + 1)
          done_next[unit] = 1'b1;
      end
      start_previous  = start;
      enable_previous = enable;
    end
    rst_previous = rst;
    done <= done_next;
  end

  // ITERATION MONITOR
  logic [2:0]   chain_expected;
  bit           rejected_expected;
  logic [255:0] mask_expected;
  logic [31:0]  lambda_expected;
  logic [31:0]  mu_expected;
  logic [31:0]  gain_expected;
  bit           restart_expected;
  bit           busy_previous = 1'b0;
  bit           finish_pending = 1'b0;
  logic [15:0]  gram_expected;

  always @(posedge clk) begin
    int now;
    now = $rtoi($realtime);
    if (rst) begin
      take_cycle     = -1;
      finish_pending = 1'b0;
      busy_previous  = 1'b0;
    end else begin
      if (finish_pending) begin
        check(!busy, "busy still high after solve done");
        // Done follows the transfer of the last coefficient by one cycle.
        check(iter_cycles == finish_cycle - take_cycle,
              $sformatf("iter_cycles %0d, expected %0d", iter_cycles, finish_cycle - take_cycle));
        check(gram_cycles_last == {16'd0, gram_expected}, "gram_cycles_last wrong");
        check(result == {iterations[15:0], 7'd0, rejected_expected, 3'd0, 1'b1, 2'd0, chain_expected[1:0]},
              $sformatf("result %h, iteration %0d", result, iterations));
        finish_pending = 1'b0;
      end
      if (take_cycle >= 0 && busy) begin
        check(mask == mask_expected && lambda == lambda_expected && mu == mu_expected
              && {gain_im, gain_re} == gain_expected && chain == chain_expected[1:0]
              && restart == restart_expected, "settings differ from the launch registers at start");
      end
      if (start_pulse && !busy && take_cycle < 0) begin
        take_cycle        = now;
        mask_expected     = launch_mask;
        lambda_expected   = launch_lambda;
        mu_expected       = launch_mu;
        gain_expected     = launch_gain;
        chain_expected    = {1'b0, launch_chain};
        restart_expected  = launch_restart;
      end
      if (done[SOLVER]) begin
        finish_cycle      = now;
        rejected_expected = rejected;
        gram_expected     = gram_cycles;
        iterations++;
        finish_pending    = 1'b1;
      end
      if (busy_previous && !busy)
        take_cycle = -1;
      busy_previous = busy;
    end
  end

  // EXPECTED START ORDER
  logic [7:0] expected_log [64];
  int         expected_count;

  function automatic logic [7:0] entry(input int unit, input int signal, input int buffer);
    return {unit[3:0], signal[2:0], buffer[0]};
  endfunction

  initial begin
    expected_count = 0;
    expected_log[expected_count++] = entry(CAPTURE, 0, 0);
    expected_log[expected_count++] = entry(PRODGEN, 0, 0);
    expected_log[expected_count++] = entry(FFT, 0, 0);
    for (int signal = 0; signal < 6; signal++) begin
      expected_log[expected_count++] = entry(PRODGEN, signal + 1, (signal + 1) % 2);
      expected_log[expected_count++] = entry(ROTATE, signal, signal % 2);
      expected_log[expected_count++] = entry(FFT, 0, (signal + 1) % 2);
    end
    expected_log[expected_count++] = entry(ROTATE, 6, 0);
    expected_log[expected_count++] = entry(GRAM, 0, 0);
    expected_log[expected_count++] = entry(SOLVER, 0, 0);
  end

  task automatic check_log();
    check(log_count == expected_count, $sformatf("%0d starts, expected %0d", log_count, expected_count));
    for (int index = 0; index < expected_count && index < log_count; index++)
      check(log_entry[index] == expected_log[index],
            $sformatf("start %0d is %h, expected %h", index, log_entry[index], expected_log[index]));
    // The rotation of a spectrum and the next product signal start in the same cycle.
    for (int index = 3; index + 1 < log_count && index < 3 + 18; index += 3)
      check(log_cycle[index] == log_cycle[index + 1], "rotation and product signal not started together");
  endtask

  // STIMULUS

  task automatic set_latencies(input int low, input int high);
    for (int unit = 0; unit < UNITS; unit++) begin
      latency_min[unit] = low;
      latency_max[unit] = high;
    end
  endtask

  task automatic randomize_launch();
    for (int word = 0; word < 8; word++)
      launch_mask[32*word +: 32] = $urandom;
    launch_lambda  = $urandom;
    launch_mu      = $urandom;
    launch_gain    = $urandom;
    launch_chain   = 2'($urandom);
    launch_restart = 1'($urandom);
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start_pulse = 1'b1;
    @(negedge clk);
    start_pulse = 1'b0;
  endtask

  // One whole iteration from a start pulse. Launch registers change and further start
  // pulses arrive while it runs, and neither may reach the settings.
  task automatic run_iteration(input int timeout);
    int waited;
    log_count = 0;
    randomize_launch();
    rejected    = 1'($urandom);
    gram_cycles = 16'($urandom);
    pulse_start();
    randomize_launch();
    waited = 0;
    while (waited < 5 && !busy) begin
      @(negedge clk);
      waited++;
    end
    check(busy, "start not taken");
    waited = 0;
    while (busy && waited < timeout) begin
      @(negedge clk);
      waited++;
      if (waited % 37 == 0 && busy) begin
        start_pulse = 1'b1;
        rejected    = 1'($urandom);
      end else
        start_pulse = 1'b0;
      if (done[GRAM])
        gram_cycles = 16'($urandom);
    end
    start_pulse = 1'b0;
    check(!busy, "iteration did not end");
    repeat (4) @(negedge clk);
    check(enable == '0, "clock enables left open after the iteration");
    check_log();
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic check_cleared();
    check(!busy && enable == '0 && start == '0, "outputs active after reset");
    check(result == 32'd0 && iter_cycles == 32'd0 && gram_cycles_last == 32'd0, "results not cleared by reset");
  endtask

  int sweep_length;

  initial begin
    set_latencies(1, 1);
    units_reset();
    apply_reset(3);
    check_cleared();

    // Shortest units, then random latencies.
    run_iteration(2000);
    set_latencies(1, 9);
    for (int run = 0; run < 20; run++)
      run_iteration(4000);

    // Figures of the specification's iteration table.
    latency_min[CAPTURE] = 262;
    latency_max[CAPTURE] = 262;
    latency_min[PRODGEN] = 256;
    latency_max[PRODGEN] = 260;
    latency_min[FFT]     = 1104;
    latency_max[FFT]     = 1104;
    latency_min[ROTATE]  = 250;
    latency_max[ROTATE]  = 262;
    latency_min[GRAM]    = 10371;
    latency_max[GRAM]    = 10371;
    latency_min[SOLVER]  = 13600;
    latency_max[SOLVER]  = 13632;
    run_iteration(40000);
    $display("iteration with the table's unit figures: iter_cycles %0d", iter_cycles);

    // Reset in every cycle of an iteration.
    set_latencies(2, 2);
    run_iteration(2000);
    sweep_length = iter_cycles + 4;
    iterations = 0;
    for (int offset = 0; offset < sweep_length; offset++) begin
      log_count = 0;
      randomize_launch();
      pulse_start();
      repeat (offset) @(negedge clk);
      apply_reset(1 + offset % 3);
      iterations = 0;
      check_cleared();
      run_iteration(2000);
    end

    // The iteration count in RESULT[31:16] through every bit and its wrap: after a
    // reset, 65,537 iterations of the shortest units, RESULT checked after each.
    set_latencies(1, 1);
    apply_reset(2);
    iterations = 0;
    check_cleared();
    for (int run = 0; run < 65537; run++)
      run_iteration(2000);
    check(result[31:16] == 16'd1, $sformatf("iteration count %0d after 65,537 iterations", result[31:16]));
    $display("iteration count after 65,537 iterations: %0d", result[31:16]);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
