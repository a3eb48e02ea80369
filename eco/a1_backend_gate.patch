diff -ru a/rtl/alp.sv b/rtl/alp.sv
--- a/rtl/alp.sv
+++ b/rtl/alp.sv
@@ -248,6 +248,7 @@
   alp_backend u_backend (
     .clk          (core_clk),
     .rst_n        (core_rst_n),
+    .scan_en      (scan_en),
     .iq_valid     (iq_valid),
     .iq_release   (iq_release),
     .iq_i         (iq_i),
diff -ru a/rtl/alp_backend.sv b/rtl/alp_backend.sv
--- a/rtl/alp_backend.sv
+++ b/rtl/alp_backend.sv
@@ -5,6 +5,7 @@
 (
   input  logic                               clk,
   input  logic                               rst_n,
+  input  logic                               scan_en,
   input  logic                               iq_valid,
   output logic                               iq_release,
   input  logic [CHANNELS*ACC_BITS-1:0]       iq_i,
@@ -66,6 +67,34 @@
   end
 
   assign busy = running || result_valid;
+
+  // Gate the clock of the result logic between results
+  // The step counter and the result handshake stay on the free clock. The
+  // solver's last register write falls on the edge that ends running.
+  logic unit_enable;
+  logic unit_clk;
+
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
+  assign unit_enable = start || running || reset_wake;
+
+  alp_clock_gate u_unit_gate (
+    .clk         (clk),
+    .enable      (unit_enable),
+    .test_enable (scan_en),
+    .gated_clk   (unit_clk)
+  );
   assign iq_release = running && step == RELEASE_STEP;
 
   // Copy the scan parameters
@@ -73,7 +102,7 @@
   logic [TOL_BITS-1:0]              tol_held;
   logic [1:0]                       mark_held;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (start) begin
       coef_held <= iq_coef;
       tol_held <= iq_tol;
@@ -93,7 +122,7 @@
   assign feed_channel = unwrap_channel(feed_position);
 
   alp_phase u_phase (
-    .clk    (clk),
+    .clk    (unit_clk),
     .enable (pipe_enable),
     .i_high (iq_i[ACC_BITS*feed_channel+16 +: 24]),
     .q_high (iq_q[ACC_BITS*feed_channel+16 +: 24]),
@@ -117,7 +146,7 @@
   assign floor_channel = unwrap_channel(floor_position);
   assign weight_product = amp * (AMP_BITS + 16)'(weight_selected);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (pipe_enable) begin
       weight_selected <= iq_weight[WEIGHT_BITS*weight_channel +: WEIGHT_BITS];
       weighted <= weight_product[AMP_BITS+15:AMP_BITS];
@@ -140,7 +169,7 @@
   assign above_floor = weighted >= floor_selected;
   assign coef_product = $signed({1'b0, weighted}) * floor_coef;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (pipe_enable) begin
       channel_weight <= above_floor ? weighted : '0;
       channel_weight_coef <= above_floor ? coef_product : '0;
@@ -165,7 +194,7 @@
   assign scale_step = unwrap_window && step[0];
 
   alp_unwrap u_unwrap (
-    .clk             (clk),
+    .clk             (unit_clk),
     .rst_n           (rst_n),
     .clear           (start),
     .round_step      (round_step),
@@ -183,7 +212,7 @@
   // Count live channels
   logic [4:0] live_count;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge unit_clk or negedge rst_n) begin
     if (!rst_n) begin
       live_count <= '0;
     end else if (start) begin
@@ -197,7 +226,7 @@
   logic [WEIGHT_BITS-1:0] held_weight;
   logic signed [31:0]     held_weight_coef;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unit_clk) begin
     if (scale_step) begin
       held_weight <= channel_weight;
       held_weight_coef <= channel_weight_coef;
@@ -220,7 +249,7 @@
   assign product_coef = coef_held[COEF_BITS*product_wavelength +: COEF_BITS];
 
   alp_solver u_solver (
-    .clk          (clk),
+    .clk          (unit_clk),
     .rst_n        (rst_n),
     .clear        (start),
     .product_low  (product_window && !step[0]),
@@ -265,6 +294,9 @@
   // Keep the buffer in place until it is released
   buffer_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     !running || step > RELEASE_STEP || iq_valid);
+  // Close the gate only with the solver and its multiply pipeline idle
+  gate_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    unit_enable || !(u_solver.active || u_solver.op_issued.valid || u_solver.op_multiplied.valid));
   // synthesis translate_on
 
 endmodule
