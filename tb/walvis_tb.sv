`timescale 1ns / 1ps

module walvis_tb;

  // CONSTANTS

  localparam int BLOCK_WORDS = 572;
  localparam int VECTOR_WORDS = 4096;
  localparam int QUEUE_SIZE = 1024;
  localparam int COEFFICIENTS = 24;
  localparam int GRAM_CYCLES_EXPECTED = 10371;
  localparam int GRAM_CYCLES_LIMIT = 10375;
  localparam int ITERATION_TIMEOUT = 80000;
  localparam int HANG_CYCLES = 64;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] CHAIN_ADDRESS = 12'h00C;
  localparam logic [11:0] DAMPING_ADDRESS = 12'h010;
  localparam logic [11:0] STEP_ADDRESS = 12'h014;
  localparam logic [11:0] GAIN_ADDRESS = 12'h018;
  localparam logic [11:0] MASK_ADDRESS = 12'h020;
  localparam logic [11:0] COEF_ADDRESS = 12'h100;
  localparam logic [11:0] RESULT_ADDRESS = 12'h1C0;
  localparam logic [11:0] ITER_CYCLES_ADDRESS = 12'h1C4;
  localparam logic [11:0] GRAM_CYCLES_ADDRESS = 12'h1C8;

  localparam logic [31:0] ID_VALUE = 32'h5744_0001;
  localparam logic [31:0] STEP_RESET = 32'h3F80_0000;
  localparam logic [31:0] GAIN_RESET = 32'h0000_4000;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABORTED = 2;
  localparam int RESPONSE_HUNG = 3;

  localparam int STREAM_QUIET = 0;
  localparam int STREAM_NOISE = 1;
  localparam int STREAM_RUN = 2;
  localparam int STREAM_PERIODIC = 3;

  localparam int READBACK_CLEARED = 0;
  localparam int READBACK_COUNTED = 1;
  localparam int READBACK_RESULT = 2;

  // RUN SETTINGS

  string test_name;
  int unsigned seed;
  real core_period;
  real fabric_period;
  real fabric_phase;
  int errors;
  int unsigned random_state;

  // PORTS

  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic fb_valid;
  logic [15:0] fb_i;
  logic [15:0] fb_q;
  logic coef_valid;
  logic coef_ready;
  logic [4:0] coef_index;
  logic [17:0] coef_i;
  logic [17:0] coef_q;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // A single slave on the bus, so its own ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  walvis_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ref_valid     (ref_valid),
    .ref_i         (ref_i),
    .ref_q         (ref_q),
    .fb_valid      (fb_valid),
    .fb_i          (fb_i),
    .fb_q          (fb_q),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_index    (coef_index),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REPORTING

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // VECTORS

  logic [31:0] vectors [0:VECTOR_WORDS-1];
  int block_count;
  string case_name;
  string rejection_cases [2] = '{"singular", "restart"};

  task automatic load_case(string name);
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vectors[i] = '0;
    end
    $readmemh({"tests/cases/top/", name, ".hex"}, vectors);
    case_name = name;
    block_count = int'(vectors[0]);
    if (block_count < 1 || block_count > 7) begin
      fail($sformatf("vector file %s holds %0d iterations", name, block_count));
      finish_run();
    end
  endtask

  function automatic int block_base(int block);
    return 1 + BLOCK_WORDS * block;
  endfunction

  // ITERATION PLAN

  logic [31:0] plan_ref [0:255];
  logic [31:0] plan_fb [0:255];
  logic [31:0] plan_expected [0:47];
  logic [31:0] plan_damping;
  logic [31:0] plan_step;
  logic [31:0] plan_gain;
  logic [31:0] plan_mask [0:7];
  logic [1:0] plan_chain;
  bit plan_restart;
  bit plan_rejected;
  int plan_block;

  task automatic select_block(int block);
    int base;
    base = block_base(block);
    plan_block = block;
    plan_chain = vectors[base][1:0];
    plan_restart = vectors[base][4];
    plan_rejected = vectors[base][8];
    plan_damping = vectors[base + 1];
    plan_step = vectors[base + 2];
    plan_gain = vectors[base + 3];
    for (int n = 0; n < 8; n++) begin
      plan_mask[n] = vectors[base + 4 + n];
    end
    for (int n = 0; n < 256; n++) begin
      plan_ref[n] = vectors[base + 12 + n];
      plan_fb[n] = vectors[base + 268 + n];
    end
    for (int n = 0; n < 48; n++) begin
      plan_expected[n] = vectors[base + 524 + n];
    end
  endtask

  // Expected coefficients of an iteration whose error signal is zero and
  // whose set starts from (1, 0, ..., 0).
  task automatic select_unit_result();
    for (int n = 0; n < 48; n++) begin
      plan_expected[n] = '0;
    end
    plan_expected[0] = 32'd65536;
    plan_rejected = 1'b0;
  endtask

  // CORE SIDE STATE

  int unsigned core_edge;
  bit core_reset_request;
  bit core_reset_1;                     // reset sampled at the previous edge
  bit core_reset_2;                     // reset sampled two edges back
  bit core_judging;
  bit inject_after_core_reset;
  real core_reset_start;
  real core_release;

  int ref_mode;
  int fb_mode;
  int noise_percent;
  int ref_percent;
  int fb_percent;
  int fb_lag;
  logic [31:0] stream_ref [0:255];
  logic [31:0] stream_fb [0:255];
  real stream_origin;
  bit stream_resolved;
  int unsigned stream_first_edge;
  int unsigned stream_x0_edge;
  int stream_ref_count;
  int stream_fb_count;
  int periodic_count;
  logic [31:0] periodic_held;
  int periodic_phase;

  int ready_percent;
  int ready_burst;
  int stall_index;                      // coefficient held with coef_ready low, -1 for none
  bit stall_reached;
  real stall_release_time;

  bit expect_active;
  bit expect_done;
  bit expect_aborted;
  bit expect_rejected;
  logic [1:0] expect_chain;
  logic [31:0] expect_coefficients [0:47];
  int expect_next;
  int unsigned expect_done_edge;
  int unsigned coefficient_transfers;

  logic [35:0] shadow_model [0:COEFFICIENTS-1];
  logic [35:0] shadow_before [0:COEFFICIENTS-1];
  bit result_filled;
  bit result_rejected;
  logic [1:0] result_chain;
  int unsigned iterations_done;

  bit coef_held;
  logic [4:0] held_index;
  logic [17:0] held_i;
  logic [17:0] held_q;

  // FABRIC SIDE STATE

  bit fabric_reset_request;
  bit fabric_reset_0;
  bit fabric_reset_1;
  bit fabric_reset_2;
  bit fabric_judging;

  logic [31:0] model_chain;
  logic [31:0] model_damping;
  logic [31:0] model_step;
  logic [31:0] model_gain;
  logic [31:0] model_mask [0:7];

  logic [1:0] transfer_htrans [0:QUEUE_SIZE-1];
  bit transfer_hsel [0:QUEUE_SIZE-1];
  bit transfer_write [0:QUEUE_SIZE-1];
  logic [11:0] transfer_address [0:QUEUE_SIZE-1];
  logic [2:0] transfer_size [0:QUEUE_SIZE-1];
  logic [31:0] transfer_wdata [0:QUEUE_SIZE-1];
  int transfer_expect [0:QUEUE_SIZE-1];
  bit transfer_check [0:QUEUE_SIZE-1];
  logic [31:0] transfer_expect_data [0:QUEUE_SIZE-1];
  logic [31:0] transfer_expect_mask [0:QUEUE_SIZE-1];
  bit transfer_started [0:QUEUE_SIZE-1];
  bit transfer_done [0:QUEUE_SIZE-1];
  int transfer_response [0:QUEUE_SIZE-1];
  logic [31:0] transfer_rdata [0:QUEUE_SIZE-1];
  int transfer_waits [0:QUEUE_SIZE-1];
  bit transfer_error_first [0:QUEUE_SIZE-1];
  real transfer_address_time [0:QUEUE_SIZE-1];
  real transfer_end_time [0:QUEUE_SIZE-1];
  int queue_head;
  int queue_tail;
  int bus_id;
  int data_id;
  bit bus_ready_previous;
  int data_cycles;
  int readback_waits_max;

  // REGISTER DECODE

  function automatic bit is_readback(logic [11:0] address);
    return (address >= COEF_ADDRESS && address <= GRAM_CYCLES_ADDRESS);
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address <= GAIN_ADDRESS) begin
      return 1'b1;
    end
    if (address >= MASK_ADDRESS && address <= MASK_ADDRESS + 12'h01C) begin
      return 1'b1;
    end
    return is_readback(address);
  endfunction

  function automatic bit is_legal(logic [11:0] address, logic [2:0] size);
    return (size == 3'd2) && is_mapped(address);
  endfunction

  function automatic logic [31:0] sign_extend(logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] address, output bit known);
    known = 1'b1;
    case (address)
      ID_ADDRESS: return ID_VALUE;
      CONTROL_ADDRESS: return 32'h0;
      CHAIN_ADDRESS: return model_chain;
      DAMPING_ADDRESS: return model_damping;
      STEP_ADDRESS: return model_step;
      GAIN_ADDRESS: return model_gain;
      default: begin
        if (address >= MASK_ADDRESS && address <= MASK_ADDRESS + 12'h01C) begin
          return model_mask[3'((address - MASK_ADDRESS) >> 2)];
        end
        known = 1'b0;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] settings_value(logic [11:0] address, logic [31:0] data);
    return (address == CHAIN_ADDRESS) ? {30'h0, data[1:0]} : data;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    case (address)
      CHAIN_ADDRESS: model_chain = {30'h0, data[1:0]};
      DAMPING_ADDRESS: model_damping = data;
      STEP_ADDRESS: model_step = data;
      GAIN_ADDRESS: model_gain = data;
      default: begin
        if (address >= MASK_ADDRESS && address <= MASK_ADDRESS + 12'h01C) begin
          model_mask[3'((address - MASK_ADDRESS) >> 2)] = data;
        end
      end
    endcase
  endfunction

  function automatic void model_reset();
    model_chain = 32'h0;
    model_damping = 32'h0;
    model_step = STEP_RESET;
    model_gain = GAIN_RESET;
    for (int n = 0; n < 8; n++) begin
      model_mask[n] = 32'h0;
    end
  endfunction

  // CORE RESET EFFECTS

  function automatic void core_reset_effect();
    for (int c = 0; c < COEFFICIENTS; c++) begin
      shadow_model[c] = '0;
    end
    result_filled = 1'b0;
    result_rejected = 1'b0;
    result_chain = 2'd0;
    iterations_done = 0;
    if (expect_active) begin
      expect_aborted = 1'b1;
    end
    expect_active = 1'b0;
    coef_held = 1'b0;
  endfunction

  // COEFFICIENT TRANSFERS

  function automatic void coefficient_transfer(int unsigned edge_number, logic [4:0] index, logic [17:0] value_i, logic [17:0] value_q);
    coefficient_transfers = coefficient_transfers + 1;
    if (!expect_active) begin
      fail($sformatf("coefficient %0d streamed with no accepted START pending (I %0d, Q %0d)", index, $signed(value_i), $signed(value_q)));
      return;
    end
    if (int'(index) != expect_next) begin
      fail($sformatf("coefficient index %0d, expected %0d", index, expect_next));
    end
    if (sign_extend(value_i) != expect_coefficients[2 * int'(index)] || sign_extend(value_q) != expect_coefficients[2 * int'(index) + 1]) begin
      fail($sformatf("coefficient %0d is (%0d, %0d), expected (%0d, %0d) [%s iteration %0d]", index, $signed(value_i), $signed(value_q),
                     $signed(expect_coefficients[2 * int'(index)]), $signed(expect_coefficients[2 * int'(index) + 1]), case_name, plan_block));
    end
    if (int'(index) < COEFFICIENTS) begin
      shadow_model[index] = {value_q, value_i};
    end
    expect_next = int'(index) + 1;
    if (int'(index) == COEFFICIENTS - 1) begin
      expect_active = 1'b0;
      expect_done = 1'b1;
      expect_done_edge = edge_number;
      result_filled = 1'b1;
      result_rejected = expect_rejected;
      result_chain = expect_chain;
      iterations_done = iterations_done + 1;
    end
  endfunction

  // STREAM SAMPLES

  function automatic logic [31:0] noise_sample();
    logic [31:0] value;
    value = random_word();
    case (random_word() % 4)
      0: value[15:0] = 16'h8000;
      1: value[31:16] = 16'h7FFF;
      default: ;
    endcase
    return value;
  endfunction

  function automatic void drive_ref(bit valid, logic [31:0] sample);
    ref_valid = valid;
    ref_i = valid ? sample[15:0] : 16'(random_word());
    ref_q = valid ? sample[31:16] : 16'(random_word());
  endfunction

  function automatic void drive_fb(bit valid, logic [31:0] sample);
    fb_valid = valid;
    fb_i = valid ? sample[15:0] : 16'(random_word());
    fb_q = valid ? sample[31:16] : 16'(random_word());
  endfunction

  function automatic void drive_streams(int unsigned edge_number, real edge_time);
    bit ref_done;
    bit fb_done;

    // INJECTED SAMPLE
    // The capture is idle in the first cycle after a core reset and drops this pair.
    if (inject_after_core_reset && !core_reset_1 && core_reset_2) begin
      drive_ref(1'b1, noise_sample());
      drive_fb(1'b1, noise_sample());
      inject_after_core_reset = 1'b0;
      return;
    end

    // PERIODIC STREAMS
    if (ref_mode == STREAM_PERIODIC) begin
      if (edge_number % 4 == unsigned'(periodic_phase)) begin
        periodic_held = stream_ref[periodic_count % 256];
        periodic_count = periodic_count + 1;
        drive_ref(1'b1, periodic_held);
      end else begin
        drive_ref(1'b0, 32'h0);
      end
      if (periodic_count > 0 && edge_number % 4 == unsigned'((periodic_phase + 2) % 4)) begin
        drive_fb(1'b1, periodic_held);
      end else begin
        drive_fb(1'b0, 32'h0);
      end
      return;
    end

    // ITERATION STREAMS
    if (ref_mode == STREAM_RUN) begin
      if (!stream_resolved) begin
        if (edge_time > stream_origin) begin
          stream_first_edge = edge_number - int'((edge_time - stream_origin) / core_period);
          stream_resolved = 1'b1;
          if (edge_number > stream_first_edge + 8) begin
            fail("bench resolved the stream origin too late");
          end
        end
      end
      if (stream_resolved && edge_number >= stream_first_edge + 8 && stream_ref_count < 256) begin
        if (chance(ref_percent) || stream_ref_count == 0) begin
          drive_ref(1'b1, stream_ref[stream_ref_count]);
          if (stream_ref_count == 0) begin
            stream_x0_edge = edge_number;
          end
          stream_ref_count = stream_ref_count + 1;
        end else begin
          drive_ref(1'b0, 32'h0);
        end
      end else if (stream_ref_count >= 256) begin
        drive_ref(chance(noise_percent), noise_sample());
      end else begin
        drive_ref(1'b0, 32'h0);
      end
      if (stream_ref_count == 0) begin
        // Feedback before x[0] is dropped.
        drive_fb(chance(noise_percent), noise_sample());
      end else if (stream_fb_count < 256) begin
        if (edge_number >= stream_x0_edge + unsigned'(fb_lag) && chance(fb_percent)) begin
          drive_fb(1'b1, stream_fb[stream_fb_count]);
          stream_fb_count = stream_fb_count + 1;
        end else begin
          drive_fb(1'b0, 32'h0);
        end
      end else begin
        drive_fb(chance(noise_percent), noise_sample());
      end
      ref_done = stream_ref_count >= 256;
      fb_done = stream_fb_count >= 256;
      if (ref_done && fb_done) begin
        ref_mode = STREAM_NOISE;
        fb_mode = STREAM_NOISE;
      end
      return;
    end

    // IDLE STREAMS
    if (ref_mode == STREAM_NOISE) begin
      drive_ref(chance(noise_percent), noise_sample());
    end else begin
      drive_ref(1'b0, 32'h0);
    end
    if (fb_mode == STREAM_NOISE) begin
      drive_fb(chance(noise_percent), noise_sample());
    end else begin
      drive_fb(1'b0, 32'h0);
    end
  endfunction

  function automatic bit decide_ready();
    if (ready_burst > 0) begin
      ready_burst = ready_burst - 1;
      return 1'b0;
    end
    if (ready_percent >= 100) begin
      return 1'b1;
    end
    if (chance(3)) begin
      ready_burst = random_range(5, 60);
      return 1'b0;
    end
    return chance(ready_percent);
  endfunction

  // CORE AGENT

  // Every input is driven at the falling edge and every output is read there,
  // so both hold for the next rising edge.
  always @(negedge core_clk) begin
    automatic int unsigned edge_number = core_edge + 1;
    automatic real edge_time = $realtime + core_period / 2.0;
    automatic bit reset_now;
    automatic bit valid;
    automatic logic [4:0] index;
    automatic logic [17:0] value_i;
    automatic logic [17:0] value_q;
    automatic bit transfer;

    core_rst_n = !core_reset_request;
    reset_now = !core_rst_n;
    if (reset_now && !core_reset_1) begin
      core_reset_start = edge_time;
    end
    if (!reset_now && core_reset_1) begin
      core_release = edge_time;
    end
    if (core_reset_1 && !core_reset_2) begin
      core_reset_effect();
    end
    if (core_reset_2) begin
      core_judging = 1'b1;
    end

    valid = coef_valid;
    index = coef_index;
    value_i = coef_i;
    value_q = coef_q;
    coef_ready = decide_ready();
    if (valid === 1'b1 && int'(index) == stall_index) begin
      coef_ready = edge_time > stall_release_time;
      stall_reached = 1'b1;
    end
    transfer = valid && coef_ready;

    if (core_judging) begin
      if (core_reset_2) begin
        if (valid !== 1'b0) begin
          fail("coef_valid is not 0 during core reset");
        end
        coef_held = 1'b0;
      end else if (core_reset_1) begin
        coef_held = 1'b0;
      end else begin
        if (valid === 1'bx) begin
          fail("coef_valid is unknown");
        end
        if (coef_held && (valid !== 1'b1 || index !== held_index || value_i !== held_i || value_q !== held_q)) begin
          fail($sformatf("coefficient %0d changed or dropped before coef_ready", held_index));
        end
        if (transfer) begin
          coefficient_transfer(edge_number, index, value_i, value_q);
        end
        coef_held = valid && !coef_ready;
        held_index = index;
        held_i = value_i;
        held_q = value_q;
      end
    end

    drive_streams(edge_number, edge_time);

    core_reset_2 = core_reset_1;
    core_reset_1 = reset_now;
  end

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
  end

  // FABRIC AGENT

  function automatic void complete_transfer(int id, int response, logic [31:0] data, real edge_time);
    automatic bit known;
    automatic logic [31:0] expected;
    transfer_response[id] = response;
    transfer_rdata[id] = data;
    transfer_end_time[id] = edge_time;
    transfer_done[id] = 1'b1;
    if (response == RESPONSE_ABORTED) begin
      return;
    end
    if (!is_legal(transfer_address[id], transfer_size[id])) begin
      if (response != RESPONSE_ERROR) begin
        fail($sformatf("illegal access to 0x%03h size %0d got OKAY", transfer_address[id], transfer_size[id]));
      end else if (transfer_waits[id] != 0) begin
        fail($sformatf("ERROR to an illegal access at 0x%03h came after %0d wait cycles", transfer_address[id], transfer_waits[id]));
      end
      return;
    end
    if (transfer_write[id] && transfer_address[id] == CONTROL_ADDRESS && transfer_waits[id] != 1) begin
      fail($sformatf("write to CONTROL took %0d wait cycles before its response, expected 1", transfer_waits[id]));
    end
    if (transfer_expect[id] == EXPECT_OKAY && response != RESPONSE_OKAY) begin
      fail($sformatf("%s 0x%03h got ERROR, expected OKAY", transfer_write[id] ? "write" : "read", transfer_address[id]));
    end
    if (transfer_expect[id] == EXPECT_ERROR && response != RESPONSE_ERROR) begin
      fail($sformatf("%s 0x%03h got OKAY, expected ERROR", transfer_write[id] ? "write" : "read", transfer_address[id]));
    end
    if (response != RESPONSE_OKAY) begin
      return;
    end
    if (transfer_write[id]) begin
      model_write(transfer_address[id], transfer_wdata[id]);
      return;
    end
    expected = model_value(transfer_address[id], known);
    if (known && data !== expected) begin
      fail($sformatf("read 0x%03h returned 0x%08h, expected 0x%08h", transfer_address[id], data, expected));
    end
    if (transfer_check[id] && (data & transfer_expect_mask[id]) !== (transfer_expect_data[id] & transfer_expect_mask[id])) begin
      fail($sformatf("read 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h", transfer_address[id], data, transfer_expect_data[id], transfer_expect_mask[id]));
    end
    if (is_readback(transfer_address[id]) && transfer_waits[id] > readback_waits_max) begin
      readback_waits_max = transfer_waits[id];
    end
    if (is_readback(transfer_address[id]) && (transfer_waits[id] < 4 || transfer_waits[id] > 6)) begin
      fail($sformatf("readback of 0x%03h took %0d wait cycles, expected 4 to 6", transfer_address[id], transfer_waits[id]));
    end

    // A readback that is still waiting when CORE_READY falls must end with
    // ERROR. Allow six fabric cycles for an answer already on its way.
    if (is_readback(transfer_address[id]) && core_reset_start > transfer_address_time[id] - 3.0 * fabric_period
        && edge_time > core_reset_start + 6.0 * fabric_period) begin
      fail($sformatf("readback of 0x%03h got OKAY %0.1f ns after a core reset began", transfer_address[id], edge_time - core_reset_start));
    end
  endfunction

  function automatic void abort_all(real edge_time, bit with_queue);
    if (data_id >= 0) begin
      complete_transfer(data_id, RESPONSE_ABORTED, 32'h0, edge_time);
    end
    if (bus_id >= 0) begin
      complete_transfer(bus_id, RESPONSE_ABORTED, 32'h0, edge_time);
    end
    while (with_queue && queue_head != queue_tail) begin
      complete_transfer(queue_head, RESPONSE_ABORTED, 32'h0, edge_time);
      queue_head = (queue_head + 1) % QUEUE_SIZE;
    end
    data_id = -1;
    bus_id = -1;
    bus_ready_previous = 1'b1;
  endfunction

  function automatic void drive_bus();
    if (bus_id >= 0) begin
      ahb_hsel = transfer_hsel[bus_id];
      ahb_htrans = transfer_htrans[bus_id];
      ahb_hwrite = transfer_write[bus_id];
      ahb_haddr = transfer_address[bus_id];
      ahb_hsize = transfer_size[bus_id];
    end else begin
      ahb_hsel = 1'b1;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_haddr = 12'(random_word()) & 12'hFFC;
      ahb_hsize = 3'd2;
    end
    if (data_id >= 0 && transfer_write[data_id]) begin
      ahb_hwdata = transfer_wdata[data_id];
    end else begin
      ahb_hwdata = random_word();
    end
  endfunction

  always @(negedge fabric_clk) begin
    automatic real edge_time = $realtime + fabric_period / 2.0;
    automatic bit ready;
    automatic bit response;
    automatic logic [31:0] data;
    automatic bit master_active;

    fabric_rst_n = !fabric_reset_request;
    fabric_reset_0 = !fabric_rst_n;
    if (fabric_reset_1 && !fabric_reset_2) begin
      model_reset();
    end
    if (fabric_reset_2) begin
      fabric_judging = 1'b1;
    end

    ready = ahb_hreadyout;
    response = ahb_hresp;
    data = ahb_hrdata;

    if (fabric_judging && fabric_reset_2 && (ready !== 1'b1 || response !== 1'b0)) begin
      fail($sformatf("hreadyout %b hresp %b during fabric reset", ready, response));
    end

    // The master shares the fabric reset and starts in the cycle after the
    // first edge that samples it high.
    master_active = !fabric_reset_0 && !fabric_reset_1 && fabric_judging;
    if (!master_active) begin
      abort_all(edge_time, fabric_reset_0);
      drive_bus();
    end else begin
      if (bus_ready_previous) begin
        if (bus_id >= 0 && transfer_htrans[bus_id][1] && transfer_hsel[bus_id]) begin
          data_id = bus_id;
          data_cycles = 0;
          transfer_waits[data_id] = 0;
          transfer_error_first[data_id] = 1'b0;
        end else begin
          if (bus_id >= 0) begin
            transfer_done[bus_id] = 1'b1;
            transfer_response[bus_id] = RESPONSE_OKAY;
            transfer_end_time[bus_id] = edge_time;
          end
          data_id = -1;
        end
        if (queue_head != queue_tail) begin
          bus_id = queue_head;
          transfer_address_time[bus_id] = edge_time;
          transfer_started[bus_id] = 1'b1;
          queue_head = (queue_head + 1) % QUEUE_SIZE;
        end else begin
          bus_id = -1;
        end
      end
      drive_bus();

      if (ready === 1'bx || response === 1'bx) begin
        fail("hreadyout or hresp is unknown");
      end else if (data_id >= 0) begin
        data_cycles = data_cycles + 1;
        if (transfer_error_first[data_id]) begin
          if (!(ready && response)) begin
            fail($sformatf("ERROR response to 0x%03h not completed in its second cycle", transfer_address[data_id]));
          end
        end
        if (ready) begin
          if (response && !transfer_error_first[data_id]) begin
            fail($sformatf("ERROR to 0x%03h without its first cycle", transfer_address[data_id]));
          end
          complete_transfer(data_id, response ? RESPONSE_ERROR : RESPONSE_OKAY, data, edge_time);
        end else if (response) begin
          transfer_error_first[data_id] = 1'b1;
        end else begin
          transfer_waits[data_id] = transfer_waits[data_id] + 1;
        end
        if (!ready && data_cycles > HANG_CYCLES) begin
          complete_transfer(data_id, RESPONSE_HUNG, 32'h0, edge_time);
          fail($sformatf("bus hangs in the data phase of 0x%03h", transfer_address[data_id]));
          finish_run();
        end
      end else if (bus_ready_previous && !fabric_reset_2 && (!ready || response)) begin
        fail("an IDLE or BUSY transfer did not get a zero-wait OKAY");
      end
      bus_ready_previous = ready;
    end

    fabric_reset_2 = fabric_reset_1;
    fabric_reset_1 = fabric_reset_0;
  end

  // BUS TRANSFERS

  function automatic int issue(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size, int expect_response);
    automatic int id = queue_tail;
    transfer_htrans[id] = HTRANS_NONSEQ;
    transfer_hsel[id] = 1'b1;
    transfer_write[id] = write;
    transfer_address[id] = address;
    transfer_size[id] = size;
    transfer_wdata[id] = wdata;
    transfer_expect[id] = expect_response;
    transfer_check[id] = 1'b0;
    transfer_expect_data[id] = '0;
    transfer_expect_mask[id] = '0;
    transfer_started[id] = 1'b0;
    transfer_done[id] = 1'b0;
    transfer_response[id] = RESPONSE_OKAY;
    transfer_waits[id] = 0;
    queue_tail = (queue_tail + 1) % QUEUE_SIZE;
    return id;
  endfunction

  function automatic int issue_read(logic [11:0] address, int expect_response, logic [31:0] expected, logic [31:0] mask);
    automatic int id = issue(1'b0, address, 32'h0, 3'd2, expect_response);
    transfer_check[id] = (mask != 0);
    transfer_expect_data[id] = expected;
    transfer_expect_mask[id] = mask;
    return id;
  endfunction

  function automatic int issue_idle(logic [1:0] htrans, bit hsel);
    automatic int id = issue(1'b0, 12'h000, 32'h0, 3'd2, EXPECT_OKAY);
    transfer_htrans[id] = htrans;
    transfer_hsel[id] = hsel;
    return id;
  endfunction

  // Turns a queued transfer into a SEQ beat of the burst that the one before it opened.
  function automatic int as_seq(int id);
    transfer_htrans[id] = HTRANS_SEQ;
    return id;
  endfunction

  task automatic wait_transfer(int id);
    while (!transfer_done[id]) begin
      @(posedge fabric_clk);
    end
  endtask

  // Returns at the rising edge that samples the address phase of the transfer.
  task automatic wait_address_phase(int id);
    while (!transfer_started[id]) begin
      @(posedge fabric_clk);
    end
  endtask

  // Fails unless the second transfer went on the bus in the cycle after the
  // address phase of the first, with no IDLE between them.
  task automatic check_consecutive(int first, int second, string what);
    wait_transfer(second);
    if (transfer_address_time[second] - transfer_address_time[first] > 1.25 * fabric_period) begin
      fail($sformatf("%s: 0x%03h and 0x%03h were not consecutive transfers", what, transfer_address[first], transfer_address[second]));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    automatic int id = issue(1'b1, address, data, 3'd2, EXPECT_OKAY);
    wait_transfer(id);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output int response);
    automatic int id = issue(1'b0, address, 32'h0, 3'd2, EXPECT_EITHER);
    wait_transfer(id);
    data = transfer_rdata[id];
    response = transfer_response[id];
  endtask

  task automatic read_status(output logic [31:0] status);
    automatic int response;
    read_register(STATUS_ADDRESS, status, response);
    if (response != RESPONSE_OKAY) begin
      fail("STATUS read did not get OKAY");
    end
    if (status[31:3] != 0) begin
      fail($sformatf("STATUS reads 0x%08h, bits 31:3 must be 0", status));
    end
  endtask

  // CORE_READY must be back within three fabric cycles of the first edge
  // that samples core_rst_n high. The check allows one cycle more for the
  // sampling of STATUS.
  task automatic wait_core_ready();
    automatic int ids [0:5];
    automatic logic [31:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      for (int n = 0; n < 6; n++) begin
        ids[n] = issue(1'b0, STATUS_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      end
      wait_transfer(ids[5]);
      for (int n = 0; n < 6; n++) begin
        status = transfer_rdata[ids[n]];
        if (!status[1] && !core_reset_request && core_release > core_reset_start && transfer_address_time[ids[n]] > core_release + 4.0 * fabric_period) begin
          fail($sformatf("CORE_READY still 0 %0.1f ns after the reset ended", transfer_address_time[ids[n]] - core_release));
        end
      end
      if (transfer_rdata[ids[5]][1]) begin
        return;
      end
    end
    fail("CORE_READY never rose");
    finish_run();
  endtask

  task automatic wait_not_busy(int attempts);
    automatic logic [31:0] status;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      read_status(status);
      if (!status[0]) begin
        return;
      end
      repeat (8) @(posedge fabric_clk);
    end
    fail("STATUS.BUSY never fell");
    finish_run();
  endtask

  // SETTINGS AND START

  task automatic write_plan_settings();
    automatic int id;
    id = issue(1'b1, CHAIN_ADDRESS, {30'h0, plan_chain}, 3'd2, EXPECT_OKAY);
    id = issue(1'b1, DAMPING_ADDRESS, plan_damping, 3'd2, EXPECT_OKAY);
    id = issue(1'b1, STEP_ADDRESS, plan_step, 3'd2, EXPECT_OKAY);
    id = issue(1'b1, GAIN_ADDRESS, plan_gain, 3'd2, EXPECT_OKAY);
    for (int n = 0; n < 8; n++) begin
      id = issue(1'b1, MASK_ADDRESS + 12'(4 * n), plan_mask[n], 3'd2, EXPECT_OKAY);
    end
    wait_transfer(id);
  endtask

  task automatic load_stream();
    for (int n = 0; n < 256; n++) begin
      stream_ref[n] = plan_ref[n];
      stream_fb[n] = plan_fb[n];
    end
  endtask

  task automatic arm_expectation();
    for (int n = 0; n < 48; n++) begin
      expect_coefficients[n] = plan_expected[n];
    end
    expect_rejected = plan_rejected;
    expect_chain = plan_chain;
    expect_next = 0;
    expect_done = 1'b0;
    expect_aborted = 1'b0;
    for (int c = 0; c < COEFFICIENTS; c++) begin
      shadow_before[c] = shadow_model[c];
    end
    expect_active = 1'b1;
  endtask

  // Starts the planned iteration and presents its samples from the ninth core
  // edge after the START data phase, when capture must be armed.
  task automatic start_plan(bit restart);
    start_plan_after_write(restart, 1'b0, 12'h0, 32'h0);
  endtask

  // With lead set, the START goes in the transfer right after a write of
  // lead_data to the settings register at lead_address.
  task automatic start_plan_after_write(bit restart, bit lead, logic [11:0] lead_address, logic [31:0] lead_data);
    automatic int id;
    automatic int lead_id;
    automatic int status_id;
    automatic bit accepted;
    load_stream();
    ref_mode = STREAM_QUIET;
    repeat (2) @(posedge core_clk);
    @(posedge fabric_clk);
    if (lead) begin
      lead_id = issue(1'b1, lead_address, lead_data, 3'd2, EXPECT_OKAY);
    end
    id = issue(1'b1, CONTROL_ADDRESS, {30'h0, restart, 1'b1}, 3'd2, EXPECT_EITHER);
    status_id = issue_read(STATUS_ADDRESS, EXPECT_OKAY, 32'h1, 32'h1);
    wait_transfer(id);
    if (lead) begin
      check_consecutive(lead_id, id, "settings write and START");
    end
    accepted = (transfer_response[id] == RESPONSE_OKAY);
    if (accepted) begin
      stream_origin = transfer_end_time[id];
      stream_resolved = 1'b0;
      stream_ref_count = 0;
      stream_fb_count = 0;
      arm_expectation();
      ref_mode = STREAM_RUN;
      fb_mode = STREAM_RUN;
    end else begin
      transfer_check[status_id] = 1'b0;
      ref_mode = STREAM_NOISE;
      fail($sformatf("START of %s iteration %0d got ERROR", case_name, plan_block));
    end
    wait_transfer(status_id);
  endtask

  task automatic wait_coefficients();
    automatic int unsigned limit = core_edge + ITERATION_TIMEOUT;
    while (!expect_done && !expect_aborted && core_edge < limit) begin
      @(posedge core_clk);
    end
    if (!expect_done && !expect_aborted) begin
      fail($sformatf("no coefficient 23 within %0d core cycles (%0d of 24 transferred)", ITERATION_TIMEOUT, expect_next));
      finish_run();
    end
    last_iteration_cycles = expect_done_edge - stream_first_edge + 1;
  endtask

  task automatic check_status_after(bit rejected);
    automatic logic [31:0] status;
    read_status(status);
    if (status[0] || !status[1] || status[2] != rejected) begin
      fail($sformatf("STATUS reads 0x%08h after the iteration, expected BUSY 0, CORE_READY 1, REJECTED %0d", status, rejected));
    end
  endtask

  function automatic logic [31:0] result_value();
    return {16'(iterations_done), 7'h0, result_rejected, 3'h0, result_filled, 2'h0, result_chain};
  endfunction

  int unsigned last_iteration_cycles;
  int unsigned last_iteration_register;
  int unsigned largest_iteration_cycles;
  int largest_gram_cycles;
  int sync_offset;
  bit readback_as_burst;                // readback burst as one NONSEQ and SEQ beats

  // Reads back the shadow and the result registers, all in one burst of
  // back-to-back transfers.
  task automatic check_readback(int mode);
    automatic int id;
    automatic int iter_id;
    automatic int gram_id;
    automatic int offset;
    for (int c = 0; c < COEFFICIENTS; c++) begin
      id = issue_read(COEF_ADDRESS + 12'(8 * c), EXPECT_OKAY, sign_extend(shadow_model[c][17:0]), 32'hFFFF_FFFF);
      if (c > 0 && readback_as_burst) begin
        id = as_seq(id);
      end
      id = issue_read(COEF_ADDRESS + 12'(8 * c + 4), EXPECT_OKAY, sign_extend(shadow_model[c][35:18]), 32'hFFFF_FFFF);
      if (readback_as_burst) begin
        id = as_seq(id);
      end
    end
    id = issue_read(RESULT_ADDRESS, EXPECT_OKAY, result_value(), 32'hFFFF_FFFF);
    iter_id = issue_read(ITER_CYCLES_ADDRESS, EXPECT_OKAY, 32'h0, (mode == READBACK_CLEARED) ? 32'hFFFF_FFFF : 32'h0);
    gram_id = issue_read(GRAM_CYCLES_ADDRESS, EXPECT_OKAY, 32'h0, (mode == READBACK_CLEARED) ? 32'hFFFF_FFFF : 32'h0);
    if (readback_as_burst) begin
      id = as_seq(id);
      iter_id = as_seq(iter_id);
      gram_id = as_seq(gram_id);
    end
    wait_transfer(gram_id);
    if (mode == READBACK_RESULT && transfer_rdata[iter_id] == 0) begin
      fail("ITER_CYCLES reads 0 after an iteration");
    end
    last_iteration_register = transfer_rdata[iter_id];
    if (mode == READBACK_COUNTED) begin
      offset = int'(last_iteration_cycles) - int'(transfer_rdata[iter_id]);
      if (offset < 0 || offset > 8) begin
        fail($sformatf("ITER_CYCLES reads %0d against %0d counted at the ports", transfer_rdata[iter_id], last_iteration_cycles));
      end else if (sync_offset >= 0 && offset != sync_offset) begin
        fail($sformatf("ITER_CYCLES reads %0d, %0d below the port count, earlier iterations %0d below", transfer_rdata[iter_id], offset, sync_offset));
      end
      sync_offset = offset;
    end
    if (mode != READBACK_CLEARED) begin
      if (transfer_rdata[gram_id] != GRAM_CYCLES_EXPECTED) begin
        fail($sformatf("GRAM_CYCLES reads %0d, expected %0d (limit %0d)", transfer_rdata[gram_id], GRAM_CYCLES_EXPECTED, GRAM_CYCLES_LIMIT));
      end
      if (int'(transfer_rdata[gram_id]) > largest_gram_cycles) begin
        largest_gram_cycles = int'(transfer_rdata[gram_id]);
      end
    end
  endtask

  // Runs one planned iteration from settings to readback.
  task automatic run_plan(bit settings, bit restart, bit readback);
    if (settings) begin
      write_plan_settings();
    end
    start_plan(restart);
    finish_plan(readback);
  endtask

  task automatic finish_plan(bit readback);
    wait_coefficients();
    if (last_iteration_cycles > largest_iteration_cycles) begin
      largest_iteration_cycles = last_iteration_cycles;
    end
    wait_not_busy(200);
    check_status_after(plan_rejected);
    if (readback) begin
      check_readback(READBACK_COUNTED);
    end
  endtask

  // RESETS

  // Called just after a rising edge, the reset is first sampled at the next one.
  task automatic core_reset_pulse(int cycles);
    core_reset_request = 1'b1;
    repeat (cycles) @(posedge core_clk);
    core_reset_request = 1'b0;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    fabric_reset_request = 1'b1;
    repeat (cycles) @(posedge fabric_clk);
    fabric_reset_request = 1'b0;
  endtask

  task automatic both_reset_pulse(int core_cycles, int fabric_cycles);
    fork
      begin
        @(posedge core_clk);
        core_reset_pulse(core_cycles);
      end
      begin
        @(posedge fabric_clk);
        fabric_reset_pulse(fabric_cycles);
      end
    join
  endtask

  // After a core reset the fabric side must see CORE_READY fall and rise
  // again, with every set invalid and the readback registers cleared.
  task automatic after_core_reset();
    wait_core_ready();
    wait_not_busy(40);
    check_status_after(1'b0);
    check_readback(READBACK_CLEARED);
  endtask

  // TESTS

  task automatic test_workload();
    load_case("workload");
    for (int block = 0; block < block_count; block++) begin
      select_block(block);
      run_plan(1'b1, plan_restart, 1'b1);
      note($sformatf("workload iteration %0d: %0d core cycles at the ports, ITER_CYCLES %0d", block, last_iteration_cycles, last_iteration_register));
    end
    $display("FIGURE iteration_cycles %0d", largest_iteration_cycles);
    $display("FIGURE gram_cycles %0d", largest_gram_cycles);
  endtask

  task automatic test_vectors(string name, int gap_percent);
    load_case(name);
    ref_percent = 100 - gap_percent;
    fb_percent = 100 - gap_percent;
    for (int block = 0; block < block_count; block++) begin
      select_block(block);
      if (gap_percent > 0) begin
        fb_lag = (block % 2 == 1) ? random_range(200, 600) : random_range(0, 3);
      end
      run_plan(1'b1, plan_restart, 1'b1);
    end
    fb_lag = 0;
  endtask

  // Rejected steps: the singular case, then a rejected RESTART on a chain with a converged set
  // and on a chain with none, each followed by an iteration without RESTART, which must start
  // from the set last streamed to its chain.
  task automatic test_singular();
    foreach (rejection_cases[n]) begin
      load_case(rejection_cases[n]);
      for (int block = 0; block < block_count; block++) begin
        select_block(block);
        run_plan(1'b1, plan_restart, 1'b1);
      end
    end
  endtask

  task automatic test_alignment();
    load_case("workload");
    for (int trial = 0; trial < 2; trial++) begin
      select_block(trial);
      plan_gain = GAIN_RESET;
      plan_damping = 32'h3A80_0000;
      select_unit_result();
      for (int n = 0; n < 256; n++) begin
        stream_ref[n] = plan_ref[n];
      end
      periodic_phase = random_range(0, 3);
      periodic_count = 0;
      ref_mode = STREAM_PERIODIC;
      fb_mode = STREAM_PERIODIC;
      write_plan_settings();
      repeat (random_range(0, 700)) @(posedge core_clk);
      start_periodic();
      wait_coefficients();
      wait_not_busy(200);
      check_status_after(1'b0);
      check_readback(READBACK_RESULT);
      ref_mode = STREAM_NOISE;
      fb_mode = STREAM_NOISE;
    end
  endtask

  // The periodic streams run through the START, so capture is armed at an
  // unknown point of them.
  task automatic start_periodic();
    automatic int id;
    id = issue(1'b1, CONTROL_ADDRESS, 32'h3, 3'd2, EXPECT_OKAY);
    wait_transfer(id);
    if (transfer_response[id] == RESPONSE_OKAY) begin
      arm_expectation();
    end
  endtask

  // Holds coef_ready low from the moment coefficient INDEX is offered.
  task automatic hold_coefficient(int index);
    stall_release_time = 1.0e18;
    stall_reached = 1'b0;
    stall_index = index;
  endtask

  // START, with and without RESTART, while coef_ready holds the stream.
  task automatic refuse_start_in_stall();
    automatic int id;
    automatic int unsigned limit = core_edge + ITERATION_TIMEOUT;
    while (!stall_reached && !expect_aborted && core_edge < limit) begin
      @(posedge core_clk);
    end
    if (!stall_reached) begin
      fail($sformatf("coefficient %0d was never offered", stall_index));
      finish_run();
    end
    id = issue(1'b1, CONTROL_ADDRESS, 32'h1, 3'd2, EXPECT_ERROR);
    id = issue(1'b1, CONTROL_ADDRESS, 32'h3, 3'd2, EXPECT_ERROR);
    id = issue_read(STATUS_ADDRESS, EXPECT_OKAY, 32'h3, 32'h3);
    wait_transfer(id);
    if (expect_next != stall_index) begin
      fail($sformatf("coefficient %0d went out while coef_ready was held low", stall_index));
    end
  endtask

  // READS AT THE FINISH
  // Releases the held coefficient 23 so that the iteration finishes in the
  // core cycle in which the first of three readbacks samples its register.
  // The register is RESULT or ITER_CYCLES, and every read must give the value
  // from before or after the iteration, never the old one after the new.

  localparam int FINISH_READS = 3;
  localparam int FINISH_LAG = 1;

  int finish_ids [0:FINISH_READS-1];
  logic [31:0] finish_old;
  logic [31:0] finish_new;

  task automatic read_at_finish(logic [11:0] address);
    for (int n = 0; n < FINISH_READS; n++) begin
      finish_ids[n] = issue_read(address, EXPECT_OKAY, 32'h0, 32'h0);
    end
    finish_old = (address == RESULT_ADDRESS) ? result_value() : last_iteration_register;
    wait_address_phase(finish_ids[0]);
    @(posedge fabric_clk);
    @(posedge core_clk);
    stall_release_time = $realtime + (real'(FINISH_LAG) - 0.5) * core_period;
    wait_transfer(finish_ids[FINISH_READS - 1]);
  endtask

  task automatic check_finish_reads();
    automatic bit seen_new = 1'b0;
    automatic logic [31:0] value;
    finish_new = (transfer_address[finish_ids[0]] == RESULT_ADDRESS) ? result_value() : last_iteration_register;
    for (int n = 0; n < FINISH_READS; n++) begin
      value = transfer_rdata[finish_ids[n]];
      if (value !== finish_old && value !== finish_new) begin
        fail($sformatf("read %0d of 0x%03h at the finish returned 0x%08h, expected 0x%08h before or 0x%08h after", n, transfer_address[finish_ids[n]], value, finish_old, finish_new));
      end else if (seen_new && value !== finish_new) begin
        fail($sformatf("read %0d of 0x%03h at the finish returned the old value after the new", n, transfer_address[finish_ids[n]]));
      end
      seen_new = seen_new || (value === finish_new && finish_new !== finish_old);
    end
    note($sformatf("reads of 0x%03h at the finish: 0x%08h 0x%08h 0x%08h", transfer_address[finish_ids[0]], transfer_rdata[finish_ids[0]], transfer_rdata[finish_ids[1]], transfer_rdata[finish_ids[2]]));
  endtask

  task automatic test_backpressure();
    automatic int id;
    automatic int unsigned limit;
    automatic int entry;
    load_case("short");
    ready_percent = 35;
    ref_percent = 80;
    fb_percent = 70;
    for (int block = 0; block < block_count; block++) begin
      select_block(block);
      write_plan_settings();

      // The last settings write goes right before the START, after another
      // value: STEP in the first iteration and CHAIN in the second.
      if (block == 0) begin
        write_register(STEP_ADDRESS, plan_step ^ 32'h0040_0000);
        start_plan_after_write(plan_restart, 1'b1, STEP_ADDRESS, plan_step);
        hold_coefficient(5);
        refuse_start_in_stall();
        stall_index = -1;
      end else begin
        write_register(CHAIN_ADDRESS, {30'h0, ~plan_chain});
        start_plan_after_write(plan_restart, 1'b1, CHAIN_ADDRESS, {30'h0, plan_chain});
      end
      hold_coefficient(COEFFICIENTS - 1);

      // Read shadow entries while the stream runs. Each returns the entry of
      // either set, whichever it holds when the core samples it.
      limit = core_edge + ITERATION_TIMEOUT;
      while (!expect_done && !stall_reached && core_edge < limit) begin
        if (expect_next > 0) begin
          entry = random_range(0, COEFFICIENTS - 1);
          id = issue_read(COEF_ADDRESS + 12'(8 * entry), EXPECT_OKAY, 32'h0, 32'h0);
          wait_transfer(id);
          if (transfer_rdata[id] !== sign_extend(shadow_before[entry][17:0]) && transfer_rdata[id] !== sign_extend(expect_coefficients[2 * entry][17:0])) begin
            fail($sformatf("COEF_I[%0d] read 0x%08h during the stream, neither set holds it", entry, transfer_rdata[id]));
          end
        end else begin
          repeat (50) @(posedge core_clk);
        end
      end
      refuse_start_in_stall();
      read_at_finish(block == 0 ? RESULT_ADDRESS : ITER_CYCLES_ADDRESS);
      wait_coefficients();
      wait_not_busy(200);
      check_status_after(plan_rejected);
      check_readback(READBACK_COUNTED);
      check_finish_reads();
      stall_index = -1;
    end
    ready_percent = 100;
    ref_percent = 100;
    fb_percent = 100;
  endtask

  task automatic test_ahb();
    automatic int id;
    automatic logic [11:0] illegal [0:9];

    // RESET VALUES
    id = issue_read(ID_ADDRESS, EXPECT_OKAY, ID_VALUE, 32'hFFFF_FFFF);
    id = issue_read(CONTROL_ADDRESS, EXPECT_OKAY, 32'h0, 32'hFFFF_FFFF);
    id = issue_read(STATUS_ADDRESS, EXPECT_OKAY, 32'h2, 32'hFFFF_FFFF);
    id = issue_read(CHAIN_ADDRESS, EXPECT_OKAY, 32'h0, 32'hFFFF_FFFF);
    id = issue_read(DAMPING_ADDRESS, EXPECT_OKAY, 32'h0, 32'hFFFF_FFFF);
    id = issue_read(STEP_ADDRESS, EXPECT_OKAY, STEP_RESET, 32'hFFFF_FFFF);
    id = issue_read(GAIN_ADDRESS, EXPECT_OKAY, GAIN_RESET, 32'hFFFF_FFFF);
    for (int n = 0; n < 8; n++) begin
      id = issue_read(MASK_ADDRESS + 12'(4 * n), EXPECT_OKAY, 32'h0, 32'hFFFF_FFFF);
    end
    wait_transfer(id);
    check_readback(READBACK_CLEARED);

    // WRITE AND READ BACK TO BACK
    for (int pass = 0; pass < 4; pass++) begin
      automatic logic [31:0] pattern;
      pattern = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : random_word();
      id = issue(1'b1, CHAIN_ADDRESS, pattern, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, CHAIN_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      id = issue(1'b1, DAMPING_ADDRESS, pattern ^ 32'h5A5A_0F0F, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, DAMPING_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      id = issue(1'b1, STEP_ADDRESS, ~pattern, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, STEP_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      id = issue(1'b1, GAIN_ADDRESS, pattern ^ 32'h1234_8765, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, GAIN_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      for (int n = 0; n < 8; n++) begin
        id = issue(1'b1, MASK_ADDRESS + 12'(4 * n), random_word(), 3'd2, EXPECT_OKAY);
      end
      for (int n = 0; n < 8; n++) begin
        id = issue(1'b0, MASK_ADDRESS + 12'(4 * n), 32'h0, 3'd2, EXPECT_OKAY);
      end
      id = issue(1'b1, CONTROL_ADDRESS, pattern & 32'hFFFF_FFFE, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, CONTROL_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      id = issue(1'b1, ID_ADDRESS, pattern, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, ID_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      id = issue(1'b1, STATUS_ADDRESS, pattern, 3'd2, EXPECT_OKAY);
      id = issue_read(STATUS_ADDRESS, EXPECT_OKAY, 32'h2, 32'hFFFF_FFFF);
      id = issue(1'b1, COEF_ADDRESS + 12'(8 * pass), pattern, 3'd2, EXPECT_OKAY);
      id = issue(1'b1, RESULT_ADDRESS, pattern, 3'd2, EXPECT_OKAY);
      id = issue(1'b1, GRAM_CYCLES_ADDRESS, pattern, 3'd2, EXPECT_OKAY);
      id = issue_idle(HTRANS_IDLE, 1'b1);
      id = issue_idle(HTRANS_BUSY, 1'b1);
      id = issue_idle(HTRANS_IDLE, 1'b0);
      id = issue_read(COEF_ADDRESS + 12'(8 * pass), EXPECT_OKAY, 32'h0, 32'hFFFF_FFFF);
      id = issue_read(RESULT_ADDRESS, EXPECT_OKAY, 32'h0, 32'hFFFF_FFFF);
      wait_transfer(id);
    end

    // ONE REGISTER IN CONSECUTIVE TRANSFERS
    // A read right after a write returns the new value, and a read right
    // before a write returns the old one.
    for (int n = 0; n < 12; n++) begin
      automatic logic [11:0] address = (n < 4) ? CHAIN_ADDRESS + 12'(4 * n) : MASK_ADDRESS + 12'(4 * (n - 4));
      automatic logic [31:0] first = random_word();
      automatic logic [31:0] second = ~first;
      automatic int ids [0:3];
      ids[0] = issue(1'b1, address, first, 3'd2, EXPECT_OKAY);
      ids[1] = issue_read(address, EXPECT_OKAY, settings_value(address, first), 32'hFFFF_FFFF);
      ids[2] = issue(1'b1, address, second, 3'd2, EXPECT_OKAY);
      ids[3] = issue_read(address, EXPECT_OKAY, settings_value(address, second), 32'hFFFF_FFFF);
      check_consecutive(ids[0], ids[1], "write, then read");
      check_consecutive(ids[1], ids[2], "read, then write");
      check_consecutive(ids[2], ids[3], "write, then read");
    end

    // SEQ TRANSFERS
    // Beats of incrementing bursts are served like single transfers, a BUSY
    // beat gets a zero-wait OKAY, and a beat that runs into an unmapped word
    // gets ERROR.
    for (int n = 0; n < 8; n++) begin
      id = issue(1'b1, MASK_ADDRESS + 12'(4 * n), random_word(), 3'd2, EXPECT_OKAY);
      if (n > 0) begin
        id = as_seq(id);
      end
      if (n == 3) begin
        id = issue_idle(HTRANS_BUSY, 1'b1);
        transfer_write[id] = 1'b1;
        transfer_address[id] = MASK_ADDRESS + 12'h010;
      end
    end
    for (int n = 0; n < 8; n++) begin
      id = issue(1'b0, MASK_ADDRESS + 12'(4 * n), 32'h0, 3'd2, EXPECT_OKAY);
      if (n > 0) begin
        id = as_seq(id);
      end
    end
    id = issue(1'b1, CONTROL_ADDRESS, 32'h2, 3'd2, EXPECT_OKAY);
    id = as_seq(issue(1'b1, STATUS_ADDRESS, random_word(), 3'd2, EXPECT_OKAY));
    for (int n = 0; n < 4; n++) begin
      id = as_seq(issue(1'b1, CHAIN_ADDRESS + 12'(4 * n), random_word(), 3'd2, EXPECT_OKAY));
    end
    id = as_seq(issue(1'b1, 12'h01C, random_word(), 3'd2, EXPECT_ERROR));
    id = issue_read(ID_ADDRESS, EXPECT_OKAY, ID_VALUE, 32'hFFFF_FFFF);
    id = as_seq(issue(1'b0, CONTROL_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY));
    id = as_seq(issue_read(STATUS_ADDRESS, EXPECT_OKAY, 32'h2, 32'hFFFF_FFFF));
    for (int n = 0; n < 4; n++) begin
      id = as_seq(issue(1'b0, CHAIN_ADDRESS + 12'(4 * n), 32'h0, 3'd2, EXPECT_OKAY));
    end
    id = as_seq(issue(1'b0, 12'h01C, 32'h0, 3'd2, EXPECT_ERROR));
    wait_transfer(id);

    // ERROR RESPONSES
    illegal[0] = 12'h01C;
    illegal[1] = 12'h040;
    illegal[2] = 12'h0FC;
    illegal[3] = 12'h1CC;
    illegal[4] = 12'h200;
    illegal[5] = 12'hFFC;
    illegal[6] = 12'h00D;
    illegal[7] = 12'h012;
    illegal[8] = 12'h103;
    illegal[9] = 12'h1C6;
    for (int n = 0; n < 10; n++) begin
      id = issue(1'b1, illegal[n], random_word(), 3'd2, EXPECT_ERROR);
      id = issue(1'b0, illegal[n], 32'h0, 3'd2, EXPECT_ERROR);
      id = issue(1'b0, STATUS_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        id = issue(1'b1, CHAIN_ADDRESS, 32'h3, 3'(size), EXPECT_ERROR);
        id = issue(1'b1, GAIN_ADDRESS, 32'hFFFF_FFFF, 3'(size), EXPECT_ERROR);
        id = issue(1'b1, MASK_ADDRESS, 32'hFFFF_FFFF, 3'(size), EXPECT_ERROR);
        id = issue(1'b0, ID_ADDRESS, 32'h0, 3'(size), EXPECT_ERROR);
        id = issue(1'b0, COEF_ADDRESS, 32'h0, 3'(size), EXPECT_ERROR);
        id = issue(1'b1, CONTROL_ADDRESS, 32'h1, 3'(size), EXPECT_ERROR);
        id = issue(1'b0, CHAIN_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      end
    end
    id = issue(1'b1, CONTROL_ADDRESS + 12'h1, 32'h1, 3'd2, EXPECT_ERROR);
    id = issue(1'b1, CONTROL_ADDRESS + 12'h2, 32'h1, 3'd0, EXPECT_ERROR);
    id = issue(1'b1, DAMPING_ADDRESS + 12'h2, 32'hFFFF_FFFF, 3'd1, EXPECT_ERROR);
    for (int n = 0; n < 8; n++) begin
      id = issue(1'b0, MASK_ADDRESS + 12'(4 * n), 32'h0, 3'd2, EXPECT_OKAY);
    end
    id = issue(1'b0, DAMPING_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
    id = issue(1'b0, GAIN_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
    id = issue_read(STATUS_ADDRESS, EXPECT_OKAY, 32'h2, 32'hFFFF_FFFF);
    wait_transfer(id);

    // START WHILE BUSY
    load_case("short");
    select_block(0);
    write_plan_settings();
    start_plan(1'b1);
    for (int n = 0; n < 4; n++) begin
      id = issue(1'b1, CONTROL_ADDRESS, 32'h1 | (n << 1), 3'd2, EXPECT_ERROR);
      id = issue_read(STATUS_ADDRESS, EXPECT_OKAY, 32'h3, 32'h3);
    end
    id = issue(1'b1, ID_ADDRESS, random_word(), 3'd2, EXPECT_OKAY);
    id = as_seq(issue(1'b1, CONTROL_ADDRESS, 32'h3, 3'd2, EXPECT_ERROR));
    wait_transfer(id);
    // Settings written while busy are kept for the next START.
    select_block(1);
    write_plan_settings();
    id = issue_read(RESULT_ADDRESS, EXPECT_OKAY, result_value(), 32'hFFFF_FFFF);
    wait_transfer(id);
    repeat (3000) @(posedge core_clk);
    id = issue(1'b1, CONTROL_ADDRESS, 32'h1, 3'd2, EXPECT_ERROR);
    wait_transfer(id);
    select_block(0);
    wait_coefficients();
    wait_not_busy(200);
    check_status_after(1'b0);
    readback_as_burst = 1'b1;
    check_readback(READBACK_COUNTED);
    readback_as_burst = 1'b0;

    // SETTINGS WRITE, THEN START IN THE NEXT TRANSFER
    // GAIN is set aside first, so the coefficients match only if the START
    // launches the value written in the transfer before it.
    select_block(1);
    write_register(GAIN_ADDRESS, ~plan_gain);
    start_plan_after_write(1'b0, 1'b1, GAIN_ADDRESS, plan_gain);
    finish_plan(1'b1);
  endtask

  task automatic test_core_reset();
    automatic int id;
    automatic int readback_id;
    automatic logic [31:0] status;
    automatic int unsigned full_length;
    automatic int unsigned target;

    load_case("short");
    select_block(0);
    run_plan(1'b1, 1'b1, 1'b1);
    full_length = last_iteration_cycles;

    // DURING CAPTURE
    // A readback is in flight when the reset begins, and the reset is held
    // until START and readback have been seen to fail.
    ref_percent = 50;
    fb_percent = 50;
    start_plan(1'b1);
    repeat (200) @(posedge core_clk);
    readback_id = issue_read(COEF_ADDRESS, EXPECT_EITHER, 32'h0, 32'h0);
    repeat (3) @(posedge fabric_clk);
    fork
      begin
        @(posedge core_clk);
        core_reset_request = 1'b1;
      end
      wait_transfer(readback_id);
    join
    if (transfer_response[readback_id] == RESPONSE_OKAY && transfer_rdata[readback_id] !== sign_extend(shadow_before[0][17:0]) && transfer_rdata[readback_id] !== 32'h0) begin
      fail($sformatf("readback across a core reset returned 0x%08h", transfer_rdata[readback_id]));
    end
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_status(status);
      if (!status[1]) begin
        break;
      end
    end
    if (status[1]) begin
      fail("CORE_READY stays 1 during core reset");
    end
    id = issue(1'b1, CONTROL_ADDRESS, 32'h3, 3'd2, EXPECT_ERROR);
    readback_id = issue_read(RESULT_ADDRESS, EXPECT_ERROR, 32'h0, 32'h0);
    id = issue_read(COEF_ADDRESS + 12'h04, EXPECT_ERROR, 32'h0, 32'h0);
    id = issue(1'b1, CHAIN_ADDRESS, 32'h2, 3'd2, EXPECT_OKAY);
    id = issue(1'b0, CHAIN_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
    wait_transfer(id);
    if (transfer_waits[readback_id] != 0) begin
      fail("readback during core reset waited before its ERROR");
    end
    repeat (4) @(posedge core_clk);
    inject_after_core_reset = 1'b1;
    ref_mode = STREAM_NOISE;
    fb_mode = STREAM_NOISE;
    @(posedge core_clk);
    core_reset_request = 1'b0;
    ref_mode = STREAM_QUIET;
    fb_mode = STREAM_QUIET;
    first_cycle_access();
    after_core_reset();
    ref_percent = 100;
    fb_percent = 100;

    // DURING THE SOLVE
    write_plan_settings();
    start_plan(1'b1);
    target = stream_first_edge + full_length - 3000;
    while (core_edge < target) begin
      @(posedge core_clk);
    end
    if (expect_next != 0 || expect_done) begin
      fail("the stream started before the solve reset");
    end
    inject_after_core_reset = 1'b1;
    @(posedge core_clk);
    core_reset_pulse(16);
    first_cycle_access();
    after_core_reset();

    // DURING THE COEFFICIENT STREAM
    ready_percent = 40;
    start_plan(1'b1);
    while (expect_next < 10 && !expect_done) begin
      @(posedge core_clk);
    end
    readback_id = issue_read(COEF_ADDRESS + 12'h08, EXPECT_EITHER, 32'h0, 32'h0);
    inject_after_core_reset = 1'b1;
    @(posedge core_clk);
    core_reset_pulse(16);
    ready_percent = 100;
    first_cycle_access();
    wait_transfer(readback_id);
    after_core_reset();

    // Every set is now invalid, so block 0 without RESTART starts from (1, 0, ..., 0).
    select_block(0);
    run_plan(1'b1, 1'b0, 1'b1);
    select_block(1);
    run_plan(1'b1, 1'b0, 1'b1);
  endtask

  // A register write and read whose address phases start in the first fabric
  // cycle after the call, then STATUS polled back to back.
  task automatic first_cycle_access();
    automatic int id;
    id = issue(1'b1, GAIN_ADDRESS, random_word(), 3'd2, EXPECT_OKAY);
    id = issue(1'b0, GAIN_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
    wait_transfer(id);
    wait_core_ready();
    write_plan_settings();
  endtask

  task automatic test_fabric_reset();
    automatic int id;
    automatic logic [31:0] status;
    automatic int unsigned full_length;
    automatic int unsigned target;

    load_case("short");
    for (int block = 0; block < block_count; block++) begin
      select_block(block);
      write_plan_settings();
      start_plan(plan_restart);
      if (block == 0) begin
        repeat (150) @(posedge core_clk);
        @(posedge fabric_clk);
        fabric_reset_pulse(4);
      end else begin
        target = stream_first_edge + full_length - 4000;
        while (core_edge < target) begin
          @(posedge core_clk);
        end
        @(posedge fabric_clk);
        fabric_reset_pulse(9);
      end
      // STATUS is right from the first transfer after a fabric reset.
      id = issue_read(STATUS_ADDRESS, EXPECT_OKAY, 32'h3, 32'h3);
      id = issue(1'b1, CHAIN_ADDRESS, 32'h2, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, CHAIN_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, DAMPING_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, STEP_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, GAIN_ADDRESS, 32'h0, 3'd2, EXPECT_OKAY);
      id = issue(1'b0, MASK_ADDRESS + 12'h1C, 32'h0, 3'd2, EXPECT_OKAY);
      wait_transfer(id);
      repeat (4) @(posedge fabric_clk);
      read_status(status);
      if (!status[0] || !status[1]) begin
        fail($sformatf("STATUS reads 0x%08h after a fabric reset in mid-iteration", status));
      end
      id = issue(1'b1, CONTROL_ADDRESS, 32'h1, 3'd2, EXPECT_ERROR);
      wait_transfer(id);
      wait_coefficients();
      if (block == 0) begin
        full_length = expect_done_edge - stream_first_edge + 1;
      end
      wait_not_busy(200);
      check_status_after(plan_rejected);
      check_readback(READBACK_COUNTED);
    end
  endtask

  // New settings after the START must not reach an iteration that the core
  // takes later.
  task automatic overwrite_settings();
    automatic int id;
    id = issue(1'b1, GAIN_ADDRESS, 32'h0000_2000, 3'd2, EXPECT_OKAY);
    id = issue(1'b1, DAMPING_ADDRESS, 32'h3F80_0000, 3'd2, EXPECT_OKAY);
    for (int n = 0; n < 8; n++) begin
      id = issue(1'b1, MASK_ADDRESS + 12'(4 * n), 32'h0000_0001, 3'd2, EXPECT_OKAY);
    end
    wait_transfer(id);
  endtask

  // Resets each domain alone in each fabric cycle of the start handshake.
  // A START that the core takes must give the coefficients of its own
  // settings, and one that is dropped must give none.
  task automatic test_start_handshake();
    automatic logic [31:0] status;
    automatic bit running;
    automatic int taken;
    automatic int dropped;
    automatic string names [0:3];
    automatic int blocks [0:3];
    names[0] = "workload";
    blocks[0] = 0;
    names[1] = "masks";
    blocks[1] = 2;
    names[2] = "short";
    blocks[2] = 0;
    names[3] = "workload";
    blocks[3] = 4;
    taken = 0;
    dropped = 0;
    // The fabric reset steps by fabric cycles and the core reset by core
    // cycles, over the first eight fabric cycles after the address phase.
    for (int domain = 0; domain < 2; domain++) begin
      for (int offset = 1; offset <= (domain == 0 ? 8 : 32); offset++) begin
        automatic int pick = (offset + domain) % 4;
        automatic int id;
        load_case(names[pick]);
        select_block(blocks[pick]);
        write_plan_settings();
        load_stream();
        ref_mode = STREAM_QUIET;
        repeat (2) @(posedge core_clk);

        // The write may be cut by the reset, so the coefficients are expected
        // from the moment it is issued.
        arm_expectation();
        @(posedge fabric_clk);
        id = issue(1'b1, CONTROL_ADDRESS, 32'h3, 3'd2, EXPECT_EITHER);
        wait_address_phase(id);
        fork
          begin
            if (domain == 0) begin
              repeat (offset - 1) @(posedge fabric_clk);
              fabric_reset_pulse(4);
            end else begin
              while ($realtime < transfer_address_time[id] + (offset - 1) * core_period) begin
                @(posedge core_clk);
              end
              core_reset_request = 1'b1;
              repeat (8) @(posedge fabric_clk);
              overwrite_settings();
              repeat (16) @(posedge core_clk);
              core_reset_request = 1'b0;
            end
          end
          begin
            wait_transfer(id);
            stream_origin = (transfer_response[id] == RESPONSE_OKAY) ? transfer_end_time[id] : transfer_address_time[id] + fabric_period;
            stream_resolved = 1'b0;
            stream_ref_count = 0;
            stream_fb_count = 0;
            ref_mode = STREAM_RUN;
            fb_mode = STREAM_RUN;
          end
        join

        // A request still pending when the core reset ends must be dropped.
        // The samples are presented again so that a wrongly taken one shows.
        if (domain == 1) begin
          ref_mode = STREAM_QUIET;
          fb_mode = STREAM_NOISE;
          repeat (16) @(posedge core_clk);
          stream_origin = $realtime;
          stream_resolved = 1'b0;
          stream_ref_count = 0;
          stream_fb_count = 0;
          arm_expectation();
          ref_mode = STREAM_RUN;
          fb_mode = STREAM_RUN;
        end

        wait_core_ready();
        repeat (40) @(posedge fabric_clk);
        read_status(status);
        running = status[0];
        if (running && domain == 1) begin
          fail("a START request pending across a core reset was taken");
        end
        if (running) begin
          wait_coefficients();
          if (expect_aborted) begin
            fail("iteration aborted without a reset");
          end
          taken = taken + 1;
          wait_not_busy(200);
          check_status_after(plan_rejected);
        end else begin
          repeat (300) @(posedge core_clk);
          if (expect_next != 0) begin
            fail("coefficients streamed while STATUS.BUSY reads 0");
          end
          expect_active = 1'b0;
          dropped = dropped + 1;
        end
        ref_mode = STREAM_NOISE;
        fb_mode = STREAM_NOISE;
        note($sformatf("%s reset %0d %s cycles after the START address phase: %s", domain == 0 ? "fabric" : "core", offset, domain == 0 ? "fabric" : "core", running ? "taken" : "dropped"));
      end
    end
    note($sformatf("start handshake: %0d taken, %0d dropped", taken, dropped));
  endtask

  // Resets each domain alone in each cycle of a readback.
  task automatic test_readback_handshake();
    automatic int id;
    automatic int check_id;
    automatic logic [31:0] expected;
    load_case("short");
    select_block(0);
    run_plan(1'b1, 1'b1, 1'b1);

    // FABRIC RESET
    // The bus master shares the fabric reset, so the transfer in flight is
    // dropped and the next readback must complete.
    for (int offset = 1; offset <= 12; offset++) begin
      automatic int entry = offset % COEFFICIENTS;
      expected = sign_extend(shadow_model[entry][17:0]);
      @(posedge fabric_clk);
      id = issue_read(COEF_ADDRESS + 12'(8 * entry), EXPECT_EITHER, expected, 32'hFFFF_FFFF);
      wait_address_phase(id);
      repeat (offset - 1) @(posedge fabric_clk);
      fabric_reset_pulse(4);
      check_id = issue_read(COEF_ADDRESS + 12'(8 * entry), EXPECT_OKAY, expected, 32'hFFFF_FFFF);
      wait_transfer(check_id);
    end

    // CORE RESET
    for (int offset = 1; offset <= 44; offset++) begin
      automatic int entry = (offset * 5) % COEFFICIENTS;
      expected = sign_extend(shadow_model[entry][17:0]);
      @(posedge fabric_clk);
      id = issue_read(COEF_ADDRESS + 12'(8 * entry), EXPECT_EITHER, 32'h0, 32'h0);
      wait_address_phase(id);
      repeat (offset - 1) @(posedge core_clk);
      core_reset_pulse(16);
      wait_transfer(id);
      if (transfer_response[id] == RESPONSE_OKAY && transfer_rdata[id] !== expected && transfer_rdata[id] !== 32'h0) begin
        fail($sformatf("readback with a core reset %0d cycles after its address phase returned 0x%08h, expected 0x%08h or 0", offset, transfer_rdata[id], expected));
      end
      wait_core_ready();
      check_id = issue_read(COEF_ADDRESS + 12'(8 * entry), EXPECT_OKAY, 32'h0, 32'hFFFF_FFFF);
      wait_transfer(check_id);
    end
  endtask

  task automatic test_both_resets();
    automatic int id;
    automatic int unsigned target;
    automatic int unsigned traffic;
    load_case("short");
    for (int trial = 0; trial < 3; trial++) begin
      select_block(0);
      ref_percent = 70;
      fb_percent = 70;
      write_plan_settings();
      start_plan(1'b1);
      traffic = random_range(20, 30000);
      target = core_edge + traffic;
      while (core_edge < target) begin
        case (random_word() % 4)
          0: id = issue(1'b1, MASK_ADDRESS + 12'(4 * random_range(0, 7)), random_word(), 3'd2, EXPECT_OKAY);
          1: id = issue_read(COEF_ADDRESS + 12'(4 * random_range(0, 47)), EXPECT_OKAY, 32'h0, 32'h0);
          2: id = issue_read(12'(random_word()), EXPECT_EITHER, 32'h0, 32'h0);
          default: id = issue(1'b1, 12'(random_word()) | 12'h010, random_word(), 3'(random_word()), EXPECT_EITHER);
        endcase
        wait_transfer(id);
        repeat (random_range(0, 200)) @(posedge core_clk);
      end
      note($sformatf("both resets at their minimum lengths after %0d core cycles of traffic", traffic));
      inject_after_core_reset = 1'b1;
      both_reset_pulse(16, 4);
      ref_mode = STREAM_QUIET;
      fb_mode = STREAM_QUIET;
      ref_percent = 100;
      fb_percent = 100;
      first_cycle_access();
      after_core_reset();
      select_block(0);
      run_plan(1'b1, 1'b0, 1'b1);
    end
  endtask

  // SETUP

  task automatic initialize();
    errors = 0;
    core_edge = 0;
    core_reset_request = 1'b1;
    fabric_reset_request = 1'b1;
    core_reset_1 = 1'b0;
    core_reset_2 = 1'b0;
    fabric_reset_0 = 1'b0;
    fabric_reset_1 = 1'b0;
    fabric_reset_2 = 1'b0;
    core_judging = 1'b0;
    fabric_judging = 1'b0;
    inject_after_core_reset = 1'b0;
    core_reset_start = -1.0e9;
    core_release = 0.0;
    ref_mode = STREAM_NOISE;
    fb_mode = STREAM_NOISE;
    noise_percent = 30;
    ref_percent = 100;
    fb_percent = 100;
    fb_lag = 0;
    stream_origin = 0.0;
    stream_resolved = 1'b0;
    stream_first_edge = 0;
    stream_x0_edge = 0;
    stream_ref_count = 0;
    stream_fb_count = 0;
    periodic_count = 0;
    periodic_held = '0;
    periodic_phase = 0;
    ready_percent = 100;
    ready_burst = 0;
    stall_index = -1;
    stall_reached = 1'b0;
    stall_release_time = 0.0;
    expect_active = 1'b0;
    expect_done = 1'b0;
    expect_aborted = 1'b0;
    expect_rejected = 1'b0;
    expect_chain = 2'd0;
    expect_next = 0;
    expect_done_edge = 0;
    coefficient_transfers = 0;
    for (int c = 0; c < COEFFICIENTS; c++) begin
      shadow_model[c] = '0;
      shadow_before[c] = '0;
    end
    for (int n = 0; n < 48; n++) begin
      expect_coefficients[n] = '0;
    end
    result_filled = 1'b0;
    result_rejected = 1'b0;
    result_chain = 2'd0;
    iterations_done = 0;
    coef_held = 1'b0;
    held_index = '0;
    held_i = '0;
    held_q = '0;
    model_reset();
    queue_head = 0;
    queue_tail = 0;
    bus_id = -1;
    data_id = -1;
    bus_ready_previous = 1'b1;
    data_cycles = 0;
    readback_waits_max = 0;
    last_iteration_cycles = 0;
    last_iteration_register = 0;
    largest_iteration_cycles = 0;
    largest_gram_cycles = 0;
    sync_offset = -1;
    readback_as_burst = 1'b0;
    for (int id = 0; id < QUEUE_SIZE; id++) begin
      transfer_started[id] = 1'b0;
      transfer_done[id] = 1'b0;
    end

    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ref_valid = 1'b0;
    ref_i = '0;
    ref_q = '0;
    fb_valid = 1'b0;
    fb_i = '0;
    fb_q = '0;
    coef_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  initial begin
    automatic real phases [0:6];
    automatic int unsigned budget;
    phases[0] = 1.13;
    phases[1] = 1.37;
    phases[2] = 1.61;
    phases[3] = 1.87;
    phases[4] = 2.21;
    phases[5] = 2.79;
    phases[6] = 3.07;

    initialize();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    fabric_period = 4.0 * core_period;
    fabric_phase = phases[seed % 7] * core_period;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    note($sformatf("test %s seed %0d core %0.3f ns fabric %0.3f ns", test_name, seed, core_period, fabric_period));

    // CLOCKS
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none

    // WATCHDOG
    case (test_name)
      "workload": budget = 8;
      "masks": budget = 6;
      "saturation": budget = 8;
      "singular": budget = 13;
      "ahb": budget = 4;
      "core_reset": budget = 7;
      "fabric_reset": budget = 4;
      "start_handshake": budget = 18;
      "readback_handshake": budget = 4;
      "both_resets": budget = 6;
      "backpressure": budget = 5;
      "alignment": budget = 4;
      default: budget = 1;
    endcase
    fork
      begin
        #(real'(budget) * 45000.0 * core_period);
        fail($sformatf("watchdog after %0d core cycles", core_edge));
        finish_run();
      end
    join_none

    // RESET AT START
    // Both resets are held for exactly their minimum lengths.
    fork
      begin
        repeat (16) @(posedge core_clk);
        core_reset_request = 1'b0;
      end
      begin
        repeat (4) @(posedge fabric_clk);
        fabric_reset_request = 1'b0;
      end
    join
    repeat (2) @(posedge fabric_clk);
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "masks": test_vectors("masks", 35);
      "saturation": begin
        test_vectors("saturation", 0);
        test_vectors("rounding", 0);
      end
      "singular": test_singular();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "start_handshake": test_start_handshake();
      "readback_handshake": test_readback_handshake();
      "both_resets": test_both_resets();
      "backpressure": test_backpressure();
      "alignment": test_alignment();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (200) @(posedge core_clk);
    if (expect_active) begin
      fail("an expected iteration is still open at the end of the run");
    end
    note($sformatf("%0d coefficient transfers, longest readback wait %0d fabric cycles", coefficient_transfers, readback_waits_max));
    finish_run();
  end

endmodule

// CLOCK GATES WHILE IDLE
// This check looks inside the design, which the sign-off bench must not do, so it is
// built only with WALVIS_WHITE_BOX defined, and only on the RTL. A gate may close one
// cycle after its unit's done pulse, so the sequencer must have been idle at the
// previous falling edge too.

`ifdef WALVIS_WHITE_BOX

module walvis_idle_gates (
  input logic       clk,
  input logic       rst,
  input logic       busy,
  input logic [5:0] enables
);

  logic reset_seen = 1'b0;
  logic idle_before = 1'b0;

  always @(negedge clk) begin
    if (reset_seen && rst === 1'b0 && idle_before && busy === 1'b0 && enables !== 6'b0) begin
      walvis_tb.fail($sformatf("clock-gate enables %b (capture, signal, transform, rotate, lanes, solver) while idle", enables));
    end
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    idle_before <= busy === 1'b0;
  end

endmodule

bind dpd_seq walvis_idle_gates u_idle_gates (
  .clk     (clk),
  .rst     (rst),
  .busy    (busy),
  .enables ({cap_clk_en, pg_clk_en, fft_clk_en, rot_clk_en, lane_clk_en, solver_clk_en})
);

`endif
