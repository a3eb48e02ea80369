--- a/rtl/alp.sv
+++ b/rtl/alp.sv
@@ -341,4 +341,5 @@
     .ev_extra_beats (ev_extra_beats),
     .ev_abort       (ev_abort),
+    .ev_overrun     (bank_overrun),
     .ev_result      (result_valid & result_ready),
     .result_data    (result_data),
--- a/rtl/alp_regs.sv
+++ b/rtl/alp_regs.sv
@@ -28,4 +28,5 @@
   input  logic        ev_extra_beats,
   input  logic        ev_abort,
+  input  logic        ev_overrun,
   input  logic        ev_result,
   input  logic [63:0] result_data,
@@ -59,4 +60,6 @@
   logic [31:0]         drop_count;
   logic [63:0]         last_result;
+  logic                overrun;
+  logic                overrun_clear;
 
   // Take the access at the core edge that closes its axi_clk cycle
@@ -81,4 +84,5 @@
         read_value[STATUS_QUEUE_EMPTY] = queue_empty;
         read_value[STATUS_QUEUE_FULL] = queue_full;
+        read_value[STATUS_OVERRUN] = overrun;
       end
       REG_IRQ_STATUS: read_value[IRQ_BITS-1:0] = irq_status;
@@ -187,4 +191,16 @@
     end
   end
+
+  // Hold the scan-overrun flag until the host writes 1 to it. An overrun in the cycle of
+  // that write sets it again, as an event does in IRQ_STATUS.
+  assign overrun_clear = write_access && offset == REG_STATUS && acc_wstrb[1] && acc_wdata[STATUS_OVERRUN];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun <= 1'b0;
+    end else begin
+      overrun <= ev_overrun | (overrun & ~overrun_clear);
+    end
+  end
 
   // Keep the last result
--- a/tb/alp_model_pkg.sv
+++ b/tb/alp_model_pkg.sv
@@ -381,3 +381,8 @@
   endfunction
 
+  // STATUS.overrun after one core edge, where an overrun wins over a clear
+  function automatic bit overrun_next(input bit flag, input bit set, input bit clear);
+    return set | (flag & ~clear);
+  endfunction
+
 endpackage
--- a/tb/alp_tb.sv
+++ b/tb/alp_tb.sv
@@ -180,7 +180,8 @@
   event    scan_half;
 
-  // Result link policy: 0 never ready, 1 always, 2 random
+  // Result link policy: 0 never ready, 1 always, 2 random, 3 until ready_limit results
   int      ready_mode = 1;
   int      ready_percent = 50;
+  int      ready_limit = 0;
 
   // irq edges, as core edge numbers
@@ -745,4 +746,5 @@
         0: res_ready = 1'b0;
         1: res_ready = 1'b1;
+        3: res_ready = results_seen < ready_limit;
         default: res_ready = $urandom_range(99) < ready_percent;
       endcase
@@ -2201,4 +2203,220 @@
   endtask
 
