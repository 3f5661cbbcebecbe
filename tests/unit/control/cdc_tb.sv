// Self-checking testbench of the crossings alone: requests that are still high when a
// core reset ends (interface note, section Resets). A start request that is still high
// then is acknowledged and never taken; a readback request that is still high then gets
// no answer. Fresh requests after each case must be taken once and answered.
module cdc_tb;

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst   = 1'b1;
  logic fabric_rst = 1'b1;

  // core_clk 1 ns; fabric_clk 4 ns, its edges 0.37 ns away from every core edge.
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #2 fabric_clk = ~fabric_clk;
  end

  logic         start_req = 1'b0;
  logic         start_ack_f;
  logic         core_busy_f;
  logic         core_ready_f;
  logic         rejected_f;
  logic         rb_req = 1'b0;
  logic [5:0]   rb_index = 6'd0;
  logic         rb_ack_f;
  logic [31:0]  rb_data;
  logic         start_pulse;
  logic [31:0]  result = 32'h5744_1234;
  logic [31:0]  iter_cycles = 32'h0000_8218;
  logic [31:0]  gram_cycles = 32'h0000_2883;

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
    .core_busy    (1'b0),
    .rejected     (1'b0),
    .shadow       ('0),
    .result       (result),
    .iter_cycles  (iter_cycles),
    .gram_cycles  (gram_cycles)
  );

  // CHECKS

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Start pulses, counted on the core edge that the sequencer samples them on.
  int pulses = 0;
  always @(posedge core_clk)
    if (!core_rst && start_pulse)
      pulses++;

  // STIMULUS
  // Requests change just after a fabric edge, core resets just after a core edge, as the
  // slave's and the reset retiming flops drive them.

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic wait_ack(input bit level, input string name);
    int waited = 0;
    while (start_ack_f != level && waited < 20) begin
      fabric_cycles(1);
      waited++;
    end
    check(start_ack_f == level, $sformatf("%s: start acknowledge not %0d after 20 fabric cycles", name, level));
  endtask

  task automatic wait_rb_ack(input bit level, input string name);
    int waited = 0;
    while (rb_ack_f != level && waited < 20) begin
      fabric_cycles(1);
      waited++;
    end
    check(rb_ack_f == level, $sformatf("%s: readback acknowledge not %0d after 20 fabric cycles", name, level));
  endtask

  // A fresh start request: taken exactly once, acknowledged, and released.
  task automatic fresh_start(input string name);
    int count_at_start;
    count_at_start = pulses;
    fabric_cycles(1);
    start_req = 1'b1;
    wait_ack(1'b1, name);
    check(pulses == count_at_start + 1, $sformatf("%s: %0d start pulses for one request", name, pulses - count_at_start));
    start_req = 1'b0;
    wait_ack(1'b0, name);
    core_cycles(8);
    check(pulses == count_at_start + 1, $sformatf("%s: %0d start pulses after the release", name, pulses - count_at_start));
  endtask

  // A fresh readback of word index: answered with its data, and released.
  task automatic fresh_readback(input int index, input logic [31:0] expected, input string name);
    fabric_cycles(1);
    rb_index = 6'(index);
    rb_req   = 1'b1;
    wait_rb_ack(1'b1, name);
    check(rb_data == expected, $sformatf("%s: readback of word %0d gave %h", name, index, rb_data));
    rb_req = 1'b0;
    wait_rb_ack(1'b0, name);
  endtask

  // A core reset of length cycles, asserted after a core edge.
  task automatic core_reset(input int length);
    core_cycles(1);
    core_rst = 1'b1;
    core_cycles(length);
    core_rst = 1'b0;
  endtask

  int count_at_start;

  initial begin
    fabric_cycles(6);
    fabric_rst = 1'b0;
    core_cycles(20);
    core_rst = 1'b0;
    core_cycles(20);
    check(pulses == 0, "start pulse without a request after the resets");
    fresh_start("first request");
    fresh_readback(48, result, "first readback");

    for (int length = 16; length <= 23; length++) begin
      for (int delay = 0; delay < 4; delay++) begin
        string name;

        // A start request taken, then held through a core reset.
        name = $sformatf("start taken, then reset of %0d (delay %0d)", length, delay);
        count_at_start = pulses;
        fabric_cycles(1);
        start_req = 1'b1;
        while (pulses == count_at_start)
          core_cycles(1);
        core_cycles(delay);
        core_reset(length);
        core_cycles(40);
        check(pulses == count_at_start + 1, $sformatf("%s: request taken again after the reset", name));
        check(start_ack_f, $sformatf("%s: request held after the reset not acknowledged", name));
        start_req = 1'b0;
        wait_ack(1'b0, name);
        fresh_start({name, ", next request"});

        // A start request raised during a core reset and held after it.
        name = $sformatf("start raised in a reset of %0d (delay %0d)", length, delay);
        count_at_start = pulses;
        core_cycles(1);
        core_rst = 1'b1;
        core_cycles(delay + 2);
        fabric_cycles(1);
        start_req = 1'b1;
        core_cycles(length);
        core_rst = 1'b0;
        core_cycles(40);
        check(pulses == count_at_start, $sformatf("%s: request taken after the reset", name));
        check(start_ack_f, $sformatf("%s: request held after the reset not acknowledged", name));
        start_req = 1'b0;
        wait_ack(1'b0, name);
        fresh_start({name, ", next request"});

        // A readback request raised during a core reset and held after it.
        name = $sformatf("readback raised in a reset of %0d (delay %0d)", length, delay);
        core_cycles(1);
        core_rst = 1'b1;
        core_cycles(delay + 2);
        fabric_cycles(1);
        rb_index = 6'd49;
        rb_req   = 1'b1;
        core_cycles(length);
        core_rst = 1'b0;
        core_cycles(40);
        check(!rb_ack_f, $sformatf("%s: request held after the reset answered", name));
        rb_req = 1'b0;
        fabric_cycles(4);
        fresh_readback(50, gram_cycles, {name, ", next readback"});
      end
    end

    $display("%0d checks, %0d errors, %0d start pulses", checks, errors, pulses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR %0t: time-out", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
