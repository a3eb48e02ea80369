diff -ru a/rtl/alp.sv b/rtl/alp.sv
--- a/rtl/alp.sv
+++ b/rtl/alp.sv
@@ -151,6 +151,7 @@
 
   // Sample and position SRAMs
   logic                 rd_en;
+  logic                 rd_fetch;
   logic                 rd_bank;
   logic [8:0]           rd_addr;
   logic [BEAT_BITS-1:0] rd_data;
@@ -165,7 +166,7 @@
     .wr_addr (wr_addr),
     .wr_data (wr_data),
     .wr_pos  (wr_pos),
-    .rd_en   (rd_en),
+    .rd_en   (rd_fetch),
     .rd_bank (rd_bank),
     .rd_addr (rd_addr),
     .rd_data (rd_data),
@@ -218,6 +219,7 @@
     .read_start (read_start),
     .read_done  (read_done),
     .rd_en      (rd_en),
+    .rd_fetch   (rd_fetch),
     .rd_bank    (rd_bank),
     .rd_addr    (rd_addr),
     .rd_data    (rd_data),
@@ -360,4 +362,24 @@
   // Scan chains are stitched in the layout
   assign scan_out = '0;
 
+  // Checks
+  // The bank unit sees only the first slot of each beat, so the writer is
+  // kept off the bank that is read in every slot here.
+  // synthesis translate_off
+  logic reset_seen;
+
+  initial begin
+    reset_seen = 1'b0;
+  end
+
+  always @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  read_write_apart: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
+    !(wr_en && rd_en && wr_bank == rd_bank));
+  // synthesis translate_on
+
 endmodule
diff -ru a/rtl/alp_demod.sv b/rtl/alp_demod.sv
--- a/rtl/alp_demod.sv
+++ b/rtl/alp_demod.sv
@@ -15,6 +15,7 @@
   output logic                             read_start,
   output logic                             read_done,
   output logic                             rd_en,
+  output logic                             rd_fetch,
   output logic                             rd_bank,
   output logic [8:0]                       rd_addr,
   input  logic [BEAT_BITS-1:0]             rd_data,
@@ -63,6 +64,7 @@
     .read_start    (read_start),
     .read_done     (read_done),
     .rd_en         (rd_en),
+    .rd_fetch      (rd_fetch),
     .rd_bank       (rd_bank),
     .rd_addr       (rd_addr),
     .rcp_en        (rcp_en),
diff -ru a/rtl/alp_demod_ctrl.sv b/rtl/alp_demod_ctrl.sv
--- a/rtl/alp_demod_ctrl.sv
+++ b/rtl/alp_demod_ctrl.sv
@@ -17,6 +17,7 @@
   output logic                 read_start,
   output logic                 read_done,
   output logic                 rd_en,
+  output logic                 rd_fetch,
   output logic                 rd_bank,
   output logic [8:0]           rd_addr,
 
@@ -182,6 +183,12 @@
     end
   end
 
+  // Fetch each beat from the SRAMs once
+  // The slots of a beat read the same address, so the SRAMs are enabled on
+  // the first slot alone and the bank's read registers hold the beat for the
+  // others.
+  assign rd_fetch = rd_en && slot == '0;
+
   // Track bank reads to their data
   logic [READ_LATENCY-1:0]                read_valid;
   logic [READ_LATENCY-1:0][SLOT_BITS-1:0] read_slot;