+  // Make one overrun from a stalled link. One result leaves late in a scan dropped at a full
+  // bank, so the lanes start on the next bank, and the next scan, sampled at a fixed phase of
+  // core_clk, meets that bank being read. A W1C follows after the given delay (none if it is
+  // negative). The irq rise and the W1C are returned as core edges after the sampling.
+  task automatic overrun_round(input int serial, input bit axi_next, input int delay, input bit last,
+                               input longint offset, ref int cases[$], inout int drops, inout int taken,
+                               output longint rise, output longint clear);
+    logic [1:0] resp;
+    longint ref_edge;
+    realtime sample_time;
+
+    // Check the drops so far, and clear IRQ_STATUS.drop so that irq marks the next one
+    wait_serial(serial, 380);
+    expect_reg(REG_DROP_COUNT, drops, "DROP_COUNT before an overrun");
+    reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_DROP);
+
+    // Let one result go
+    wait_serial(serial, 420);
+    ready_limit = results_seen + 1;
+    ready_mode = 3;
+
+    // Start the next scans
+    wait_driver_idle();
+    irq_rise_edge = -1;
+    wait_window(0, axi_next, ref_edge, sample_time);
+    send_scan(cases[serial % cases.size()], 512, 0, 0, 1'b0);
+    send_scan(cases[(serial + 1) % cases.size()]);
+    drops++;
+    taken++;
+    if (!last) begin
+      send_scan(cases[(serial + 2) % cases.size()], 512, 0, 0, 1'b0);
+      drops++;
+    end
+    wait_until(sample_time, ref_edge);
+
+    // Meet the start of scan with a W1C
+    clear = -1000;
+    if (delay >= 0) begin
+      ticks(delay);
+      axi_write(REG_STATUS, 32'd1 << STATUS_OVERRUN, 4'b0010, resp);
+      clear = write_accept_edge + offset - ref_edge;
+    end
+    ticks(40);
+    if (results_seen != ready_limit)
+      note_error($sformatf("%0d results left the stalled link, expected %0d", results_seen, ready_limit));
+    if (irq_rise_edge < 0)
+      fail($sformatf("no drop at the start of scan %0d", serial + 1));
+    rise = irq_rise_edge - ref_edge;
+  endtask
+
+  // STATUS.overrun is set by a scan that meets its bank being read, not by one that meets a
+  // full bank. It holds through rst_axi_n, rst_adc_n and writes that do not clear it, and is
+  // cleared by a write of 1 in its byte lane and by rst_core_n. A W1C is then swept across
+  // the overrun.
+  task automatic run_overrun();
+    localparam int SWEEP_ROUNDS = 12;
+    logic [31:0] status;
+    logic [1:0] resp;
+    longint offset;
+    longint rise;
+    longint clear;
+    longint rise_phase [2];
+    longint set_edge;
+    int cases [$];
+    int serial;
+    int drops;
+    int taken;
+    int clear_later;
+    int clear_earlier;
+    int same_cycle;
+    bit aligned;
+    bit expected;
+    start_block();
+    load_recipe_set(0);
+    set_ctrl(1'b1, case_mark(0));
+    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_DROP);
+    clear_irq_status();
+    for (int n = 0; n < STANDARD_CASES; n++)
+      if (case_mark(n) == case_mark(0))
+        cases.push_back(n);
+
+    // Fill every stage with the link stalled, then drop a scan at a full bank
+    ready_mode = 0;
+    for (int n = 0; n < STALL_CAPACITY; n++)
+      send_scan(cases[n % cases.size()]);
+    send_scan(cases[0], 512, 0, 0, 1'b0);
+    serial = STALL_CAPACITY + 1;
+    taken = STALL_CAPACITY;
+    drops = 1;
+    wait_serial(serial, 300);
+    expect_reg(REG_STATUS, 32'h005, "STATUS after a drop at a full bank");
+    $display("%0t: %0d scans held with the link stalled", $time, STALL_CAPACITY);
+
+    // Find the edge where a W1C acts, from irq falling two cycles later
+    if (irq !== 1'b1)
+      fail("irq did not follow IRQ_STATUS.drop");
+    irq_fall_edge = -1;
+    reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_DROP);
+    ticks(6);
+    if (irq_fall_edge < 0)
+      fail("irq did not fall after the W1C");
+    offset = irq_fall_edge - 2 - write_accept_edge;
+
+    // Set the flag
+    overrun_round(serial, 1'b0, -1, 1'b0, offset, cases, drops, taken, rise_phase[0], clear);
+    expect_reg(REG_STATUS, 32'h105, "STATUS after an overrun");
+    $display("%0t: scan %0d overran its bank", $time, serial + 1);
+
+    // Reset the AXI slave, then the sample side, while the overrunning scan streams in
+    wait_serial(serial + 1, 100);
+    axi_acquire();
+    rst_axi_n = 1'b0;
+    #64.0;
+    rst_axi_n = 1'b1;
+    axi_owner = 1'b0;
+    #1;
+    expect_reg(REG_STATUS, 32'h105, "STATUS right after rst_axi_n");
+    wait_serial(serial + 1, 200);
+    axi_acquire();
+    rst_adc_n = 1'b0;
+    #200.0;
+    rst_adc_n = 1'b1;
+    axi_owner = 1'b0;
+    #1;
+    expect_reg(REG_STATUS, 32'h105, "STATUS right after rst_adc_n");
+
+    // Hold through a filled scan, a drop at a full bank, and writes that clear nothing
+    serial += 3;
+    wait_serial(serial, 300);
+    expect_reg(REG_STATUS, 32'h105, "STATUS two scans after an overrun");
+    axi_write(REG_STATUS, 32'hFFFF_FEFF, 4'hF, resp);
+    if (resp !== RESP_OKAY)
+      note_error($sformatf("write to STATUS answered %02b", resp));
+    expect_reg(REG_STATUS, 32'h105, "STATUS after writing 1 to every other bit");
+    axi_write(REG_STATUS, 32'd1 << STATUS_OVERRUN, 4'b1101, resp);
+    expect_reg(REG_STATUS, 32'h105, "STATUS after a W1C without byte lane 1");
+
+    // Clear it by writing 1 in byte lane 1
+    axi_write(REG_STATUS, 32'd1 << STATUS_OVERRUN, 4'b0010, resp);
+    if (resp !== RESP_OKAY)
+      note_error($sformatf("W1C of STATUS answered %02b", resp));
+    expect_reg(REG_STATUS, 32'h005, "STATUS after the W1C");
+
+    // Overrun once more with the start of scan sampled before the other phase of axi_clk
+    overrun_round(serial, 1'b1, -1, 1'b0, offset, cases, drops, taken, rise_phase[1], clear);
+    expect_reg(REG_STATUS, 32'h105, "STATUS after an overrun");
+    axi_write(REG_STATUS, 32'd1 << STATUS_OVERRUN, 4'b0010, resp);
+    serial += 3;
+
+    // irq rises two core edges after an overrun on an axi_clk edge and three after one between
+    // them. The phase with the earlier rise puts the overrun on an axi_clk edge, where a W1C can
+    // meet it.
+    if (rise_phase[0] - rise_phase[1] != 1 && rise_phase[1] - rise_phase[0] != 1)
+      fail($sformatf("irq rose %0d and %0d edges after the sampling", rise_phase[0], rise_phase[1]));
+    aligned = rise_phase[1] < rise_phase[0];
+    set_edge = rise_phase[aligned] - 2;
+    $display("overrun: the overrun is %0d core edges after the sampling", set_edge);
+
+    // Sweep the W1C across the overrun
+    clear_later = 0;
+    clear_earlier = 0;
+    same_cycle = 0;
+    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
+      wait_serial(serial, 300);
+      expect_reg(REG_STATUS, 32'h005, "STATUS after a drop at a full bank");
+      overrun_round(serial, aligned, round, 1'b0, offset, cases, drops, taken, rise, clear);
+      if (rise != rise_phase[aligned])
+        note_error($sformatf("round %0d: irq rose %0d edges after the sampling, not %0d", round, rise,
+                             rise_phase[aligned]));
+      reg_read(REG_STATUS, status);
+      expected = 1'b0;
+      if (clear < set_edge) begin
+        clear_earlier++;
+        expected = overrun_next(overrun_next(expected, 1'b0, 1'b1), 1'b1, 1'b0);
+      end else if (clear == set_edge) begin
+        same_cycle++;
+        expected = overrun_next(expected, 1'b1, 1'b1);
+      end else begin
+        clear_later++;
+        expected = overrun_next(overrun_next(expected, 1'b1, 1'b0), 1'b0, 1'b1);
+      end
+      if (status[STATUS_OVERRUN] !== expected)
+        note_error($sformatf("round %0d: overrun at %0d, W1C at %0d, STATUS %03h", round, set_edge, clear,
+                             status));
+      if (status[STATUS_OVERRUN])
+        axi_write(REG_STATUS, 32'd1 << STATUS_OVERRUN, 4'b0010, resp);
+      serial += 3;
+    end
+    $display("overrun: W1C after the overrun %0d, in its cycle %0d, before it %0d", clear_later, same_cycle,
+             clear_earlier);
+    if (same_cycle == 0 || clear_later == 0 || clear_earlier == 0)
+      note_error("the sweep missed a timing case");
+
+    // Set the flag again, let the link go and take every scan the banks took
+    wait_serial(serial, 300);
+    expect_reg(REG_STATUS, 32'h005, "STATUS after a drop at a full bank");
+    overrun_round(serial, 1'b0, -1, 1'b1, offset, cases, drops, taken, rise, clear);
+    ready_mode = 1;
+    drain(40000);
+    check_counts(taken, drops, "overrun");
+    if (results_seen != taken)
+      note_error($sformatf("%0d results for %0d scans taken", results_seen, taken));
+    expect_reg(REG_STATUS, 32'h102, "STATUS once drained");
+
+    // rst_core_n alone clears it
+    axi_acquire();
+    rst_core_n = 1'b0;
+    #160.0;
+    rst_core_n = 1'b1;
+    axi_owner = 1'b0;
+    ctrl_enable = 1'b0;
+    ctrl_mark = 2'd0;
+    #1;
+    expect_reg(REG_STATUS, 32'h002, "STATUS right after rst_core_n");
+  endtask
+
   // Watchdog
   initial begin
@@ -2251,5 +2469,9 @@
       "special": run_special();
       "malformed": run_malformed();
-      "events": run_events();
+      "events": begin
+        run_events();
+        next_part("overrun");
+        run_overrun();
+      end
       "recipe_busy": run_recipe_busy();
       "axi_phase": run_axi_phase();
