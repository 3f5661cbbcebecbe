// Self-checking testbench of the register slave and the crossings with a stand-in core.
module control_tb;

  // CLOCKS AND RESETS
  // core_clk has a 1 ns period and fabric_clk 4 ns, with the fabric edges offset by a
  // phase that is not a whole number of core periods (+phase_ps). With exactly four
  // core cycles a fabric cycle the edges keep their order, so +fabric_ps can set a
  // slightly different fabric period that sweeps through every alignment.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  int   phase_ps = 1370;
  int   fabric_ps = 4000;

  always #0.5 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("fabric_ps=%d", fabric_ps));
    #(phase_ps / 1000.0);
    forever #(fabric_ps / 2000.0) fabric_clk = ~fabric_clk;
  end

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_rst = 1'b1;
  logic fabric_rst = 1'b1;

  always @(posedge core_clk)
    core_rst <= ~core_rst_n;

  always @(posedge fabric_clk)
    fabric_rst <= ~fabric_rst_n;

  // BUS
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hready_force = 1'b0;        // models another slave in a wait state
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  assign hready = hreadyout && !hready_force;

  // DESIGN
  logic         start_req;
  logic         start_ack_f;
  logic         core_busy_f;
  logic         core_ready_f;
  logic         rejected_f;
  logic         rb_req;
  logic [5:0]   rb_index;
  logic         rb_ack_f;
  logic [31:0]  rb_data;
  logic [255:0] launch_mask;
  logic [31:0]  launch_lambda;
  logic [31:0]  launch_mu;
  logic [31:0]  launch_gain;
  logic [1:0]   launch_chain;
  logic         launch_restart;

  logic         start_pulse;
  logic         core_busy = 1'b0;
  logic         rejected = 1'b0;
  logic [863:0] shadow = '0;
  logic [31:0]  result = '0;
  logic [31:0]  iter_cycles = '0;
  logic [31:0]  gram_cycles = '0;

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
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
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
    .gram_cycles  (gram_cycles)
  );

  // CHECK COUNTING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t ps: %s", $time, message);
    if (errors >= 1000) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // A normal run takes about 60 us.
  initial begin
    #1000000;
    fail("time-out");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // EXPECTED LAUNCH SETTINGS
  // The settings of the last START write that was issued. A take must carry exactly
  // these, and a take needs a request that was raised and not yet taken.
  logic [255:0] expected_mask;
  logic [31:0]  expected_lambda;
  logic [31:0]  expected_mu;
  logic [31:0]  expected_gain;
  logic [1:0]   expected_chain;
  logic         expected_restart;
  bit           request_open = 1'b0;
  int           requests = 0;
  int           takes = 0;

  // CORE STAND-IN
  // Takes a start while idle, stays busy for busy_length cycles and then replaces its
  // readback sources. REJECTED is set 40 cycles before busy falls.
  int  busy_length = 120;
  int  busy_left = 0;
  bit  reject_next = 1'b0;
  int  core_iterations = 0;

  function automatic logic [863:0] random_shadow();
    logic [863:0] value;
    for (int word = 0; word < 27; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_busy       <= 1'b0;
      rejected        <= 1'b0;
      shadow          <= '0;
      result          <= '0;
      iter_cycles     <= '0;
      gram_cycles     <= '0;
      busy_left       = 0;
      core_iterations = 0;
    end else if (start_pulse && !core_busy) begin
      takes++;
      check(request_open, "start taken without an open request");
      check(launch_mask == expected_mask && launch_lambda == expected_lambda && launch_mu == expected_mu
            && launch_gain == expected_gain && launch_chain == expected_chain
            && launch_restart == expected_restart, "taken settings differ from the START write");
      request_open = 1'b0;
      core_busy <= 1'b1;
      busy_left = busy_length;
    end else if (core_busy) begin
      busy_left--;
      if (busy_left == 40)
        rejected <= reject_next;
      if (busy_left == 0) begin
        core_iterations++;
        core_busy   <= 1'b0;
        shadow      <= random_shadow();
        result      <= {core_iterations[15:0], 7'd0, reject_next, 3'd0, 1'b1, 2'd0, expected_chain};
        iter_cycles <= $urandom;
        gram_cycles <= $urandom_range(65535);
      end
    end
  end

  function automatic logic [31:0] source_value(input int index);
    logic [17:0] part;
    if (index < 48) begin
      part = shadow[36*(index/2) + 18*(index%2) +: 18];
      return {{14{part[17]}}, part};
    end
    case (index)
      48:      return result;
      49:      return iter_cycles;
      50:      return gram_cycles;
      default: return 32'd0;
    endcase
  endfunction

  // Sources change only while no readback is in flight.
  task automatic randomize_sources();
    @(negedge core_clk);
    shadow      = random_shadow();
    result      = $urandom;
    iter_cycles = $urandom;
    gram_cycles = $urandom;
  endtask

  // HANDSHAKE MONITORS
  int           fabric_cycle = 0;
  bit           start_req_previous = 1'b0;
  bit           start_ack_previous = 1'b0;
  bit           rb_req_previous = 1'b0;
  bit           rb_ack_previous = 1'b0;
  bit           reset_previous = 1'b0;
  bit           hreadyout_previous = 1'b1;
  bit           handshake_clean = 1'b0;     // no reset since the request rose
  int           request_cycle;
  int           ack_rise_min = 1000;
  int           ack_rise_max = 0;
  int           ack_fall_min = 1000;
  int           ack_fall_max = 0;
  logic [354:0] launch_snapshot;
  logic [5:0]   index_snapshot;

  logic [354:0] launch_all;
  assign launch_all = {launch_mask, launch_lambda, launch_mu, launch_gain, launch_chain, launch_restart};

  // The core can take a request, or answer a readback, within the fabric cycle in
  // which it rises, so these are checked at the rising edge itself.
  always @(posedge start_req) begin
    requests++;
    request_open    = 1'b1;
    handshake_clean = !core_rst && u_cdc.requests_settled;
  end

  always @(posedge core_clk)
    if (core_rst || !u_cdc.requests_settled)
      handshake_clean = 1'b0;

  always @(posedge rb_req)
    check(!u_cdc.rb_ack, "readback launched before the core acknowledge fell");

  always @(posedge fabric_clk) begin
    fabric_cycle++;

    // No port accepts a transfer while its domain is in reset.
    if (reset_previous && fabric_rst)
      check(hreadyout && !hresp, "bus response active in fabric reset");

    // Launch registers hold from a request until its acknowledge has fallen.
    // A START takes effect at the edge that ends its data phase.
    if (start_req && !start_req_previous) begin
      check(hreadyout_previous, "start request raised before the end of the START data phase");
      launch_snapshot = launch_all;
      request_cycle   = fabric_cycle;
    end else if (start_req || start_ack_f) begin
      assert (launch_all == launch_snapshot)
      else fail("launch registers changed between a request and its acknowledge");
      checks++;
    end
    if (fabric_rst || !core_ready_f)
      handshake_clean = 1'b0;
    if (handshake_clean && start_ack_f && !start_ack_previous) begin
      ack_rise_min = ack_rise_min < fabric_cycle - request_cycle ? ack_rise_min : fabric_cycle - request_cycle;
      ack_rise_max = ack_rise_max > fabric_cycle - request_cycle ? ack_rise_max : fabric_cycle - request_cycle;
    end
    if (handshake_clean && !start_ack_f && start_ack_previous) begin
      ack_fall_min = ack_fall_min < fabric_cycle - request_cycle ? ack_fall_min : fabric_cycle - request_cycle;
      ack_fall_max = ack_fall_max > fabric_cycle - request_cycle ? ack_fall_max : fabric_cycle - request_cycle;
      handshake_clean = 1'b0;
    end

    // A readback index holds until its own acknowledge has fallen.
    if (rb_req && !rb_req_previous) begin
      check(!rb_ack_previous, "readback launched while the previous acknowledge was high");
      index_snapshot = rb_index;
    end else if (rb_req || rb_ack_f) begin
      check(rb_index == index_snapshot, "readback index changed during its handshake");
    end

    start_req_previous = start_req;
    start_ack_previous = start_ack_f;
    rb_req_previous    = rb_req;
    rb_ack_previous    = rb_ack_f;
    reset_previous     = fabric_rst;
    hreadyout_previous = hreadyout;
  end

  // BUS MASTER
  // A list of transfers runs back to back, with each address phase overlapping the
  // data phase before it. Outputs are sampled at the falling edge, so the value seen is
  // the one that the next rising edge takes, and inputs change just after the rising
  // edge. A data phase longer than 64 cycles counts as a hung bus.
  localparam int LIST = 32;

  bit          list_write  [LIST];
  logic [11:0] list_addr   [LIST];
  logic [2:0]  list_size   [LIST];
  logic [1:0]  list_trans  [LIST];
  bit          list_select [LIST];
  logic [31:0] list_wdata  [LIST];
  logic [31:0] list_rdata  [LIST];
  bit          list_error  [LIST];
  int          list_waits  [LIST];
  bit          list_shape  [LIST];
  bit          list_hung   [LIST];
  int          list_count = 0;
  int          hung = 0;

  task automatic add(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     input logic [2:0] size, input logic [1:0] trans, input bit select);
    list_write[list_count]  = write;
    list_addr[list_count]   = addr;
    list_wdata[list_count]  = data;
    list_size[list_count]   = size;
    list_trans[list_count]  = trans;
    list_select[list_count] = select;
    list_count++;
  endtask

  task automatic add_write(input logic [11:0] addr, input logic [31:0] data);
    add(1'b1, addr, data, 3'd2, 2'b10, 1'b1);
  endtask

  task automatic add_read(input logic [11:0] addr);
    add(1'b0, addr, $urandom, 3'd2, 2'b10, 1'b1);
  endtask

  task automatic drive_address(input int index);
    hsel   = list_select[index];
    haddr  = list_addr[index];
    htrans = list_trans[index];
    hwrite = list_write[index];
    hsize  = list_size[index];
  endtask

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'($urandom);
    hwrite = 1'($urandom);
    hsize  = 3'($urandom);
  endtask

  task automatic run_list();
    int address_index;
    int data_index;
    bit ready;
    bit response;
    bit error_first;
    address_index = 0;
    data_index    = -1;
    error_first   = 1'b0;
    for (int index = 0; index < list_count; index++) begin
      list_waits[index] = 0;
      list_error[index] = 1'b0;
      list_shape[index] = 1'b1;
      list_hung[index]  = 1'b0;
      list_rdata[index] = 'x;
    end
    @(posedge fabric_clk);
    #0.1;
    drive_address(0);
    forever begin
      @(negedge fabric_clk);
      ready    = hreadyout && hready;
      response = hresp;
      if (data_index >= 0 && !ready) begin
        list_waits[data_index]++;
        if (error_first)
          list_shape[data_index] = 1'b0;
        error_first = response;
        if (list_waits[data_index] > 64) begin
          list_hung[data_index] = 1'b1;
          hung++;
          ready = 1'b1;
        end
      end else if (data_index >= 0) begin
        list_rdata[data_index] = hrdata;
        list_error[data_index] = response;
        if (response != error_first)
          list_shape[data_index] = 1'b0;
      end
      @(posedge fabric_clk);
      #0.1;
      if (ready) begin
        if (address_index >= list_count) begin
          drive_idle();
          break;
        end
        data_index  = address_index;
        error_first = 1'b0;
        address_index++;
        hwdata = list_write[data_index] ? list_wdata[data_index] : $urandom;
        if (address_index < list_count)
          drive_address(address_index);
        else
          drive_idle();
      end
    end
    list_count = 0;
  endtask

  // Response checks on the list just run; list_count is zero again, and the results
  // stay until the next list.
  task automatic expect_okay(input int index, input int waits, input string what);
    check(!list_hung[index] && list_shape[index] && !list_error[index] && list_waits[index] == waits,
          $sformatf("%s: error %0d, waits %0d (expected OKAY after %0d), shape %0d", what,
                    list_error[index], list_waits[index], waits, list_shape[index]));
  endtask

  task automatic expect_error(input int index, input int waits, input string what);
    check(!list_hung[index] && list_shape[index] && list_error[index] && list_waits[index] == waits + 1,
          $sformatf("%s: error %0d, waits %0d (expected ERROR after %0d), shape %0d", what,
                    list_error[index], list_waits[index], waits, list_shape[index]));
  endtask

  task automatic expect_data(input int index, input logic [31:0] value, input string what);
    check(list_rdata[index] == value, $sformatf("%s: read %h, expected %h", what, list_rdata[index], value));
  endtask

  // REGISTER MIRROR
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CONTROL  = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_CHAIN    = 12'h00C;
  localparam logic [11:0] ADDR_DAMPING  = 12'h010;
  localparam logic [11:0] ADDR_STEP     = 12'h014;
  localparam logic [11:0] ADDR_GAIN     = 12'h018;
  localparam logic [11:0] ADDR_MASK     = 12'h020;
  localparam logic [11:0] ADDR_RESULT   = 12'h1C0;

  logic [1:0]  mirror_chain;
  logic [31:0] mirror_damping;
  logic [31:0] mirror_step;
  logic [31:0] mirror_gain;
  logic [31:0] mirror_mask [8];

  task automatic mirror_reset();
    mirror_chain   = 2'd0;
    mirror_damping = 32'd0;
    mirror_step    = 32'h3F80_0000;
    mirror_gain    = 32'h0000_4000;
    for (int n = 0; n < 8; n++)
      mirror_mask[n] = 32'd0;
  endtask

  function automatic logic [31:0] mirror_value(input logic [11:0] addr);
    case (addr)
      ADDR_ID:      return 32'h5744_0001;
      ADDR_CONTROL: return 32'd0;
      ADDR_CHAIN:   return {30'd0, mirror_chain};
      ADDR_DAMPING: return mirror_damping;
      ADDR_STEP:    return mirror_step;
      ADDR_GAIN:    return mirror_gain;
      default:      return mirror_mask[addr[4:2]];
    endcase
  endfunction

  task automatic mirror_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_CHAIN:   mirror_chain = data[1:0];
      ADDR_DAMPING: mirror_damping = data;
      ADDR_STEP:    mirror_step = data;
      ADDR_GAIN:    mirror_gain = data;
      default: begin
        if (addr >= ADDR_MASK && addr < ADDR_MASK + 12'h20)
          mirror_mask[addr[4:2]] = data;
      end
    endcase
  endtask

  task automatic expect_start_settings(input bit restart);
    for (int n = 0; n < 8; n++)
      expected_mask[32*n +: 32] = mirror_mask[n];
    expected_lambda  = mirror_damping;
    expected_mu      = mirror_step;
    expected_gain    = mirror_gain;
    expected_chain   = mirror_chain;
    expected_restart = restart;
  endtask

  // Reads every settings register in one list and compares it with the mirror.
  task automatic check_settings(input string what);
    logic [11:0] addresses [14];
    addresses[0] = ADDR_ID;
    addresses[1] = ADDR_CONTROL;
    addresses[2] = ADDR_CHAIN;
    addresses[3] = ADDR_DAMPING;
    addresses[4] = ADDR_STEP;
    addresses[5] = ADDR_GAIN;
    for (int n = 0; n < 8; n++)
      addresses[6 + n] = ADDR_MASK + 12'(4 * n);
    for (int index = 0; index < 14; index++)
      add_read(addresses[index]);
    run_list();
    for (int index = 0; index < 14; index++) begin
      expect_okay(index, 0, $sformatf("%s read %h", what, addresses[index]));
      expect_data(index, mirror_value(addresses[index]), $sformatf("%s read %h", what, addresses[index]));
    end
  endtask

  task automatic write_random_settings();
    logic [31:0] value;
    value = $urandom;
    add_write(ADDR_CHAIN, value);
    mirror_write(ADDR_CHAIN, value);
    value = $urandom;
    add_write(ADDR_DAMPING, value);
    mirror_write(ADDR_DAMPING, value);
    value = $urandom;
    add_write(ADDR_STEP, value);
    mirror_write(ADDR_STEP, value);
    value = $urandom;
    add_write(ADDR_GAIN, value);
    mirror_write(ADDR_GAIN, value);
    for (int n = 0; n < 8; n++) begin
      value = $urandom;
      add_write(ADDR_MASK + 12'(4 * n), value);
      mirror_write(ADDR_MASK + 12'(4 * n), value);
    end
    run_list();
    for (int index = 0; index < 12; index++)
      expect_okay(index, 0, "settings write");
  endtask

  // STATUS AND HANDSHAKE TASKS

  task automatic read_status(output logic [31:0] status);
    add_read(ADDR_STATUS);
    run_list();
    expect_okay(0, 0, "STATUS read");
    status = list_rdata[0];
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'd1;
    while ((status[0] || !status[1]) && polls < 400) begin
      read_status(status);
      polls++;
    end
    check(!status[0] && status[1], $sformatf("%s: core not idle and ready, STATUS %h", what, status));
  endtask

  task automatic start_iteration(input bit restart, input string what);
    int takes_before;
    takes_before = takes;
    expect_start_settings(restart);
    add_write(ADDR_CONTROL, {30'd0, restart, 1'b1});
    add_read(ADDR_STATUS);
    run_list();
    expect_okay(0, 1, $sformatf("%s START", what));
    expect_okay(1, 0, $sformatf("%s STATUS after START", what));
    check(list_rdata[1][0], $sformatf("%s BUSY not set in the transfer after START", what));
    repeat (4) @(posedge fabric_clk);
    check(takes == takes_before + 1, $sformatf("%s start taken %0d times", what, takes - takes_before));
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    mirror_reset();
  endtask

  // READBACK TASKS
  int rb_wait_min = 1000;
  int rb_wait_max = 0;

  function automatic logic [11:0] readback_address(input int index);
    return 12'h100 + 12'(4 * index);
  endfunction

  // A read returns the value before the list or, where the core replaced its sources
  // meanwhile, the value after it.
  task automatic check_readbacks(input int first, input int count, input string what);
    logic [31:0] expected [LIST];
    for (int index = 0; index < count; index++) begin
      expected[index] = source_value(first + index);
      add_read(readback_address(first + index));
    end
    run_list();
    for (int index = 0; index < count; index++) begin
      check(!list_hung[index] && list_shape[index] && !list_error[index] && list_waits[index] > 0,
            $sformatf("%s readback %0d: error %0d waits %0d", what, first + index, list_error[index],
                      list_waits[index]));
      if (list_rdata[index] != expected[index])
        expect_data(index, source_value(first + index), $sformatf("%s readback %0d", what, first + index));
      rb_wait_min = rb_wait_min < list_waits[index] ? rb_wait_min : list_waits[index];
      rb_wait_max = rb_wait_max > list_waits[index] ? rb_wait_max : list_waits[index];
    end
  endtask

  // TESTS

  task automatic test_power_up();
    // Both resets together, then a write and a read in the first transfers after them.
    fork
      core_reset(20);
      fabric_reset(6);
    join
    mirror_reset();
    add_write(ADDR_CHAIN, 32'hFFFF_FFFE);
    add_read(ADDR_CHAIN);
    run_list();
    expect_okay(0, 0, "first write after power-up");
    expect_okay(1, 0, "first read after power-up");
    expect_data(1, 32'd2, "first read after power-up");
    mirror_write(ADDR_CHAIN, 32'd2);
    wait_idle("power-up");
  endtask

  task automatic test_reset_values();
    logic [31:0] status;
    add_write(ADDR_CHAIN, 32'd0);
    run_list();
    mirror_reset();
    check_settings("reset value");
    read_status(status);
    check(status == 32'h0000_0002, $sformatf("STATUS after reset %h", status));
    check_readbacks(0, 17, "reset value");
    check_readbacks(17, 17, "reset value");
    check_readbacks(34, 17, "reset value");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] addr;
    int takes_before;

    // Every settings register written and read back in the next transfer, and in a
    // later transfer.
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 12; n++) begin
        addr  = n < 4 ? ADDR_CHAIN + 12'(4 * n) : ADDR_MASK + 12'(4 * (n - 4));
        value = $urandom;
        add_write(addr, value);
        add_read(addr);
        mirror_write(addr, value);
      end
      run_list();
      for (int n = 0; n < 12; n++) begin
        addr = n < 4 ? ADDR_CHAIN + 12'(4 * n) : ADDR_MASK + 12'(4 * (n - 4));
        expect_okay(2 * n, 0, "settings write");
        expect_okay(2 * n + 1, 0, "settings read");
        check(list_rdata[2 * n + 1] == mirror_value(addr),
              $sformatf("read after write of %h: %h", addr, list_rdata[2 * n + 1]));
      end
      check_settings("settings");
    end

    // A write followed by a read of another register, then a read of the first.
    value = $urandom;
    add_write(ADDR_GAIN, value);
    add_read(ADDR_STEP);
    add_read(ADDR_GAIN);
    run_list();
    mirror_write(ADDR_GAIN, value);
    expect_data(1, mirror_step, "read of STEP after a write of GAIN");
    expect_data(2, value, "read of GAIN two transfers after its write");

    // Read-only and readback registers ignore writes, and START = 0 does nothing.
    takes_before = takes;
    randomize_sources();
    add_write(ADDR_ID, $urandom);
    add_write(ADDR_STATUS, $urandom);
    add_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    add_write(readback_address(0), $urandom);
    add_write(readback_address(50), $urandom);
    add_read(ADDR_ID);
    add_read(ADDR_CONTROL);
    run_list();
    for (int index = 0; index < 2; index++)
      expect_okay(index, 0, "write to a read-only register");
    expect_okay(2, 1, "CONTROL write without START");
    for (int index = 3; index < 5; index++)
      expect_okay(index, 0, "write to a readback register");
    expect_data(5, 32'h5744_0001, "ID after a write");
    expect_data(6, 32'd0, "CONTROL read");
    check_readbacks(0, 1, "after a write");
    check_readbacks(50, 1, "after a write");
    check_settings("after read-only writes");
    repeat (20) @(posedge fabric_clk);
    check(takes == takes_before && !start_req, "CONTROL write without START started the core");
  endtask

  task automatic test_errors();
    logic [11:0] addr;
    logic [11:0] unmapped [12];
    int takes_before;
    takes_before = takes;

    // Every size but a word, on a writable and a readable register.
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      add(1'b1, ADDR_DAMPING, $urandom, 3'(size), 2'b10, 1'b1);
      add(1'b0, ADDR_ID, 32'd0, 3'(size), 2'b10, 1'b1);
      add(1'b1, ADDR_CONTROL, 32'd1, 3'(size), 2'b10, 1'b1);
      add(1'b0, readback_address(48), 32'd0, 3'(size), 2'b10, 1'b1);
    end
    run_list();
    for (int index = 0; index < 28; index++)
      expect_error(index, 0, $sformatf("size error %0d", index));

    // Unaligned addresses.
    for (int offset = 1; offset < 4; offset++) begin
      add(1'b1, ADDR_MASK + 12'(offset), $urandom, 3'd2, 2'b10, 1'b1);
      add(1'b0, ADDR_STEP + 12'(offset), 32'd0, 3'd2, 2'b10, 1'b1);
      add(1'b1, ADDR_CONTROL + 12'(offset), 32'd1, 3'd2, 2'b10, 1'b1);
      add(1'b0, readback_address(3) + 12'(offset), 32'd0, 3'd2, 2'b10, 1'b1);
    end
    run_list();
    for (int index = 0; index < 12; index++)
      expect_error(index, 0, $sformatf("alignment error %0d", index));

    // Unmapped addresses, read and write.
    unmapped[0]  = 12'h01C;
    unmapped[1]  = 12'h040;
    unmapped[2]  = 12'h044;
    unmapped[3]  = 12'h0FC;
    unmapped[4]  = 12'h1CC;
    unmapped[5]  = 12'h1FC;
    unmapped[6]  = 12'h200;
    unmapped[7]  = 12'h300;
    unmapped[8]  = 12'h420;
    unmapped[9]  = 12'h800;
    unmapped[10] = 12'hC0C;
    unmapped[11] = 12'hFFC;
    for (int index = 0; index < 12; index++) begin
      add_write(unmapped[index], $urandom);
      add_read(unmapped[index]);
    end
    run_list();
    for (int index = 0; index < 24; index++)
      expect_error(index, 0, $sformatf("unmapped address %h", unmapped[index / 2]));

    // An error between two good transfers.
    add_write(ADDR_STEP, 32'h1234_5678);
    add(1'b1, ADDR_STEP, 32'hDEAD_BEEF, 3'd1, 2'b10, 1'b1);
    add_read(ADDR_STEP);
    run_list();
    mirror_write(ADDR_STEP, 32'h1234_5678);
    expect_okay(0, 0, "write before an error");
    expect_error(1, 0, "error between good transfers");
    expect_okay(2, 0, "read after an error");
    expect_data(2, 32'h1234_5678, "read after an error");

    check_settings("after errors");
    repeat (20) @(posedge fabric_clk);
    check(takes == takes_before && !start_req, "an ERROR transfer started the core");
  endtask

  task automatic test_idle_busy();
    int takes_before;
    takes_before = takes;

    // IDLE and BUSY transfers, selected or not, and a deselected NONSEQ.
    add(1'b1, ADDR_CHAIN, 32'd3, 3'd2, 2'b00, 1'b1);
    add(1'b1, ADDR_DAMPING, 32'h1111_1111, 3'd2, 2'b01, 1'b1);
    add(1'b1, ADDR_CONTROL, 32'd1, 3'd2, 2'b01, 1'b1);
    add(1'b0, readback_address(2), 32'd0, 3'd2, 2'b00, 1'b1);
    add(1'b1, 12'hFFF, 32'd0, 3'd7, 2'b01, 1'b1);
    add(1'b1, ADDR_GAIN, 32'h2222_2222, 3'd2, 2'b10, 1'b0);
    add(1'b1, 12'h001, 32'd0, 3'd0, 2'b11, 1'b0);
    run_list();
    for (int index = 0; index < 7; index++)
      expect_okay(index, 0, $sformatf("IDLE, BUSY or unselected transfer %0d", index));

    // A NONSEQ while another slave holds hready low is not taken.
    @(posedge fabric_clk);
    #0.1;
    hready_force = 1'b1;
    hsel   = 1'b1;
    haddr  = ADDR_CHAIN;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(posedge fabric_clk);
    #0.1;
    hwdata = 32'd1;
    drive_idle();
    @(posedge fabric_clk);
    #0.1;
    hready_force = 1'b0;
    check(hreadyout && !hresp, "slave answered a transfer that it did not take");

    check_settings("after IDLE and BUSY transfers");
    repeat (20) @(posedge fabric_clk);
    check(takes == takes_before && !start_req, "an IDLE or BUSY transfer started the core");
  endtask

  // A START followed at once by new settings, which land while the handshake runs.
  task automatic start_with_writes(input bit restart);
    int          takes_before;
    logic [31:0] value;
    logic [11:0] addr;
    takes_before = takes;
    expect_start_settings(restart);
    add_write(ADDR_CONTROL, {30'd0, restart, 1'b1});
    for (int n = 0; n < 12; n++) begin
      addr  = n < 4 ? ADDR_CHAIN + 12'(4 * n) : ADDR_MASK + 12'(4 * (n - 4));
      value = $urandom;
      add_write(addr, value);
      mirror_write(addr, value);
    end
    run_list();
    expect_okay(0, 1, "START before settings writes");
    for (int index = 1; index < 13; index++)
      expect_okay(index, 0, "settings write in a start handshake");
    check(takes == takes_before + 1, "start with settings writes not taken once");
  endtask

  task automatic test_start();
    logic [31:0] status;
    int takes_before;

    for (int run = 0; run < 6; run++) begin
      busy_length = 100 + 60 * run;
      reject_next = run[0];
      write_random_settings();
      if (run < 3)
        start_iteration(run[1], $sformatf("run %0d", run));
      else
        start_with_writes(run[1]);

      // START while busy, directly after and later, and START = 0 while busy.
      takes_before = takes;
      add_write(ADDR_CONTROL, 32'd1);
      add_write(ADDR_CONTROL, 32'd3);
      add_write(ADDR_CONTROL, 32'd2);
      add_read(ADDR_STATUS);
      run_list();
      expect_error(0, 1, "START while busy");
      expect_error(1, 1, "START while busy");
      expect_okay(2, 1, "RESTART without START while busy");
      check(list_rdata[3][1:0] == 2'b11, "STATUS while busy");

      // Settings written while busy are kept for the next START.
      write_random_settings();
      check_settings("written while busy");

      // Readback while busy.
      check_readbacks(0, 8, "while busy");
      check_readbacks(48, 3, "while busy");

      wait_idle("after an iteration");
      check(takes == takes_before, "START while busy was taken");
      read_status(status);
      check(status[2] == reject_next, $sformatf("REJECTED %0d, expected %0d", status[2], reject_next));
      check_readbacks(48, 3, "after an iteration");
    end
  endtask

  task automatic test_readback();
    for (int round = 0; round < 4; round++) begin
      randomize_sources();
      check_readbacks(0, 17, "readback");
      check_readbacks(17, 17, "readback");
      check_readbacks(34, 17, "readback");
    end

    // Readbacks mixed with register transfers.
    randomize_sources();
    add_read(readback_address(5));
    add_write(ADDR_DAMPING, 32'h0BAD_F00D);
    add_read(readback_address(49));
    add_read(ADDR_DAMPING);
    add_read(readback_address(12));
    run_list();
    mirror_write(ADDR_DAMPING, 32'h0BAD_F00D);
    expect_data(0, source_value(5), "mixed readback");
    expect_okay(1, 0, "write between readbacks");
    expect_data(2, source_value(49), "mixed readback");
    expect_data(3, 32'h0BAD_F00D, "read between readbacks");
    expect_data(4, source_value(12), "mixed readback");
  endtask

  // Readback and START while the core is in reset, then the first start after it.
  task automatic test_core_not_ready();
    logic [31:0] status;
    int takes_before;
    int edges;
    takes_before = takes;
    fork
      core_reset(120);
      begin
        repeat (4) @(posedge fabric_clk);
        read_status(status);
        check(status[1:0] == 2'b00, $sformatf("STATUS in core reset %h", status));
        add_read(readback_address(7));
        add_write(ADDR_CONTROL, 32'd1);
        add_read(readback_address(48));
        add_write(ADDR_CHAIN, 32'd1);
        add_read(ADDR_CHAIN);
        run_list();
        mirror_write(ADDR_CHAIN, 32'd1);
        expect_error(0, 0, "readback in core reset");
        expect_error(1, 1, "START in core reset");
        expect_error(2, 0, "readback in core reset");
        expect_okay(3, 0, "write in core reset");
        expect_data(4, 32'd1, "read in core reset");
      end
    join

    // STATUS reads CORE_READY = 0 at three fabric edges at most after the reset ends.
    edges = 0;
    forever begin
      @(posedge fabric_clk);
      if (core_ready_f || edges > 10)
        break;
      edges++;
    end
    check(edges <= 3, $sformatf("CORE_READY low at %0d fabric edges after the core reset", edges));
    check(takes == takes_before, "start taken in core reset");
    write_random_settings();
    start_iteration(1'b0, "first after a core reset");
    wait_idle("first after a core reset");

    // A request that meets a long core reset is dropped, and BUSY falls in the reset.
    write_random_settings();
    expect_start_settings(1'b0);
    fork
      begin
        add_write(ADDR_CONTROL, 32'd1);
        run_list();
      end
      begin
        @(posedge fabric_clk);
        core_reset(200);
      end
      begin
        repeat (30) @(posedge fabric_clk);
        read_status(status);
        check(status[1:0] == 2'b00, $sformatf("STATUS in a long core reset after a START %h", status));
      end
    join
    wait_idle("after a long core reset");
  endtask

  // First transfers after a fabric reset, with the core idle and with the core busy.
  task automatic test_first_after_fabric_reset();
    logic [31:0] status;

    fabric_reset(4);
    add_write(ADDR_GAIN, 32'hCAFE_0001);
    add_read(ADDR_GAIN);
    add_read(ADDR_STATUS);
    run_list();
    mirror_write(ADDR_GAIN, 32'hCAFE_0001);
    expect_okay(0, 0, "first write after a fabric reset");
    expect_data(1, 32'hCAFE_0001, "first read after a fabric reset");
    expect_data(2, 32'h0000_0002 | {29'd0, rejected, 2'b00}, "STATUS after a fabric reset");
    check_settings("after a fabric reset");

    fabric_reset(4);
    start_iteration(1'b1, "first after a fabric reset");
    wait_idle("first after a fabric reset");

    busy_length = 400;
    write_random_settings();
    start_iteration(1'b0, "before a fabric reset");
    fabric_reset(4);
    add_read(ADDR_STATUS);
    add_write(ADDR_CONTROL, 32'd1);
    run_list();
    expect_data(0, 32'h0000_0003 | {29'd0, rejected_f, 2'b00}, "STATUS after a fabric reset with the core busy");
    expect_error(1, 1, "START after a fabric reset with the core busy");

    fabric_reset(4);
    randomize_sources();
    check_readbacks(20, 2, "first after a fabric reset");
    wait_idle("busy through a fabric reset");
    check_settings("after a fabric reset");
    busy_length = 120;
  endtask

  // Outcomes of the reset sweeps, fabric side first.
  int sweep_taken [2] = '{0, 0};
  int sweep_dropped [2] = '{0, 0};
  int sweep_refused [2] = '{0, 0};
  int sweep_rb_okay [2] = '{0, 0};
  int sweep_rb_error [2] = '{0, 0};

  // One reset in each cycle of a start handshake. The START address phase is driven
  // after fabric edge P0 + 1, and the reset begins offset edges (fabric) or cycles
  // (core) after P0.
  task automatic reset_in_start(input bit core_side, input int offset, input int length);
    int takes_before;
    int requests_before;
    takes_before    = takes;
    requests_before = requests;
    write_random_settings();
    expect_start_settings(offset[0]);
    @(posedge fabric_clk);
    fork
      begin
        add_write(ADDR_CONTROL, {30'd0, offset[0], 1'b1});
        run_list();
        check(!list_hung[0] && list_shape[0], "START hung by a reset");
      end
      begin
        if (core_side) begin
          repeat (offset) @(posedge core_clk);
          core_reset(length);
        end else begin
          repeat (offset) @(posedge fabric_clk);
          fabric_reset(length);
        end
      end
    join
    repeat (40) @(posedge fabric_clk);
    if (takes > takes_before)
      sweep_taken[core_side]++;
    else if (requests > requests_before)
      sweep_dropped[core_side]++;
    else
      sweep_refused[core_side]++;
    check(takes - takes_before <= requests - requests_before,
          $sformatf("%0d takes for %0d requests", takes - takes_before, requests - requests_before));
    check(requests - requests_before <= 1, "more than one request for one START");
    wait_idle("after a reset in a start");

    // The next START runs a normal handshake.
    write_random_settings();
    start_iteration(1'b0, "after a reset in a start");
    wait_idle("after a reset in a start");
  endtask

  task automatic reset_in_readback(input bit core_side, input int offset);
    int          index;
    logic [31:0] value_before;
    index = $urandom_range(50);
    randomize_sources();
    value_before = source_value(index);
    @(posedge fabric_clk);
    fork
      begin
        add_read(readback_address(index));
        run_list();
        check(!list_hung[0] && list_shape[0], "readback hung by a reset");
        if (list_error[0])
          sweep_rb_error[core_side]++;
        else
          sweep_rb_okay[core_side]++;
        if (core_side && !list_error[0])
          check(list_rdata[0] == value_before || list_rdata[0] == source_value(index),
                $sformatf("readback across a core reset %h, expected %h", list_rdata[0], value_before));
      end
      begin
        if (core_side) begin
          repeat (offset) @(posedge core_clk);
          core_reset(16);
        end else begin
          repeat (offset) @(posedge fabric_clk);
          fabric_reset(4);
        end
      end
    join
    wait_idle("after a reset in a readback");

    // The next readbacks return fresh data.
    randomize_sources();
    check_readbacks(index, 1, "after a reset in a readback");
    check_readbacks((index + 17) % 51, 1, "after a reset in a readback");
  endtask

  task automatic test_reset_sweeps();
    busy_length = 60;
    for (int offset = 0; offset < 14; offset++)
      reset_in_start(1'b0, offset, 4);
    for (int offset = 0; offset < 48; offset++)
      reset_in_start(1'b1, offset, 16);
    for (int offset = 0; offset < 14; offset++)
      reset_in_readback(1'b0, offset);
    for (int offset = 0; offset < 48; offset++)
      reset_in_readback(1'b1, offset);
    busy_length = 120;
    // Core resets shorter than the minimum, which the fabric side may not see, so that
    // the request is still high when the core comes out of reset.
    for (int offset = 0; offset < 24; offset++)
      reset_in_start(1'b1, offset, 2 + offset % 5);
    $display("fabric reset in a start: %0d taken, %0d dropped, %0d without a request",
             sweep_taken[0], sweep_dropped[0], sweep_refused[0]);
    $display("core reset in a start: %0d taken, %0d dropped, %0d without a request",
             sweep_taken[1], sweep_dropped[1], sweep_refused[1]);
    $display("fabric reset in a readback: %0d OKAY, %0d ERROR", sweep_rb_okay[0], sweep_rb_error[0]);
    $display("core reset in a readback: %0d OKAY, %0d ERROR", sweep_rb_okay[1], sweep_rb_error[1]);
  endtask

  initial begin
    mirror_reset();
    drive_idle();
    test_power_up();
    test_reset_values();
    test_registers();
    test_errors();
    test_idle_busy();
    test_start();
    test_readback();
    test_core_not_ready();
    test_first_after_fabric_reset();
    test_reset_sweeps();

    check(hung == 0, $sformatf("%0d transfers hung", hung));
    $display("fabric period %0d ps, phase %0d ps", fabric_ps, phase_ps);
    $display("start request to acknowledge %0d to %0d fabric cycles, to acknowledge low %0d to %0d",
             ack_rise_min, ack_rise_max, ack_fall_min, ack_fall_max);
    $display("readback wait states %0d to %0d", rb_wait_min, rb_wait_max);
    $display("%0d checks, %0d errors, %0d takes", checks, errors, takes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
