--- a/tb/alp_regs_tb.sv
+++ b/tb/alp_regs_tb.sv
@@ -24,6 +24,9 @@
   localparam logic [11:0] MAPPED_END = 12'h040;
   localparam logic [31:0] ID_VALUE = 32'h414C_5000;
 
+  // STATUS bit of the scan-overrun flag
+  localparam int OVERRUN_BIT = 8;
+
   // IRQ_STATUS bits
   localparam int RESULT_BIT = 0;
   localparam int DROP_BIT = 1;
@@ -40,12 +43,14 @@
   localparam int WORD_RESIDUAL = 55;
 
   // Event inputs, one bit each in a plan
-  localparam logic [5:0] FIRE_SCAN_DONE = 6'b000001;
-  localparam logic [5:0] FIRE_DROP = 6'b000010;
-  localparam logic [5:0] FIRE_EARLY_SOS = 6'b000100;
-  localparam logic [5:0] FIRE_EXTRA_BEATS = 6'b001000;
-  localparam logic [5:0] FIRE_ABORT = 6'b010000;
-  localparam logic [5:0] FIRE_RESULT = 6'b100000;
+  localparam logic [6:0] FIRE_SCAN_DONE = 7'b0000001;
+  localparam logic [6:0] FIRE_DROP = 7'b0000010;
+  localparam logic [6:0] FIRE_EARLY_SOS = 7'b0000100;
+  localparam logic [6:0] FIRE_EXTRA_BEATS = 7'b0001000;
+  localparam logic [6:0] FIRE_ABORT = 7'b0010000;
+  localparam logic [6:0] FIRE_RESULT = 7'b0100000;
+  localparam logic [6:0] FIRE_OVERRUN = 7'b1000000;
+  localparam logic [6:0] FIRE_ALL = 7'h7F;
 
   // Result words of each flag combination
   localparam logic [63:0] WORD_GOOD = 64'h0040_1234_0ABC_DEF0;
@@ -78,6 +83,7 @@
   logic        ev_early_sos = 1'b0;
   logic        ev_extra_beats = 1'b0;
   logic        ev_abort = 1'b0;
+  logic        ev_overrun = 1'b0;
   logic        ev_result = 1'b0;
   logic [63:0] result_data = '0;
   logic [7:0]  queue_level = '0;
@@ -112,6 +118,7 @@
     .ev_early_sos   (ev_early_sos),
     .ev_extra_beats (ev_extra_beats),
     .ev_abort       (ev_abort),
+    .ev_overrun     (ev_overrun),
     .ev_result      (ev_result),
     .result_data    (result_data),
     .queue_level    (queue_level),
@@ -141,6 +148,7 @@
   longint events_fired = 0;
   longint irq_cycles = 0;
   longint recipe_pulses = 0;
+  longint status_reads = 0;
   string  section = "start";
 
   // Reference registers, valid from the first reset on
@@ -155,6 +163,16 @@
   logic [7:0]  model_recipe_addr;
   logic [63:0] model_recipe_wdata;
   logic        model_irq;
+  logic        model_overrun;
+
+  // Flag cases since the last STATUS read, and STATUS reads compared after each
+  localparam int FLAG_SET = 0;
+  localparam int FLAG_CLEAR = 1;
+  localparam int FLAG_SET_ON_CLEAR = 2;
+  localparam int FLAG_KEPT = 3;
+  bit [3:0]    flag_pending;
+  bit [3:0]    capture_flag;
+  longint      flag_reads [4] = '{0, 0, 0, 0};
 
   // Result of the last access, taken by the slave two core edges after it acts
   longint      capture_cycle = -1;
@@ -190,6 +208,8 @@
     model_recipe_addr = '0;
     model_recipe_wdata = '0;
     model_irq = 1'b0;
+    model_overrun = 1'b0;
+    flag_pending = '0;
     capture_cycle = -1;
     pulses_owed.delete();
   endfunction
