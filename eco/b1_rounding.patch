--- a/rtl/alp_unwrap.sv
+++ b/rtl/alp_unwrap.sv
@@ -58,6 +58,5 @@
   assign tie_now = t[PHASE_BITS-1] & (t[PHASE_BITS-2:0] == '0) & ~t_int[0];
 
-  // A0 rounds half up. B1 rounds half to even by clearing round_up where tie_now is
-  // set, and every later use of the rounding goes through round_up_held.
+  // Keep round_up half up. The register below takes it half to even.
   assign round_up = t[PHASE_BITS-1];
 
@@ -77,5 +76,5 @@
       int_held <= t_int;
       fraction_held <= t[PHASE_BITS-1:0];
-      round_up_held <= round_up;
+      round_up_held <= round_up & ~tie_now;
       tie_held <= tie_now;
       phase_third_held <= phase_third[PHASE_BITS+22:PHASE_BITS];
@@ -89,5 +88,6 @@
 
   // Residual against the estimate. r = PHI - m x E equals round_up x 2^24
-  // minus the fraction of t, so |r| is compared without forming r.
+  // minus the fraction of t, so |r| is compared without forming r. At a tie
+  // the fraction is one half and either rounding gives the same |r|.
   logic [PHASE_BITS:0] fraction_plus_tol;
   logic                out_of_tol;
--- a/tb/alp_model_pkg.sv
+++ b/tb/alp_model_pkg.sv
@@ -177,5 +177,5 @@
   endfunction
 
-  // Fringe unwrap, A0 rounds half up. The order-1 channels share one running estimate, then
+  // Fringe unwrap, B1 rounds half to even. The order-1 channels share one running estimate, then
   // the orders 2 to 4 of each wavelength start from that wavelength's order-1 position, or
   // from the end of the order-1 pass where that channel is dead.
@@ -315,5 +315,5 @@
   function automatic logic [63:0] scan_result(input scan_data_t data, input scan_pos_t pos,
                                               input recipe_words_t recipe, input logic [1:0] mark,
-                                              input bit half_even = 0);
+                                              input bit half_even = 1);
     acc_array_t acc_i;
     acc_array_t acc_q;
--- a/tb/alp_tb.sv
+++ b/tb/alp_tb.sv
@@ -7,5 +7,6 @@
   import alp_model_pkg::*;
 
-  localparam int NUM_CASES = 29;
+  localparam int NUM_CASES = 35;
+  localparam int FIRST_ROUNDING_CASE = 29;
   localparam int CASE_WORDS = 577;
   localparam int STANDARD_CASES = 18;
@@ -19,4 +20,5 @@
   localparam int KIND_NO_ORDER1 = 10;
   localparam int KIND_ONE_COEF = 11;
+  localparam int KIND_ROUNDING = 12;
   localparam int RANDOM_SCANS = 96;
   localparam int FIGURE_GOAL = 1180;
@@ -349,4 +351,7 @@
     recipe_words_t recipe;
     logic [287:0] header;
+    logic [63:0] half_up;
+    string path;
+    int rounded_apart;
     real x;
     real a;
@@ -359,10 +364,12 @@
     worst_x = 0.0;
     worst_a = 0.0;
+    rounded_apart = 0;
     for (int n = 0; n < NUM_CASES; n++) begin
-      $readmemh($sformatf("tests/cases/case_%02d.hex", n), case_mem,
-                n * CASE_WORDS, n * CASE_WORDS + CASE_WORDS - 1);
+      path = n < FIRST_ROUNDING_CASE ? $sformatf("tests/cases/case_%02d.hex", n) :
+             $sformatf("tests/cases/rounding_%02d.hex", n - FIRST_ROUNDING_CASE);
+      $readmemh(path, case_mem, n * CASE_WORDS, n * CASE_WORDS + CASE_WORDS - 1);
       header = case_word(n, 0);
       if (header[287:256] !== 32'hA1BCA5E0 || int'(header[151:144]) != n)
-        fail($sformatf("tests/cases/case_%02d.hex is missing or damaged", n));
+        fail($sformatf("%s is missing or damaged", path));
       for (int w = 0; w < 64; w++)
         recipe[w] = case_word(n, 1 + w)[63:0];
@@ -372,9 +379,22 @@
       end
       case_expect[n] = scan_result(data, pos, recipe, case_mark(n));
+      half_up = scan_result(data, pos, recipe, case_mark(n), 1'b0);
 
-      // Check the model against the generator's own arithmetic
-      if (case_expect[n] !== header[63:0])
-        fail($sformatf("model gives %016h for case %0d, generator %016h (differing: %s)", case_expect[n], n,
-                       header[63:0], differing_fields(case_expect[n], header[63:0])));
+      // Check the model against the generator's own arithmetic, which rounds half up
+      if (half_up !== header[63:0])
+        fail($sformatf("model gives %016h for case %0d, generator %016h (differing: %s)", half_up, n,
+                       header[63:0], differing_fields(half_up, header[63:0])));
+
+      // A rounding case also holds the generator's half-to-even result
+      if (case_kind(n) == KIND_ROUNDING && case_expect[n] !== header[255:192])
+        fail($sformatf("model rounds case %0d half to even as %016h, generator %016h (differing: %s)", n,
+                       case_expect[n], header[255:192], differing_fields(case_expect[n], header[255:192])));
+
+      // Half to even changes a result exactly where half up flags a tie
+      if ((case_expect[n] !== half_up) != half_up[MODEL_TIE_BIT])
+        fail($sformatf("case %0d has tie flag %b, half up %016h, half to even %016h", n,
+                       half_up[MODEL_TIE_BIT], half_up, case_expect[n]));
+      if (case_expect[n] !== half_up)
+        rounded_apart++;
 
       // Check that ordinary scans recover the generator's position, modulo one period
@@ -407,4 +427,5 @@
     $display("model: %0d cases agree with the generator, worst dX %.2e periods, dA %.2e",
              NUM_CASES, worst_x, worst_a);
+    $display("model: %0d cases round differently half to even", rounded_apart);
   endtask
 
