diff -ruN a/rtl/dpd_ahb.sv b/rtl/dpd_ahb.sv
--- a/rtl/dpd_ahb.sv
+++ b/rtl/dpd_ahb.sv
@@ -44,7 +44,7 @@
   localparam logic [5:0]  WORD_GAIN     = 6'd6;
   localparam logic [5:0]  WORD_RB_LAST  = 6'd50;
 
-  localparam logic [31:0] IDENTIFIER    = 32'h5744_0001;
+  localparam logic [31:0] IDENTIFIER    = 32'h5744_0002;
   localparam logic [31:0] STEP_RESET    = 32'h3F80_0000;
   localparam logic [31:0] GAIN_RESET    = 32'h0000_4000;
 
diff -ruN a/rtl/dpd_seq.sv b/rtl/dpd_seq.sv
--- a/rtl/dpd_seq.sv
+++ b/rtl/dpd_seq.sv
@@ -39,6 +39,7 @@
   output logic         solve_start,
   input  logic         solve_done,
   input  logic         rejected,
+  input  logic [5:0]   clamped_parts,
 
   output logic         cap_clk_en,
   output logic         pg_clk_en,
@@ -292,7 +293,7 @@
       iter_cycles      <= 32'b0;
       gram_cycles_last <= 32'b0;
     end else if (finish) begin
