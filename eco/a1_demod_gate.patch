diff -ru a/rtl/alp.sv b/rtl/alp.sv
--- a/rtl/alp.sv
+++ b/rtl/alp.sv
@@ -213,6 +213,7 @@
   ) u_demod (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
     .full_valid (full_valid),
     .full_bank  (full_bank),
     .full_mark  (full_mark),
diff -ru a/rtl/alp_demod.sv b/rtl/alp_demod.sv
--- a/rtl/alp_demod.sv
+++ b/rtl/alp_demod.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                             clk,
   input  logic                             rst_n,
+  input  logic                             scan_en,
 
   // Full banks
   input  logic                             full_valid,
@@ -52,6 +53,8 @@
   logic                 lanes_active;
   logic                 copy;
   logic [1:0]           mark;
+  logic                 unit_enable;
+  logic                 unit_clk;
 
   alp_demod_ctrl #(
     .NUM_LANES (NUM_LANES)
@@ -81,7 +84,31 @@
     .copy          (copy),
     .mark          (mark),
     .iq_valid      (iq_valid),
-    .busy          (busy)
+    .busy          (busy),
+    .unit_enable   (unit_enable)
+  );
+
+  // Gate the clock of the lanes and the buffers outside a scan's read
+  // The controller stays on the free clock and opens the gate from the
+  // recipe fetch to the copy into the I/Q buffer.
+  // Keep the gate open while reset is held
+  // The registers below it then take the reset at a clock edge too, as in
+  // a simulation that starts with the reset already low.
+  logic reset_wake;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_wake <= 1'b1;
+    end else begin
+      reset_wake <= 1'b0;
+    end
+  end
+
+  alp_clock_gate u_unit_gate (
+    .clk         (clk),
+    .enable      (unit_enable || reset_wake),
+    .test_enable (scan_en),
+    .gated_clk   (unit_clk)
   );
 
   // Lanes
@@ -107,7 +134,7 @@
       .NUM_LANES (NUM_LANES),
       .LANE      (lane)
     ) u_lane (
-      .clk           (clk),
+      .clk           (unit_clk),
       .rst_n         (rst_n),
       .capture_valid (capture_valid),
       .capture_word  (capture_word),
@@ -144,7 +171,7 @@
   logic [WAVELENGTHS*COEF_BITS-1:0]   coef_stage;
   logic [TOL_BITS-1:0]                tol_stage;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     for (int channel = 0; channel < CHANNELS; channel++) begin
       if (capture_valid && capture_word == 6'(channel)) begin
         weight_stage[WEIGHT_BITS*channel +: WEIGHT_BITS] <= rcp_rdata[47:32];
@@ -162,7 +189,7 @@
   end
 
   // Load the I/Q buffer
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (copy) begin
       iq_i <= sums_i;
       iq_q <= sums_q;
diff -ru a/rtl/alp_demod_ctrl.sv b/rtl/alp_demod_ctrl.sv
--- a/rtl/alp_demod_ctrl.sv
+++ b/rtl/alp_demod_ctrl.sv
@@ -40,7 +40,8 @@
   output logic                 copy,
   output logic [1:0]           mark,
   output logic                 iq_valid,
-  output logic                 busy
+  output logic                 busy,
+  output logic                 unit_enable
 );
 
   localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
@@ -229,6 +230,7 @@
   end
 
   assign busy = state != IDLE || iq_valid;
+  assign unit_enable = state != IDLE;
 
   // Checks
   // They wait for a first reset, because from a random start the reset
@@ -251,6 +253,9 @@
     !read_start || full_valid);
   lanes_in_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     !lanes_active || state == READ || state == DRAIN);
+  // Close the lanes' clock only with no recipe word, beat or copy due
+  gate_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    unit_enable || !(capture_valid || lane_valid || lanes_active || copy));
   // synthesis translate_on
 
 endmodule
