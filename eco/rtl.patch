--- a/rtl/cfr_regs.sv
+++ b/rtl/cfr_regs.sv
@@ -36,6 +36,7 @@
   input  logic        cfg_in_reset,
   // configuration, clk_cfg registers read by the core
   output logic        enable,
+  output logic        split_hold,
   output logic [16:0] threshold,
   output logic [7:0]  half_window,
   output logic [7:0]  skew0,
@@ -213,7 +214,7 @@
 
   always_comb begin
     case (write_address)
-      ADDRESS_CTRL: write_old_value = {16'b0, enable};
+      ADDRESS_CTRL: write_old_value = {15'b0, split_hold, enable};
       ADDRESS_THRESHOLD: write_old_value = threshold;
       ADDRESS_HALF_WINDOW: write_old_value = {9'b0, half_window};
       ADDRESS_SKEW0: write_old_value = {9'b0, skew0};
@@ -332,6 +333,7 @@
   always_ff @(posedge clk_cfg) begin
     if (cfg_in_reset) begin
       enable <= 1'b0;
+      split_hold <= 1'b0;
       threshold <= THRESHOLD_RESET;
       half_window <= '0;
       skew0 <= '0;
@@ -341,7 +343,10 @@
       limit1 <= LIMIT_RESET;
     end else if (config_write) begin
       case (write_address)
-        ADDRESS_CTRL: enable <= write_merged[0];
+        ADDRESS_CTRL: begin
+          enable <= write_merged[0];
+          split_hold <= write_merged[1];
+        end
         ADDRESS_THRESHOLD: threshold <= write_merged[16:0];
         ADDRESS_HALF_WINDOW: half_window <= write_merged[7:0];
         ADDRESS_SKEW0: skew0 <= write_merged[7:0];
@@ -366,7 +371,7 @@
     read_response = RESPONSE_OKAY;
     case (read_address)
       ADDRESS_ID: read_value = BLOCK_ID;
-      ADDRESS_CTRL: read_value = {31'b0, enable};
+      ADDRESS_CTRL: read_value = {30'b0, split_hold, enable};
       ADDRESS_STATUS: read_value = {28'b0, core_in_reset, bist_active, table_invalid, idle};
       ADDRESS_THRESHOLD: read_value = {15'b0, threshold};
       ADDRESS_HALF_WINDOW: read_value = {24'b0, half_window};
--- a/rtl/cfr_split.sv
+++ b/rtl/cfr_split.sv
@@ -3,13 +3,16 @@
 // block end we normalise both bands' energies with one shift per band, and one
 // multiplier then forms the two headrooms and the two cross products in the next
 // four cycles. The dead-band compare of the cross products steps k, and with it both
-// weights, by one toward the band with more error-vector headroom.
+// weights, by one toward the band with more error-vector headroom. While hold is set
+// a block end makes no step, and the settling count runs on as for any block that
+// makes no step.
 module cfr_split
   import cfr_pkg::*;
 (
   input  logic               clk,
   input  logic               rst_n,
   input  logic               enable,
+  input  logic               hold,
   input  logic               sample_valid,
   input  logic [15:0]        block_len,
   output logic               block_last,
@@ -135,7 +138,7 @@
       error1_normal <= '0;
     end else begin
       phase <= {phase[5:1], block_done};
-      step_allowed <= {step_allowed[4:1], enable && ended_settled};
+      step_allowed <= {step_allowed[4:1], enable && !hold && ended_settled};
       if (block_done) begin
         signal0_normal <= signal0_shifted;
         signal1_normal <= signal1_shifted;
--- a/rtl/cfr_top.sv
+++ b/rtl/cfr_top.sv
@@ -116,6 +116,7 @@
 
   // Configuration
   logic        enable;
+  logic        split_hold;
   logic [16:0] threshold;
   logic [7:0]  half_window;
   logic [7:0]  skew0;
@@ -383,6 +384,7 @@
     .clk          (clk_core),
     .rst_n        (core_rst_n),
     .enable       (core_enable),
+    .hold         (split_hold),
     .sample_valid (gained_valid[0]),
     .block_len    (block_len),
     .block_last   (block_last),
@@ -428,6 +430,7 @@
     .core_in_reset  (core_in_reset),
     .cfg_in_reset   (cfg_in_reset),
     .enable         (enable),
+    .split_hold     (split_hold),
     .threshold      (threshold),
     .half_window    (half_window),
     .skew0          (skew0),