-      result           <= {result[31:16] + 16'd1, 7'b0, rejected, 3'b0, 1'b1, 2'b0, chain};
+      result           <= {result[31:16] + 16'd1, 1'b0, clamped_parts, rejected, 3'b0, 1'b1, 2'b0, chain};
       iter_cycles      <= elapsed;
       gram_cycles_last <= {16'b0, gram_cycles};
     end
diff -ruN a/rtl/dpd_solver.sv b/rtl/dpd_solver.sv
--- a/rtl/dpd_solver.sv
+++ b/rtl/dpd_solver.sv
@@ -24,7 +24,8 @@
   output logic [17:0]  coef_i,
   output logic [17:0]  coef_q,
   output logic         rejected,
-  output logic [863:0] shadow
+  output logic [863:0] shadow,
+  output logic [5:0]   clamped_parts
 );
 
   localparam logic [1:0] STATE_IDLE = 2'd0;
@@ -122,21 +123,22 @@
   logic       from_memory;
 
   dpd_solver_stream u_stream (
-    .clk         (clk),
-    .rst         (rst),
-    .start       (stream_start),
-    .from_memory (from_memory),
-    .chain       (chain),
-    .mem_ce      (stream_ce),
-    .mem_addr    (stream_addr),
-    .read_data   (read_data),
-    .coef_valid  (coef_valid),
-    .coef_ready  (coef_ready),
-    .coef_index  (coef_index),
-    .coef_i      (coef_i),
-    .coef_q      (coef_q),
-    .shadow      (shadow),
-    .done        (stream_done)
+    .clk           (clk),
+    .rst           (rst),
+    .start         (stream_start),
+    .from_memory   (from_memory),
+    .chain         (chain),
+    .mem_ce        (stream_ce),
+    .mem_addr      (stream_addr),
+    .read_data     (read_data),
+    .coef_valid    (coef_valid),
+    .coef_ready    (coef_ready),
+    .coef_index    (coef_index),
+    .coef_i        (coef_i),
+    .coef_q        (coef_q),
+    .shadow        (shadow),
+    .clamped_parts (clamped_parts),
+    .done          (stream_done)
   );
 
   // PHASES
diff -ruN a/rtl/dpd_solver_narrow.sv b/rtl/dpd_solver_narrow.sv
--- a/rtl/dpd_solver_narrow.sv
+++ b/rtl/dpd_solver_narrow.sv
@@ -2,7 +2,8 @@
 module dpd_solver_narrow (
   input  logic        clk,
   input  logic [31:0] value,
-  output logic [17:0] fixed       // two cycles after value
+  output logic [17:0] fixed,      // two cycles after value
+  output logic        clamped     // fixed is a limit that the rounded value passes
 );
 
   // STAGE 1: ALIGN AND ROUND DECISION
@@ -18,6 +19,7 @@
   logic        guard;
   logic        sticky;
   logic        round_up;
+  logic        clamp_low;
 
   assign sign = value[31];
   assign exponent = value[30:23];
@@ -31,11 +33,16 @@
   assign sticky = |aligned[22:0];
   assign round_up = guard && (sticky || whole[0]);
 
+  // With an exponent of 128 the magnitude is 2**17 + m/64, which rounds to 2**17, the
+  // negative limit itself, while the fraction m is 32 or less.
+  assign clamp_low = sign && saturate && ((exponent != 8'd128) || (value[22:0] > 23'd32));
+
   logic        sign_1;
   logic        saturate_1;
   logic        overflow_1;
   logic [17:0] signed_whole_1;
   logic        increment_1;
+  logic        clamped_1;
 
   // -(w + r) is formed as ~w + (1 - r), so one adder serves both signs.
   always_ff @(posedge clk) begin
@@ -44,6 +51,7 @@
     overflow_1 <= !sign && round_up && (whole == 17'h1FFFF);
     signed_whole_1 <= sign ? ~{1'b0, whole} : {1'b0, whole};
     increment_1 <= sign ? !round_up : round_up;
+    clamped_1 <= clamp_low || (!sign && saturate) || (!sign && round_up && (whole == 17'h1FFFF));
   end
 
   // STAGE 2: INCREMENT AND SATURATE
@@ -58,4 +66,8 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    clamped <= clamped_1;
+  end
+
 endmodule
diff -ruN a/rtl/dpd_solver_stream.sv b/rtl/dpd_solver_stream.sv
--- a/rtl/dpd_solver_stream.sv
+++ b/rtl/dpd_solver_stream.sv
@@ -14,6 +14,7 @@
   output logic [17:0]  coef_i,
   output logic [17:0]  coef_q,
   output logic [863:0] shadow,
+  output logic [5:0]   clamped_parts,  // parts of this stream's transfers that saturated
   output logic         done
 );
 
@@ -75,17 +76,21 @@
 
   logic [17:0] narrow_i;
   logic [17:0] narrow_q;
+  logic        narrow_clamped_i;
+  logic        narrow_clamped_q;
 
   dpd_solver_narrow u_narrow_i (
     .clk   (clk),
-    .value (word[31:0]),
-    .fixed (narrow_i)
+    .value   (word[31:0]),
+    .fixed   (narrow_i),
+    .clamped (narrow_clamped_i)
   );
 
   dpd_solver_narrow u_narrow_q (
     .clk   (clk),
-    .value (word[63:32]),
-    .fixed (narrow_q)
+    .value   (word[63:32]),
+    .fixed   (narrow_q),
+    .clamped (narrow_clamped_q)
   );
 
   // PORT
@@ -136,10 +141,26 @@
     end
   end
 
+  logic coef_clamped_i;
+  logic coef_clamped_q;
+
   always_ff @(posedge clk) begin
     if (accept) begin
       coef_i <= narrow_i;
       coef_q <= narrow_q;
+      coef_clamped_i <= narrow_clamped_i;
+      coef_clamped_q <= narrow_clamped_q;
+    end
+  end
+
+  // SATURATION COUNT
+  // Counted at the transfer, so a word that is dropped and read again counts once.
+
+  always_ff @(posedge clk) begin
+    if (rst || start) begin
+      clamped_parts <= 6'd0;
+    end else if (transfer) begin
+      clamped_parts <= clamped_parts + {5'd0, coef_clamped_i} + {5'd0, coef_clamped_q};
     end
   end
 
diff -ruN a/rtl/walvis_dpd.sv b/rtl/walvis_dpd.sv
--- a/rtl/walvis_dpd.sv
+++ b/rtl/walvis_dpd.sv
@@ -91,6 +91,7 @@
   logic         solve_start;
   logic         solve_done;
   logic         rejected;
+  logic [5:0]   clamped_parts;
 
   logic         cap_clk_en;
   logic         pg_clk_en;
@@ -141,6 +142,7 @@
     .solve_start      (solve_start),
     .solve_done       (solve_done),
     .rejected         (rejected),
+    .clamped_parts    (clamped_parts),
     .cap_clk_en       (cap_clk_en),
     .pg_clk_en        (pg_clk_en),
     .fft_clk_en       (fft_clk_en),
@@ -586,31 +588,32 @@
   // SOLVER
 
   dpd_solver u_solver (
-    .clk        (solver_clk),
-    .rst        (core_rst),
-    .start      (solve_start),
-    .done       (solve_done),
-    .lambda     (lambda),
-    .mu         (mu),
-    .chain      (chain),
-    .restart    (restart),
-    .smem0_ce   (solver_smem0_ce),
-    .smem0_we   (solver_smem0_we),
-    .smem0_addr (solver_smem0_addr),
-    .smem0_wd   (solver_smem0_wd),
-    .smem0_rd   (smem0_rd),
-    .smem1_ce   (solver_smem1_ce),
-    .smem1_we   (solver_smem1_we),
-    .smem1_addr (solver_smem1_addr),
-    .smem1_wd   (solver_smem1_wd),
-    .smem1_rd   (smem1_rd),
-    .coef_valid (coef_valid),
-    .coef_ready (coef_ready),
-    .coef_index (coef_index),
-    .coef_i     (coef_i),
-    .coef_q     (coef_q),
-    .rejected   (rejected),
-    .shadow     (shadow)
+    .clk           (solver_clk),
+    .rst           (core_rst),
+    .start         (solve_start),
+    .done          (solve_done),
+    .lambda        (lambda),
+    .mu            (mu),
+    .chain         (chain),
+    .restart       (restart),
+    .smem0_ce      (solver_smem0_ce),
+    .smem0_we      (solver_smem0_we),
+    .smem0_addr    (solver_smem0_addr),
+    .smem0_wd      (solver_smem0_wd),
+    .smem0_rd      (smem0_rd),
+    .smem1_ce      (solver_smem1_ce),
+    .smem1_we      (solver_smem1_we),
+    .smem1_addr    (solver_smem1_addr),
+    .smem1_wd      (solver_smem1_wd),
+    .smem1_rd      (smem1_rd),
+    .coef_valid    (coef_valid),
+    .coef_ready    (coef_ready),
+    .coef_index    (coef_index),
+    .coef_i        (coef_i),
+    .coef_q        (coef_q),
+    .rejected      (rejected),
+    .shadow        (shadow),
+    .clamped_parts (clamped_parts)
   );
 
   sram_256x64 u_solver_mem0 (
