// Gram and gradient schedule, bank reads, FP32 conversion and solver-memory stores.
module dpd_gram #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  output logic                done,
  output logic [15:0]         cycles,
  output logic [LANES-1:0]    bank_ce,
  output logic [LANES*8-1:0]  bank_addr,
  output logic                smem0_ce,
  output logic                smem0_we,
  output logic [7:0]          smem0_addr,
  output logic [63:0]         smem0_wd,
  input  logic [63:0]         smem0_rd,
  output logic                smem1_ce,
  output logic                smem1_we,
  output logic [7:0]          smem1_addr,
  output logic [63:0]         smem1_wd,
  input  logic [63:0]         smem1_rd,
  output logic                bcast_prefetch,
  output logic                bcast_prefetch_zero,
  output logic                bcast_load,
  output logic                bcast_own_bank,
  output logic [LANES:0]      bcast_select,
  output logic                bcast_valid,
  output logic [1:0]          bcast_slot,
  output logic                bcast_first,
  output logic                bcast_last,
  input  logic [LANES-1:0]    lane_accumulate,
  input  logic [LANES-1:0]    lane_result_valid,
  input  logic [LANES*44-1:0] lane_result_re,
  input  logic [LANES*44-1:0] lane_result_im
);

  localparam int SLOTS = 4;      // slots a bank word
  localparam int STORES = 324;   // 300 Gram entries and 24 gradient entries

  // WINDOWS

  // A window is one bank word of every operand, four products a lane. Its reads and
  // controls are sent in phases 0 to 3, and the last lane's own read and the last
  // three slots spill into the next window, which the trail registers cover.
  logic       read_active;
  logic       trail_active;
  logic [1:0] phase;
  logic [4:0] word;
  logic [4:0] trail_word;
  logic [2:0] trail_group;

  logic               read_own_bank;
  logic               read_gradient;
  logic               read_final;
  logic [1:0]         read_source;
  logic [2:0]         read_group;
  logic [2:0]         read_second_group;
  logic [LANES*3-1:0] read_own_group;
  logic               read_broadcast;
  logic               read_advance;

  assign read_advance = read_active && phase == 2'd3 && word == 5'd31;
  assign read_broadcast = !read_own_bank && !read_gradient;

  dpd_gram_period #(
    .LANES (LANES)
  ) u_read_period (
    .clk          (clk),
    .rst          (rst),
    .clear        (start),
    .advance      (read_advance),
    .own_bank     (read_own_bank),
    .gradient     (read_gradient),
    .final_period (read_final),
    .source       (read_source),
    .group        (read_group),
    .second_group (read_second_group),
    .own_group    (read_own_group)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      trail_active <= 1'b0;
      phase <= 2'd0;
      word <= 5'd0;
      trail_word <= 5'd0;
      trail_group <= 3'd0;
    end else if (start) begin
      read_active <= 1'b1;
      trail_active <= 1'b0;
      phase <= 2'd0;
      word <= 5'd0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        trail_active <= read_active;
        trail_word <= word;
        trail_group <= read_own_group[3*(LANES-1) +: 3];
        word <= word + 5'd1;
        if (read_advance && read_final) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // BANK READS

  // Bank L is read for its own word in phase L + 1 (mod 4), for the second own word in
  // phase L and for the broadcast in phase 1. Bank 0 is read for the broadcast in phase 0
  // instead, and lane 0 takes that word as its second word, because its own read is in
  // phase 1. A second read and a broadcast read of one bank never fall in one period.
  logic [LANES-1:0]   own_request;
  logic [LANES-1:0]   second_request;
  logic [LANES-1:0]   broadcast_request;
  logic [LANES*8-1:0] request_address;
  logic               error_request;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    logic [7:0] own_address;

    if (lane + 1 < SLOTS) begin : g_current
      assign own_request[lane] = read_active && phase == 2'(lane + 1);
      assign own_address = {read_own_group[3*lane +: 3], word};
    end else begin : g_trail
      assign own_request[lane] = trail_active && phase == 2'd0;
      assign own_address = {trail_group, trail_word};
    end

    assign second_request[lane] = read_active && read_own_bank && phase == 2'(lane);
    assign broadcast_request[lane] = read_active && read_broadcast && read_source == 2'(lane) && phase == ((lane == 0) ? 2'd0 : 2'd1);
    assign request_address[8*lane +: 8] = (own_request[lane] ? own_address : 8'd0)
                                        | (second_request[lane] ? {read_second_group, word} : 8'd0)
                                        | (broadcast_request[lane] ? {read_group, word} : 8'd0);
  end

  assign error_request = read_active && read_gradient && phase == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_addr <= '0;
    end else begin
      bank_ce <= own_request | second_request | broadcast_request;
      bank_addr <= request_address;
    end
  end

  // BROADCAST AND LANE CONTROL

  logic [LANES:0] select_next;

  always_comb begin
    select_next = '0;
    select_next[0] = read_own_bank || (read_broadcast && read_source == 2'd0);
    for (int bank = 1; bank < LANES; bank++) begin
      select_next[bank] = read_broadcast && read_source == 2'(bank);
    end
    select_next[LANES] = read_gradient;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_prefetch <= 1'b0;
      bcast_prefetch_zero <= 1'b0;
      bcast_load <= 1'b0;
      bcast_own_bank <= 1'b0;
      bcast_select <= '0;
      bcast_valid <= 1'b0;
      bcast_slot <= 2'd0;
      bcast_first <= 1'b0;
      bcast_last <= 1'b0;
    end else begin
      bcast_prefetch <= read_active && read_own_bank && phase == 2'd1;
      bcast_prefetch_zero <= read_active && read_broadcast && read_source == 2'd0 && phase == 2'd1;
      bcast_load <= read_active && phase == 2'd2;
      bcast_own_bank <= read_active && read_own_bank && phase == 2'd2;
      bcast_select <= (read_active && phase == 2'd2) ? select_next : '0;
      bcast_valid <= (phase == 2'd3) ? read_active : trail_active;
      bcast_slot <= phase + 2'd1;
      bcast_first <= read_active && phase == 2'd3 && word == 5'd0;
      bcast_last <= trail_active && phase == 2'd2 && trail_word == 5'd31;
    end
  end

  // STORE ADDRESSES

  // The pair of each lane is decoded from a second copy of the period counters, which
  // follows the finished sums and advances after each group of four conversions.
  logic               write_advance;
  logic               write_own_bank;
  logic               write_gradient;
  logic [1:0]         write_source;
  logic [2:0]         write_group;
  logic [2:0]         write_second_group;
  logic [LANES*3-1:0] write_own_group;

  dpd_gram_period #(
    .LANES (LANES)
  ) u_write_period (
    .clk          (clk),
    .rst          (rst),
    .clear        (start),
    .advance      (write_advance),
    .own_bank     (write_own_bank),
    .gradient     (write_gradient),
    .final_period (),
    .source       (write_source),
    .group        (write_group),
    .second_group (write_second_group),
    .own_group    (write_own_group)
  );

  function automatic logic [8:0] triangle(input logic [4:0] n);
    logic [9:0] product;
    product = {5'd0, n} * ({5'd0, n} + 10'd1);
    return product[9:1];
  endfunction

  logic [LANES-1:0][4:0] own_basis;
  logic [LANES-1:0][4:0] second_basis;
  logic                  entry_gradient;
  logic [LANES-1:0][4:0] entry_low;
  logic [LANES-1:0][4:0] entry_high;
  logic [LANES-1:0]      entry_conjugate;
  logic [LANES-1:0][8:0] entry_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    assign own_basis[lane] = {write_own_group[3*lane +: 3], 2'(lane)};
    assign second_basis[lane] = write_own_bank ? {write_second_group, 2'(lane)} : {write_group, write_source};
  end

  // Gradient entry c is kept as index 304 + c, which lands on memory c mod 2, word 184 + c div 2.
  always_ff @(posedge clk) begin
    entry_gradient <= write_gradient;
    for (int lane = 0; lane < LANES; lane++) begin
      entry_low[lane] <= (write_gradient || own_basis[lane] < second_basis[lane]) ? own_basis[lane] : second_basis[lane];
      entry_high[lane] <= (own_basis[lane] < second_basis[lane]) ? second_basis[lane] : own_basis[lane];
      entry_conjugate[lane] <= !write_gradient && own_basis[lane] > second_basis[lane];
      entry_index[lane] <= entry_gradient ? 9'd304 + {4'd0, entry_low[lane]} : triangle(entry_high[lane]) + {4'd0, entry_low[lane]};
    end
  end

  // CONVERSION

  // Four lanes finish within four cycles, and each result is held for a period. A group
  // starts on the last lane's result and takes the real and imaginary part of one lane
  // in two cycles out of four, so stores are at least four cycles apart.
  logic       converting;
  logic [3:0] convert_count;
  logic [1:0] convert_lane;
  logic       convert_part;
  logic       convert_enter;

  assign convert_lane = convert_count[3:2];
  assign convert_part = convert_count[0];
  assign convert_enter = converting && !convert_count[1];
  assign write_advance = converting && convert_count == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      converting <= 1'b0;
      convert_count <= 4'd0;
    end else if (lane_result_valid[LANES-1]) begin
      converting <= 1'b1;
      convert_count <= 4'd0;
    end else if (converting) begin
      convert_count <= convert_count + 4'd1;
      if (convert_count == 4'd15) begin
        converting <= 1'b0;
      end
    end
  end

  logic [43:0] convert_value;
  logic        convert_negate;
  logic [8:0]  convert_index;
  logic [9:0]  convert_tag;
  logic        converted_valid;
  logic [31:0] converted_value;
  logic [9:0]  converted_tag;

  assign convert_value = convert_part ? lane_result_im[44*convert_lane +: 44] : lane_result_re[44*convert_lane +: 44];
  assign convert_negate = convert_part && entry_conjugate[convert_lane];
  assign convert_index = entry_index[convert_lane];
  assign convert_tag = {convert_part, convert_index[0], 8'd32 + convert_index[8:1]};

  dpd_gram_convert #(
    .TAG (10)
  ) u_convert (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (convert_enter),
    .in_value  (convert_value),
    .in_negate (convert_negate),
    .in_tag    (convert_tag),
    .out_valid (converted_valid),
    .out_value (converted_value),
    .out_tag   (converted_tag)
  );

  // STORES

  logic [31:0] store_re;
  logic        store_valid;
  logic        store_memory;
  logic [7:0]  store_word;
  logic [63:0] store_data;
  logic        store_send;
  logic [8:0]  store_count;
  logic        store_final;

  // A store waits one cycle when the error words are read, which the spacing of four covers.
  assign store_send = store_valid && !error_request;

  always_ff @(posedge clk) begin
    if (converted_valid && !converted_tag[9]) begin
      store_re <= converted_value;
    end
    if (converted_valid && converted_tag[9]) begin
      store_memory <= converted_tag[8];
      store_word <= converted_tag[7:0];
      store_data <= {converted_value, store_re};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
      store_count <= 9'd0;
      store_final <= 1'b0;
      done <= 1'b0;
    end else begin
      if (converted_valid && converted_tag[9]) begin
        store_valid <= 1'b1;
      end else if (store_send) begin
        store_valid <= 1'b0;
      end
      if (start) begin
        store_count <= 9'd0;
      end else if (store_send) begin
        store_count <= store_count + 9'd1;
      end
      store_final <= store_send && store_count == 9'(STORES - 1);
      done <= store_final;
    end
  end

  // SOLVER MEMORY PORTS

  // Write data is taken from the store register, which holds for four cycles after a
  // store arrives, and a store reaches the port two or three cycles after it arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      smem0_ce <= 1'b0;
      smem0_we <= 1'b0;
      smem0_addr <= 8'd0;
      smem1_ce <= 1'b0;
      smem1_we <= 1'b0;
      smem1_addr <= 8'd0;
    end else begin
      smem0_ce <= error_request || (store_send && !store_memory);
      smem0_we <= store_send && !store_memory;
      smem0_addr <= error_request ? {3'd0, word} : ((store_send && !store_memory) ? store_word : 8'd0);
      smem1_ce <= error_request || (store_send && store_memory);
      smem1_we <= store_send && store_memory;
      smem1_addr <= error_request ? {3'd0, word} : ((store_send && store_memory) ? store_word : 8'd0);
    end
  end

  assign smem0_wd = smem0_we ? store_data : 64'd0;
  assign smem1_wd = smem1_we ? store_data : 64'd0;

  // PHASE LENGTH

  // The count runs from the first product that enters any accumulator and is kept at
  // every later product, so it ends on the last one.
  logic        counting;
  logic [15:0] span;
  logic [15:0] measured;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      span <= 16'd0;
      measured <= 16'd0;
      cycles <= 16'd0;
    end else if (start) begin
      counting <= 1'b0;
      span <= 16'd0;
      measured <= 16'd0;
    end else begin
      if (|lane_accumulate) begin
        counting <= 1'b1;
        measured <= span + 16'd1;
      end else if (store_final) begin
        counting <= 1'b0;
      end
      if ((|lane_accumulate) || counting) begin
        span <= span + 16'd1;
      end
      if (store_final) begin
        cycles <= measured;
      end
    end
  end

endmodule
