// Reference and feedback capture into the capture buffer.
module dpd_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        arm,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        fb_valid,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  output logic        done,
  output logic        cap_ce,
  output logic        cap_we,
  output logic [7:0]  cap_addr,
  output logic [63:0] cap_wd
);

  // PORT REGISTERS
  logic        ref_valid_reg;
  logic [15:0] ref_i_reg;
  logic [15:0] ref_q_reg;
  logic        fb_valid_reg;
  logic [15:0] fb_i_reg;
  logic [15:0] fb_q_reg;

  // The port registers have no reset, so that no gate sits in front of them.
  // They follow the ports during reset, and nothing uses them until arming.
  always_ff @(posedge clk) begin
    ref_valid_reg <= ref_valid;
    fb_valid_reg <= fb_valid;
    ref_i_reg <= ref_i;
    ref_q_reg <= ref_q;
    fb_i_reg <= fb_i;
    fb_q_reg <= fb_q;
  end

  // SAMPLE SELECTION
  logic       armed;
  logic       capturing;
  logic [8:0] ref_count;
  logic [8:0] fb_count;
  logic       ref_take;
  logic       fb_take;

  assign capturing = arm | armed;
  assign ref_take = capturing & ref_valid_reg & ~ref_count[8];

  // Feedback waits for x[0], so a pair is never taken a sample apart.
  assign fb_take = capturing & fb_valid_reg & ~fb_count[8] & (ref_take | (|ref_count));

  // PACKING
  logic [31:0] ref_half;
  logic [31:0] fb_half;
  logic        ref_load;
  logic        fb_load;
  logic        ref_full;
  logic        fb_full;
  logic [63:0] ref_word;
  logic [63:0] fb_word;
  logic [6:0]  ref_word_addr;
  logic [6:0]  fb_word_addr;
  logic        fb_write;

  assign ref_load = ref_take & ref_count[0];
  assign fb_load = fb_take & fb_count[0];

  always_ff @(posedge clk) begin
    if (ref_take & ~ref_count[0]) begin
      ref_half <= {ref_q_reg, ref_i_reg};
    end
    if (fb_take & ~fb_count[0]) begin
      fb_half <= {fb_q_reg, fb_i_reg};
    end
    if (ref_load) begin
      ref_word <= {ref_q_reg, ref_i_reg, ref_half};
      ref_word_addr <= ref_count[7:1];
    end
    if (fb_load) begin
      fb_word <= {fb_q_reg, fb_i_reg, fb_half};
      fb_word_addr <= fb_count[7:1];
    end
  end

  // WORD BUFFERS
  // The reference buffer always goes first, and a stream forms at most one
  // word every two cycles, so the feedback buffer waits one cycle at most.
  assign fb_write = fb_full & ~ref_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_full <= 1'b0;
      fb_full <= 1'b0;
    end else begin
      ref_full <= ref_load;
      fb_full <= fb_load | (fb_full & ~fb_write);
    end
  end

  // CAPTURE BUFFER PORT
  assign cap_ce = ref_full | fb_full;
  assign cap_we = cap_ce;

  always_comb begin
    if (ref_full) begin
      cap_addr = {1'b0, ref_word_addr};
      cap_wd = ref_word;
    end else if (fb_full) begin
      cap_addr = {1'b1, fb_word_addr};
      cap_wd = fb_word;
    end else begin
      cap_addr = 8'd0;
      cap_wd = 64'd0;
    end
  end

  // COMPLETION
  logic ref_last;
  logic fb_last;
  logic ref_finished;
  logic fb_finished;
  logic finish;

  assign ref_last = ref_full & ref_count[8];
  assign fb_last = fb_write & fb_count[8];
  assign finish = (ref_last & fb_finished) | (fb_last & ref_finished);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      ref_count <= 9'd0;
      fb_count <= 9'd0;
      ref_finished <= 1'b0;
      fb_finished <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (finish) begin
        armed <= 1'b0;
        ref_count <= 9'd0;
        fb_count <= 9'd0;
        ref_finished <= 1'b0;
        fb_finished <= 1'b0;
      end else begin
        if (arm) begin
          armed <= 1'b1;
        end
        if (ref_take) begin
          ref_count <= ref_count + 9'd1;
        end
        if (fb_take) begin
          fb_count <= fb_count + 9'd1;
        end
        if (ref_last) begin
          ref_finished <= 1'b1;
        end
        if (fb_last) begin
          fb_finished <= 1'b1;
        end
      end
    end
  end

  // ASSERTIONS
  feedback_buffer_kept: assert property (@(posedge clk) disable iff (rst) !(fb_load & fb_full & ~fb_write));

endmodule
