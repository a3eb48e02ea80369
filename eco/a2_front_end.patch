diff -ruN a/rtl/alp.sv b/rtl/alp.sv
--- a/rtl/alp.sv
+++ b/rtl/alp.sv
@@ -186,6 +186,7 @@
   alp_recipe u_recipe (
     .clk         (core_clk),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .demod_en    (demod_rcp_en),
     .demod_addr  (demod_rcp_addr),
     .demod_rdata (demod_rcp_rdata),
diff -ruN a/rtl/alp_banks.sv b/rtl/alp_banks.sv
--- a/rtl/alp_banks.sv
+++ b/rtl/alp_banks.sv
@@ -26,6 +26,7 @@
   logic [1:0][BEAT_BITS-1:0] pin_data;
   logic [1:0][POS_BITS-1:0]  pin_pos;
   localparam int SLICES = 5;
+  logic [1:0]                pin_wait;
   logic [1:0][SLICES-1:0]    pin_load;
   logic [SLICES-1:0]         mux_load;
   logic [SLICES-1:0]         mux_bank;
@@ -45,11 +46,13 @@
 
   // Clock each SRAM and its read registers only while they work
   // An SRAM needs a clock edge in the cycles of its reads and writes, and
-  // its read registers one cycle after a read, when they take the beat. In
-  // every other cycle the gate holds the clock of the SRAM, of its read
-  // registers and of their clock buffers. The slices of a bank share their
-  // select, so the five gates of a bank open together, each with the copy
-  // of the load that its slice already has.
+  // its read registers two cycles after a read, when they take the beat. A
+  // read takes longer than a cycle, so the gate stays shut at the edge after
+  // a read, where the output is still changing. In every other cycle the
+  // gate holds the clock of the SRAM, of its read registers and of their
+  // clock buffers. The slices of a bank share their select, so the five
+  // gates of a bank open together, each with the copy of the load that its
+  // slice already has.
   for (genvar bank = 0; bank < 2; bank++) begin : g_sram_clk
     for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
       assign sram_clk_en[bank][slice] = bank_en[bank] | pin_load[bank][slice];
@@ -156,13 +159,17 @@
   );
 
   // Copy the read controls for each SRAM to keep their fan-out local
+  // The registers load at the second edge after the read, which the
+  // constraints time as a two-cycle path.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      pin_wait <= '0;
       pin_load <= '0;
       mux_load <= '0;
     end else begin
       for (int bank = 0; bank < 2; bank++) begin
-        pin_load[bank] <= {SLICES{rd_en & (rd_bank == bank[0])}};
+        pin_wait[bank] <= rd_en & (rd_bank == bank[0]);
+        pin_load[bank] <= {SLICES{pin_wait[bank]}};
       end
       mux_load <= pin_load[0] | pin_load[1];
     end
@@ -186,10 +193,12 @@
   end
 
   // Register beside the SRAM pins, on the clock of its SRAM
-  // The registers take the SRAM output at every edge of their gate. A value
-  // taken in a cycle of a write or of a read's own edge is never used,
-  // because the multiplexer loads only in the cycle after a pin_load cycle,
-  // and the SRAM read path keeps the time that a load enable would take.
+  // The registers take the SRAM output at every edge of their gate. At a
+  // write or at a read's own edge that output is still the last read's
+  // settled word, and it is never used, because the multiplexer loads only
+  // in the cycle after a pin_load cycle. At 8 lanes the next read falls on
+  // the load edge, and the registers take the old word there, which the
+  // constraints hold at that edge.
   for (genvar bank = 0; bank < 2; bank++) begin : g_pin
     for (genvar slice = 0; slice < 4; slice++) begin : g_data
       always_ff @(posedge sram_clk[bank][slice]) begin
@@ -233,6 +242,20 @@
   // Keep the writer and the reader on separate banks
   bank_exclusive: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     !(wr_en && rd_en && wr_bank == rd_bank));
+
+  // Leave each SRAM idle for the edge after a read, and its gate shut there
+  logic [1:0] bank_read;
+
+  assign bank_read = bank_en & ~bank_we;
+
+  bank_a_read_then_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    bank_read[0] |=> !bank_en[0]);
+  bank_b_read_then_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    bank_read[1] |=> !bank_en[1]);
+  bank_a_load_at_second_edge: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    bank_read[0] |=> sram_clk_en[0] == '0);
+  bank_b_load_at_second_edge: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    bank_read[1] |=> sram_clk_en[1] == '0);
   // synthesis translate_on
 
 endmodule
