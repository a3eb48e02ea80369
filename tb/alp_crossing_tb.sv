// Clock crossing testbench

`timescale 1ns/1ps

module alp_crossing_tb;
  import alp_pkg::*;

  localparam int CASE_WORDS = 577;

  // Source clocks of the crossing signals
  localparam int CLOCK_CORE = 0;
  localparam int CLOCK_AXI = 1;
  localparam int CLOCK_ADC = 2;

  // Scans held with the link stalled: 128 in the queue, the output register, the back end,
  // the I/Q buffer, the lanes and both banks
  localparam int STALL_CAPACITY = 134;
  localparam int FULL_DROPS = 5;
  localparam int LATE_SCANS = 4;

  // Minimum reset lengths
  localparam real AXI_RESET_NS = 64.0;
  localparam real ADC_RESET_NS = 200.0;

  // Clocks and resets
  real  core_period = 7.843;
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic axi_clk_en = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_axi_n = 1'b0;

  // Sample stream
  logic                 adc_valid = 1'b0;
  logic                 adc_sos = 1'b0;
  logic [BEAT_BITS-1:0] adc_data = '0;
  logic [POS_BITS-1:0]  adc_pos = '0;

  // Results
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;

  // AXI4-Lite
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;
  logic [15:0] scan_out;

  alp dut (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .axi_clk_en  (axi_clk_en),
    .adc_clk     (adc_clk),
    .rst_adc_n   (rst_adc_n),
    .adc_valid   (adc_valid),
    .adc_sos     (adc_sos),
    .adc_data    (adc_data),
    .adc_pos     (adc_pos),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .rst_axi_n   (rst_axi_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (3'd0),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (3'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Run state
  int      seed = 1;
  int      events = 400;
  string   case_file = "tests/cases/case_00.hex";
  bit      edge_is_axi = 1'b0;
  logic [287:0] case_mem [CASE_WORDS];
  logic [1:0]   mark;

  // Sample driver state
  bit      stream_on = 1'b0;
  int      scans_left = 0;
  int      scans_started = 0;
  int      beat_index = 0;

  // Background host
  bit      host_on = 1'b0;
  bit      host_busy = 1'b0;
  int      host_accesses = 0;
  int      host_abandoned = 0;

  // Edge times of each source clock
  realtime core_edge_time = -1.0;
  realtime core_edge_before = -1.0;
  realtime axi_edge_time = -1.0;
  realtime adc_edge_time = -1.0;

  // Monitor counts
  localparam int SIGNALS = 11;
  string   signal_name [SIGNALS] = '{"u_axi.acc_req", "u_axi.acc_write", "u_axi.acc_addr",
                                     "u_axi.acc_wdata", "u_axi.acc_wstrb", "u_regs.acc_rdata",
                                     "u_regs.acc_err", "u_regs.irq_request", "u_intake.u_fifo.wr_gray",
                                     "u_intake.u_fifo.storage", "u_intake.u_fifo.rd_gray"};
  int      changes [SIGNALS];
  int      changes_in_axi_reset = 0;
  int      changes_in_adc_reset = 0;
  int      overrun_pulses = 0;

  task automatic fail(input string message);
    $display("CROSSING FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  // Generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #20.0;
      adc_clk = ~adc_clk;
    end
  end

  // Toggle the axi_clk enable half a nanosecond after each core edge
  always @(posedge core_clk) begin
    edge_is_axi = axi_clk_en;
    #0.5;
    axi_clk_en = ~axi_clk_en;
  end

  // Record the edges of each clock
  always @(posedge core_clk) begin
    core_edge_before = core_edge_time;
    core_edge_time = $realtime;
  end

  always @(posedge dut.axi_clk)
    axi_edge_time = $realtime;

  always @(posedge adc_clk)
    adc_edge_time = $realtime;

  // Crossing monitors. A crossing signal may change only in the time step of a rising edge of
  // its source clock, also when rst_axi_n or rst_adc_n asserts. While rst_core_n is low nothing
  // is checked, because that reset clears both ends of every crossing together. The check
  // waits 1 ps so that an edge in the same time step is recorded first.
  task automatic check_crossing(input int signal, input int source);
    realtime changed;
    realtime last_edge;
    string clock_name;
    if (rst_core_n !== 1'b1)
      return;
    changed = $realtime;
    changes[signal]++;
    if (rst_axi_n === 1'b0)
      changes_in_axi_reset++;
    if (rst_adc_n === 1'b0)
      changes_in_adc_reset++;
    #0.001;
    last_edge = source == CLOCK_CORE ? core_edge_time : source == CLOCK_AXI ? axi_edge_time : adc_edge_time;
    clock_name = source == CLOCK_CORE ? "core_clk" : source == CLOCK_AXI ? "axi_clk" : "adc_clk";
    if (last_edge != changed)
      fail($sformatf("%s changed at %.3f ns, %.3f ns after the last %s edge (rst_axi_n %b, rst_adc_n %b)",
                     signal_name[signal], changed, changed - last_edge, clock_name, rst_axi_n, rst_adc_n));
  endtask

  always @(dut.u_axi.acc_req) check_crossing(0, CLOCK_AXI);
  always @(dut.u_axi.acc_write) check_crossing(1, CLOCK_AXI);
  always @(dut.u_axi.acc_addr) check_crossing(2, CLOCK_AXI);
  always @(dut.u_axi.acc_wdata) check_crossing(3, CLOCK_AXI);
  always @(dut.u_axi.acc_wstrb) check_crossing(4, CLOCK_AXI);
  always @(dut.u_regs.acc_rdata) check_crossing(5, CLOCK_CORE);
  always @(dut.u_regs.acc_err) check_crossing(6, CLOCK_CORE);
  always @(dut.u_regs.irq_request) check_crossing(7, CLOCK_CORE);
  always @(dut.u_intake.u_fifo.wr_gray) check_crossing(8, CLOCK_ADC);
  always @(dut.u_intake.u_fifo.storage) check_crossing(9, CLOCK_ADC);
  always @(dut.u_intake.u_fifo.rd_gray) check_crossing(10, CLOCK_CORE);

  // Count bank_overrun pulses, the drops that met a bank being read
  always @(negedge core_clk)
    if (rst_core_n === 1'b1 && dut.bank_overrun === 1'b1)
      overrun_pulses++;

  task automatic tick();
    @(posedge core_clk);
    #1;
  endtask

  task automatic ticks(input int count);
    repeat (count)
      tick();
  endtask

  // Sample driver: whole scans of the case back to back, one beat per adc_clk cycle, driven
  // 1 ns after the edge. Beats go on through rst_adc_n.
  initial begin : sample_driver
    forever begin
      @(posedge adc_clk);
      #1;
      adc_valid = 1'b0;
      adc_sos = 1'b0;
      if (stream_on && (beat_index != 0 || scans_left > 0)) begin
        if (beat_index == 0) begin
          scans_left--;
          scans_started++;
        end
        adc_valid = 1'b1;
        adc_sos = beat_index == 0;
        adc_data = case_mem[65 + beat_index][255:0];
        adc_pos = case_mem[65 + beat_index][287:256];
        beat_index = beat_index == 511 ? 0 : beat_index + 1;
      end
    end
  end

  // One AXI access. It is abandoned once rst_axi_n is low, as a host does when it resets the
  // slave.
  task automatic axi_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strobes, output bit answered, output logic [31:0] read_data,
                            output logic [1:0] resp);
    bit aw_hit;
    bit w_hit;
    bit ar_hit;
    bit b_hit;
    bit r_hit;
    logic [31:0] r_data;
    logic [1:0] r_resp;
    answered = 1'b0;
    read_data = '0;
    resp = 2'bxx;
    if (write) begin
      axi_awaddr = addr;
      axi_wdata = data;
      axi_wstrb = strobes;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_bready = 1'b1;
    end else begin
      axi_araddr = addr;
      axi_arvalid = 1'b1;
      axi_rready = 1'b1;
    end
    for (int waited = 0; rst_axi_n === 1'b1; waited++) begin
      aw_hit = axi_awvalid && axi_awready;
      w_hit = axi_wvalid && axi_wready;
      ar_hit = axi_arvalid && axi_arready;
      b_hit = axi_bvalid && axi_bready;
      r_hit = axi_rvalid && axi_rready;
      r_data = axi_rdata;
      r_resp = write ? axi_bresp : axi_rresp;
      tick();
      if (edge_is_axi) begin
        if (aw_hit)
          axi_awvalid = 1'b0;
        if (w_hit)
          axi_wvalid = 1'b0;
        if (ar_hit)
          axi_arvalid = 1'b0;
        if (b_hit || r_hit) begin
          answered = 1'b1;
          read_data = r_data;
          resp = r_resp;
          break;
        end
      end
      if (waited > 2000)
        fail($sformatf("AXI access to %03h never answered", addr));
    end
    {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = '0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit answered;
    logic [31:0] unused;
    logic [1:0] resp;
    axi_access(1'b1, addr, data, 4'hF, answered, unused, resp);
    if (!answered || resp !== RESP_OKAY)
      fail($sformatf("write of %08h to %03h answered %0d, %02b", data, addr, answered, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit answered;
    logic [1:0] resp;
    axi_access(1'b0, addr, '0, 4'hF, answered, data, resp);
    if (!answered || resp !== RESP_OKAY)
      fail($sformatf("read of %03h answered %0d, %02b", addr, answered, resp));
  endtask

  // Background host: random register writes and reads that leave the scans alone
  logic [11:0] host_write_addr [5] = '{REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_RECIPE_ADDR, REG_RECIPE_WDATA_LO,
                                       REG_RECIPE_WDATA_HI};
  logic [11:0] host_read_addr [8] = '{REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_SCAN_COUNT, REG_QUEUE_LEVEL,
                                      REG_RESULT_LO, REG_RECIPE_WDATA_HI, 12'h040};

  initial begin : host
    bit write;
    bit answered;
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    forever begin
      tick();
      if (host_on && rst_axi_n === 1'b1) begin
        host_busy = 1'b1;
        write = $urandom_range(1) == 1;
        addr = write ? host_write_addr[$urandom_range(4)] : host_read_addr[$urandom_range(7)];
        axi_access(write, addr, $urandom(), 4'($urandom_range(15, 1)), answered, data, resp);
        host_accesses++;
        if (!answered)
          host_abandoned++;
        host_busy = 1'b0;
      end
    end
  end

  task automatic stop_host();
    host_on = 1'b0;
    while (host_busy)
      tick();
  endtask

  // Tell whether a moment keeps 0.25 ns clear of every clock edge and of the bench's own
  // drive times, 0.5 ns and 1 ns after a core_clk edge and 1 ns after an adc_clk edge
  function automatic bit unaligned(input realtime moment);
    real period;
    real since;
    period = core_edge_time - core_edge_before;
    since = moment - core_edge_time;
    since = since - period * $floor(since / period);
    if (since < 0.25 || since > period - 0.25 || (since > 0.25 && since < 1.25) ||
        (since > period / 2.0 - 0.25 && since < period / 2.0 + 0.25))
      return 1'b0;
    since = moment - adc_edge_time;
    since = since - 20.0 * $floor(since / 20.0);
    return since > 0.25 && since < 19.75 && !(since > 0.75 && since < 1.25);
  endfunction

  // Wait a random time below 8 ns after which both edges of a reset of the given length
  // fall clear of every clock edge
  task automatic wait_unaligned(input real length);
    real delay;
    forever begin
      delay = $urandom_range(7999) / 1000.0;
      if (unaligned($realtime + delay) && unaligned($realtime + delay + length))
        break;
    end
    #(delay);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int polls = 0; ; polls++) begin
      reg_read(REG_STATUS, status);
      if (status == 32'h2)
        break;
      ticks(20);
      if (polls > 2000)
        fail($sformatf("block never went idle, STATUS %03h", status));
    end
  endtask

  task automatic wait_scan(input int serial, input int beat);
    while (!(scans_started == serial && beat_index >= beat))
      tick();
  endtask

  // Load the case's recipe words for its mark type
  task automatic load_recipe();
    logic [63:0] word;
    for (int w = 0; w < 64; w++) begin
      word = case_mem[1 + w][63:0];
      reg_write(REG_RECIPE_ADDR, {24'd0, mark, 6'(w)});
      reg_write(REG_RECIPE_WDATA_LO, word[31:0]);
      reg_write(REG_RECIPE_WDATA_HI, word[63:32]);
      reg_write(REG_RECIPE_CMD, 32'd1);
    end
  endtask

  // Partial resets at random moments in mid-traffic
  task automatic run_resets();
    real length;
    real minimum;
    bit adc_reset;
    int counts [2];
    int exact [2];
    counts = '{0, 0};
    exact = '{0, 0};
    host_on = 1'b1;
    scans_left = 1_000_000;
    stream_on = 1'b1;
    for (int index = 0; index < events; index++) begin
      adc_reset = index % 2 == 1;
      minimum = adc_reset ? ADC_RESET_NS : AXI_RESET_NS;
      length = index < 8 || $urandom_range(1) == 1 ? minimum : minimum + $urandom_range(8000) / 100.0;
      counts[adc_reset]++;
      if (length == minimum)
        exact[adc_reset]++;
      // Give a sample reset up to three scans' time, so that some scans complete between them
      ticks(adc_reset ? $urandom_range(8000, 1) : $urandom_range(80, 1));
      wait_unaligned(length);

      // The host lowers its valids as it drives rst_axi_n
      if (adc_reset) begin
        rst_adc_n = 1'b0;
        #(length);
        rst_adc_n = 1'b1;
      end else begin
        {axi_awvalid, axi_wvalid, axi_arvalid} = '0;
        rst_axi_n = 1'b0;
        #(length);
        rst_axi_n = 1'b1;
      end
      if ((index + 1) % 100 == 0)
        $display("%0t: %0d resets, %0d AXI accesses, %0d scans started", $time, index + 1, host_accesses,
                 scans_started);
    end
    stop_host();
    scans_left = 0;
    while (beat_index != 0)
      tick();
    $display("resets: rst_axi_n %0d times (%0d at %.0f ns), rst_adc_n %0d times (%0d at %.0f ns)", counts[0],
             exact[0], AXI_RESET_NS, counts[1], exact[1], ADC_RESET_NS);
    $display("resets: %0d AXI accesses, %0d abandoned, %0d crossing changes while rst_axi_n was low, %0d while rst_adc_n was low",
             host_accesses, host_abandoned, changes_in_axi_reset, changes_in_adc_reset);
  endtask

  // Hold the link until every stage holds a scan, go on sending whole scans, and release the
  // link while the last scan that meets a full bank fills. The next scan meets its bank being
  // read, which is the one bank_overrun pulse.
  task automatic run_stall();
    logic [31:0] drops_before;
    logic [31:0] drops;
    logic [31:0] level;
    logic [31:0] status;
    int total;
    total = STALL_CAPACITY + FULL_DROPS + 1 + LATE_SCANS;
    wait_idle();
    reg_read(REG_DROP_COUNT, drops_before);
    overrun_pulses = 0;
    scans_started = 0;
    res_ready = 1'b0;
    scans_left = total;

    // Every stage full, the last bank filling
    wait_scan(STALL_CAPACITY, 300);
    reg_read(REG_QUEUE_LEVEL, level);
    reg_read(REG_STATUS, status);
    if (level !== 32'd128 || status !== 32'h5)
      fail($sformatf("stalled: QUEUE_LEVEL %0d, STATUS %03h", level, status));
    $display("%0t: %0d scans held with the link stalled", $time, STALL_CAPACITY - 1);

    // Release the link late in the last scan to meet a full bank
    wait_scan(STALL_CAPACITY + FULL_DROPS, 420);
    reg_read(REG_DROP_COUNT, drops);
    if (drops - drops_before !== FULL_DROPS || overrun_pulses != 0)
      fail($sformatf("%0d drops and %0d bank_overrun pulses on full banks, expected %0d and 0",
                     drops - drops_before, overrun_pulses, FULL_DROPS));
    res_ready = 1'b1;
    $display("%0t: link released", $time);
    while (scans_left != 0 || beat_index != 0)
      tick();
    wait_idle();
    reg_read(REG_DROP_COUNT, drops);
    if (drops - drops_before !== FULL_DROPS + 1)
      fail($sformatf("DROP_COUNT rose by %0d in the stall, expected %0d", drops - drops_before, FULL_DROPS + 1));
    if (overrun_pulses != 1)
      fail($sformatf("bank_overrun pulsed %0d times, expected once", overrun_pulses));
    $display("stall: %0d scans, %0d dropped on a full bank, %0d bank_overrun pulse on a bank being read",
             total, FULL_DROPS, overrun_pulses);
  endtask

  // Watchdog
  initial begin
    #50ms;
    fail("watchdog expired");
  end

  initial begin
    logic [31:0] id;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("case=%s", case_file));
    void'($urandom(seed));
    for (int s = 0; s < SIGNALS; s++)
      changes[s] = 0;
    $display("crossing: seed %0d, %0d resets, core_clk %.3f ns, case %s", seed, events, core_period, case_file);
    $readmemh(case_file, case_mem);
    if (case_mem[0][287:256] !== 32'hA1BCA5E0)
      fail({case_file, " is missing or damaged"});
    mark = case_mem[0][129:128];

    // Reset everything, load the recipe and start the scans
    #200.0;
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_axi_n = 1'b1;
    ticks(10);
    reg_read(REG_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads %08h", id));
    load_recipe();
    reg_write(REG_CTRL, {29'd0, mark, 1'b1});
    $display("%0t: recipe loaded, scans of mark type %0d enabled", $time, mark);

    run_resets();
    run_stall();

    // Every monitor must have seen its signal move
    for (int s = 0; s < SIGNALS; s++) begin
      $display("crossing: %0d changes of %s checked", changes[s], signal_name[s]);
      if (changes[s] == 0)
        fail($sformatf("%s never changed", signal_name[s]));
    end
    if (changes_in_axi_reset == 0 || changes_in_adc_reset == 0)
      fail("no crossing signal changed while a partial reset was low");
    $display("CROSSING PASS");
    $finish;
  end

endmodule
