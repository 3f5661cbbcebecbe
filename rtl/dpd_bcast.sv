// Broadcast bus of the Gram phase with one word stage a lane.
module dpd_bcast #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [LANES*128-1:0] bank_rd,
  input  logic [63:0]          smem0_rd,
  input  logic [63:0]          smem1_rd,
  input  logic [LANES*128-1:0] second_word,
  input  logic                 prefetch,
  input  logic                 prefetch_zero,
  input  logic                 load,
  input  logic                 own_bank,
  input  logic [LANES:0]       select,        // stage 0 source, one-hot
  input  logic                 valid,
  input  logic [1:0]           slot,
  input  logic                 first,
  input  logic                 last,
  output logic [LANES*128-1:0] lane_word,
  output logic [LANES-1:0]     lane_prefetch,
  output logic [LANES-1:0]     lane_load,
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES*2-1:0]   lane_slot,
  output logic [LANES-1:0]     lane_first,
  output logic [LANES-1:0]     lane_last
);

  // CONTROL

  // Stage L sees the control of stage 0 delayed by L cycles, together with its word.
  logic [LANES-1:1]       delayed_prefetch;
  logic [LANES-1:1]       delayed_load;
  logic [LANES-1:1]       delayed_own_bank;
  logic [LANES-1:1]       delayed_valid;
  logic [LANES-1:1][1:0]  delayed_slot;
  logic [LANES-1:1]       delayed_first;
  logic [LANES-1:1]       delayed_last;

  logic [LANES-1:0]       stage_prefetch;
  logic [LANES-1:0]       stage_load;
  logic [LANES-1:0]       stage_own_bank;
  logic [LANES-1:0]       stage_valid;
  logic [LANES-1:0][1:0]  stage_slot;
  logic [LANES-1:0]       stage_first;
  logic [LANES-1:0]       stage_last;

  assign stage_prefetch = {delayed_prefetch, prefetch};
  assign stage_load = {delayed_load, load};
  assign stage_own_bank = {delayed_own_bank, own_bank};
  assign stage_valid = {delayed_valid, valid};
  assign stage_slot = {delayed_slot, slot};
  assign stage_first = {delayed_first, first};
  assign stage_last = {delayed_last, last};

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_prefetch <= '0;
      delayed_load <= '0;
      delayed_own_bank <= '0;
      delayed_valid <= '0;
      delayed_slot <= '0;
      delayed_first <= '0;
      delayed_last <= '0;
    end else begin
      delayed_prefetch <= stage_prefetch[LANES-2:0];
      delayed_load <= stage_load[LANES-2:0];
      delayed_own_bank <= stage_own_bank[LANES-2:0];
      delayed_valid <= stage_valid[LANES-2:0];
      delayed_slot <= stage_slot[LANES-2:0];
      delayed_first <= stage_first[LANES-2:0];
      delayed_last <= stage_last[LANES-2:0];
    end
  end

  // Lane 0 also takes the broadcast word of bank 0 as its second word, one cycle early.
  assign lane_prefetch = stage_prefetch | {{(LANES-1){1'b0}}, prefetch_zero};
  assign lane_load = stage_load;
  assign lane_valid = stage_valid;
  assign lane_slot = stage_slot;
  assign lane_first = stage_first;
  assign lane_last = stage_last;

  // SOURCE SELECT

  logic [127:0] source_word;

  always_comb begin
    source_word = select[0] ? second_word[127:0] : 128'd0;
    for (int bank = 1; bank < LANES; bank++) begin
      source_word = source_word | (select[bank] ? bank_rd[128*bank +: 128] : 128'd0);
    end
    source_word = source_word | (select[LANES] ? {smem1_rd, smem0_rd} : 128'd0);
  end

  // STAGES

  logic [LANES-1:0][127:0] stage_word;

  always_ff @(posedge clk) begin
    if (stage_load[0]) begin
      stage_word[0] <= source_word;
    end
    for (int lane = 1; lane < LANES; lane++) begin
      if (stage_load[lane]) begin
        stage_word[lane] <= stage_own_bank[lane] ? second_word[128*lane +: 128] : stage_word[lane-1];
      end
    end
  end

  assign lane_word = stage_word;

endmodule