diff -ruN a/rtl/alp_demod_ctrl.sv b/rtl/alp_demod_ctrl.sv
--- a/rtl/alp_demod_ctrl.sv
+++ b/rtl/alp_demod_ctrl.sv
@@ -46,8 +46,8 @@
   localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
   localparam logic [8:0] LAST_BEAT = 9'(BEATS - 1);
   localparam int FETCH_WORDS = 16;
-  localparam int READ_LATENCY = 3;
-  localparam int RECIPE_LATENCY = 2;
+  localparam int READ_LATENCY = 4;
+  localparam int RECIPE_LATENCY = 3;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -72,7 +72,9 @@
   assign next_slot = slot == LAST_SLOT ? '0 : slot + 1'b1;
 
   // Each window word is fetched with the first read of its 16 beats, so it lands in the
-  // window register exactly when that beat reaches the lanes.
+  // window register exactly when that beat reaches the lanes. Recipe reads in READ
+  // fall on the first slot of a beat only, so at 4 to 8 lanes they are at least two
+  // cycles apart, as the recipe SRAM needs.
   assign window_due = next_slot == '0 && next_beat[3:0] == 4'd0 && next_beat[8:4] != 5'd0;
   assign param_due = next_slot == '0 && next_beat >= 9'd1 && next_beat <= 9'(RECIPE_PARAM_WORDS - FETCH_WORDS);
 
@@ -109,17 +111,21 @@
         end
 
         // Channel words 0 to 15, then the first window word with the first read
+        // A recipe read takes two cycles, so every read is followed by an
+        // idle cycle of the SRAM.
         FETCH: begin
