diff -ruN a/rtl/dfe.sv b/rtl/dfe.sv
--- a/rtl/dfe.sv	2026-12-21 21:56:52.165098064 +0000
+++ b/rtl/dfe.sv	2026-12-21 21:56:52.321586092 +0000
@@ -52,6 +52,7 @@
   logic [36:0]      lane_carry_im;
   logic [1:0]       core_qam;
   logic             core_freeze;
+  logic             core_blind;
   logic [3:0]       core_mu_ffe;
   logic [3:0]       core_mu_fbe;
   logic [15:0]      core_thresh;
@@ -245,6 +246,7 @@
     .slot_cycle(slot_cycle),
     .qam(core_qam),
     .thresh(core_thresh),
+    .blind(core_blind),
     .z_re(z_re),
     .z_im(z_im),
     .z_next_re(z_next_re),
@@ -323,6 +325,7 @@
     .slot_last(slot_last),
     .core_qam(core_qam),
     .core_freeze(core_freeze),
+    .core_blind(core_blind),
     .core_mu_ffe(core_mu_ffe),
     .core_mu_fbe(core_mu_fbe),
     .core_thresh(core_thresh),
diff -ruN a/rtl/dfe_error.sv b/rtl/dfe_error.sv
--- a/rtl/dfe_error.sv	2026-12-21 21:56:52.165240370 +0000
+++ b/rtl/dfe_error.sv	2026-12-21 21:56:52.322326028 +0000
@@ -6,6 +6,7 @@
   input  logic [2:0]  slot_cycle,
   input  logic [1:0]  qam,
   input  logic [15:0] thresh,
+  input  logic        blind,
   input  logic [15:0] z_re,
   input  logic [15:0] z_im,
   input  logic [15:0] z_next_re,
@@ -45,6 +46,7 @@
   logic               instant_valid;
   logic [15:0]        instant;
   logic [15:0]        symbol_thresh;
+  logic               symbol_blind;
   logic [23:0]        average;
   logic signed [24:0] difference;
 
@@ -380,7 +382,7 @@
     end
   end
 
-  // threshold of the slot that slices the symbol
+  // threshold and blind setting of the slot that slices the symbol
   dfe_clock_gate u_thresh_gate (
     .clk(clk),
     .enable(slot_run && cycle_copy == 3'd7),
@@ -391,8 +393,10 @@
   always_ff @(posedge thresh_clk or negedge rst_n) begin
     if (!rst_n) begin
       symbol_thresh <= 16'd0;
+      symbol_blind <= 1'b0;
     end else begin
       symbol_thresh <= thresh;
+      symbol_blind <= blind;
     end
   end
 
@@ -410,7 +414,7 @@
     if (!rst_n) begin
       average <= 24'hffffff;
     end else begin
-      average <= average + 24'(difference >>> 8);
+      average <= symbol_blind ? 24'hffffff : average + 24'(difference >>> 8);
     end
   end
 
@@ -419,7 +423,9 @@
     if (!rst_n) begin
       dd <= 1'b0;
     end else if (slot_run && cycle_copy == 3'd4 && instant_valid) begin
-      if (!dd && average < {symbol_thresh, 8'd0}) begin
+      if (symbol_blind) begin
+        dd <= 1'b0;
+      end else if (!dd && average < {symbol_thresh, 8'd0}) begin
         dd <= 1'b1;
       end else if (dd && {1'b0, average} >= {symbol_thresh, 9'd0}) begin
         dd <= 1'b0;
@@ -430,11 +436,11 @@
   assign power = average[23:8];
 
   // a stall slot changes no state
-  logic [348:0] state;
-  logic [348:0] state_before;
+  logic [349:0] state;
+  logic [349:0] state_before;
   logic         stalled_before;
 
-  assign state = {operand_copy[0], operand_copy[1], operand_digits_copy[0], operand_digits_copy[1], top_row, add_gamma,
+  assign state = {symbol_blind, operand_copy[0], operand_copy[1], operand_digits_copy[0], operand_digits_copy[1], top_row, add_gamma,
                   add_previous_copy[0], add_previous_copy[1], part_sum, part_carry, modulus_copy[0], modulus_copy[1],
                   digits_copy[0], digits_copy[1], mma_re, mma_im, instant_valid, instant, symbol_thresh, average, dd};
 
diff -ruN a/rtl/dfe_regfile.sv b/rtl/dfe_regfile.sv
--- a/rtl/dfe_regfile.sv	2026-12-21 21:56:52.165805869 +0000
+++ b/rtl/dfe_regfile.sv	2026-12-21 21:56:56.016073047 +0000
@@ -13,6 +13,7 @@
   input  logic        slot_last,
   output logic [1:0]  core_qam,
   output logic        core_freeze,
+  output logic        core_blind,
   output logic [3:0]  core_mu_ffe,
   output logic [3:0]  core_mu_fbe,
   output logic [15:0] core_thresh,
@@ -33,6 +34,7 @@
   // register reset values
   localparam logic [1:0] QAM_RESET = 2'd0;
   localparam logic FREEZE_RESET = 1'b0;
+  localparam logic BLIND_RESET = 1'b0;
   localparam logic [3:0] MU_FFE_RESET = 4'd2;
   localparam logic [3:0] MU_FBE_RESET = 4'd2;
   localparam logic [15:0] THRESH_RESET = 16'h0300;
@@ -60,6 +62,7 @@
 
   logic [1:0]  held_qam;
   logic        held_freeze;
+  logic        held_blind;
   logic [3:0]  held_mu_ffe;
   logic [3:0]  held_mu_fbe;
   logic [15:0] held_thresh;
@@ -195,6 +198,7 @@
     if (held_clear) begin
       held_qam <= QAM_RESET;
       held_freeze <= FREEZE_RESET;
+      held_blind <= BLIND_RESET;
       held_mu_ffe <= MU_FFE_RESET;
       held_mu_fbe <= MU_FBE_RESET;
       held_thresh <= THRESH_RESET;
@@ -203,6 +207,7 @@
       if (write_ctrl) begin
         held_qam <= reg_wdata[1:0];
         held_freeze <= reg_wdata[2];
+        held_blind <= reg_wdata[3];
       end
       if (write_step) begin
         held_mu_ffe <= reg_wdata[3:0];
@@ -220,7 +225,7 @@
   // port response
   always_comb begin
     case (reg_addr)
-      ADDR_CTRL: local_rdata = {13'd0, held_freeze, held_qam};
+      ADDR_CTRL: local_rdata = {12'd0, held_blind, held_freeze, held_qam};
       ADDR_STEP: local_rdata = {8'd0, held_mu_fbe, held_mu_ffe};
       ADDR_THRESH: local_rdata = held_thresh;
       default: local_rdata = 16'd0;
@@ -310,6 +315,15 @@
     end
   end
 
+  // blind keeps a register of its own beside the other settings
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_blind <= BLIND_RESET;
+    end else if (take || reload) begin
+      core_blind <= held_blind;
+    end
+  end
+
   always @(posedge clk) begin
     if (!slot_last) begin
       assert (core_settings_next == core_settings) else $error("core settings changed inside a slot");
