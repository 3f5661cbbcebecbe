// Five-thread FP32 solve engine around one fused multiply-add.
module dpd_solver_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] lambda,
  input  logic [31:0] mu,
  input  logic [1:0]  chain,
  input  logic        use_old,          // the chain's stored set is the starting point
  output logic        running,
  output logic        finished,         // one-cycle pulse when every thread has ended
  output logic        pivot_rejected,   // level, from the pivot check to the next start
  output logic        update_rejected,  // level, from a non-finite new part to the next start
  output logic [1:0]  mem_ce,
  output logic [1:0]  mem_we,
  output logic [7:0]  mem_addr [2],
  output logic [63:0] mem_wd,           // write data of the memory with mem_we set
  input  logic [63:0] read_data         // word read three requests ago
);

  // Each thread issues once every five cycles, which is the latency of the multiply-add,
  // so every operation of a thread can take the thread's previous result from the bypass.

  localparam int THREADS = 5;

  // TASK KINDS (shared with the dispatcher)

  localparam logic [2:0] KIND_END = 3'd0;
  localparam logic [2:0] KIND_PIVOT = 3'd1;
  localparam logic [2:0] KIND_FACTOR = 3'd2;
  localparam logic [2:0] KIND_FORWARD = 3'd3;
  localparam logic [2:0] KIND_BACK = 3'd4;
  localparam logic [2:0] KIND_INIT = 3'd5;

  // PHASES

  localparam logic [4:0] PH_I1 = 5'd0;     // prologue reads of the first task
  localparam logic [4:0] PH_I2 = 5'd1;
  localparam logic [4:0] PH_I3 = 5'd2;
  localparam logic [4:0] PH_T0 = 5'd3;     // term of a factor, forward or back row
  localparam logic [4:0] PH_T1 = 5'd4;
  localparam logic [4:0] PH_T2 = 5'd5;
  localparam logic [4:0] PH_T3 = 5'd6;
  localparam logic [4:0] PH_F0 = 5'd7;     // end of a factor row
  localparam logic [4:0] PH_FA = 5'd8;
  localparam logic [4:0] PH_F1 = 5'd9;
  localparam logic [4:0] PH_F2 = 5'd10;
  localparam logic [4:0] PH_FZ = 5'd11;    // end of a forward or back row
  localparam logic [4:0] PH_FR = 5'd12;
  localparam logic [4:0] PH_W1 = 5'd13;    // coefficient update
  localparam logic [4:0] PH_W2 = 5'd14;
  localparam logic [4:0] PH_B0 = 5'd15;    // start of a back row
  localparam logic [4:0] PH_B1 = 5'd16;
  localparam logic [4:0] PH_B2 = 5'd17;
  localparam logic [4:0] PH_B3 = 5'd18;
  localparam logic [4:0] PH_B4 = 5'd19;
  localparam logic [4:0] PH_P0 = 5'd20;    // pivot row
  localparam logic [4:0] PH_Q0 = 5'd21;
  localparam logic [4:0] PH_Q1 = 5'd22;
  localparam logic [4:0] PH_Q2 = 5'd23;
  localparam logic [4:0] PH_Q3 = 5'd24;
  localparam logic [4:0] PH_G0 = 5'd25;    // reciprocal of the pivot
  localparam logic [4:0] PH_G1 = 5'd26;
  localparam logic [4:0] PH_G2 = 5'd27;
  localparam logic [4:0] PH_G3 = 5'd28;
  localparam logic [4:0] PH_G4 = 5'd29;
  localparam logic [4:0] PH_IDLE = 5'd30;  // no task left

  // OPERAND SOURCES

  localparam logic [3:0] A_URE = 4'd0;
  localparam logic [3:0] A_UIM = 4'd1;
  localparam logic [3:0] A_VRE = 4'd2;
  localparam logic [3:0] A_AR = 4'd3;
  localparam logic [3:0] A_AI = 4'd4;
  localparam logic [3:0] A_MU = 4'd5;
  localparam logic [3:0] A_LAMBDA = 4'd6;
  localparam logic [3:0] A_D = 4'd7;
  localparam logic [3:0] A_R0 = 4'd8;
  localparam logic [3:0] A_R1 = 4'd9;

  localparam logic [3:0] B_VRE = 4'd0;
  localparam logic [3:0] B_VIM = 4'd1;
  localparam logic [3:0] B_URE = 4'd2;
  localparam logic [3:0] B_UIM = 4'd3;
  localparam logic [3:0] B_T = 4'd4;
  localparam logic [3:0] B_AI = 4'd5;
  localparam logic [3:0] B_AR = 4'd6;
  localparam logic [3:0] B_RD = 4'd7;
  localparam logic [3:0] B_ONE = 4'd8;
  localparam logic [3:0] B_RESULT = 4'd9;
  localparam logic [3:0] B_R0 = 4'd10;

  localparam logic [3:0] C_AR = 4'd0;
  localparam logic [3:0] C_AI = 4'd1;
  localparam logic [3:0] C_RESULT = 4'd2;
  localparam logic [3:0] C_ZERO = 4'd3;
  localparam logic [3:0] C_ONE = 4'd4;
  localparam logic [3:0] C_R0 = 4'd5;
  localparam logic [3:0] C_R1 = 4'd6;
  localparam logic [3:0] C_VRE = 4'd7;
  localparam logic [3:0] C_VIM = 4'd8;

  // RESULT CAPTURES

  localparam logic [2:0] CAP_NONE = 3'd0;
  localparam logic [2:0] CAP_AR = 3'd1;
  localparam logic [2:0] CAP_AI = 3'd2;
  localparam logic [2:0] CAP_T = 3'd3;
  localparam logic [2:0] CAP_D = 3'd4;
  localparam logic [2:0] CAP_R1 = 3'd5;

  // READ DATA TARGETS

  localparam logic [2:0] MT_U = 3'd0;       // u_re <= re, spare <= im
  localparam logic [2:0] MT_UFULL = 3'd1;   // u <= word
  localparam logic [2:0] MT_VSWAP = 3'd2;   // v <= word, u_im <= spare
  localparam logic [2:0] MT_MOVE = 3'd3;    // u_im <= spare, no read
  localparam logic [2:0] MT_V = 3'd4;       // v <= word
  localparam logic [2:0] MT_PVU = 3'd5;     // u_re <= re, v_im <= im
  localparam logic [2:0] MT_PVV = 3'd6;     // v <= word, u_im <= v_im
  localparam logic [2:0] MT_A = 3'd7;       // acc <= word

  // ADDRESS KINDS

  localparam logic [2:0] AK_GRAM = 3'd0;    // upper triangle word of entry (x, y), x <= y
  localparam logic [2:0] AK_GRADIENT = 3'd1;
  localparam logic [2:0] AK_VECTOR = 3'd2;  // v of column x, entry y
  localparam logic [2:0] AK_DELTA = 3'd3;
  localparam logic [2:0] AK_BACKUP = 3'd4;
  localparam logic [2:0] AK_SET = 3'd5;

  // WRITE DATA

  localparam logic [2:0] WD_RESULT_AR = 3'd0;
  localparam logic [2:0] WD_AI_T = 3'd1;
  localparam logic [2:0] WD_RESULT_T = 3'd2;
  localparam logic [2:0] WD_RESULT_D = 3'd3;
  localparam logic [2:0] WD_V = 3'd4;

  // READINESS CONDITIONS

  localparam logic [2:0] NK_NONE = 3'd0;
  localparam logic [2:0] NK_L = 3'd1;       // L[x][y] written
  localparam logic [2:0] NK_VECTOR = 3'd2;  // v of column x, entry y written
  localparam logic [2:0] NK_PIVOT = 3'd3;   // d[x] and rd[x] known
  localparam logic [2:0] NK_FORWARD = 3'd4; // z[x] written
  localparam logic [2:0] NK_DELTA = 3'd5;   // delta[x] final
  localparam logic [2:0] NK_AREA = 3'd6;    // vector area of column x free

  localparam logic [31:0] FP_ONE = 32'h3F800000;

  // TRIANGLE OFFSETS b * (b + 1) / 2

  function automatic logic [8:0] triangle(input logic [4:0] b);
    logic [9:0] product;
    product = {5'd0, b} * {5'd0, b + 5'd1};
    triangle = product[9:1];
  endfunction

  function automatic logic [1:0] modulo3(input logic [4:0] x);
    case (x)
      5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18, 5'd21, 5'd24, 5'd27, 5'd30: modulo3 = 2'd0;
      5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16, 5'd19, 5'd22, 5'd25, 5'd28, 5'd31: modulo3 = 2'd1;
      default: modulo3 = 2'd2;
    endcase
  endfunction

  // THREAD STATE

  logic [2:0] thread_kind [THREADS];
  logic [4:0] thread_row [THREADS];
  logic [4:0] thread_column [THREADS];
  logic [4:0] thread_phase [THREADS];
  logic [4:0] thread_term [THREADS];
  logic       next_valid [THREADS];
  logic [2:0] next_kind [THREADS];
  logic [4:0] next_row [THREADS];
  logic [4:0] next_column [THREADS];
  logic       stalled [THREADS];
  logic       pending_valid [THREADS];
  logic [2:0] pending_kind [THREADS];
  logic [4:0] pending_row [THREADS];
  logic [4:0] pending_column [THREADS];

  logic [31:0] u_re [THREADS];
  logic [31:0] u_im [THREADS];
  logic [31:0] v_re [THREADS];
  logic [31:0] v_im [THREADS];
  logic [31:0] spare [THREADS];
  logic [31:0] acc_re [THREADS];
  logic [31:0] acc_im [THREADS];

  // SHARED STATE

  logic [4:0]  l_written [24];        // L entries written in each row
  logic [4:0]  pivots_done;
  logic [4:0]  forward_done;
  logic [4:0]  delta_low;             // lowest row with a final delta
  logic [4:0]  area_column [3];       // column whose v is in the area, 31 for none
  logic [4:0]  area_count [3];
  logic [2:0]  area_readers [4];      // factor rows still to read v, by column mod 4
  logic [31:0] pivot;
  logic [31:0] seed_r0;
  logic [31:0] seed_r1;
  logic [31:0] reciprocal [2];        // rd of the last two columns, by column parity
  logic        check_pivot;
  logic        aborted;

  logic [31:0] result;

  // DISPATCH

  logic       take_a;
  logic [2:0] entry_kind;
  logic [4:0] entry_row;
  logic [4:0] entry_column;

  dpd_solver_dispatch u_dispatch (
    .clk    (clk),
    .rst    (rst),
    .start  (start),
    .take   (take_a),
    .kind   (entry_kind),
    .row    (entry_row),
    .column (entry_column)
  );

  // SELECT: STATE OF THE THREAD THAT ISSUES FOUR CYCLES LATER

  logic [2:0] select_thread;
  logic [2:0] decode_thread;
  logic       selected_valid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      select_thread <= '0;
      selected_valid <= 1'b0;
    end else begin
      select_thread <= (select_thread == 3'd4) ? 3'd0 : select_thread + 3'd1;
      selected_valid <= running;
    end
  end

  logic [2:0] active_kind;
  logic [4:0] active_row;
  logic [4:0] active_column;
  logic [4:0] active_phase;
  logic [4:0] active_term;
  logic       active_next_valid;
  logic [2:0] active_next_kind;
  logic [4:0] active_next_row;
  logic [4:0] active_next_column;
  logic       active_pending;
  logic [2:0] active_pending_kind;
  logic [4:0] active_pending_row;
  logic [4:0] active_pending_column;

  // The state was last written at the thread's previous issue, five cycles earlier.
  always_ff @(posedge clk) begin
    decode_thread <= select_thread;
    active_kind <= thread_kind[select_thread];
    active_row <= thread_row[select_thread];
    active_column <= thread_column[select_thread];
    active_phase <= thread_phase[select_thread];
    active_term <= thread_term[select_thread];
    active_next_valid <= next_valid[select_thread];
    active_next_kind <= next_kind[select_thread];
    active_next_row <= next_row[select_thread];
    active_next_column <= next_column[select_thread];
    active_pending <= pending_valid[select_thread];
    active_pending_kind <= pending_kind[select_thread];
    active_pending_row <= pending_row[select_thread];
    active_pending_column <= pending_column[select_thread];
  end

  // DECODE

  // Next task of the thread: the one already taken, or the dispatcher's entry.
  logic [2:0] successor_kind;
  logic [4:0] successor_row;
  logic [4:0] successor_column;

  assign successor_kind = active_next_valid ? active_next_kind : entry_kind;
  assign successor_row = active_next_valid ? active_next_row : entry_row;
  assign successor_column = active_next_valid ? active_next_column : entry_column;

  // Prologue reads of the next task: first into u and spare, second into v, third into acc.
  logic       first_read_valid;
  logic [4:0] first_read_x;
  logic [4:0] first_read_y;
  logic       second_read_valid;
  logic [2:0] second_read_kind;
  logic [4:0] second_read_x;
  logic [4:0] second_read_y;
  logic [2:0] second_read_need;
  logic       third_read_valid;
  logic [2:0] third_read_kind;
  logic [4:0] third_read_x;
  logic [4:0] third_read_y;

  always_comb begin
    first_read_valid = 1'b0;
    first_read_x = 5'd0;
    first_read_y = (successor_kind == KIND_FACTOR) ? successor_row : successor_column;
    second_read_valid = 1'b0;
    second_read_kind = AK_VECTOR;
    second_read_x = successor_column;
    second_read_y = 5'd0;
    second_read_need = NK_VECTOR;
    third_read_valid = 1'b0;
    third_read_kind = AK_GRAM;
    third_read_x = successor_column;
    third_read_y = (successor_kind == KIND_FACTOR) ? successor_row : successor_column;
    case (successor_kind)
      KIND_FACTOR: begin
        first_read_valid = successor_column != 5'd0;
        second_read_valid = successor_column != 5'd0;
        third_read_valid = 1'b1;
      end
      KIND_FORWARD: begin
        first_read_valid = 1'b1;
        second_read_valid = 1'b1;
        second_read_kind = AK_GRADIENT;
        second_read_x = 5'd0;
        second_read_need = NK_NONE;
        third_read_valid = 1'b1;
        third_read_kind = AK_GRADIENT;
        third_read_x = successor_column;
      end
      KIND_PIVOT: begin
        first_read_valid = successor_column != 5'd0;
        second_read_valid = successor_column != 5'd0;
        second_read_kind = AK_GRAM;
        second_read_x = 5'd0;
        second_read_y = 5'd0;
        second_read_need = NK_PIVOT;
        third_read_valid = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Decoded action
  logic       decode_take;
  logic       decode_op;
  logic [3:0] decode_source_a;
  logic [3:0] decode_source_b;
  logic [3:0] decode_source_c;
  logic       decode_negate_product;
  logic       decode_negate_addend;
  logic       decode_read;
  logic [2:0] decode_read_kind;
  logic [4:0] decode_read_x;
  logic [4:0] decode_read_y;
  logic       decode_capture;
  logic [2:0] decode_target;
  logic       decode_write;
  logic [2:0] decode_write_kind;
  logic [4:0] decode_write_x;
  logic [4:0] decode_write_y;
  logic [2:0] decode_write_data;
  logic [2:0] decode_result_capture;
  logic [2:0] decode_need1;
  logic [4:0] decode_need1_x;
  logic [4:0] decode_need1_y;
  logic [2:0] decode_need2;
  logic [4:0] decode_need2_x;
  logic [4:0] decode_need2_y;
  logic [4:0] decode_next_phase;
  logic [4:0] decode_next_term;
  logic       decode_switch;
  logic       decode_release;
  logic       decode_area_set;
  logic [4:0] decode_area_count;
  logic       decode_forward_set;
  logic       decode_delta_set;
  logic       decode_check;
  logic       decode_finish;

  logic       last_term;

  always_comb begin
    if (active_kind == KIND_BACK) begin
      last_term = active_term == active_row + 5'd1;
    end else begin
      last_term = active_term == active_column - 5'd1;
    end
  end

  always_comb begin
    decode_take = 1'b0;
    decode_op = 1'b0;
    decode_source_a = A_URE;
    decode_source_b = B_VRE;
    decode_source_c = C_ZERO;
    decode_negate_product = 1'b0;
    decode_negate_addend = 1'b0;
    decode_read = 1'b0;
    decode_read_kind = AK_GRAM;
    decode_read_x = 5'd0;
    decode_read_y = 5'd0;
    decode_capture = 1'b0;
    decode_target = MT_U;
    decode_write = 1'b0;
    decode_write_kind = AK_GRAM;
    decode_write_x = 5'd0;
    decode_write_y = 5'd0;
    decode_write_data = WD_RESULT_AR;
    decode_result_capture = CAP_NONE;
    decode_need1 = NK_NONE;
    decode_need1_x = 5'd0;
    decode_need1_y = 5'd0;
    decode_need2 = NK_NONE;
    decode_need2_x = 5'd0;
    decode_need2_y = 5'd0;
    decode_next_phase = active_phase;
    decode_next_term = active_term;
    decode_switch = 1'b0;
    decode_release = 1'b0;
    decode_area_set = 1'b0;
    decode_area_count = 5'd0;
    decode_forward_set = 1'b0;
    decode_delta_set = 1'b0;
    decode_check = 1'b0;
    decode_finish = 1'b0;

    case (active_phase)

      // START OF THE SOLVE: PROLOGUE OF THE FIRST TASK

      PH_I1: begin
        decode_take = !active_next_valid;
        decode_read = first_read_valid;
        decode_read_x = first_read_x;
        decode_read_y = first_read_y;
        decode_capture = first_read_valid;
        decode_target = MT_U;
        decode_need1 = first_read_valid ? NK_L : NK_NONE;
        decode_need1_x = first_read_y;
        decode_next_phase = PH_I2;
      end
      PH_I2: begin
        decode_read = second_read_valid;
        decode_read_kind = second_read_kind;
        decode_read_x = second_read_x;
        decode_read_y = second_read_y;
        decode_capture = 1'b1;
        decode_target = second_read_valid ? MT_VSWAP : MT_MOVE;
        decode_need1 = second_read_valid ? second_read_need : NK_NONE;
        decode_need1_x = second_read_x;
        decode_next_phase = PH_I3;
      end
      PH_I3: begin
        decode_read = third_read_valid;
        decode_read_kind = third_read_kind;
        decode_read_x = third_read_x;
        decode_read_y = third_read_y;
        decode_capture = third_read_valid;
        decode_target = MT_A;
        decode_switch = 1'b1;
      end

      // TERMS OF FACTOR, FORWARD AND BACK ROWS

      PH_T0: begin
        decode_op = 1'b1;
        decode_source_a = A_URE;
        decode_source_b = B_VRE;
        decode_source_c = C_AR;
        decode_negate_product = 1'b1;
        if (active_kind == KIND_BACK || active_term != 5'd0) begin
          decode_result_capture = CAP_AI;
        end
        decode_release = (active_kind == KIND_FACTOR) && (active_column == 5'd1);
        decode_next_phase = PH_T1;
      end
      PH_T1: begin
        decode_op = 1'b1;
        decode_source_a = A_UIM;
        decode_source_b = B_VIM;
        decode_source_c = C_RESULT;
        decode_negate_product = active_kind == KIND_BACK;
        decode_next_phase = PH_T2;
      end
      PH_T2: begin
        decode_op = 1'b1;
        decode_source_a = A_URE;
        decode_source_b = B_VIM;
        decode_source_c = C_AI;
        decode_negate_product = 1'b1;
        decode_negate_addend = (active_kind == KIND_FACTOR) && (active_term == 5'd0);
        decode_result_capture = CAP_AR;
        decode_next_phase = PH_T3;
        if (!last_term) begin
          decode_read = 1'b1;
          decode_capture = 1'b1;
          decode_target = MT_U;
          decode_need1 = NK_L;
          case (active_kind)
            KIND_FACTOR: begin
              decode_read_x = active_term + 5'd1;
              decode_read_y = active_row;
              decode_need1_x = active_row;
              decode_need1_y = active_term + 5'd1;
              decode_need2 = NK_VECTOR;
              decode_need2_x = active_column;
              decode_need2_y = active_term + 5'd1;
            end
            KIND_FORWARD: begin
              decode_read_x = active_term + 5'd1;
              decode_read_y = active_column;
              decode_need1_x = active_column;
              decode_need1_y = active_term + 5'd1;
              decode_need2 = NK_FORWARD;
              decode_need2_x = active_term + 5'd1;
            end
            default: begin
              decode_read_x = active_row;
              decode_read_y = active_term - 5'd1;
              decode_need1_x = active_term - 5'd1;
              decode_need1_y = active_row;
              decode_need2 = NK_DELTA;
              decode_need2_x = active_term - 5'd1;
            end
          endcase
        end else begin
          decode_take = !active_next_valid;
          decode_read = first_read_valid;
          decode_read_x = first_read_x;
          decode_read_y = first_read_y;
          decode_capture = first_read_valid;
          decode_target = MT_U;
          decode_need1 = first_read_valid ? NK_L : NK_NONE;
          decode_need1_x = first_read_y;
          decode_need2 = second_read_valid ? second_read_need : NK_NONE;
          decode_need2_x = second_read_x;
        end
      end
      PH_T3: begin
        decode_op = 1'b1;
        decode_source_a = A_UIM;
        decode_source_b = B_VRE;
        decode_source_c = C_RESULT;
        decode_negate_product = active_kind != KIND_BACK;
        decode_capture = 1'b1;
        if (!last_term) begin
          decode_read = 1'b1;
          decode_target = MT_VSWAP;
          case (active_kind)
            KIND_FACTOR: begin
              decode_read_kind = AK_VECTOR;
              decode_read_x = active_column;
              decode_read_y = active_term + 5'd1;
              decode_release = active_term + 5'd2 == active_column;
            end
            KIND_FORWARD: begin
              decode_read_kind = AK_GRADIENT;
              decode_read_x = active_term + 5'd1;
            end
            default: begin
              decode_read_kind = AK_DELTA;
              decode_read_x = active_term - 5'd1;
            end
          endcase
          decode_next_phase = PH_T0;
          decode_next_term = (active_kind == KIND_BACK) ? active_term - 5'd1 : active_term + 5'd1;
        end else begin
          if (active_kind == KIND_BACK) begin
            decode_read = 1'b1;
            decode_read_kind = AK_SET;
            decode_read_x = active_row;
            decode_target = MT_V;
          end else begin
            decode_read = second_read_valid;
            decode_read_kind = second_read_kind;
            decode_read_x = second_read_x;
            decode_read_y = second_read_y;
            decode_target = second_read_valid ? MT_VSWAP : MT_MOVE;
          end
          decode_next_phase = (active_kind == KIND_FACTOR) ? PH_F1 : PH_FZ;
        end
      end

      // END OF A FACTOR ROW: TWO MULTIPLIES BY rd

      PH_F0: begin
        decode_next_phase = PH_FA;
      end
      PH_FA: begin
        decode_take = !active_next_valid;
        decode_read = first_read_valid;
        decode_read_x = first_read_x;
        decode_read_y = first_read_y;
        decode_capture = first_read_valid;
        decode_target = MT_U;
        decode_need1 = first_read_valid ? NK_L : NK_NONE;
        decode_need1_x = first_read_y;
        decode_next_phase = PH_F1;
      end
      PH_F1: begin
        decode_op = 1'b1;
        decode_source_a = A_AR;
        decode_source_b = B_RD;
        decode_source_c = C_ZERO;
        decode_need1 = NK_PIVOT;
        decode_need1_x = active_column;
        if (active_column != 5'd0) begin
          decode_result_capture = CAP_AI;
        end else begin
          decode_read = second_read_valid;
          decode_read_kind = second_read_kind;
          decode_read_x = second_read_x;
          decode_read_y = second_read_y;
          decode_capture = 1'b1;
          decode_target = second_read_valid ? MT_VSWAP : MT_MOVE;
          decode_need2 = second_read_valid ? second_read_need : NK_NONE;
          decode_need2_x = second_read_x;
        end
        decode_next_phase = PH_F2;
      end
      PH_F2: begin
        decode_op = 1'b1;
        decode_source_a = A_AI;
        decode_source_b = B_RD;
        decode_source_c = C_ZERO;
        decode_negate_product = active_column == 5'd0;
        decode_result_capture = CAP_T;
        decode_read = third_read_valid;
        decode_read_kind = third_read_kind;
        decode_read_x = third_read_x;
        decode_read_y = third_read_y;
        decode_capture = third_read_valid;
        decode_target = MT_A;
        decode_switch = 1'b1;
      end

      // END OF A FORWARD OR BACK ROW

      PH_FZ: begin
        decode_write = 1'b1;
        decode_write_data = WD_RESULT_AR;
        if (active_kind == KIND_FORWARD) begin
          decode_write_kind = AK_GRADIENT;
          decode_write_x = active_column;
          decode_forward_set = 1'b1;
          decode_next_phase = PH_FR;
        end else begin
          decode_write_kind = AK_DELTA;
          decode_write_x = active_row;
          decode_result_capture = CAP_AI;
          decode_delta_set = 1'b1;
          decode_next_phase = PH_W1;
        end
      end
      PH_FR: begin
        decode_read = third_read_valid;
        decode_read_kind = third_read_kind;
        decode_read_x = third_read_x;
        decode_read_y = third_read_y;
        decode_capture = third_read_valid;
        decode_target = MT_A;
        decode_switch = 1'b1;
      end

      // COEFFICIENT UPDATE AT THE END OF A BACK ROW

      PH_W1: begin
        decode_op = 1'b1;
        decode_source_a = A_MU;
        decode_source_b = B_AR;
        if (use_old) begin
          decode_source_c = C_VRE;
        end else begin
          decode_source_c = (active_row == 5'd0) ? C_ONE : C_ZERO;
        end
        decode_write = 1'b1;
        decode_write_kind = AK_BACKUP;
        decode_write_x = active_row;
        decode_write_data = WD_V;
        decode_next_phase = PH_W2;
      end
      PH_W2: begin
        decode_op = 1'b1;
        decode_source_a = A_MU;
        decode_source_b = B_AI;
        decode_source_c = use_old ? C_VIM : C_ZERO;
        decode_result_capture = CAP_T;
        decode_take = !active_next_valid;
        decode_switch = 1'b1;
      end

      // START OF A BACK ROW: y = z * rd

      PH_B0: begin
        decode_next_phase = PH_B1;
      end
      PH_B1: begin
        decode_read = 1'b1;
        decode_read_kind = AK_GRADIENT;
        decode_read_x = active_row;
        decode_capture = 1'b1;
        decode_target = MT_UFULL;
        decode_need1 = NK_FORWARD;
        decode_need1_x = active_row;
        decode_need2 = NK_PIVOT;
        decode_need2_x = active_row;
        decode_next_phase = PH_B2;
      end
      PH_B2: begin
        decode_read = 1'b1;
        decode_read_kind = AK_GRAM;
        decode_read_x = active_row;
        decode_read_y = active_row;
        decode_capture = 1'b1;
        decode_target = MT_V;
        decode_next_phase = PH_B3;
      end
      PH_B3: begin
        decode_op = 1'b1;
        decode_source_a = A_URE;
        decode_source_b = B_VIM;
        decode_source_c = C_ZERO;
        if (active_row != 5'd23) begin
          decode_read = 1'b1;
          decode_read_kind = AK_GRAM;
          decode_read_x = active_row;
          decode_read_y = 5'd23;
          decode_capture = 1'b1;
          decode_target = MT_U;
          decode_need1 = NK_L;
          decode_need1_x = 5'd23;
          decode_need1_y = active_row;
          decode_need2 = NK_DELTA;
          decode_need2_x = 5'd23;
        end
        decode_next_phase = PH_B4;
      end
      PH_B4: begin
        decode_op = 1'b1;
        decode_source_a = A_UIM;
        decode_source_b = B_VIM;
        decode_source_c = C_ZERO;
        decode_result_capture = CAP_AR;
        decode_read = 1'b1;
        decode_capture = 1'b1;
        if (active_row != 5'd23) begin
          decode_read_kind = AK_DELTA;
          decode_read_x = 5'd23;
          decode_target = MT_VSWAP;
          decode_next_phase = PH_T0;
          decode_next_term = 5'd23;
        end else begin
          decode_read_kind = AK_SET;
          decode_read_x = active_row;
          decode_target = MT_V;
          decode_next_phase = PH_FZ;
        end
      end

      // PIVOT ROW

      PH_P0: begin
        decode_op = 1'b1;
        decode_source_a = A_LAMBDA;
        decode_source_b = B_ONE;
        decode_source_c = C_AR;
        decode_next_phase = (active_column != 5'd0) ? PH_Q0 : PH_G0;
        decode_next_term = 5'd0;
      end
      PH_Q0: begin
        decode_op = 1'b1;
        decode_source_a = A_VRE;
        decode_source_b = B_URE;
        decode_source_c = C_ZERO;
        decode_result_capture = CAP_AR;
        if (active_term != 5'd0) begin
          decode_write = 1'b1;
          decode_write_kind = AK_VECTOR;
          decode_write_x = active_column;
          decode_write_y = active_term - 5'd1;
          decode_write_data = WD_AI_T;
          decode_need1 = NK_AREA;
          decode_need1_x = active_column;
          decode_area_set = 1'b1;
          decode_area_count = active_term;
        end
        decode_next_phase = PH_Q1;
      end
      PH_Q1: begin
        decode_op = 1'b1;
        decode_source_a = A_VRE;
        decode_source_b = B_UIM;
        decode_source_c = C_ZERO;
        decode_negate_product = 1'b1;
        decode_result_capture = CAP_T;
        decode_next_phase = PH_Q2;
      end
      PH_Q2: begin
        decode_op = 1'b1;
        decode_source_a = A_URE;
        decode_source_b = B_T;
        decode_source_c = C_AR;
        decode_negate_product = 1'b1;
        decode_result_capture = CAP_AI;
        if (active_term + 5'd1 != active_column) begin
          decode_read = 1'b1;
          decode_read_x = active_term + 5'd1;
          decode_read_y = active_column;
          decode_capture = 1'b1;
          decode_target = MT_PVU;
          decode_need1 = NK_L;
          decode_need1_x = active_column;
          decode_need1_y = active_term + 5'd1;
          decode_need2 = NK_PIVOT;
          decode_need2_x = active_term + 5'd1;
        end
        decode_next_phase = PH_Q3;
      end
      PH_Q3: begin
        decode_op = 1'b1;
        decode_source_a = A_UIM;
        decode_source_b = B_AI;
        decode_source_c = C_RESULT;
        if (active_term + 5'd1 != active_column) begin
          decode_read = 1'b1;
          decode_read_x = active_term + 5'd1;
          decode_read_y = active_term + 5'd1;
          decode_capture = 1'b1;
          decode_target = MT_PVV;
          decode_next_phase = PH_Q0;
          decode_next_term = active_term + 5'd1;
        end else begin
          decode_next_phase = PH_G0;
        end
      end

      // RECIPROCAL OF THE PIVOT

      PH_G0: begin
        if (active_column != 5'd0) begin
          decode_write = 1'b1;
          decode_write_kind = AK_VECTOR;
          decode_write_x = active_column;
          decode_write_y = active_column - 5'd1;
          decode_write_data = WD_AI_T;
          decode_need1 = NK_AREA;
          decode_need1_x = active_column;
          decode_area_set = 1'b1;
          decode_area_count = active_column;
        end
        decode_result_capture = CAP_D;
        decode_check = 1'b1;
        decode_next_phase = PH_G1;
      end
      PH_G1: begin
        decode_op = 1'b1;
        decode_source_a = A_D;
        decode_source_b = B_R0;
        decode_source_c = C_ONE;
        decode_negate_product = 1'b1;
        decode_take = !active_next_valid;
        decode_read = first_read_valid;
        decode_read_x = first_read_x;
        decode_read_y = first_read_y;
        decode_capture = first_read_valid;
        decode_target = MT_U;
        decode_need1 = first_read_valid ? NK_L : NK_NONE;
        decode_need1_x = first_read_y;
        decode_need2 = second_read_valid ? second_read_need : NK_NONE;
        decode_need2_x = second_read_x;
        decode_next_phase = PH_G2;
      end
      PH_G2: begin
        decode_op = 1'b1;
        decode_source_a = A_R0;
        decode_source_b = B_RESULT;
        decode_source_c = C_R0;
        decode_read = second_read_valid;
        decode_read_kind = second_read_kind;
        decode_read_x = second_read_x;
        decode_read_y = second_read_y;
        decode_capture = 1'b1;
        decode_target = second_read_valid ? MT_VSWAP : MT_MOVE;
        decode_next_phase = PH_G3;
      end
      PH_G3: begin
        decode_op = 1'b1;
        decode_source_a = A_D;
        decode_source_b = B_RESULT;
        decode_source_c = C_ONE;
        decode_negate_product = 1'b1;
        decode_result_capture = CAP_R1;
        decode_read = third_read_valid;
        decode_read_kind = third_read_kind;
        decode_read_x = third_read_x;
        decode_read_y = third_read_y;
        decode_capture = third_read_valid;
        decode_target = MT_A;
        decode_next_phase = PH_G4;
      end
      PH_G4: begin
        decode_op = 1'b1;
        decode_source_a = A_R1;
        decode_source_b = B_RESULT;
        decode_source_c = C_R1;
        decode_switch = 1'b1;
      end

      default: begin
      end
    endcase

    // The finished task's last word is written in the first cycle of the next one,
    // because its data comes from the bypass of the thread's last operation.
    if (active_pending) begin
      decode_write = 1'b1;
      decode_finish = 1'b1;
      decode_write_x = active_pending_column;
      decode_write_y = active_pending_row;
      decode_write_data = WD_RESULT_T;
      case (active_pending_kind)
        KIND_PIVOT: begin
          decode_write_data = WD_RESULT_D;
        end
        KIND_BACK: begin
          decode_write_kind = AK_SET;
          decode_write_x = active_pending_row;
        end
        default: begin
        end
      endcase
    end
  end

  assign take_a = selected_valid && running && decode_take;

  function automatic logic [4:0] first_phase(input logic [2:0] kind, input logic [4:0] column);
    case (kind)
      KIND_PIVOT: first_phase = PH_P0;
      KIND_FACTOR: first_phase = (column != 5'd0) ? PH_T0 : PH_F0;
      KIND_FORWARD: first_phase = PH_T0;
      KIND_BACK: first_phase = PH_B0;
      default: first_phase = PH_IDLE;
    endcase
  endfunction

  // DECODE REGISTERS

  logic       decoded_valid;
  logic [2:0] decoded_thread;
  logic       decoded_take;
  logic [2:0] decoded_take_kind;
  logic [4:0] decoded_take_row;
  logic [4:0] decoded_take_column;
  logic       decoded_op;
  logic [3:0] decoded_source_a;
  logic [3:0] decoded_source_b;
  logic [3:0] decoded_source_c;
  logic       decoded_negate_product;
  logic       decoded_negate_addend;
  logic       decoded_rd_parity;
  logic       decoded_read;
  logic [2:0] decoded_read_kind;
  logic [4:0] decoded_read_x;
  logic [4:0] decoded_read_y;
  logic       decoded_capture;
  logic [2:0] decoded_target;
  logic       decoded_write;
  logic [2:0] decoded_write_kind;
  logic [4:0] decoded_write_x;
  logic [4:0] decoded_write_y;
  logic [2:0] decoded_write_data;
  logic [2:0] decoded_result_capture;
  logic [2:0] decoded_need1;
  logic [4:0] decoded_need1_x;
  logic [4:0] decoded_need1_y;
  logic [2:0] decoded_need2;
  logic [4:0] decoded_need2_x;
  logic [4:0] decoded_need2_y;
  logic [4:0] decoded_next_phase;
  logic [4:0] decoded_next_term;
  logic       decoded_switch;
  logic [2:0] decoded_switch_kind;
  logic [4:0] decoded_switch_row;
  logic [4:0] decoded_switch_column;
  logic       decoded_release;
  logic [1:0] decoded_release_index;
  logic       decoded_area_set;
  logic [4:0] decoded_area_column;
  logic [4:0] decoded_area_count;
  logic       decoded_forward_set;
  logic [4:0] decoded_forward_value;
  logic       decoded_delta_set;
  logic [4:0] decoded_delta_value;
  logic       decoded_check;
  logic       decoded_finish;
  logic [2:0] decoded_finish_kind;
  logic [4:0] decoded_finish_row;
  logic [4:0] decoded_finish_column;
  logic [2:0] decoded_own_kind;
  logic [4:0] decoded_own_row;
  logic [4:0] decoded_own_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= selected_valid && running && !start;
    end
  end

  always_ff @(posedge clk) begin
    decoded_thread <= decode_thread;
    decoded_take <= decode_take;
    decoded_take_kind <= entry_kind;
    decoded_take_row <= entry_row;
    decoded_take_column <= entry_column;
    decoded_op <= decode_op;
    decoded_source_a <= decode_source_a;
    decoded_source_b <= decode_source_b;
    decoded_source_c <= decode_source_c;
    decoded_negate_product <= decode_negate_product;
    decoded_negate_addend <= decode_negate_addend;
    decoded_rd_parity <= active_column[0];
    decoded_read <= decode_read;
    decoded_read_kind <= decode_read_kind;
    decoded_read_x <= decode_read_x;
    decoded_read_y <= decode_read_y;
    decoded_capture <= decode_capture;
    decoded_target <= decode_target;
    decoded_write <= decode_write;
    decoded_write_kind <= decode_write_kind;
    decoded_write_x <= decode_write_x;
    decoded_write_y <= decode_write_y;
    decoded_write_data <= decode_write_data;
    decoded_result_capture <= decode_result_capture;
    decoded_need1 <= decode_need1;
    decoded_need1_x <= decode_need1_x;
    decoded_need1_y <= decode_need1_y;
    decoded_need2 <= decode_need2;
    decoded_need2_x <= decode_need2_x;
    decoded_need2_y <= decode_need2_y;
    decoded_next_phase <= decode_switch ? first_phase(successor_kind, successor_column) : decode_next_phase;
    decoded_next_term <= decode_switch ? 5'd0 : decode_next_term;
    decoded_switch <= decode_switch;
    decoded_switch_kind <= successor_kind;
    decoded_switch_row <= successor_row;
    decoded_switch_column <= successor_column;
    decoded_release <= decode_release;
    decoded_release_index <= active_column[1:0];
    decoded_area_set <= decode_area_set;
    decoded_area_column <= active_column;
    decoded_area_count <= decode_area_count;
    decoded_forward_set <= decode_forward_set;
    decoded_forward_value <= active_column + 5'd1;
    decoded_delta_set <= decode_delta_set;
    decoded_delta_value <= active_row;
    decoded_check <= decode_check;
    decoded_finish <= decode_finish;
    decoded_finish_kind <= active_pending_kind;
    decoded_finish_row <= active_pending_row;
    decoded_finish_column <= active_pending_column;
    decoded_own_kind <= active_kind;
    decoded_own_row <= active_row;
    decoded_own_column <= active_column;
  end

  // ADDRESSES AND READINESS

  function automatic logic [8:0] area_word(input logic [1:0] area, input logic [3:0] half);
    case (area)
      2'd0: area_word = {5'd0, half};
      2'd1: area_word = 9'd12 + {5'd0, half};
      default: area_word = (half < 4'd8) ? 9'd24 + {5'd0, half} : 9'd240 + {5'd0, half};
    endcase
  endfunction

  function automatic logic [8:0] address(input logic [2:0] kind, input logic [4:0] x,
                                         input logic [4:0] y, input logic [1:0] set);
    logic [8:0] entry;
    entry = triangle(y) + {4'd0, x};
    case (kind)
      AK_GRAM: address = {1'b0, 8'd32 + entry[8:1]} | {entry[0], 8'd0};
      AK_GRADIENT: address = {x[0], 8'd184 + {4'd0, x[4:1]}};
      AK_VECTOR: address = {y[0], area_word(modulo3(x), y[4:1])[7:0]};
      AK_DELTA: address = {!x[0], area_word(2'd0, x[4:1])[7:0]};
      AK_BACKUP: address = {x[0], area_word(2'd1, x[4:1])[7:0]};
      default: address = {x[0], 8'd200 + {3'd0, set, 3'b000} + {4'd0, set, 2'b00} + {4'd0, x[4:1]}};
    endcase
  endfunction

  function automatic logic satisfied(input logic [2:0] need, input logic [4:0] x, input logic [4:0] y);
    logic [1:0] area;
    area = modulo3(x);
    case (need)
      NK_L: satisfied = l_written[x] > y;
      NK_VECTOR: satisfied = (area_column[area] == x) && (area_count[area] > y);
      NK_PIVOT: satisfied = pivots_done > x;
      NK_FORWARD: satisfied = forward_done > x;
      NK_DELTA: satisfied = delta_low <= x;
      NK_AREA: satisfied = (x < 5'd3) || (area_column[area] == x) || (area_readers[x[1:0] + 2'd1] == 3'd0);
      default: satisfied = 1'b1;
    endcase
  endfunction

  logic       issue_valid;
  logic [2:0] issue_thread;
  logic       issue_ready;
  logic       issue_take;
  logic [2:0] issue_take_kind;
  logic [4:0] issue_take_row;
  logic [4:0] issue_take_column;
  logic       issue_op;
  logic [3:0] issue_source_a;
  logic [3:0] issue_source_b;
  logic [3:0] issue_source_c;
  logic       issue_negate_product;
  logic       issue_negate_addend;
  logic       issue_rd_parity;
  logic       issue_read;
  logic [8:0] issue_read_address;
  logic       issue_capture;
  logic [2:0] issue_target;
  logic       issue_write;
  logic [8:0] issue_write_address;
  logic [2:0] issue_write_data;
  logic [2:0] issue_result_capture;
  logic [4:0] issue_next_phase;
  logic [4:0] issue_next_term;
  logic       issue_switch;
  logic [2:0] issue_switch_kind;
  logic [4:0] issue_switch_row;
  logic [4:0] issue_switch_column;
  logic       issue_release;
  logic [1:0] issue_release_index;
  logic       issue_area_set;
  logic [1:0] issue_area;
  logic [4:0] issue_area_column;
  logic [4:0] issue_area_count;
  logic       issue_forward_set;
  logic [4:0] issue_forward_value;
  logic       issue_delta_set;
  logic [4:0] issue_delta_value;
  logic       issue_check;
  logic       issue_finish;
  logic [2:0] issue_finish_kind;
  logic [4:0] issue_finish_row;
  logic [4:0] issue_finish_column;
  logic [2:0] issue_own_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= decoded_valid && running && !start;
    end
  end

  always_ff @(posedge clk) begin
    issue_thread <= decoded_thread;
    issue_ready <= satisfied(decoded_need1, decoded_need1_x, decoded_need1_y) && satisfied(decoded_need2, decoded_need2_x, decoded_need2_y);
    issue_take <= decoded_take;
    issue_take_kind <= decoded_take_kind;
    issue_take_row <= decoded_take_row;
    issue_take_column <= decoded_take_column;
    issue_op <= decoded_op;
    issue_source_a <= decoded_source_a;
    issue_source_b <= decoded_source_b;
    issue_source_c <= decoded_source_c;
    issue_negate_product <= decoded_negate_product;
    issue_negate_addend <= decoded_negate_addend;
    issue_rd_parity <= decoded_rd_parity;
    issue_read <= decoded_read;
    issue_read_address <= address(decoded_read_kind, decoded_read_x, decoded_read_y, chain);
    issue_capture <= decoded_capture;
    issue_target <= decoded_target;
    issue_write <= decoded_write;
    issue_write_address <= address(decoded_write_kind, decoded_write_x, decoded_write_y, chain);
    issue_write_data <= decoded_write_data;
    issue_result_capture <= decoded_result_capture;
    issue_next_phase <= decoded_next_phase;
    issue_next_term <= decoded_next_term;
    issue_switch <= decoded_switch;
    issue_switch_kind <= decoded_switch_kind;
    issue_switch_row <= decoded_switch_row;
    issue_switch_column <= decoded_switch_column;
    issue_release <= decoded_release;
    issue_release_index <= decoded_release_index;
    issue_area_set <= decoded_area_set;
    issue_area <= modulo3(decoded_area_column);
    issue_area_column <= decoded_area_column;
    issue_area_count <= decoded_area_count;
    issue_forward_set <= decoded_forward_set;
    issue_forward_value <= decoded_forward_value;
    issue_delta_set <= decoded_delta_set;
    issue_delta_value <= decoded_delta_value;
    issue_check <= decoded_check;
    issue_finish <= decoded_finish;
    issue_finish_kind <= decoded_finish_kind;
    issue_finish_row <= decoded_finish_row;
    issue_finish_column <= decoded_finish_column;
    issue_own_kind <= decoded_own_kind;
  end

  // ISSUE

  logic go;

  assign go = issue_valid && issue_ready && running && !aborted;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  always_comb begin
    case (issue_source_a)
      A_URE: operand_a = u_re[issue_thread];
      A_UIM: operand_a = u_im[issue_thread];
      A_VRE: operand_a = v_re[issue_thread];
      A_AR: operand_a = acc_re[issue_thread];
      A_AI: operand_a = acc_im[issue_thread];
      A_MU: operand_a = mu;
      A_LAMBDA: operand_a = lambda;
      A_D: operand_a = pivot;
      A_R0: operand_a = seed_r0;
      default: operand_a = seed_r1;
    endcase
    case (issue_source_b)
      B_VRE: operand_b = v_re[issue_thread];
      B_VIM: operand_b = v_im[issue_thread];
      B_URE: operand_b = u_re[issue_thread];
      B_UIM: operand_b = u_im[issue_thread];
      B_T: operand_b = spare[issue_thread];
      B_AI: operand_b = acc_im[issue_thread];
      B_AR: operand_b = acc_re[issue_thread];
      B_RD: operand_b = reciprocal[issue_rd_parity];
      B_ONE: operand_b = FP_ONE;
      B_R0: operand_b = seed_r0;
      default: operand_b = result;
    endcase
    case (issue_source_c)
      C_AR: operand_c = acc_re[issue_thread];
      C_AI: operand_c = acc_im[issue_thread];
      C_RESULT: operand_c = result;
      C_ONE: operand_c = FP_ONE;
      C_R0: operand_c = seed_r0;
      C_R1: operand_c = seed_r1;
      C_VRE: operand_c = v_re[issue_thread];
      C_VIM: operand_c = v_im[issue_thread];
      default: operand_c = 32'd0;
    endcase
  end

  dpd_fma u_fma (
    .clk            (clk),
    .rst            (rst),
    .valid_in       (go && issue_op),
    .a              (operand_a),
    .b              (operand_b),
    .c              (operand_c),
    .negate_product (issue_negate_product),
    .negate_addend  (issue_negate_addend),
    .valid_out      (),
    .result         (result)
  );

  // MEMORY REQUESTS

  logic [63:0] write_word;

  always_comb begin
    case (issue_write_data)
      WD_RESULT_AR: write_word = {result, acc_re[issue_thread]};
      WD_AI_T: write_word = {acc_im[issue_thread], spare[issue_thread]};
      WD_RESULT_T: write_word = {result, spare[issue_thread]};
      WD_RESULT_D: write_word = {result, pivot};
      default: write_word = {v_im[issue_thread], v_re[issue_thread]};
    endcase
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mem_ce[m] = 1'b0;
      mem_we[m] = 1'b0;
      mem_addr[m] = 8'd0;
    end
    mem_wd = 64'd0;
    if (go && issue_read) begin
      mem_ce[issue_read_address[8]] = 1'b1;
      mem_addr[issue_read_address[8]] = issue_read_address[7:0];
    end
    if (go && issue_write) begin
      mem_ce[issue_write_address[8]] = 1'b1;
      mem_we[issue_write_address[8]] = 1'b1;
      mem_addr[issue_write_address[8]] = issue_write_address[7:0];
      mem_wd = write_word;
    end
  end

  // READ DATA CAPTURE, THREE CYCLES AFTER THE REQUEST

  logic       capture_valid [3];
  logic [2:0] capture_thread [3];
  logic [2:0] capture_target [3];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      for (int n = 0; n < 3; n++) begin
        capture_valid[n] <= 1'b0;
      end
    end else begin
      capture_valid[0] <= go && issue_capture;
      capture_valid[1] <= capture_valid[0];
      capture_valid[2] <= capture_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    capture_thread[0] <= issue_thread;
    capture_target[0] <= issue_target;
    capture_thread[1] <= capture_thread[0];
    capture_target[1] <= capture_target[0];
    capture_thread[2] <= capture_thread[1];
    capture_target[2] <= capture_target[1];
  end

  // THREAD DATA REGISTERS

  logic [2:0] load_thread;

  assign load_thread = capture_thread[2];

  always_ff @(posedge clk) begin
    if (capture_valid[2]) begin
      case (capture_target[2])
        MT_U: begin
          u_re[load_thread] <= read_data[31:0];
          spare[load_thread] <= read_data[63:32];
        end
        MT_UFULL: begin
          u_re[load_thread] <= read_data[31:0];
          u_im[load_thread] <= read_data[63:32];
        end
        MT_VSWAP: begin
          v_re[load_thread] <= read_data[31:0];
          v_im[load_thread] <= read_data[63:32];
          u_im[load_thread] <= spare[load_thread];
        end
        MT_MOVE: begin
          u_im[load_thread] <= spare[load_thread];
        end
        MT_V: begin
          v_re[load_thread] <= read_data[31:0];
          v_im[load_thread] <= read_data[63:32];
        end
        MT_PVU: begin
          u_re[load_thread] <= read_data[31:0];
          v_im[load_thread] <= read_data[63:32];
        end
        MT_PVV: begin
          v_re[load_thread] <= read_data[31:0];
          v_im[load_thread] <= read_data[63:32];
          u_im[load_thread] <= v_im[load_thread];
        end
        default: begin
          acc_re[load_thread] <= read_data[31:0];
          acc_im[load_thread] <= read_data[63:32];
        end
      endcase
    end
    // A result is kept on the first attempt of an issue only, because a retry five
    // cycles later sees the bypass of another operation.
    if (issue_valid && running && !stalled[issue_thread]) begin
      case (issue_result_capture)
        CAP_AR: acc_re[issue_thread] <= result;
        CAP_AI: acc_im[issue_thread] <= result;
        CAP_T: spare[issue_thread] <= result;
        default: begin
        end
      endcase
    end
  end

  // THREAD CONTROL

  always_ff @(posedge clk) begin
    if (rst || start) begin
      for (int t = 0; t < THREADS; t++) begin
        thread_kind[t] <= KIND_INIT;
        thread_row[t] <= 5'd0;
        thread_column[t] <= 5'd0;
        thread_phase[t] <= PH_I1;
        thread_term[t] <= 5'd0;
        next_valid[t] <= 1'b0;
        next_kind[t] <= KIND_END;
        next_row[t] <= 5'd0;
        next_column[t] <= 5'd0;
        stalled[t] <= 1'b0;
        pending_valid[t] <= 1'b0;
        pending_kind[t] <= KIND_END;
        pending_row[t] <= 5'd0;
        pending_column[t] <= 5'd0;
      end
    end else if (issue_valid && running && !aborted) begin
      if (issue_take) begin
        next_valid[issue_thread] <= 1'b1;
        next_kind[issue_thread] <= issue_take_kind;
        next_row[issue_thread] <= issue_take_row;
        next_column[issue_thread] <= issue_take_column;
      end
      stalled[issue_thread] <= !go;
      if (go) begin
        thread_phase[issue_thread] <= issue_next_phase;
        thread_term[issue_thread] <= issue_next_term;
        if (issue_finish) begin
          pending_valid[issue_thread] <= 1'b0;
        end
        if (issue_switch) begin
          thread_kind[issue_thread] <= issue_switch_kind;
          thread_row[issue_thread] <= issue_switch_row;
          thread_column[issue_thread] <= issue_switch_column;
          next_valid[issue_thread] <= 1'b0;
          pending_valid[issue_thread] <= (issue_own_kind == KIND_FACTOR) || (issue_own_kind == KIND_PIVOT) ||
                               (issue_own_kind == KIND_BACK);
          pending_kind[issue_thread] <= issue_own_kind;
          pending_row[issue_thread] <= thread_row[issue_thread];
          pending_column[issue_thread] <= thread_column[issue_thread];
        end
      end
    end
  end

  // SHARED COUNTERS

  logic finite_result;
  logic finite_t;

  assign finite_result = result[30:23] != 8'hFF;
  assign finite_t = spare[issue_thread][30:23] != 8'hFF;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      for (int r = 0; r < 24; r++) begin
        l_written[r] <= 5'd0;
      end
      pivots_done <= 5'd0;
      forward_done <= 5'd1;
      delta_low <= 5'd24;
      for (int a = 0; a < 3; a++) begin
        area_column[a] <= 5'd31;
        area_count[a] <= 5'd0;
      end
      update_rejected <= 1'b0;
    end else if (go) begin
      if (issue_finish && issue_finish_kind == KIND_FACTOR) begin
        l_written[issue_finish_row] <= l_written[issue_finish_row] + 5'd1;
      end
      if (issue_finish && issue_finish_kind == KIND_PIVOT) begin
        pivots_done <= issue_finish_column + 5'd1;
      end
      if (issue_finish && issue_finish_kind == KIND_BACK && !(finite_result && finite_t)) begin
        update_rejected <= 1'b1;
      end
      if (issue_area_set) begin
        area_column[issue_area] <= issue_area_column;
        area_count[issue_area] <= issue_area_count;
      end
      if (issue_forward_set) begin
        forward_done <= issue_forward_value;
      end
      if (issue_delta_set) begin
        delta_low <= issue_delta_value;
      end
    end
  end

  // Readers are counted when a factor row is taken and released after its last v read.
  logic       reader_add;
  logic [1:0] reader_add_index;
  logic       reader_remove;

  assign reader_add = issue_valid && running && !aborted && issue_take &&
                      (issue_take_kind == KIND_FACTOR) && (issue_take_column != 5'd0);
  assign reader_add_index = issue_take_column[1:0];
  assign reader_remove = go && issue_release;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      for (int q = 0; q < 4; q++) begin
        area_readers[q] <= 3'd0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        area_readers[q] <= area_readers[q]
                           + {2'd0, reader_add && (reader_add_index == q[1:0])}
                           - {2'd0, reader_remove && (issue_release_index == q[1:0])};
      end
    end
  end

  // PIVOT, SEED AND RECIPROCAL

  logic        seed_accepted;
  logic [31:0] seed_value;

  dpd_solver_seed u_seed (
    .pivot    (pivot),
    .accepted (seed_accepted),
    .seed     (seed_value)
  );

  always_ff @(posedge clk) begin
    if (issue_valid && running && !stalled[issue_thread] && issue_result_capture == CAP_D) begin
      pivot <= result;
    end
    if (issue_valid && running && !stalled[issue_thread] && issue_result_capture == CAP_R1) begin
      seed_r1 <= result;
    end
    if (check_pivot) begin
      seed_r0 <= seed_value;
    end
    if (go && issue_finish && issue_finish_kind == KIND_PIVOT) begin
      reciprocal[issue_finish_column[0]] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      check_pivot <= 1'b0;
      aborted <= 1'b0;
    end else begin
      check_pivot <= go && issue_check;
      if (check_pivot && !seed_accepted) begin
        aborted <= 1'b1;
      end
    end
  end

  assign pivot_rejected = aborted;

  // END OF THE SOLVE

  logic all_ended;

  always_comb begin
    all_ended = 1'b1;
    for (int t = 0; t < THREADS; t++) begin
      if (thread_kind[t] != KIND_END || pending_valid[t]) begin
        all_ended = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end else if (running && (all_ended || aborted)) begin
        running <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

endmodule