@@ -201,7 +221,7 @@
     case (offset)
       ID_OFFSET: value = ID_VALUE;
       CTRL_OFFSET: value = {29'd0, model_mark, model_enable};
-      STATUS_OFFSET: value = {29'd0, queue_full, queue_empty, busy};
+      STATUS_OFFSET: value = {23'd0, model_overrun, 5'd0, queue_full, queue_empty, busy};
       IRQ_STATUS_OFFSET: value = {25'd0, model_status};
       IRQ_ENABLE_OFFSET: value = {25'd0, model_irq_enable};
       SCAN_COUNT_OFFSET: value = model_scans;
@@ -251,6 +271,8 @@
     logic [63:0] next_recipe_wdata;
     logic [6:0]  set;
     logic [6:0]  clear;
+    logic        overrun_clear;
+    logic        status_write;
     logic [11:0] offset;
     logic [72:0] pulse;
     bit          mapped;
@@ -272,6 +294,11 @@
       if (!capture_write)
         check(acc_rdata === capture_data,
               $sformatf("read of %03h gave %08h, expected %08h", capture_offset, acc_rdata, capture_data));
+      if (!capture_write && capture_offset == STATUS_OFFSET) begin
+        status_reads++;
+        for (int k = 0; k < 4; k++)
+          flag_reads[k] += capture_flag[k];
+      end
     end
 
     // Compare a recipe port pulse with the command that owes it
@@ -297,6 +324,8 @@
     next_scans = model_scans;
     next_drops = model_drops;
     clear = '0;
+    overrun_clear = 1'b0;
+    status_write = 1'b0;
 
     // Act on an access at the edge where axi_clk_en is high
     if (acc_req === 1'b1 && axi_clk_en === 1'b1) begin
@@ -310,6 +339,10 @@
       capture_offset = offset;
       capture_err = !mapped || refused;
       capture_data = mapped ? register_value(offset) : '0;
+      if (!acc_write && offset == STATUS_OFFSET) begin
+        capture_flag = flag_pending;
+        flag_pending = '0;
+      end
       if (acc_write) begin
         writes++;
         if (mapped && !refused) begin
@@ -319,6 +352,10 @@
                 next_enable = acc_wdata[0];
                 next_mark = acc_wdata[2:1];
               end
+            STATUS_OFFSET: begin
+              status_write = 1'b1;
+              overrun_clear = acc_wstrb[1] && acc_wdata[OVERRUN_BIT];
+            end
             IRQ_STATUS_OFFSET:
               if (acc_wstrb[0])
                 clear = acc_wdata[6:0];
@@ -373,6 +410,19 @@
         next_status[b] = model_status[b];
     end
 
+    // Note the flag case of this edge
+    if (ev_overrun && overrun_clear)
+      flag_pending[FLAG_SET_ON_CLEAR] = 1'b1;
+    else if (ev_overrun && !model_overrun)
+      flag_pending[FLAG_SET] = 1'b1;
+    else if (overrun_clear && model_overrun)
+      flag_pending[FLAG_CLEAR] = 1'b1;
+    else if (status_write && model_overrun && !ev_overrun)
+      flag_pending[FLAG_KEPT] = 1'b1;
+
+    // An overrun wins over a W1C in the same edge, as an event does in IRQ_STATUS
+    model_overrun = ev_overrun | (model_overrun & !overrun_clear);
+
     // The request is a register of the enabled status
     model_irq = (model_status & model_irq_enable) != 7'd0;
 
@@ -405,19 +455,20 @@
   bit         last_edge_axi = 1'b0;
   bit         hold_phase = 1'b0;
   longint     acting_cycle = -100;
-  logic [5:0] planned_kinds [longint];
+  logic [6:0] planned_kinds [longint];
   logic [63:0] planned_word [longint];
 
   function automatic logic [63:0] random_word();
     return {$urandom, $urandom};
   endfunction
 
-  function automatic void drive_events(input logic [5:0] kinds, input logic [63:0] word);
+  function automatic void drive_events(input logic [6:0] kinds, input logic [63:0] word);
     ev_scan_done = ev_scan_done | kinds[0];
     ev_drop = ev_drop | kinds[1];
     ev_early_sos = ev_early_sos | kinds[2];
     ev_extra_beats = ev_extra_beats | kinds[3];
     ev_abort = ev_abort | kinds[4];
+    ev_overrun = ev_overrun | kinds[6];
     if (kinds[5]) begin
       ev_result = 1'b1;
       result_data = word;
@@ -426,7 +477,7 @@
   endfunction
 
   // Plan events for a later core edge. Events for the next edge are driven at once.
-  task automatic plan(input longint target, input logic [5:0] kinds, input logic [63:0] word = WORD_GOOD);
+  task automatic plan(input longint target, input logic [6:0] kinds, input logic [63:0] word = WORD_GOOD);
     if (target <= core_cycle)
       $fatal(1, "%s: plan for edge %0d at edge %0d", section, target, core_cycle);
     if (target == core_cycle + 1) begin
@@ -445,7 +496,7 @@
     @(posedge core_clk);
     #1;
     last_edge_axi = axi_clk_en;
-    {ev_scan_done, ev_drop, ev_early_sos, ev_extra_beats, ev_abort, ev_result} = '0;
+    {ev_scan_done, ev_drop, ev_early_sos, ev_extra_beats, ev_abort, ev_result, ev_overrun} = '0;
     result_data = random_word();
     if (planned_kinds.exists(core_cycle + 1)) begin
       drive_events(planned_kinds[core_cycle + 1],
@@ -666,7 +717,7 @@
     logic [31:0] result_low;
     logic [31:0] result_high;
     logic [63:0] word;
-    logic [5:0]  kinds;
+    logic [6:0]  kinds;
     logic        error;
     longint      first;
     longint      read_start;
@@ -792,7 +843,7 @@
       earliest = core_cycle + 4;
       acting = start_edge(earliest) + 2;
       for (int target = -2; target <= 2; target++)
-        plan(acting + target, (target + 2 + phase) % 2 ? 6'h3F : FIRE_DROP | FIRE_ABORT, WORD_BOTH);
+        plan(acting + target, (target + 2 + phase) % 2 ? FIRE_ALL : FIRE_DROP | FIRE_ABORT, WORD_BOTH);
       begin_access(1'b1, IRQ_STATUS_OFFSET, 32'hFFFF_FFFF, 4'hF, earliest);
       end_access(value, error);
       read_register(IRQ_STATUS_OFFSET, value);
@@ -804,6 +855,94 @@
     end
   endtask
 
+  // STATUS.overrun, set by ev_overrun and cleared by a W1C in byte lane 1 or by rst_n
+  task automatic run_overrun();
+    localparam logic [11:0] KEEP_OFFSET [6] = '{STATUS_OFFSET, STATUS_OFFSET, STATUS_OFFSET, STATUS_OFFSET,
+        IRQ_STATUS_OFFSET, IRQ_ENABLE_OFFSET};
+    localparam logic [31:0] KEEP_DATA [6] = '{32'hFFFF_FEFF, 32'h0000_0100, 32'hFFFF_FFFF, 32'h0000_0000,
+        32'hFFFF_FFFF, 32'h0000_017F};
+    localparam logic [3:0] KEEP_STROBE [6] = '{4'hF, 4'hD, 4'h0, 4'h2, 4'hF, 4'hF};
+    localparam logic [3:0] CLEAR_STROBE [3] = '{4'h2, 4'hF, 4'h3};
+    logic [31:0] value;
+    logic        error;
+    longint      acting;
+    longint      earliest;
+    longint      target;
+
+    // Enable every interrupt so that a request from the flag shows
+    start_section("scan-overrun flag");
+    write_register(IRQ_ENABLE_OFFSET, 32'h7F);
+    clear_all();
+    write_register(STATUS_OFFSET, 32'h100, 4'h2);
+
+    // Set on each phase of axi_clk_en
+    for (int phase = 0; phase < 2; phase++) begin
+      target = edge_with_phase(core_cycle + 2, 1'(phase));
+      plan(target, FIRE_OVERRUN);
+      while (core_cycle < target + 3)
+        tick();
+      check(irq_request === 1'b0, $sformatf("irq_request %b after an overrun", irq_request));
+      read_register(STATUS_OFFSET, value);
+      check(value[OVERRUN_BIT] === 1'b1,
+            $sformatf("STATUS %08h after an overrun with axi_clk_en %0d", value, phase));
+      write_register(STATUS_OFFSET, 32'h100, 4'h2);
+      read_register(STATUS_OFFSET, value);
+      check(value[OVERRUN_BIT] === 1'b0, $sformatf("STATUS %08h after a W1C of bit 8", value));
+    end
+
+    // Keep it through writes without a 1 in bit 8 of byte lane 1, and writes elsewhere
+    plan(core_cycle + 1, FIRE_OVERRUN);
+    foreach (KEEP_OFFSET[index]) begin
+      begin_access(1'b1, KEEP_OFFSET[index], KEEP_DATA[index], KEEP_STROBE[index]);
+      end_access(value, error);
+      check(error === 1'b0,
+            $sformatf("write of %08h to %03h answered SLVERR", KEEP_DATA[index], KEEP_OFFSET[index]));
+      read_register(STATUS_OFFSET, value);
+      check(value[OVERRUN_BIT] === 1'b1, $sformatf("STATUS %08h after writing %08h to %03h with wstrb %b", value,
+                                                 KEEP_DATA[index], KEEP_OFFSET[index], KEEP_STROBE[index]));
+    end
+
+    // Clear it with a 1 in bit 8 under several strobes
+    foreach (CLEAR_STROBE[index]) begin
+      plan(core_cycle + 1, FIRE_OVERRUN);
+      write_register(STATUS_OFFSET, 32'hFFFF_FFFF, CLEAR_STROBE[index]);
+      read_register(STATUS_OFFSET, value);
+      check(value[OVERRUN_BIT] === 1'b0,
+            $sformatf("STATUS %08h after a W1C with wstrb %b", value, CLEAR_STROBE[index]));
+    end
+
+    // W1C against an overrun in the edges around it, from a clear and from a set flag
+    for (int held = 0; held < 2; held++) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        write_register(STATUS_OFFSET, 32'h100, 4'h2);
+        if (held)
+          plan(core_cycle + 1, FIRE_OVERRUN);
+        earliest = core_cycle + 3;
+        acting = start_edge(earliest) + 2;
+        plan(acting + offset, FIRE_OVERRUN);
+        begin_access(1'b1, STATUS_OFFSET, 32'h100, 4'h2, earliest);
+        end_access(value, error);
+        read_register(STATUS_OFFSET, value);
+        check(value[OVERRUN_BIT] === (offset >= 0),
+              $sformatf("STATUS %08h after an overrun %0d core edges from a W1C (axi_clk_en %0d then, flag %0d before)",
+                        value, offset, (offset % 2 == 0), held));
+      end
+    end
+
+    // Clear it with rst_n, including an overrun while rst_n is low
+    plan(core_cycle + 1, FIRE_OVERRUN);
+    ticks(2);
+    #1.5;
+    rst_n = 1'b0;
+    #0.2;
+    check_reset_outputs("at once after rst_n fell");
+    plan(core_cycle + 2, FIRE_OVERRUN);
+    ticks(3);
+    rst_n = 1'b1;
+    read_register(STATUS_OFFSET, value);
+    check(value === 32'h2, $sformatf("STATUS %08h after rst_n with the flag set", value));
+  endtask
+
   // irq_request one core cycle behind IRQ_STATUS and IRQ_ENABLE
   task automatic run_irq();
     logic [31:0] data;
@@ -924,7 +1063,7 @@
     write_register(IRQ_ENABLE_OFFSET, 32'h7F);
     begin_access(1'b1, IRQ_STATUS_OFFSET, 32'h1, 4'h1, core_cycle + 6);
     for (longint target = core_cycle + 1; target < acting_cycle + 4; target++)
-      plan(target, 6'h3F, WORD_BOTH);
+      plan(target, FIRE_ALL, WORD_BOTH);
     while (core_cycle < acting_cycle - 1)
       tick();
 
@@ -939,7 +1078,7 @@
       tick();
     raise_strobe(CTRL_OFFSET, 32'h7);
     for (int k = 0; k < 4; k++) begin
-      plan(core_cycle + 1, 6'h3F, WORD_BOTH);
+      plan(core_cycle + 1, FIRE_ALL, WORD_BOTH);
       tick();
     end
     while (!last_edge_axi)
@@ -979,8 +1118,8 @@
 
   // Random events, accesses, inputs and rare resets
   task automatic run_random();
-    logic [5:0]  kinds;
-    logic [5:0]  burst_kinds;
+    logic [6:0]  kinds;
+    logic [6:0]  burst_kinds;
     logic [63:0] word;
     int          burst = 0;
     int          choice;
@@ -994,9 +1133,12 @@
       kinds = '0;
       for (int k = 0; k < 6; k++)
         kinds[k] = $urandom_range(0, 9) == 0;
+
+      // Overruns are rarer, so that a read often meets the flag as the last write left it
+      kinds[6] = $urandom_range(0, 39) == 0;
       if (burst == 0 && $urandom_range(0, 39) == 0) begin
         burst = $urandom_range(2, 12);
-        burst_kinds = 6'(1 << $urandom_range(0, 5));
+        burst_kinds = 7'(1 << $urandom_range(0, 6));
       end
       if (burst > 0) begin
         kinds |= burst_kinds;
@@ -1024,10 +1166,17 @@
         acc_wdata = $urandom;
         if (choice < 45) begin
           acc_write = 1'b0;
-          acc_addr = ($urandom_range(0, 1) == 0) ? 12'(IRQ_STATUS_OFFSET + 4 * $urandom_range(0, 3)) : offset;
-        end else if (choice < 70) begin
+          acc_addr = ($urandom_range(0, 1) == 0) ? 12'(STATUS_OFFSET + 4 * $urandom_range(0, 4)) : offset;
+        end else if (choice < 60) begin
           acc_write = 1'b1;
           acc_addr = IRQ_STATUS_OFFSET;
+        end else if (choice < 70) begin
+          acc_write = 1'b1;
+          acc_addr = STATUS_OFFSET;
+          acc_wstrb = 4'($urandom);
+          acc_wdata[OVERRUN_BIT] = $urandom_range(0, 3) != 0;
+          if ($urandom_range(0, 3) != 0)
+            plan(core_cycle + $urandom_range(1, 3), FIRE_OVERRUN);
         end else if (choice < 78) begin
           acc_write = 1'b1;
           acc_addr = IRQ_ENABLE_OFFSET;
@@ -1069,7 +1218,7 @@
 
       tick();
     end
-    {ev_scan_done, ev_drop, ev_early_sos, ev_extra_beats, ev_abort, ev_result} = '0;
+    {ev_scan_done, ev_drop, ev_early_sos, ev_extra_beats, ev_abort, ev_result, ev_overrun} = '0;
     read_all();
   endtask
 
@@ -1094,6 +1243,7 @@
     run_access();
     run_events();
     run_races();
+    run_overrun();
     run_irq();
     run_recipe();
 
@@ -1101,10 +1251,12 @@
     run_reset_middle(1'b1);
     run_events();
     run_races();
+    run_overrun();
     run_irq();
     run_reset_middle(1'b0);
     run_events();
     run_races();
+    run_overrun();
     run_irq();
     run_recipe();
 
@@ -1112,8 +1264,18 @@
     ticks(8);
     check(pulses_owed.size() == 0, "a recipe command had no rcp_en pulse");
 
-    $display("regs: %0d checks, %0d errors (%0d reads, %0d writes, %0d events, %0d cycles of irq_request)",
-             checks, errors, reads, writes, events_fired, irq_cycles);
+    // Fail a run in which a flag case was never read back
+    section = "flag coverage";
+    check(flag_reads[FLAG_SET] != 0, "no STATUS read after an overrun set the flag");
+    check(flag_reads[FLAG_CLEAR] != 0, "no STATUS read after a W1C cleared the flag");
+    check(flag_reads[FLAG_SET_ON_CLEAR] != 0, "no STATUS read after an overrun met a W1C");
+    check(flag_reads[FLAG_KEPT] != 0, "no STATUS read after a write that kept the flag");
+
+    $write("regs: %0d checks, %0d errors (%0d reads, %0d writes, %0d events, %0d cycles of irq_request)",
+           checks, errors, reads, writes, events_fired, irq_cycles);
+    $display(", %0d STATUS reads, overrun read after %0d sets, %0d clears, %0d sets on a W1C, %0d writes kept it",
+             status_reads, flag_reads[FLAG_SET], flag_reads[FLAG_CLEAR], flag_reads[FLAG_SET_ON_CLEAR],
+             flag_reads[FLAG_KEPT]);
     if (errors != 0) begin
       $display("REGS FAIL");
       $fatal(1, "%0d of %0d checks failed", errors, checks);
