diff -ruN a/rtl/alp_backend.sv b/rtl/alp_backend.sv
--- a/rtl/alp_backend.sv
+++ b/rtl/alp_backend.sv
@@ -204,27 +204,50 @@
     end
   end
 
-  // Sums and solve
+  // Decode the solver's product controls one step ahead
+  // Decoded from the step counter in the same cycle, the operand select and
+  // the coefficient took about 1.5 ns in front of the solver's multipliers.
+  logic [6:0]                  product_step;
   logic [3:0]                  product_channel;
   logic [1:0]                  product_wavelength;
   logic                        product_window;
+  logic                        product_low;
+  logic                        product_high;
   logic signed [COEF_BITS-1:0] product_coef;
+
+  assign product_step = step + 7'd1;
+  assign product_channel = unwrap_channel(4'(product_step[6:1] - 6'd8));
+  assign product_wavelength = product_channel[3:2];
+  assign product_window = running && product_step >= PRODUCT_FIRST_STEP && product_step <= PRODUCT_LAST_STEP;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      product_low <= 1'b0;
+      product_high <= 1'b0;
+    end else begin
+      product_low <= product_window && !product_step[0];
+      product_high <= product_window && product_step[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (product_window) begin
+      product_coef <= coef_held[COEF_BITS*product_wavelength +: COEF_BITS];
+    end
+  end
+
+  // Sums and solve
   logic signed [31:0]          position;
   logic signed [19:0]          asymmetry;
   logic                        solution_valid;
   logic                        saturated;
 
-  assign product_channel = unwrap_channel(4'(step[6:1] - 6'd8));
-  assign product_wavelength = product_channel[3:2];
-  assign product_window = running && step >= PRODUCT_FIRST_STEP && step <= PRODUCT_LAST_STEP;
-  assign product_coef = coef_held[COEF_BITS*product_wavelength +: COEF_BITS];
-
   alp_solver u_solver (
     .clk          (clk),
     .rst_n        (rst_n),
     .clear        (start),
-    .product_low  (product_window && !step[0]),
-    .product_high (product_window && step[0]),
+    .product_low  (product_low),
+    .product_high (product_high),
     .estimate     (channel_position),
     .weight       (held_weight),
     .weight_coef  (held_weight_coef),