-          rcp_en <= 1'b1;
-          fetch_index <= fetch_index + 5'd1;
-          if (fetch_index == 5'(FETCH_WORDS)) begin
-            rcp_addr <= {mark, 6'(RECIPE_WINDOW_WORD)};
-            state <= READ;
-            rd_en <= 1'b1;
-            rd_addr <= '0;
-            slot <= '0;
-          end else begin
-            rcp_addr <= {mark, 2'b00, fetch_index[3:0]};
+          if (!rcp_en) begin
+            rcp_en <= 1'b1;
+            fetch_index <= fetch_index + 5'd1;
+            if (fetch_index == 5'(FETCH_WORDS)) begin
+              rcp_addr <= {mark, 6'(RECIPE_WINDOW_WORD)};
+              state <= READ;
+              rd_en <= 1'b1;
+              rd_addr <= '0;
+              slot <= '0;
+            end else begin
+              rcp_addr <= {mark, 2'b00, fetch_index[3:0]};
+            end
           end
         end
 
diff -ruN a/rtl/alp_recipe.sv b/rtl/alp_recipe.sv
--- a/rtl/alp_recipe.sv
+++ b/rtl/alp_recipe.sv
@@ -3,6 +3,7 @@
 module alp_recipe (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        demod_en,
   input  logic [7:0]  demod_addr,
   output logic [63:0] demod_rdata,
@@ -14,33 +15,60 @@
 );
 
   logic        host_access;
+  logic        sram_en;
+  logic        sram_we;
   logic [63:0] sram_rdata;
+  logic        demod_wait;
   logic        demod_read;
+  logic        host_wait;
   logic        host_read;
+  logic        sram_clk_en;
+  logic        sram_clk;
 
   // Demod port first
   assign host_access = host_en & ~demod_en;
+  assign sram_en = demod_en | host_en;
+  assign sram_we = host_access & host_we;
+
+  // Clock the SRAM and its read register only for accesses and loads
+  // A read outlasts a cycle, so the SRAM must see no edge between a read and
+  // the load of its word. The gate opens only at the edges of accesses and
+  // loads, which are never in the cycle after a read.
+  assign sram_clk_en = sram_en | demod_read | host_read;
+
+  alp_clock_gate u_sram_gate (
+    .clk         (clk),
+    .enable      (sram_clk_en),
+    .test_enable (scan_en),
+    .gated_clk   (sram_clk)
+  );
 
   alp_sram_256x64 u_r (
-    .clk   (clk),
-    .en    (demod_en | host_en),
-    .we    (host_access & host_we),
+    .clk   (sram_clk),
+    .en    (sram_en),
+    .we    (sram_we),
     .addr  (demod_en ? demod_addr : host_addr),
     .wdata (host_wdata),
     .rdata (sram_rdata)
   );
 
   // Read tracking
+  // A read takes two cycles, so its word is loaded at the second edge after
+  // the read, which the constraints time as a two-cycle path.
   logic host_copy;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      demod_wait <= 1'b0;
       demod_read <= 1'b0;
+      host_wait <= 1'b0;
       host_read <= 1'b0;
       host_copy <= 1'b0;
     end else begin
-      demod_read <= demod_en;
-      host_read <= host_access & ~host_we;
+      demod_wait <= demod_en;
+      demod_read <= demod_wait;
+      host_wait <= host_access & ~host_we;
+      host_read <= host_wait;
       host_copy <= host_read;
     end
   end
@@ -51,7 +79,7 @@
   // clock tree as small as those of the other SRAMs.
   logic [63:0] pin_data;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sram_clk) begin
     if (demod_read || host_read) begin
       pin_data <= sram_rdata;
     end
@@ -68,4 +96,34 @@
     end
   end
 
+  // Checks
+  // They wait for a first reset, because from a random start the reset
+  // synchroniser can read as released before the reset pin reaches it.
+  // synthesis translate_off
+  logic reset_seen;
+
+  initial begin
+    reset_seen = 1'b0;
+  end
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Leave the SRAM idle for the edge after a read, and load its word later
+  // The host port meets this by itself. Host accesses act at least six
+  // cycles apart, and a command acts only with enable and busy low, so the
+  // demodulation controller never reads beside the host.
+  logic sram_read;
+
+  assign sram_read = sram_en & ~sram_we;
+
+  recipe_read_then_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    sram_read |=> !sram_en);
+  recipe_load_at_second_edge: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    sram_read |=> !(demod_read || host_read));
+  // synthesis translate_on
+
 endmodule
diff -ruN a/rtl/alp_result_queue.sv b/rtl/alp_result_queue.sv
--- a/rtl/alp_result_queue.sv
+++ b/rtl/alp_result_queue.sv
@@ -26,7 +26,9 @@
   logic [7:0]  write_pointer;
   logic [7:0]  read_pointer;
   logic        write_high;
+  logic        read_low_wait;
   logic        read_high;
+  logic        read_high_wait;
   logic        read_last;
   logic        reading;
   logic        output_free;
@@ -51,7 +53,7 @@
   assign empty = (level == 8'd0) & ~res_valid;
 
   // Bypass the SRAM when it holds nothing
-  assign reading = read_high | read_last;
+  assign reading = read_low_wait | read_high | read_high_wait | read_last;
   assign output_free = ~res_valid | res_ready;
   assign bypass = (level == 8'd0) & ~write_high & ~reading & output_free;
   assign in_ready = write_high | bypass;
@@ -61,8 +63,10 @@
 
   // Write the low word before the entry is taken. This relies on the back end
   // holding in_data while it waits, and a bypass in the same cycle leaves the
-  // written word unused.
-  assign start_write = ~write_high & ~read_high & ~start_read & in_valid & ~full;
+  // written word unused. A read takes two cycles, so no write falls in the
+  // cycle after either word's read.
+  assign start_write = ~write_high & ~read_low_wait & ~read_high & ~read_high_wait
+                     & ~start_read & in_valid & ~full;
 
   // Drive the SRAM port
   assign sram_en = start_read | read_high | start_write | write_high;
@@ -98,16 +102,22 @@
   );
 
   // Sequence the two words of each entry
+  // A read leaves the SRAM idle for a cycle and lands at the second edge
+  // after it, which the constraints time as a two-cycle path.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_high <= 1'b0;
+      read_low_wait <= 1'b0;
       read_high <= 1'b0;
+      read_high_wait <= 1'b0;
       read_last <= 1'b0;
       res_valid <= 1'b0;
     end else begin
       write_high <= start_write & ~bypass;
-      read_high <= start_read;
-      read_last <= read_high;
+      read_low_wait <= start_read;
+      read_high <= read_low_wait;
+      read_high_wait <= read_high;
+      read_last <= read_high_wait;
 
       if (read_last || (in_valid && bypass)) begin
         res_valid <= 1'b1;
@@ -193,6 +203,16 @@
     level <= 8'(ENTRIES));
   read_without_bypass: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     !(reading && bypass));
+
+  // Leave the SRAM idle for the edge after a read, and load its word later
+  logic sram_read;
+
+  assign sram_read = sram_en & ~sram_we;
+
+  queue_read_then_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    sram_read |=> !sram_en);
+  queue_load_at_second_edge: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    sram_read |=> !(read_high || read_last || (in_valid && bypass)));
   // synthesis translate_on
 
 endmodule
