`timescale 1ns / 1ps

module gram_tb;

  localparam int LANES = 4;
  localparam int PERIODS = 81;
  localparam int PRODUCTS = PERIODS * 128;
  localparam int GRAM_CYCLES = PRODUCTS + LANES - 1;
  localparam int STORES = 324;
  localparam int RUNS = 2;
  localparam int TIMEOUT = 12000;

  // CLOCKS AND RESET

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clock_enable = 1'b0;
  logic gram_clk;

  always #0.5 clk = ~clk;

  clock_gate u_cg_gram (
    .clk         (clk),
    .enable      (clock_enable | rst),
    .test_enable (1'b0),
    .gated_clk   (gram_clk)
  );

  // BENCH PORTS

  logic [LANES-1:0]     load_ce = '0;
  logic [7:0]           load_addr = '0;
  logic [LANES*128-1:0] load_bank_wd = '0;
  logic [63:0]          load_smem0_wd = '0;
  logic [63:0]          load_smem1_wd = '0;
  logic                 load_smem = 1'b0;
  logic                 start = 1'b0;

  // UNIT

  logic                 done;
  logic [15:0]          cycles;
  logic [LANES-1:0]     gram_bank_ce;
  logic [LANES*8-1:0]   gram_bank_addr;
  logic [LANES*128-1:0] bank_rd;
  logic                 gram_smem0_ce;
  logic                 gram_smem0_we;
  logic [7:0]           gram_smem0_addr;
  logic [63:0]          gram_smem0_wd;
  logic                 gram_smem1_ce;
  logic                 gram_smem1_we;
  logic [7:0]           gram_smem1_addr;
  logic [63:0]          gram_smem1_wd;
  logic [63:0]          smem0_rd;
  logic [63:0]          smem1_rd;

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
    .rst                 (rst),
    .start               (start),
    .done                (done),
    .cycles              (cycles),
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
    .rst           (rst),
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_cg_lane (
      .clk         (clk),
      .enable      (clock_enable | rst),
      .test_enable (1'b0),
      .gated_clk   (lane_clk)
    );

    dpd_lane u_lane (
      .clk          (lane_clk),
      .rst          (rst),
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

  // MEMORIES

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    sram_256x128 u_bank (
      .clk  (clk),
      .ce   (load_ce[bank] | gram_bank_ce[bank]),
      .we   (load_ce[bank]),
      .addr (load_addr | gram_bank_addr[8*bank +: 8]),
      .wd   (load_bank_wd[128*bank +: 128]),
      .rd   (bank_rd[128*bank +: 128])
    );
  end

  sram_256x64 u_solver_mem0 (
    .clk  (clk),
    .ce   (load_smem | gram_smem0_ce),
    .we   (load_smem | gram_smem0_we),
    .addr (load_addr | gram_smem0_addr),
    .wd   (load_smem0_wd | gram_smem0_wd),
    .rd   (smem0_rd)
  );

  sram_256x64 u_solver_mem1 (
    .clk  (clk),
    .ce   (load_smem | gram_smem1_ce),
    .we   (load_smem | gram_smem1_we),
    .addr (load_addr | gram_smem1_addr),
    .wd   (load_smem1_wd | gram_smem1_wd),
    .rd   (smem1_rd)
  );

  // CASE FILES

  logic [127:0] bank_image [1024];
  logic [63:0]  error_image [64];
  logic [67:0]  expect_image [512];
  logic [11:0]  schedule [PERIODS*LANES];
  string        folder;
  string        name;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/gram";
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "full_scale";
    end
    $readmemh({folder, "/", name, "_bank.hex"}, bank_image);
    $readmemh({folder, "/", name, "_error.hex"}, error_image);
    $readmemh({folder, "/", name, "_expect.hex"}, expect_image);
    $readmemh({folder, "/schedule.hex"}, schedule);
  end

  // ERRORS

  int errors = 0;

  function automatic void fail(string message);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    errors++;
  endfunction

  // CYCLE COUNT

  longint cycle = 0;
  logic   running = 1'b0;
  logic   settled = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    settled <= !rst;
  end

  // STORES

  logic [511:0] written;
  int           stores;

  task automatic check_store(input int memory, input logic [7:0] address, input logic [63:0] data);
    int line;

    line = 256 * memory + int'(address);
    if (expect_image[line][64] !== 1'b1) begin
      fail($sformatf("store to memory %0d word %0d, which holds no Gram or gradient entry", memory, address));
    end else if (written[line]) begin
      fail($sformatf("second store to memory %0d word %0d", memory, address));
    end else if (data !== expect_image[line][63:0]) begin
      fail($sformatf("memory %0d word %0d is %016x, expected %016x", memory, address, data, expect_image[line][63:0]));
    end
    written[line] = 1'b1;
    stores++;
  endtask

  always @(posedge clk) begin
    if (settled && gram_smem0_ce && gram_smem0_we) begin
      check_store(0, gram_smem0_addr, gram_smem0_wd);
    end
    if (settled && gram_smem1_ce && gram_smem1_we) begin
      check_store(1, gram_smem1_addr, gram_smem1_wd);
    end
    if (settled && gram_smem0_ce && !gram_smem0_we && gram_smem0_addr >= 8'd32) begin
      fail($sformatf("error read of memory 0 word %0d", gram_smem0_addr));
    end
    if (settled && gram_smem1_ce && !gram_smem1_we && gram_smem1_addr >= 8'd32) begin
      fail($sformatf("error read of memory 1 word %0d", gram_smem1_addr));
    end
    if (settled && (gram_smem0_ce && !gram_smem0_we) != (gram_smem1_ce && !gram_smem1_we)) begin
      fail("error words read from one solver memory only");
    end
    if (settled && !running && (gram_bank_ce !== '0 || gram_smem0_ce !== 1'b0 || gram_smem1_ce !== 1'b0)) begin
      fail("memory request while idle or in the done cycle");
    end
  end

  // BANK REQUESTS

  // Every bank gets at most one request a cycle, and each read is taken by exactly one
  // register in the next cycle: the lane's own word, its second word or broadcast stage 0.
  logic [LANES-1:0] bank_read;
  logic             error_read;

  always @(posedge clk) begin
    bank_read <= gram_bank_ce;
    error_read <= gram_smem0_ce && !gram_smem0_we;
  end

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank_check
    int requests;
    int takers;

    always_comb begin
      requests = int'(u_gram.own_request[bank]) + int'(u_gram.second_request[bank]) + int'(u_gram.broadcast_request[bank]);
      takers = int'(lane_load[bank]) + int'(lane_prefetch[bank]);
      if (bank > 0) begin
        takers = takers + int'(bcast_load && bcast_select[bank]);
      end
    end

    always @(posedge clk) begin
      if (settled && requests > 1) begin
        fail($sformatf("bank %0d gets %0d requests in one cycle", bank, requests));
      end
      if (settled && takers != int'(bank_read[bank])) begin
        fail($sformatf("bank %0d read %0d times and taken %0d times", bank, int'(bank_read[bank]), takers));
      end
    end
  end

  always @(posedge clk) begin
    if (settled && (bcast_load && bcast_select[LANES]) != error_read) begin
      fail("error words read and taken in different cycles");
    end
  end

  // ACCUMULATORS

  longint first_product [LANES];
  longint last_product [LANES];
  longint products [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    always @(posedge clk) begin
      if (running && lane_accumulate[lane]) begin
        if (products[lane] == 0) begin
          first_product[lane] = cycle;
        end else if (last_product[lane] != cycle - 1) begin
          fail($sformatf("lane %0d accumulator idle for %0d cycles", lane, cycle - last_product[lane] - 1));
        end
        if (g_lane[lane].u_lane.first_pipe[2] != ((products[lane] % 128) == 0)) begin
          fail($sformatf("lane %0d starts a sum at product %0d", lane, products[lane]));
        end
        last_product[lane] = cycle;
        products[lane]++;
      end
    end
  end

  // OPERANDS

  // In the first slot of each window the own word and the broadcast stage of a lane must
  // hold the words of the pair that the schedule gives for the lane and period.
  function automatic logic [127:0] basis_word(input int basis, input int word);
    if (basis == 31) begin
      return {error_image[32 + word], error_image[word]};
    end
    return bank_image[256 * (basis % 4) + 32 * (basis / 4) + word];
  endfunction

  int windows [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand_check
    int period;
    int word;
    int own;
    int second;

    always @(posedge clk) begin
      if (running && lane_valid[lane] && lane_slot[2*lane +: 2] == 2'd0) begin
        period = windows[lane] / 32;
        word = windows[lane] % 32;
        own = int'(schedule[LANES * period + lane][9:5]);
        second = int'(schedule[LANES * period + lane][4:0]);
        if (g_lane[lane].u_lane.own_word !== basis_word(own, word)) begin
          fail($sformatf("lane %0d period %0d word %0d: own word is not basis %0d", lane, period, word, own));
        end
        if (lane_word[128*lane +: 128] !== basis_word(second, word)) begin
          fail($sformatf("lane %0d period %0d word %0d: second word is not basis %0d", lane, period, word, second));
        end
        windows[lane]++;
      end
    end
  end

  // PHASE

  task automatic preload();
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      load_ce = '1;
      load_smem = 1'b1;
      load_addr = 8'(address);
      for (int bank = 0; bank < LANES; bank++) begin
        load_bank_wd[128*bank +: 128] = bank_image[256*bank + address];
      end
      load_smem0_wd = (address < 32) ? error_image[address] : 64'd0;
      load_smem1_wd = (address < 32) ? error_image[32 + address] : 64'd0;
    end
    @(negedge clk);
    load_ce = '0;
    load_smem = 1'b0;
    load_addr = '0;
    load_bank_wd = '0;
    load_smem0_wd = '0;
    load_smem1_wd = '0;
  endtask

  task automatic run_phase(input int run);
    longint start_cycle;
    longint first;
    longint last;

    written = '0;
    stores = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      products[lane] = 0;
      windows[lane] = 0;
    end

    // The gate opens a cycle before start and closes a cycle after done.
    @(negedge clk);
    clock_enable = 1'b1;
    @(negedge clk);
    start = 1'b1;
    running = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    while (!done && cycle - start_cycle < TIMEOUT) begin
      @(negedge clk);
    end
    if (!done) begin
      fail("no done");
    end
    running = 1'b0;
    @(negedge clk);
    clock_enable = 1'b0;

    if (stores != STORES) begin
      fail($sformatf("%0d stores, expected %0d", stores, STORES));
    end
    for (int line = 0; line < 512; line++) begin
      if (expect_image[line][64] && !written[line]) begin
        fail($sformatf("memory %0d word %0d never stored", line / 256, line % 256));
      end
    end

    first = first_product[0];
    last = last_product[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (windows[lane] != PERIODS * 32) begin
        fail($sformatf("lane %0d took %0d windows, expected %0d", lane, windows[lane], PERIODS * 32));
      end
      if (products[lane] != PRODUCTS) begin
        fail($sformatf("lane %0d took %0d products, expected %0d", lane, products[lane], PRODUCTS));
      end
      if (first_product[lane] != first_product[0] + lane) begin
        fail($sformatf("lane %0d starts %0d cycles after lane 0", lane, first_product[lane] - first_product[0]));
      end
      first = (first_product[lane] < first) ? first_product[lane] : first;
      last = (last_product[lane] > last) ? last_product[lane] : last;
    end
    if (last - first + 1 != GRAM_CYCLES) begin
      fail($sformatf("products span %0d cycles, expected %0d", last - first + 1, GRAM_CYCLES));
    end
    if (int'(cycles) != GRAM_CYCLES) begin
      fail($sformatf("cycles reads %0d, expected %0d", cycles, GRAM_CYCLES));
    end
    $display("run %0d of %s: gram_cycles %0d, %0d stores, done %0d cycles after start", run, name, cycles, stores,
             cycle - start_cycle);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    preload();
    for (int run = 0; run < RUNS; run++) begin
      repeat (3) @(negedge clk);
      run_phase(run);
    end
    if (errors == 0) begin
      $display("PASS %s", name);
      $finish;
    end else begin
      $fatal(1, "FAIL %s, %0d errors", name, errors);
    end
  end

endmodule
