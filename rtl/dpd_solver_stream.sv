// Coefficient port and readback shadow, fed from the chain's coefficient set.
module dpd_solver_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         from_memory,    // stream the stored set, else the unit set
  input  logic [1:0]   chain,
  output logic [1:0]   mem_ce,
  output logic [7:0]   mem_addr [2],
  input  logic [63:0]  read_data,      // word read three requests ago
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [4:0]   coef_index,
  output logic [17:0]  coef_i,
  output logic [17:0]  coef_q,
  output logic [863:0] shadow,
  output logic         done
);

  // Words are read in order, one a cycle, with no buffer behind the pipeline. A word
  // that reaches the end while the port is still held is dropped and read again,
  // so back-pressure costs reads but no storage.

  localparam int DEPTH = 5;          // request, memory, read data, two narrowing stages
  localparam logic [31:0] FP_ONE = 32'h3F800000;

  logic       active;
  logic [4:0] read_index;
  logic [4:0] next_index;

  // READ REQUESTS

  logic issue;

  assign issue = active && (read_index != 5'd24) && (next_index != 5'd24);

  always_comb begin
    mem_ce = 2'b00;
    mem_addr[0] = 8'd0;
    mem_addr[1] = 8'd0;
    if (issue && from_memory) begin
      mem_ce[read_index[0]] = 1'b1;
      mem_addr[read_index[0]] = 8'd200 + {3'd0, chain, 3'b000} + {4'd0, chain, 2'b00} + {4'd0, read_index[4:1]};
    end
  end

  // TAG PIPELINE

  logic [DEPTH-1:0]      tag_valid;
  logic [DEPTH-1:0][4:0] tag_index;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_index <= {tag_index[DEPTH-2:0], read_index};
  end

  // NARROWING

  logic [63:0] word;

  always_comb begin
    if (from_memory) begin
      word = read_data;
    end else begin
      word = {32'd0, (tag_index[2] == 5'd0) ? FP_ONE : 32'd0};
    end
  end

  logic [17:0] narrow_i;
  logic [17:0] narrow_q;

  dpd_solver_narrow u_narrow_i (
    .clk   (clk),
    .value (word[31:0]),
    .fixed (narrow_i)
  );

  dpd_solver_narrow u_narrow_q (
    .clk   (clk),
    .value (word[63:32]),
    .fixed (narrow_q)
  );

  // PORT

  logic head_valid;
  logic head_match;
  logic transfer;
  logic accept;
  logic rewind;

  assign head_valid = tag_valid[DEPTH-1];
  assign head_match = head_valid && (tag_index[DEPTH-1] == next_index);
  assign transfer = coef_valid && coef_ready;
  assign accept = head_match && (!coef_valid || coef_ready);
  assign rewind = head_match && coef_valid && !coef_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      read_index <= '0;
      next_index <= '0;
      coef_valid <= 1'b0;
      coef_index <= '0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      read_index <= '0;
      next_index <= '0;
      coef_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= transfer && (coef_index == 5'd23);
      if (transfer && (coef_index == 5'd23)) begin
        active <= 1'b0;
      end
      if (rewind) begin
        read_index <= next_index;
      end else if (issue) begin
        read_index <= read_index + 5'd1;
      end
      if (accept) begin
        coef_valid <= 1'b1;
        coef_index <= next_index;
        next_index <= next_index + 5'd1;
      end else if (transfer) begin
        coef_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      coef_i <= narrow_i;
      coef_q <= narrow_q;
    end
  end

  // SHADOW

  // One enable an entry, so no tool has to size a variable part-select.
  for (genvar entry = 0; entry < 24; entry++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (rst) begin
        shadow[36 * entry +: 36] <= '0;
      end else if (transfer && coef_index == 5'(entry)) begin
        shadow[36 * entry +: 36] <= {coef_q, coef_i};
      end
    end
  end

endmodule
