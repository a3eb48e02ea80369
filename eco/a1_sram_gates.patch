diff -ru a/rtl/alp_banks.sv b/rtl/alp_banks.sv
--- a/rtl/alp_banks.sv
+++ b/rtl/alp_banks.sv
@@ -31,6 +31,8 @@
   logic [SLICES-1:0]         mux_bank;
   logic                      mux_bank_load;
   logic                      mux_bank_clk;
+  logic [1:0][SLICES-1:0]    sram_clk_en;
+  logic [1:0][SLICES-1:0]    sram_clk;
 
   // Port select per bank
   always_comb begin
@@ -41,9 +43,29 @@
     end
   end
 
+  // Clock each SRAM and its read registers only while they work
+  // An SRAM needs a clock edge in the cycles of its reads and writes, and
+  // its read registers one cycle after a read, when they take the beat. In
+  // every other cycle the gate holds the clock of the SRAM, of its read
+  // registers and of their clock buffers. The slices of a bank share their
+  // select, so the five gates of a bank open together, each with the copy
+  // of the load that its slice already has.
+  for (genvar bank = 0; bank < 2; bank++) begin : g_sram_clk
+    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
+      assign sram_clk_en[bank][slice] = bank_en[bank] | pin_load[bank][slice];
+
+      alp_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (sram_clk_en[bank][slice]),
+        .test_enable (scan_en),
+        .gated_clk   (sram_clk[bank][slice])
+      );
+    end
+  end
+
   // Bank A
   alp_sram_512x64 u_s0 (
-    .clk   (clk),
+    .clk   (sram_clk[0][0]),
     .en    (bank_en[0]),
     .we    (bank_we[0]),
     .addr  (bank_addr[0]),
@@ -52,7 +74,7 @@
   );
 
   alp_sram_512x64 u_s1 (
-    .clk   (clk),
+    .clk   (sram_clk[0][1]),
     .en    (bank_en[0]),
     .we    (bank_we[0]),
     .addr  (bank_addr[0]),
@@ -61,7 +83,7 @@
   );
 
   alp_sram_512x64 u_s2 (
-    .clk   (clk),
+    .clk   (sram_clk[0][2]),
     .en    (bank_en[0]),
     .we    (bank_we[0]),
     .addr  (bank_addr[0]),
@@ -70,7 +92,7 @@
   );
 
   alp_sram_512x64 u_s3 (
-    .clk   (clk),
+    .clk   (sram_clk[0][3]),
     .en    (bank_en[0]),
     .we    (bank_we[0]),
     .addr  (bank_addr[0]),
@@ -79,7 +101,7 @@
   );
 
   alp_sram_512x32 u_p0 (
-    .clk   (clk),
+    .clk   (sram_clk[0][4]),
     .en    (bank_en[0]),
     .we    (bank_we[0]),
     .addr  (bank_addr[0]),
@@ -89,7 +111,7 @@
 
   // Bank B
   alp_sram_512x64 u_s4 (
-    .clk   (clk),
+    .clk   (sram_clk[1][0]),
     .en    (bank_en[1]),
     .we    (bank_we[1]),
     .addr  (bank_addr[1]),
@@ -98,7 +120,7 @@
   );
 
   alp_sram_512x64 u_s5 (
-    .clk   (clk),
+    .clk   (sram_clk[1][1]),
     .en    (bank_en[1]),
     .we    (bank_we[1]),
     .addr  (bank_addr[1]),
@@ -107,7 +129,7 @@
   );
 
   alp_sram_512x64 u_s6 (
-    .clk   (clk),
+    .clk   (sram_clk[1][2]),
     .en    (bank_en[1]),
     .we    (bank_we[1]),
     .addr  (bank_addr[1]),
@@ -116,7 +138,7 @@
   );
 
   alp_sram_512x64 u_s7 (
-    .clk   (clk),
+    .clk   (sram_clk[1][3]),
     .en    (bank_en[1]),
     .we    (bank_we[1]),
     .addr  (bank_addr[1]),
@@ -125,7 +147,7 @@
   );
 
   alp_sram_512x32 u_p1 (
-    .clk   (clk),
+    .clk   (sram_clk[1][4]),
     .en    (bank_en[1]),
     .we    (bank_we[1]),
     .addr  (bank_addr[1]),
@@ -163,18 +185,21 @@
     mux_bank <= pin_load[1];
   end
 
-  // Register beside the SRAM pins
-  always_ff @(posedge clk) begin
-    for (int bank = 0; bank < 2; bank++) begin
-      for (int slice = 0; slice < 4; slice++) begin
-        if (pin_load[bank][slice]) begin
-          pin_data[bank][64*slice +: 64] <= sram_data[bank][64*slice +: 64];
-        end
-      end
-      if (pin_load[bank][4]) begin
-        pin_pos[bank] <= sram_pos[bank];
+  // Register beside the SRAM pins, on the clock of its SRAM
+  // The registers take the SRAM output at every edge of their gate. A value
+  // taken in a cycle of a write or of a read's own edge is never used,
+  // because the multiplexer loads only in the cycle after a pin_load cycle,
+  // and the SRAM read path keeps the time that a load enable would take.
+  for (genvar bank = 0; bank < 2; bank++) begin : g_pin
+    for (genvar slice = 0; slice < 4; slice++) begin : g_data
+      always_ff @(posedge sram_clk[bank][slice]) begin
+        pin_data[bank][64*slice +: 64] <= sram_data[bank][64*slice +: 64];
       end
     end
+
+    always_ff @(posedge sram_clk[bank][4]) begin
+      pin_pos[bank] <= sram_pos[bank];
+    end
   end
 
   // Bank multiplexer
diff -ru a/rtl/alp_result_queue.sv b/rtl/alp_result_queue.sv
--- a/rtl/alp_result_queue.sv
+++ b/rtl/alp_result_queue.sv
@@ -42,6 +42,8 @@
   logic        read_step;
   logic        write_clk;
   logic        read_clk;
+  logic        sram_clk_en;
+  logic        sram_clk;
 
   // Count entries in the SRAM, including one on its way out
   assign level = write_pointer - read_pointer;
@@ -76,8 +78,18 @@
 
   assign sram_wdata = write_high ? in_data[63:32] : in_data[31:0];
 
+  // Clock the SRAM and the output register only while they work
+  assign sram_clk_en = sram_en | read_high | read_last | (in_valid & bypass);
+
+  alp_clock_gate u_sram_gate (
+    .clk         (clk),
+    .enable      (sram_clk_en),
+    .test_enable (scan_en),
+    .gated_clk   (sram_clk)
+  );
+
   alp_sram_256x32 u_q (
-    .clk   (clk),
+    .clk   (sram_clk),
     .en    (sram_en),
     .we    (sram_we),
     .addr  (sram_addr),
@@ -146,7 +158,7 @@
   end
 
   // Load the output register
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sram_clk) begin
     if (in_valid && bypass) begin
       res_data <= in_data;
     end
