// Alignment processor testbench

`timescale 1ns/1ps

module alp_tb;
  import alp_pkg::*;
  import alp_model_pkg::*;

  localparam int NUM_CASES = 29;
  localparam int CASE_WORDS = 577;
  localparam int STANDARD_CASES = 18;
  localparam int SATURATING_CASES = 22;
  localparam int FULL_WEIGHT_CASE = 21;

  // Case kinds from the generator's header
  localparam int KIND_ORDINARY = 1;
  localparam int KIND_HALF_FRINGE = 7;
  localparam int KIND_WEAK_ORDER1 = 9;
  localparam int KIND_NO_ORDER1 = 10;
  localparam int KIND_ONE_COEF = 11;
  localparam int RANDOM_SCANS = 96;
  localparam int FIGURE_GOAL = 1180;

  // Interrupt status, seven bits with abort
  localparam int IRQ_ABORT_BIT = 6;
  localparam logic [31:0] IRQ_ALL = 32'h7F;

  // Scans held with the link stalled: 128 in the queue, the output register, the back end,
  // the I/Q buffer, the lanes and both banks
  localparam int STALL_CAPACITY = 134;
  localparam int STALL_RANDOM = 24;

  // Lane count of alp's default build, which the bench cannot read from the ports
  localparam int NUM_LANES = 6;

  // Clocks and resets
  real core_period = 7.843;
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
  logic        res_ready = 1'b0;
  logic [63:0] res_data;

  // AXI4-Lite
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0]  axi_awprot = '0;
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
  logic [2:0]  axi_arprot = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;

  // Test
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .axi_awprot  (axi_awprot),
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
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string   test_name = "workload";
  int      seed = 1;
  int      errors = 0;
  longint  core_cycles = 0;
  longint  adc_cycles = 0;
  bit      edge_is_axi = 1'b0;
  bit      axi_slip = 1'b0;
  bit      axi_hold = 1'b0;

  // Cases: header, 64 recipe words, 512 beats of {pos, data}. Slots after the
  // generated cases hold scans of random samples made during the run.
  logic [287:0] case_mem [(NUM_CASES + RANDOM_SCANS) * CASE_WORDS];
  logic [63:0]  case_expect [NUM_CASES + RANDOM_SCANS];
  int           feed_cases [$];
  int           recipe_loaded [4];

  // Bench copy of the control register
  bit          ctrl_enable = 1'b0;
  logic [1:0]  ctrl_mark = 2'd0;

  // Scan commands for the sample driver
  int  cmd_case [$];
  int  cmd_beats [$];
  int  cmd_extra [$];
  int  cmd_gap [$];
  bit  cmd_expect [$];

  // Scans that must give a result, in order
  logic [63:0] pend_expect [$];
  longint      pend_cycle [$];
  int          pend_case [$];
  int          pend_serial [$];
  int          skipped_serials [$];

  int      scans_sent = 0;
  int      results_seen = 0;
  int      results_skipped = 0;
  bit      drops_allowed = 1'b0;
  bit      track_figure = 1'b0;
  longint  figure_max = 0;
  int      figure_count = 0;
  logic [6:0] irq_seen = '0;
  logic [63:0] last_result = '0;

  // Driver state visible to the tests. A test can abandon the scan in progress, fill the
  // stream with beats that carry no start of scan, and hold back the next scan.
  bit      driver_busy = 1'b0;
  bit      driver_tail = 1'b0;
  bit      driver_abandon = 1'b0;
  bit      driver_filler = 1'b0;
  bit      driver_hold = 1'b0;
  bit      feed_scans = 1'b0;
  int      beat_index = 0;
  int      scans_finished = 0;
  event    beat_sent;
  event    scan_half;

  // Result link policy: 0 never ready, 1 always, 2 random
  int      ready_mode = 1;
  int      ready_percent = 50;

  // irq edges, as core edge numbers
  longint  irq_rise_edge = -1;
  longint  irq_fall_edge = -1;
  logic    irq_last = 1'b0;

  // AXI bookkeeping
  bit      axi_owner = 1'b0;
  longint  write_accept_edge = 0;
  longint  read_accept_edge = 0;
  longint  axi_edges = 0;
  longint  write_accept_axi = 0;

  // Background write for the reset runs
  bit          host_go = 1'b0;
  bit          host_busy = 1'b0;
  logic [11:0] host_addr;
  logic [31:0] host_data;
  bit          host_answered;
  logic [1:0]  host_resp;

  // Edge times for the reset placement
  realtime core_edge_time = -1.0;
  realtime core_edge_before = -1.0;
  realtime adc_edge_time = -1.0;
  realtime axi_edge_time = -1.0;

  // Phase of adc_clk's next rising edge after an axi_clk edge, asked for by a run; -1 when none
  realtime adc_phase_target = -1.0;

  // axi_clk as the gate at the ports makes it
  logic    axi_gate_open;
  logic    axi_clk;

  // Failure reporting
  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $error("%s", message);
    $finish;
  endtask

  task automatic note_error(input string message);
    errors++;
    $display("ERROR %s: %s", test_name, message);
    if (errors >= 10)
      fail("too many errors");
  endtask

  // Generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // adc_clk keeps a 40 ns grid from 3.1 ns. A run may step the grid once a low phase by asking
  // for the phase of the next rising edge after an axi_clk edge, as a clock from another
  // source drifts against core_clk (adc_phase_target). A rising edge that would fall in the time step of a
  // core_clk rising edge comes 0.1 ns after it instead, and the grid stays: the order of two
  // clock edges within one time step then decides nothing in the bench or the RTL.
  function automatic bit at_core_edge(input realtime moment);
    real period;
    real since;
    period = core_edge_time - core_edge_before;
    if (core_edge_before < 0.0)
      return 1'b0;
    since = moment - core_edge_time;
    since = since - period * $floor(since / period);
    return since < 0.0005 || since > period - 0.0005;
  endfunction

  initial begin
    realtime nominal;
    realtime moment;
    real axi_period;
    real since;
    real step;
    nominal = 3.1;
    forever begin
      nominal = nominal + 20.0;
      if (!adc_clk && adc_phase_target >= 0.0 && axi_edge_time >= 0.0) begin
        axi_period = 2.0 * (core_edge_time - core_edge_before);
        since = nominal - axi_edge_time;
        since = since - axi_period * $floor(since / axi_period);
        step = adc_phase_target - since;
        if (step < 0.0)
          step = step + axi_period;
        nominal = nominal + step;
        adc_phase_target = -1.0;
      end
      moment = nominal;
      #(moment - 0.01 - $realtime);
      if (!adc_clk && at_core_edge(moment))
        moment = moment + 0.1;
      #(moment - $realtime);
      adc_clk = ~adc_clk;
    end
  end

  // Count core edges and toggle the axi_clk enable half a nanosecond after each.
  // In test_mode the gate is open, so every core edge is an axi_clk edge.
  always @(posedge core_clk) begin
    edge_is_axi = axi_clk_en | test_mode;
    core_cycles = core_cycles + 1;
    #0.5;
    if (axi_hold)
      axi_clk_en = 1'b1;
    else if (!axi_slip)
      axi_clk_en = ~axi_clk_en;
    axi_slip = 1'b0;
  end

  always @(posedge adc_clk)
    adc_cycles = adc_cycles + 1;

  // Rebuild axi_clk from core_clk, axi_clk_en and test_mode. The enable is latched while
  // core_clk is low, as in the clock gate cell.
  always_latch
    if (!core_clk)
      axi_gate_open = axi_clk_en | test_mode;

  assign axi_clk = core_clk & axi_gate_open;

  // Record the edges of each clock
  always @(posedge core_clk) begin
    core_edge_before = core_edge_time;
    core_edge_time = $realtime;
  end

  always @(posedge axi_clk) begin
    axi_edges = axi_edges + 1;
    axi_edge_time = $realtime;
  end

  always @(posedge adc_clk)
    adc_edge_time = $realtime;

  // While a reset pin is low the slave's response valids are low from the moment it falls, and
  // the host keeps its own valids low
  always @(rst_axi_n or rst_core_n or axi_bvalid or axi_rvalid or axi_awvalid or axi_wvalid or axi_arvalid)
    if (rst_axi_n === 1'b0 || rst_core_n === 1'b0) begin
      #0.001;
      if ((rst_axi_n === 1'b0 || rst_core_n === 1'b0) && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1))
        fail($sformatf("axi_bvalid %b, axi_rvalid %b with rst_axi_n %b, rst_core_n %b", axi_bvalid,
                       axi_rvalid, rst_axi_n, rst_core_n));
      if ((rst_axi_n === 1'b0 || rst_core_n === 1'b0) && (axi_awvalid || axi_wvalid || axi_arvalid))
        fail("the bench drove an AXI valid during a reset");
    end

  // Once rst_axi_n has been low for three axi_clk edges the slave is in reset and takes nothing
  initial begin : axi_reset_watch
    int edges;
    forever begin
      @(negedge rst_axi_n);
      edges = 0;
      while (rst_axi_n === 1'b0) begin
        @(posedge axi_clk or posedge rst_axi_n);
        if (rst_axi_n !== 1'b0)
          break;
        edges++;
        #0.1;
        if (edges >= 3 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
          fail($sformatf("AXI ready high %0d axi_clk edges into rst_axi_n", edges));
      end
    end
  end

  task automatic tick();
    @(posedge core_clk);
    #1;
  endtask

  task automatic ticks(input int count);
    repeat (count)
      tick();
  endtask

  task automatic adc_ticks(input int count);
    repeat (count) begin
      @(posedge adc_clk);
      #1;
    end
  endtask

  // Case access
  function automatic logic [287:0] case_word(input int index, input int word);
    return case_mem[index * CASE_WORDS + word];
  endfunction

  function automatic logic [1:0] case_mark(input int index);
    return case_word(index, 0)[129:128];
  endfunction

  function automatic int case_set(input int index);
    return int'(case_word(index, 0)[135:132]);
  endfunction

  function automatic int case_kind(input int index);
    return int'(case_word(index, 0)[143:136]);
  endfunction

  task automatic load_cases();
    scan_data_t data;
    scan_pos_t pos;
    recipe_words_t recipe;
    logic [287:0] header;
    real x;
    real a;
    real x_true;
    real a_true;
    real err_x;
    real err_a;
    real worst_x;
    real worst_a;
    worst_x = 0.0;
    worst_a = 0.0;
    for (int n = 0; n < NUM_CASES; n++) begin
      $readmemh($sformatf("tests/cases/case_%02d.hex", n), case_mem,
                n * CASE_WORDS, n * CASE_WORDS + CASE_WORDS - 1);
      header = case_word(n, 0);
      if (header[287:256] !== 32'hA1BCA5E0 || int'(header[151:144]) != n)
        fail($sformatf("tests/cases/case_%02d.hex is missing or damaged", n));
      for (int w = 0; w < 64; w++)
        recipe[w] = case_word(n, 1 + w)[63:0];
      for (int b = 0; b < 512; b++) begin
        data[b] = case_word(n, 65 + b)[255:0];
        pos[b] = case_word(n, 65 + b)[287:256];
      end
      case_expect[n] = scan_result(data, pos, recipe, case_mark(n));

      // Check the model against the generator's own arithmetic
      if (case_expect[n] !== header[63:0])
        fail($sformatf("model gives %016h for case %0d, generator %016h (differing: %s)", case_expect[n], n,
                       header[63:0], differing_fields(case_expect[n], header[63:0])));

      // Check that ordinary scans recover the generator's position, modulo one period
      if ((case_kind(n) == KIND_ORDINARY || case_kind(n) == KIND_WEAK_ORDER1) &&
          case_expect[n][RES_VALID_BIT]) begin
        x = real'($signed(case_expect[n][31:0])) / 16777216.0;
        a = real'($signed(case_expect[n][51:32])) / 65536.0;
        x_true = real'($signed(header[95:64])) / 16777216.0;
        a_true = real'($signed(header[127:96])) / 65536.0;
        err_x = x - x_true;
        err_x = err_x - $floor(err_x + 0.5);
        err_x = err_x < 0.0 ? -err_x : err_x;
        err_a = a > a_true ? a - a_true : a_true - a;
        if (err_x > worst_x)
          worst_x = err_x;
        if (err_a > worst_a)
          worst_a = err_a;
      end

      // Check the flags that each special kind is made for
      if (case_kind(n) == KIND_WEAK_ORDER1 && !case_expect[n][RES_VALID_BIT])
        fail($sformatf("case %0d, a dead order-1 channel of wavelength 0, is invalid", n));
      if ((case_kind(n) == KIND_NO_ORDER1 || case_kind(n) == KIND_ONE_COEF) && case_expect[n][RES_VALID_BIT])
        fail($sformatf("case %0d of kind %0d is valid", n, case_kind(n)));
      if (case_kind(n) == KIND_HALF_FRINGE && !case_expect[n][MODEL_TIE_BIT])
        fail($sformatf("case %0d has no tie flag", n));
    end
    if (worst_x > 1.0e-3 || worst_a > 1.0e-3)
      fail($sformatf("model misses the true position: dX %.2e, dA %.2e", worst_x, worst_a));
    $display("model: %0d cases agree with the generator, worst dX %.2e periods, dA %.2e",
             NUM_CASES, worst_x, worst_a);
  endtask

  // Fill a slot with random samples of the given width and random positions, under the
  // recipe of a generated case
  task automatic make_random_scan(input int slot, input int source, input int bits);
    scan_data_t data;
    scan_pos_t pos;
    recipe_words_t recipe;
    for (int w = 0; w < 1 + 64; w++)
      case_mem[slot * CASE_WORDS + w] = case_word(source, w);
    for (int w = 0; w < 64; w++)
      recipe[w] = case_word(source, 1 + w)[63:0];
    for (int b = 0; b < 512; b++) begin
      for (int c = 0; c < 16; c++)
        data[b][16 * c +: 16] = 16'($signed($urandom()) >>> (32 - bits));
      pos[b] = $urandom();
      case_mem[slot * CASE_WORDS + 65 + b] = {pos[b], data[b]};
    end
    case_expect[slot] = scan_result(data, pos, recipe, case_mark(source));
  endtask

  // AXI master, one access at a time. Once a channel is taken, the master drives the inverse
  // of that channel's address or data, as a master may with its valid low, so a slave that
  // captures a payload at any edge but its handshake's accesses the wrong register or value.
  // The write strobes stay as they were.
  task automatic axi_acquire();
    while (axi_owner)
      tick();
    axi_owner = 1'b1;
  endtask

  // A transaction that would start within 0.25 ns of a core_clk edge starts 1 ns after that edge,
  // as after tick(), so that the bench never drives or samples the ports in an edge's time step
  task automatic clear_of_core_edge();
    real period;
    real since;
    if (core_edge_before < 0.0)
      return;
    period = core_edge_time - core_edge_before;
    since = $realtime - core_edge_time;
    if (since < 0.25)
      #(1.0 - since);
    else if (since > period - 0.25)
      #(period + 1.0 - since);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    logic [1:0] b_resp;
    int waited;
    axi_acquire();
    clear_of_core_edge();
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    forever begin
      aw_hit = axi_awvalid && axi_awready;
      w_hit = axi_wvalid && axi_wready;
      b_hit = axi_bvalid && axi_bready;
      b_resp = axi_bresp;
      tick();
      if (edge_is_axi) begin
        if (aw_hit) begin
          aw_done = 1'b1;
          axi_awvalid = 1'b0;
          axi_awaddr = ~addr;
        end
        if (w_hit) begin
          w_done = 1'b1;
          axi_wvalid = 1'b0;
          axi_wdata = ~data;
        end
        if (aw_hit || w_hit)
          write_accept_edge = core_cycles;
        if (b_hit) begin
          if (!(aw_done && w_done))
            note_error("write response before address and data were taken");
          resp = b_resp;
          break;
        end
      end
      waited++;
      if (waited > 2000)
        fail($sformatf("AXI write to %03h never answered", addr));
    end
    axi_bready = 1'b0;
    axi_owner = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_hit;
    bit r_hit;
    logic [31:0] r_data;
    logic [1:0] r_resp;
    int waited;
    axi_acquire();
    clear_of_core_edge();
    waited = 0;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    forever begin
      ar_hit = axi_arvalid && axi_arready;
      r_hit = axi_rvalid && axi_rready;
      r_data = axi_rdata;
      r_resp = axi_rresp;
      tick();
      if (edge_is_axi) begin
        if (ar_hit) begin
          axi_arvalid = 1'b0;
          axi_araddr = ~addr;
          read_accept_edge = core_cycles;
        end
        if (r_hit) begin
          data = r_data;
          resp = r_resp;
          break;
        end
      end
      waited++;
      if (waited > 2000)
        fail($sformatf("AXI read of %03h never answered", addr));
    end
    axi_rready = 1'b0;
    axi_owner = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== RESP_OKAY)
      note_error($sformatf("write of %08h to %03h answered %02b", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      note_error($sformatf("read of %03h answered %02b", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      note_error($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic set_ctrl(input bit enable, input logic [1:0] mark);
    reg_write(REG_CTRL, {29'd0, mark, enable});
    ctrl_enable = enable;
    ctrl_mark = mark;
  endtask

  // Write the recipe words of a case's mark type and read one back
  task automatic load_recipe(input int index);
    logic [1:0] mark;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    mark = case_mark(index);
    for (int w = 0; w < 64; w++) begin
      word = case_word(index, 1 + w)[63:0];
      reg_write(REG_RECIPE_ADDR, {24'd0, mark, 6'(w)});
      reg_write(REG_RECIPE_WDATA_LO, word[31:0]);
      reg_write(REG_RECIPE_WDATA_HI, word[63:32]);
      reg_write(REG_RECIPE_CMD, 32'd1);
    end
    word = case_word(index, 1 + (index % 64))[63:0];
    reg_write(REG_RECIPE_ADDR, {24'd0, mark, 6'(index % 64)});
    reg_write(REG_RECIPE_CMD, 32'd2);
    reg_read(REG_RECIPE_RDATA_LO, low);
    reg_read(REG_RECIPE_RDATA_HI, high);
    if ({high, low} !== word)
      note_error($sformatf("recipe word %0d of mark %0d reads back %016h, wrote %016h",
                           index % 64, mark, {high, low}, word));
    recipe_loaded[mark] = case_set(index);
  endtask

  task automatic load_recipe_set(input int set_id);
    bit done [4];
    for (int m = 0; m < 4; m++)
      done[m] = 1'b0;
    for (int n = 0; n < NUM_CASES; n++)
      if (case_set(n) == set_id && !done[case_mark(n)]) begin
        load_recipe(n);
        done[case_mark(n)] = 1'b1;
      end
    $display("%0t: recipe set %0d loaded", $time, set_id);
  endtask

  // Queue a scan for the sample driver
  task automatic send_scan(input int index, input int beats = 512, input int extra = 0,
                           input int gap = 0, input bit expect_result = 1'b1);
    if (beats == 512 && expect_result && recipe_loaded[case_mark(index)] != case_set(index))
      fail($sformatf("case %0d needs recipe set %0d", index, case_set(index)));
    cmd_case.push_back(index);
    cmd_beats.push_back(beats);
    cmd_extra.push_back(extra);
    cmd_gap.push_back(gap);
    cmd_expect.push_back(expect_result);
  endtask

  task automatic wait_driver_idle();
    while (cmd_case.size() != 0 || driver_busy || driver_tail)
      tick();
  endtask

  // Sample driver: one beat per adc_clk cycle, driven 1 ns after the edge
  initial begin : sample_driver
    int index;
    int beats;
    int extra;
    int gap;
    bit expect_result;
    bit last_beat;
    int serial;
    forever begin
      @(posedge adc_clk);
      driver_tail = 1'b0;
      if (last_beat) begin
        last_beat = 1'b0;
        if (expect_result) begin
          pend_expect.push_back(case_expect[index]);
          pend_cycle.push_back(core_cycles);
          pend_case.push_back(index);
          pend_serial.push_back(serial);
        end
      end
      #1;
      if (driver_abandon) begin
        driver_abandon = 1'b0;
        driver_busy = 1'b0;
      end
      if (!driver_busy && !driver_hold && cmd_case.size() != 0 && ctrl_mark == case_mark(cmd_case[0])) begin
        index = cmd_case.pop_front();
        beats = cmd_beats.pop_front();
        extra = cmd_extra.pop_front();
        gap = cmd_gap.pop_front();
        expect_result = cmd_expect.pop_front();
        beat_index = 0;
        driver_busy = 1'b1;
        if (beats == 512)
          scans_sent++;
        serial = scans_sent;
      end
      adc_valid = 1'b0;
      adc_sos = 1'b0;
      adc_data = {8{$urandom()}};
      adc_pos = $urandom();
      if (driver_busy && !(gap != 0 && $urandom_range(99) < gap)) begin
        adc_valid = 1'b1;
        if (beat_index < beats) begin
          adc_sos = beat_index == 0;
          adc_data = case_word(index, 65 + beat_index)[255:0];
          adc_pos = case_word(index, 65 + beat_index)[287:256];
          last_beat = beat_index == 511;
          if (last_beat)
            scans_finished++;
        end else begin
          extra--;
        end
        beat_index++;
        if (beat_index == 256)
          ->scan_half;
        ->beat_sent;
        if (beat_index >= beats && extra == 0) begin
          driver_busy = 1'b0;
          driver_tail = 1'b1;
        end
      end else if (driver_filler) begin
        adc_valid = 1'b1;
      end
    end
  end

  // Keep the driver fed with scans from a list while a run asks for it
  initial begin : scan_feeder
    forever begin
      tick();
      if (feed_scans && cmd_case.size() < 2)
        send_scan(feed_cases[$urandom_range(feed_cases.size() - 1)]);
    end
  end

  // Set the next scan's mark type once the current scan's start is long past
  initial begin : mark_agent
    forever begin
      tick();
      if (cmd_case.size() != 0 && ctrl_enable && case_mark(cmd_case[0]) != ctrl_mark &&
          (!(driver_busy || driver_tail) || beat_index >= 256))
        set_ctrl(1'b1, case_mark(cmd_case[0]));
    end
  end

  // Result monitor, once per core cycle
  initial begin : result_monitor
    bit prev_valid;
    bit prev_ready;
    logic [63:0] prev_data;
    bit fresh;
    longint latency;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    prev_data = '0;
    fresh = 1'b1;
    forever begin
      tick();

      // Watch irq edges
      if (irq === 1'b1 && irq_last !== 1'b1)
        irq_rise_edge = core_cycles;
      if (irq === 1'b0 && irq_last === 1'b1)
        irq_fall_edge = core_cycles;
      irq_last = irq;

      if (!rst_core_n) begin
        if (res_valid === 1'b1 && core_cycles > 3)
          note_error("res_valid high in reset");
        prev_valid = 1'b0;
        fresh = 1'b1;
      end else begin
        if ($isunknown(res_valid))
          note_error("res_valid is unknown");

        // Hold rule while the link is not ready
        if (prev_valid && !prev_ready && (res_valid !== 1'b1 || res_data !== prev_data))
          note_error($sformatf("res_data changed from %016h to %016h while waiting", prev_data,
                               res_data));

        // Take a result at the edge where valid and ready met
        if (prev_valid && prev_ready)
          take_result(prev_data);

        // Measure from the scan's last beat to its result's first valid cycle
        if (res_valid === 1'b1 && fresh && track_figure && pend_cycle.size() != 0) begin
          latency = core_cycles - pend_cycle[0];
          figure_count++;
          if (latency > figure_max)
            figure_max = latency;
        end
        fresh = res_valid !== 1'b1 || (res_valid === 1'b1 && res_ready === 1'b1);
        prev_valid = res_valid === 1'b1;
        prev_data = res_data;
      end

      // Drive ready for the coming edge
      case (ready_mode)
        0: res_ready = 1'b0;
        1: res_ready = 1'b1;
        default: res_ready = $urandom_range(99) < ready_percent;
      endcase
      prev_ready = res_ready;
    end
  end

  task automatic take_result(input logic [63:0] data);
    results_seen++;
    last_result = data;
    irq_seen[IRQ_RESULT] = 1'b1;
    if (data[RES_RESIDUAL_BIT])
      irq_seen[IRQ_RESIDUAL] = 1'b1;
    if (!data[RES_VALID_BIT])
      irq_seen[IRQ_INVALID] = 1'b1;
    if (pend_expect.size() == 0) begin
      note_error($sformatf("unexpected result %016h", data));
      return;
    end
    if (drops_allowed) begin
      while (pend_expect.size() != 0 && pend_expect[0] !== data) begin
        void'(pend_expect.pop_front());
        void'(pend_cycle.pop_front());
        void'(pend_case.pop_front());
        skipped_serials.push_back(pend_serial.pop_front());
        results_skipped++;
      end
      if (pend_expect.size() == 0) begin
        note_error($sformatf("result %016h matches no outstanding scan", data));
        return;
      end
    end else if (pend_expect[0] !== data) begin
      note_error($sformatf("case %0d: result %016h, model %016h, differing fields: %s",
                           pend_case[0], data, pend_expect[0],
                           differing_fields(data, pend_expect[0])));
    end
    void'(pend_expect.pop_front());
    void'(pend_cycle.pop_front());
    void'(pend_case.pop_front());
    void'(pend_serial.pop_front());
  endtask

  // Wait until every expected result has arrived
  task automatic drain(input int limit_cycles = 20000);
    int waited;
    wait_driver_idle();
    waited = 0;
    while (pend_expect.size() != 0 || res_valid === 1'b1) begin
      tick();
      waited++;
      if (waited > limit_cycles)
        fail($sformatf("%0d results still missing", pend_expect.size()));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY])
        break;
      ticks(20);
      polls++;
      if (polls > 2000)
        fail("block never went idle");
    end
  endtask

  task automatic forget_pending();
    pend_expect.delete();
    pend_cycle.delete();
    pend_case.delete();
    pend_serial.delete();
  endtask

  // Reset control
  task automatic reset_all(input real length_ns);
    axi_acquire();
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_axi_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_axi_n = 1'b1;
    axi_owner = 1'b0;
    ctrl_enable = 1'b0;
    ctrl_mark = 2'd0;
  endtask

  task automatic check_counts(input int scans, input int drops, input string what);
    expect_reg(REG_SCAN_COUNT, scans, {what, ": SCAN_COUNT"});
    expect_reg(REG_DROP_COUNT, drops, {what, ": DROP_COUNT"});
  endtask

  task automatic clear_irq_status();
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    irq_seen = '0;
  endtask

  task automatic start_block();
    reset_all(200.0);
    ticks(10);
    expect_reg(REG_ID, ID_VALUE, "ID after reset");
    expect_reg(REG_STATUS, 32'h2, "STATUS after reset");
  endtask

  // Runs
  task automatic run_workload();
    logic [31:0] status;
    start_block();
    load_recipe_set(0);
    track_figure = 1'b1;
    set_ctrl(1'b1, case_mark(0));
    for (int n = 0; n < STANDARD_CASES; n++)
      send_scan(n);
    drain();
    track_figure = 1'b0;
    check_counts(STANDARD_CASES, 0, "workload");
    reg_read(REG_IRQ_STATUS, status);
    if (status[6:0] !== irq_seen)
      note_error($sformatf("IRQ_STATUS %02h after the workload, expected %02h", status[6:0], irq_seen));
    expect_reg(REG_RESULT_LO, last_result[31:0], "RESULT_LO");
    expect_reg(REG_RESULT_HI, last_result[63:32], "RESULT_HI");
    $display("FIGURE scan_cycles %0d", figure_max);
    $display("workload: %0d scans, largest scan_cycles %0d over %0d results (goal %0d)",
             STANDARD_CASES, figure_max, figure_count, FIGURE_GOAL);
  endtask

  // Cases past the standard ones, one recipe set at a time
  task automatic play_special_set(input int set_id);
    int first;
    int last;
    first = -1;
    for (int n = STANDARD_CASES; n < NUM_CASES; n++)
      if (case_set(n) == set_id) begin
        if (first < 0)
          first = n;
        last = n;
      end
    if (ctrl_enable) begin
      set_ctrl(1'b0, ctrl_mark);
      wait_idle();
    end
    load_recipe_set(set_id);
    set_ctrl(1'b1, case_mark(first));
    for (int n = first; n <= last; n++)
      if (case_set(n) == set_id)
        send_scan(n, 512, 0, n == FULL_WEIGHT_CASE ? 20 : 0);
    drain();
  endtask

  // Equal coefficients, half fringes, clipping, dead order-1 channels
  task automatic run_special();
    start_block();
    for (int set_id = 1; set_id <= 3; set_id++)
      play_special_set(set_id % 3);
    check_counts(NUM_CASES - STANDARD_CASES, 0, "special");
  endtask

  task automatic run_backpressure();
    logic [31:0] drops;
    logic [31:0] level;
    logic [31:0] status;
    logic [1:0] resp;
    int sent;
    int overrun_serial;
    start_block();
    load_recipe_set(0);
    set_ctrl(1'b1, case_mark(0));
    clear_irq_status();
    drops_allowed = 1'b1;
    ready_mode = 0;

    // Fill the queue and its output register, and leave one more result in the back end
    for (int n = 0; n < 130; n++)
      send_scan(n % STANDARD_CASES);
    sent = 130;
    wait_driver_idle();
    ticks(4000);
    reg_read(REG_QUEUE_LEVEL, level);
    reg_read(REG_STATUS, status);
    reg_read(REG_DROP_COUNT, drops);
    if (level !== 32'd128 || status !== 32'h5 || drops !== 32'd0)
      note_error($sformatf("back end holding a result: QUEUE_LEVEL %0d, STATUS %03h, DROP_COUNT %0d",
                           level, status, drops));

    // The result held in the back end keeps the recipe locked
    set_ctrl(1'b0, ctrl_mark);
    axi_write(REG_RECIPE_CMD, 32'd2, 4'hF, resp);
    if (resp !== RESP_SLVERR)
      note_error("recipe read with a result in the back end was not refused");
    set_ctrl(1'b1, ctrl_mark);
    $display("%0t: queue full with %0d scans sent, STATUS %03h", $time, sent, status);

    // Go on until whole scans drop
    while (drops < 2) begin
      send_scan(sent % STANDARD_CASES);
      sent++;
      while (cmd_case.size() > 1)
        tick();
      if (sent > 128)
        reg_read(REG_DROP_COUNT, drops);
      if (sent > 160)
        fail("no scan was dropped with the link stalled");
    end
    reg_read(REG_QUEUE_LEVEL, level);
    reg_read(REG_STATUS, status);
    if (level !== 32'd128 || status[STATUS_QUEUE_FULL] !== 1'b1 || status[STATUS_BUSY] !== 1'b1)
      note_error($sformatf("stalled: QUEUE_LEVEL %0d, STATUS %03h", level, status));
    $display("%0t: %0d scans sent, %0d dropped, queue level %0d", $time, sent, drops, level);

    // Release the link late in a dropped scan so the next one meets a bank being read
    while (driver_busy == 1'b0 || beat_index < 420)
      tick();
    ready_mode = 1;
    overrun_serial = scans_sent + 1;
    send_scan(sent % STANDARD_CASES);
    send_scan((sent + 1) % STANDARD_CASES);
    send_scan((sent + 2) % STANDARD_CASES);
    sent += 3;
    drain(40000);

    // The first scan to start after the release meets its bank being read, later ones fit
    if (skipped_serials.size() == 0 || skipped_serials[skipped_serials.size() - 1] != overrun_serial)
      note_error($sformatf("scan %0d, started while its bank was read, was not the last dropped",
                           overrun_serial));
    reg_read(REG_DROP_COUNT, drops);
    if (int'(drops) != results_skipped || results_seen + int'(drops) != sent)
      note_error($sformatf("%0d scans, %0d results, %0d skipped, DROP_COUNT %0d", sent, results_seen,
                           results_skipped, drops));
    expect_reg(REG_SCAN_COUNT, sent - drops, "backpressure: SCAN_COUNT");
    reg_read(REG_IRQ_STATUS, status);
    if (!status[IRQ_DROP])
      note_error("IRQ_STATUS.drop not set after drops");
    $display("backpressure: %0d scans, %0d results, %0d dropped", sent, results_seen, drops);
  endtask

  task automatic run_malformed();
    logic [31:0] status;
    start_block();
    load_recipe_set(0);

    // A scan while disabled is ignored and not counted
    send_scan(0, 512, 0, 0, 1'b0);
    wait_driver_idle();
    adc_ticks(10);
    check_counts(0, 0, "disabled scan");
    clear_irq_status();

    // An early start of scan drops the filling scan
    set_ctrl(1'b1, case_mark(1));
    send_scan(1, 300, 0, 0, 1'b0);
    send_scan(1);
    drain();
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_EARLY_SOS] !== 1'b1 || status[IRQ_DROP] !== 1'b0 || status[IRQ_EXTRA_BEATS] !== 1'b0)
      note_error($sformatf("early start of scan: IRQ_STATUS %02h", status));
    check_counts(1, 0, "early start of scan");
    clear_irq_status();

    // Extra beats after a complete scan are ignored
    send_scan(2, 512, 7);
    drain();
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_EXTRA_BEATS] !== 1'b1 || status[IRQ_EARLY_SOS] !== 1'b0)
      note_error($sformatf("extra beats: IRQ_STATUS %02h", status));
    check_counts(2, 0, "extra beats");
    clear_irq_status();

    // Beats after a whole scan set extra_beats until a sample reset ends that window
    send_scan(2, 0, 3);
    wait_driver_idle();
    adc_ticks(4);
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_EXTRA_BEATS] !== 1'b1)
      note_error($sformatf("extra beats before rst_adc_n: IRQ_STATUS %02h", status));
    clear_irq_status();
    axi_acquire();
    rst_adc_n = 1'b0;
    #200.0;
    rst_adc_n = 1'b1;
    axi_owner = 1'b0;
    adc_ticks(4);
    send_scan(2, 0, 5);
    wait_driver_idle();
    adc_ticks(4);
    reg_read(REG_IRQ_STATUS, status);
    if (status[6:0] !== 7'd0)
      note_error($sformatf("beats after rst_adc_n: IRQ_STATUS %02h", status));

    // Gaps in adc_valid
    send_scan(3, 512, 0, 30);
    send_scan(12, 512, 0, 5);
    send_scan(13, 512, 0, 60);
    drain();
    check_counts(5, 0, "gaps");
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_EXTRA_BEATS] !== 1'b0 || status[IRQ_EARLY_SOS] !== 1'b0 || status[IRQ_DROP] !== 1'b0)
      note_error($sformatf("gaps: IRQ_STATUS %02h", status));

    // Two early starts in a row, then a complete scan
    send_scan(4, 20, 0, 0, 1'b0);
    send_scan(4, 1, 0, 0, 1'b0);
    send_scan(4);
    drain();
    check_counts(6, 0, "repeated early starts");

    // Clearing enable drops the filling scan, and a start of scan while disabled starts none
    clear_irq_status();
    send_scan(4, 300, 0, 0, 1'b0);
    while (!(driver_busy && beat_index > 100))
      tick();
    set_ctrl(1'b0, case_mark(4));
    send_scan(4, 40, 0, 0, 1'b0);
    wait_driver_idle();
    adc_ticks(10);
    reg_read(REG_IRQ_STATUS, status);
    if (status[6:0] !== 7'(1 << IRQ_ABORT_BIT))
      note_error($sformatf("start of scan while disabled: IRQ_STATUS %02h", status));
    expect_reg(REG_STATUS, 32'h2, "STATUS after a disabled start of scan");
    check_counts(6, 0, "disabled start of scan");
    set_ctrl(1'b1, case_mark(4));
    send_scan(4);
    drain();
    check_counts(7, 0, "after a disabled start of scan");
  endtask

  // W1C writes swept across extra-beat events. The W1C acts on an axi_clk edge and
  // irq is registered on axi_clk, so irq rises at the first axi_clk edge at least two
  // core cycles after the event.
  task automatic run_events();
    logic [31:0] status;
    longint clear_edge;
    longint offset;
    int clear_later;
    int clear_earlier;
    int same_cycle;
    int unseen;
    real phase;
    start_block();
    load_recipe_set(0);
    set_ctrl(1'b1, case_mark(5));
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    send_scan(5);
    drain();
    clear_irq_status();
    ticks(6);
    if (irq !== 1'b0)
      note_error("irq high with IRQ_STATUS clear");
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_EXTRA_BEATS);

    // Find the edge where a W1C acts, from irq falling two cycles later
    send_scan(5, 0, 1);
    wait_driver_idle();
    ticks(20);
    if (irq !== 1'b1)
      fail("irq did not follow IRQ_STATUS.extra_beats");
    irq_fall_edge = -1;
    reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_EXTRA_BEATS);
    ticks(6);
    if (irq_fall_edge < 0)
      fail("irq did not fall after the W1C");
    offset = irq_fall_edge - 2 - write_accept_edge;
    $display("events: a W1C acts %0d core cycles after its address and data are taken", offset);

    // Sweep the W1C across the event
    clear_later = 0;
    clear_earlier = 0;
    same_cycle = 0;
    unseen = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      irq_rise_edge = -1;
      irq_fall_edge = -1;
      // Step adc_clk's phase against axi_clk before each attempt, by the golden ratio of an
      // axi_clk period, so that the attempts' beats spread evenly over the period at any
      // core_clk period and the event meets both axi_clk phases
      phase = attempt * 0.6180339887;
      adc_phase_target = 2.0 * (core_edge_time - core_edge_before) * (phase - $floor(phase));
      while (adc_phase_target >= 0.0)
        tick();
      send_scan(5, 0, 1);
      @(beat_sent);
      #1;
      ticks(attempt % 15);
      reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_EXTRA_BEATS);
      clear_edge = write_accept_edge + offset;
      ticks(30);
      reg_read(REG_IRQ_STATUS, status);
      if (irq_rise_edge < 0) begin
        // Set and cleared within one axi_clk cycle, or lost
        unseen++;
        if (status[IRQ_EXTRA_BEATS] !== 1'b0)
          note_error($sformatf("attempt %0d: status set but irq never rose", attempt));
      end else if (clear_edge >= irq_rise_edge - 1) begin
        clear_later++;
        if (status[IRQ_EXTRA_BEATS] !== 1'b0 || irq_fall_edge != clear_edge + 2)
          note_error($sformatf("attempt %0d: irq rose at %0d, W1C at %0d, status %02h", attempt,
                               irq_rise_edge, clear_edge, status));
      end else begin
        // A W1C two cycles before the irq edge met the event in its own cycle
        if (clear_edge == irq_rise_edge - 2)
          same_cycle++;
        else
          clear_earlier++;
        if (status[IRQ_EXTRA_BEATS] !== 1'b1)
          note_error($sformatf("attempt %0d: irq rose at %0d, W1C at %0d cleared the later set",
                               attempt, irq_rise_edge, clear_edge));
      end
      reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_EXTRA_BEATS);
    end
    $display("events: W1C after the set %0d, in the set's cycle %0d, before it %0d, undecided %0d",
             clear_later, same_cycle, clear_earlier, unseen);
    if (same_cycle == 0 || clear_later == 0 || clear_earlier == 0)
      note_error("the sweep missed a timing case");

    // Counters stay exact
    check_counts(1, 0, "events");
  endtask

  task automatic run_recipe_busy();
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    start_block();
    load_recipe_set(0);

    // Read and write in the same axi_clk cycle: the write acts first
    same_cycle_write_read(REG_RECIPE_WDATA_LO, 32'h1234_5678);

    // Unmapped offsets and read-only registers
    axi_read(12'h040, data, resp);
    if (resp !== RESP_SLVERR || data !== 32'd0)
      note_error($sformatf("unmapped read answered %02b with %08h", resp, data));
    axi_read(12'hFFC, data, resp);
    if (resp !== RESP_SLVERR || data !== 32'd0)
      note_error($sformatf("unmapped read at FFC answered %02b with %08h", resp, data));
    axi_write(12'h044, 32'hFFFF_FFFF, 4'hF, resp);
    if (resp !== RESP_SLVERR)
      note_error($sformatf("unmapped write answered %02b", resp));
    axi_write(REG_ID, 32'h0, 4'hF, resp);
    if (resp !== RESP_OKAY)
      note_error("write to ID did not answer OKAY");
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_CTRL, 32'd0, "CTRL after unmapped writes");

    // Byte strobes
    reg_write(REG_RECIPE_WDATA_HI, 32'h0000_0000);
    axi_write(REG_RECIPE_WDATA_HI, 32'hAABB_CCDD, 4'b0101, resp);
    expect_reg(REG_RECIPE_WDATA_HI, 32'h00BB_00DD, "strobed write");
    axi_write(REG_CTRL, 32'h0000_0007, 4'b0000, resp);
    expect_reg(REG_CTRL, 32'd0, "write with no strobes");
    expect_reg(REG_RECIPE_CMD, 32'd0, "RECIPE_CMD reads as 0");

    // Recipe access while enabled and scanning answers SLVERR and changes nothing
    set_ctrl(1'b1, case_mark(6));
    send_scan(6);
    @(scan_half);
    reg_write(REG_RECIPE_ADDR, {24'd0, case_mark(6), 6'd0});
    reg_write(REG_RECIPE_WDATA_LO, 32'h0);
    reg_write(REG_RECIPE_WDATA_HI, 32'h0);
    axi_write(REG_RECIPE_CMD, 32'd1, 4'hF, resp);
    if (resp !== RESP_SLVERR)
      note_error("recipe write while enabled was not refused");
    axi_write(REG_RECIPE_CMD, 32'd2, 4'hF, resp);
    if (resp !== RESP_SLVERR)
      note_error("recipe read while enabled was not refused");

    // Disabled once the scan is complete, but busy reading it: still refused. The wait
    // lets the last beat reach its bank, because clearing enable earlier drops the scan.
    wait_driver_idle();
    ticks(40);
    set_ctrl(1'b0, case_mark(6));
    reg_read(REG_STATUS, data);
    if (!data[STATUS_BUSY])
      note_error("STATUS.busy low while a full bank waits to be read");
    axi_write(REG_RECIPE_CMD, 32'd1, 4'hF, resp);
    if (resp !== RESP_SLVERR)
      note_error("recipe write while busy was not refused");
    drain();
    wait_idle();

    // Idle: the recipe is intact and accepts access again
    reg_write(REG_RECIPE_ADDR, {24'd0, case_mark(6), 6'd0});
    reg_write(REG_RECIPE_CMD, 32'd2);
    reg_read(REG_RECIPE_RDATA_LO, low);
    reg_read(REG_RECIPE_RDATA_HI, high);
    if ({high, low} !== case_word(6, 1)[63:0])
      note_error($sformatf("recipe word 0 changed to %016h while refused", {high, low}));
    set_ctrl(1'b1, case_mark(6));
    send_scan(6);
    drain();
    check_counts(2, 0, "recipe while busy");
  endtask

  task automatic same_cycle_write_read(input logic [11:0] addr, input logic [31:0] value);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit aw_hit;
    bit w_hit;
    bit ar_hit;
    bit b_hit;
    bit r_hit;
    logic [31:0] r_data;
    int waited;
    axi_acquire();
    clear_of_core_edge();
    while (edge_is_axi)
      tick();
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    axi_awaddr = addr;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_araddr = addr;
    {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = '1;
    waited = 0;
    while (!(b_done && r_done)) begin
      aw_hit = axi_awvalid && axi_awready;
      w_hit = axi_wvalid && axi_wready;
      ar_hit = axi_arvalid && axi_arready;
      b_hit = axi_bvalid && axi_bready;
      r_hit = axi_rvalid && axi_rready;
      r_data = axi_rdata;
      tick();
      if (edge_is_axi) begin
        if (aw_hit) begin
          axi_awvalid = 1'b0;
          axi_awaddr = ~addr;
        end
        if (w_hit) begin
          axi_wvalid = 1'b0;
          axi_wdata = ~value;
        end
        if (ar_hit) begin
          axi_arvalid = 1'b0;
          axi_araddr = ~addr;
        end
        if (b_hit) begin
          b_done = 1'b1;
          axi_bready = 1'b0;
        end
        if (r_hit) begin
          r_done = 1'b1;
          axi_rready = 1'b0;
          if (r_data !== value)
            note_error($sformatf("read beside a write returned %08h, expected %08h", r_data, value));
        end
      end
      waited++;
      if (waited > 2000)
        fail("simultaneous write and read never finished");
    end
    axi_owner = 1'b0;
  endtask

  // axi_clk_en in each phase relative to reset release
  task automatic run_axi_phase();
    for (int phase = 0; phase < 2; phase++) begin
      rst_core_n = 1'b0;
      rst_adc_n = 1'b0;
      rst_axi_n = 1'b0;
      ticks(25);
      if (axi_clk_en !== 1'(phase)) begin
        axi_slip = 1'b1;
        tick();
      end
      #2;
      rst_core_n = 1'b1;
      rst_adc_n = 1'b1;
      rst_axi_n = 1'b1;
      ctrl_enable = 1'b0;
      ctrl_mark = 2'd0;
      forget_pending();
      ticks(1);
      expect_reg(REG_ID, ID_VALUE, $sformatf("ID, enable phase %0d", phase));
      reg_write(REG_IRQ_ENABLE, 32'h15);
      expect_reg(REG_IRQ_ENABLE, 32'h15, $sformatf("IRQ_ENABLE, enable phase %0d", phase));
      load_recipe(7 - phase);
      set_ctrl(1'b1, case_mark(7 - phase));
      send_scan(7 - phase);
      drain();
      check_counts(1, 0, $sformatf("enable phase %0d", phase));
    end

    // Test mode: release the resets before an edge with axi_clk_en low. The gate is open
    // and no synchroniser delays the release, so the slave is ready after that one edge.
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_axi_n = 1'b0;
    ticks(25);
    while (axi_clk_en !== 1'b0)
      tick();
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
      note_error("AXI ready high in reset in test mode");
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_axi_n = 1'b1;
    ctrl_enable = 1'b0;
    ctrl_mark = 2'd0;
    tick();
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1)
      note_error("AXI not ready one edge after the resets in test mode");

    // Registers take an access where axi_clk_en is high, so hold it high while the gate is open
    axi_hold = 1'b1;
    tick();
    expect_reg(REG_ID, ID_VALUE, "ID in test mode");
    expect_reg(REG_STATUS, 32'h2, "STATUS in test mode");
    reg_write(REG_IRQ_ENABLE, 32'h2A);
    expect_reg(REG_IRQ_ENABLE, 32'h2A, "IRQ_ENABLE in test mode");
    test_mode = 1'b0;
    axi_hold = 1'b0;
    start_block();
    $display("%0t: test mode checked", $time);
  endtask

  // Each reset alone in mid-traffic, with an access right after it ends
  task automatic run_reset_domains();
    start_block();
    load_recipe_set(0);
    set_ctrl(1'b1, case_mark(0));
    reg_write(REG_IRQ_ENABLE, 32'h2A);

    // AXI reset alone: registers keep their values, traffic goes on
    send_scan(0);
    send_scan(4);
    @(scan_half);
    axi_acquire();
    rst_axi_n = 1'b0;
    #64.0;
    rst_axi_n = 1'b1;
    axi_owner = 1'b0;
    #1;
    expect_reg(REG_IRQ_ENABLE, 32'h2A, "IRQ_ENABLE after rst_axi_n");
    expect_reg(REG_CTRL, {29'd0, ctrl_mark, 1'b1}, "CTRL after rst_axi_n");
    drain();
    check_counts(2, 0, "rst_axi_n");

    // Sample reset alone mid-scan: the filling scan is dropped, the rest is kept
    send_scan(8);
    send_scan(4, 512, 0, 0, 1'b0);
    send_scan(8);
    while (!(driver_busy && cmd_case.size() == 1 && beat_index > 200))
      tick();
    axi_acquire();
    rst_adc_n = 1'b0;
    #200.0;
    rst_adc_n = 1'b1;
    axi_owner = 1'b0;
    #1;
    expect_reg(REG_CTRL, {29'd0, ctrl_mark, 1'b1}, "CTRL after rst_adc_n");
    drain();
    check_counts(4, 0, "rst_adc_n");

    // Core reset alone mid-scan: everything restarts, beats are ignored until enabled
    send_scan(0, 512, 0, 0, 1'b0);
    @(scan_half);
    axi_acquire();
    rst_core_n = 1'b0;
    for (int step = 0; step < 16; step++) begin
      #10.0;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        note_error("AXI ready high while rst_core_n is low");
    end
    rst_core_n = 1'b1;
    axi_owner = 1'b0;
    ctrl_enable = 1'b0;
    ctrl_mark = 2'd0;
    forget_pending();
    #1;
    expect_reg(REG_CTRL, 32'd0, "CTRL after rst_core_n");
    expect_reg(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after rst_core_n");
    expect_reg(REG_RECIPE_RDATA_LO, 32'd0, "RECIPE_RDATA_LO after rst_core_n");
    expect_reg(REG_RECIPE_RDATA_HI, 32'd0, "RECIPE_RDATA_HI after rst_core_n");
    check_counts(0, 0, "rst_core_n");
    wait_driver_idle();
    set_ctrl(1'b1, case_mark(0));
    send_scan(0);
    drain();
    check_counts(1, 0, "after rst_core_n");
  endtask

  // Minimum-length resets, alone and together, at random moments
  task automatic run_reset_min();
    int index;
    start_block();
    load_recipe_set(0);
    for (int round = 0; round < 4; round++) begin
      index = $urandom_range(STANDARD_CASES - 1);
      set_ctrl(1'b1, case_mark(index));
      send_scan(index);
      send_scan((index + 1) % STANDARD_CASES);
      #($urandom_range(40000, 2000) * 1.0);

      // Results of scans caught by the reset may be lost, never changed
      drops_allowed = 1'b1;
      axi_acquire();
      case (round)
        0: begin
          rst_axi_n = 1'b0;
          #64.0;
          rst_axi_n = 1'b1;
        end
        1: begin
          rst_adc_n = 1'b0;
          #200.0;
          rst_adc_n = 1'b1;
        end
        default: begin
          rst_core_n = 1'b0;
          rst_adc_n = 1'b0;
          rst_axi_n = 1'b0;
          #64.0;
          rst_axi_n = round == 2;
          #136.0;
          rst_core_n = 1'b1;
          rst_adc_n = 1'b1;
          rst_axi_n = 1'b1;
          ctrl_enable = 1'b0;
          forget_pending();
          clear_commands();
        end
      endcase
      axi_owner = 1'b0;
      $display("%0t: reset round %0d", $time, round);
      expect_reg(REG_ID, ID_VALUE, "ID right after a reset");

      // Let the stream run out, then prove the block works
      wait_driver_idle();
      for (int waited = 0; waited < 6000 && pend_expect.size() != 0; waited++)
        tick();
      ticks(20);
      forget_pending();
      drops_allowed = 1'b0;
      if (round >= 2) begin
        check_counts(0, 0, "after a core reset");
        ctrl_mark = 2'd0;
      end
      set_ctrl(1'b1, case_mark(index));
      send_scan(index);
      drain();
    end
  endtask

  task automatic clear_commands();
    cmd_case.delete();
    cmd_beats.delete();
    cmd_extra.delete();
    cmd_gap.delete();
    cmd_expect.delete();
  endtask

  // Resets in each core cycle of a beat's transfer between the clocks
  task automatic run_reset_fifo();
    logic [31:0] count;
    logic [31:0] count_before;
    start_block();
    load_recipe_set(0);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        set_ctrl(1'b1, case_mark(offset));
        reg_read(REG_SCAN_COUNT, count_before);
        axi_acquire();
        send_scan(offset, 3, 0, 0, 1'b0);
        @(beat_sent);
        @(beat_sent);
        @(posedge adc_clk);
        #(core_period * offset + 0.3);

        // Reset at each core cycle after the edge that samples the second beat
        if (kind == 0)
          rst_adc_n = 1'b0;
        else
          rst_core_n = 1'b0;
        #(kind == 0 ? 200.0 : 160.0);
        rst_adc_n = 1'b1;
        rst_core_n = 1'b1;
        axi_owner = 1'b0;
        if (kind == 1) begin
          ctrl_enable = 1'b0;
          ctrl_mark = 2'd0;
          count_before = 0;
          set_ctrl(1'b1, case_mark(offset));
        end
        wait_driver_idle();

        // Beats in the synchroniser's release window may be lost
        adc_ticks(4);
        send_scan(offset);
        drain();
        reg_read(REG_SCAN_COUNT, count);
        if (count != count_before + 1)
          note_error($sformatf("reset %0d at offset %0d: SCAN_COUNT %0d, expected %0d", kind, offset,
                               count, count_before + 1));
      end
    end
    expect_reg(REG_DROP_COUNT, 32'd0, "DROP_COUNT after FIFO resets");
  endtask

  // Core resets swept across a host read of the recipe table, from before the command acts to
  // after its word has reached RECIPE_RDATA. After each reset RECIPE_RDATA reads 0, the table
  // is intact, and a scan after the last reset takes its recipe from the table as before.
  task automatic run_reset_recipe();
    localparam int DELAYS = 10;
    logic [5:0]  word;
    logic [63:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int answered;
    start_block();
    load_recipe_set(0);
    answered = 0;
    for (int delay = 0; delay < DELAYS; delay++) begin
      word = 6'(5 * delay + 1);
      value = case_word(0, 1 + word)[63:0];
      reg_write(REG_RECIPE_ADDR, {24'd0, case_mark(0), word});

      // Issue the read in the background and reset the core some cycles after it is taken
      start_host_write(REG_RECIPE_CMD, 32'd2);
      while (host_go || axi_awvalid || axi_wvalid)
        tick();
      ticks(delay);
      #2.0;
      rst_core_n = 1'b0;
      rst_adc_n = 1'b0;
      rst_axi_n = 1'b0;
      #200.0;
      rst_core_n = 1'b1;
      rst_adc_n = 1'b1;
      rst_axi_n = 1'b1;
      ctrl_enable = 1'b0;
      ctrl_mark = 2'd0;
      while (host_busy)
        tick();
      if (host_answered) begin
        answered++;
        if (host_resp !== RESP_OKAY)
          note_error($sformatf("recipe read before a reset at delay %0d answered %02b", delay, host_resp));
      end
      #1;

      // Check the reset values, then read the same word again
      expect_reg(REG_RECIPE_RDATA_LO, 32'd0, $sformatf("RECIPE_RDATA_LO after a reset at delay %0d", delay));
      expect_reg(REG_RECIPE_RDATA_HI, 32'd0, $sformatf("RECIPE_RDATA_HI after a reset at delay %0d", delay));
      expect_reg(REG_RECIPE_ADDR, 32'd0, $sformatf("RECIPE_ADDR after a reset at delay %0d", delay));
      expect_reg(REG_STATUS, 32'h2, $sformatf("STATUS after a reset at delay %0d", delay));
      reg_write(REG_RECIPE_ADDR, {24'd0, case_mark(0), word});
      reg_write(REG_RECIPE_CMD, 32'd2);
      reg_read(REG_RECIPE_RDATA_LO, low);
      reg_read(REG_RECIPE_RDATA_HI, high);
      if ({high, low} !== value)
        note_error($sformatf("recipe word %0d reads %016h after a reset at delay %0d, wrote %016h", word,
                             {high, low}, delay, value));
    end
    $display("reset_recipe: %0d core resets across a recipe read, %0d after its answer", DELAYS, answered);
    if (answered == 0 || answered == DELAYS)
      note_error("the resets did not straddle the recipe read's answer");

    // A scan after the resets
    set_ctrl(1'b1, case_mark(0));
    send_scan(0);
    drain();
    check_counts(1, 0, "after the recipe resets");
  endtask

  // Random link stalls and sample gaps over all standard cases
  task automatic run_random();
    start_block();
    load_recipe_set(0);
    set_ctrl(1'b1, case_mark(0));
    ready_mode = 2;
    ready_percent = 30;
    for (int n = 0; n < 12; n++)
      send_scan($urandom_range(STANDARD_CASES - 1), 512, 0, $urandom_range(20));
    drain(60000);
    check_counts(12, 0, "random");

    // Use small random samples under the full-weight recipe. Its amplitude floor is 0, so
    // weak channels stay live and an error of one unit in a sum moves the phase visibly.
    set_ctrl(1'b0, ctrl_mark);
    wait_idle();
    load_recipe(FULL_WEIGHT_CASE);
    for (int n = 0; n < RANDOM_SCANS; n++)
      make_random_scan(NUM_CASES + n, FULL_WEIGHT_CASE, $urandom_range(16, 5));
    $display("%0t: %0d scans of random samples made", $time, RANDOM_SCANS);
    set_ctrl(1'b1, case_mark(FULL_WEIGHT_CASE));
    for (int n = 0; n < RANDOM_SCANS; n++)
      send_scan(NUM_CASES + n, 512, 0, $urandom_range(20));
    drain(60000);
    check_counts(12 + RANDOM_SCANS, 0, "random samples");
  endtask

  // Background host writes, abandoned when the bench resets the slave
  initial begin : host_writer
    forever begin
      tick();
      if (host_go) begin
        host_go = 1'b0;
        host_busy = 1'b1;
        axi_write_resettable(host_addr, host_data, host_answered, host_resp);
        host_busy = 1'b0;
      end
    end
  end

  task automatic start_host_write(input logic [11:0] addr, input logic [31:0] data);
    while (host_busy || host_go)
      tick();
    host_addr = addr;
    host_data = data;
    host_answered = 1'b0;
    host_go = 1'b1;
  endtask

  // AXI write that gives up once rst_axi_n is low, as a host does when it resets the slave
  task automatic axi_write_resettable(input logic [11:0] addr, input logic [31:0] data,
                                      output bit answered, output logic [1:0] resp);
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    logic [1:0] b_resp;
    int waited;
    axi_acquire();
    clear_of_core_edge();
    answered = 1'b0;
    resp = 2'bxx;
    waited = 0;
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (rst_axi_n === 1'b1) begin
      aw_hit = axi_awvalid && axi_awready;
      w_hit = axi_wvalid && axi_wready;
      b_hit = axi_bvalid && axi_bready;
      b_resp = axi_bresp;
      tick();
      if (edge_is_axi) begin
        if (aw_hit) begin
          axi_awvalid = 1'b0;
          axi_awaddr = ~addr;
        end
        if (w_hit) begin
          axi_wvalid = 1'b0;
          axi_wdata = ~data;
        end
        if (aw_hit || w_hit) begin
          write_accept_edge = core_cycles;
          write_accept_axi = axi_edges;
        end
        if (b_hit) begin
          answered = 1'b1;
          resp = b_resp;
          break;
        end
      end
      waited++;
      if (waited > 2000)
        fail($sformatf("AXI write to %03h never answered", addr));
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_owner = 1'b0;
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

  // Wait for an adc_clk edge from which a scan, queued at once, has the beat counted by
  // target_beat in the stream sampled 2 to 3 ns after a core_clk edge, and that core edge
  // followed by one that is an axi_clk edge or not, as asked. The sampling is then the same in
  // every attempt, and ref_edge is the number of the first core edge after it.
  task automatic wait_window(input int target_beat, input bit axi_next, output longint ref_edge,
                             output realtime sample_time);
    real period;
    real since;
    real phase;
    longint ahead;
    // Step adc_clk's phase so that its next rising edge meets the window at any core_clk period,
    // 2.5 ns after the core edge that comes before the asked one; the loop checks it
    period = core_edge_time - core_edge_before;
    phase = (axi_next ? period : 0.0) + 2.5 - 40.0 * (target_beat + 1);
    adc_phase_target = phase - 2.0 * period * $floor(phase / (2.0 * period));
    while (adc_phase_target >= 0.0)
      tick();
    forever begin
      @(posedge adc_clk);
      #0.5;
      period = core_edge_time - core_edge_before;
      sample_time = $realtime - 0.5 + 40.0 + 40.0 * target_beat;
      since = sample_time - core_edge_time;
      ahead = longint'($floor(since / period));
      phase = since - ahead * period;
      if (phase >= 2.0 && phase <= 3.0 && (edge_is_axi ^ ((ahead + 1) % 2 == 1)) == axi_next)
        break;
    end
    ref_edge = core_cycles + ahead + 1;
  endtask

  task automatic wait_until(input realtime moment, input longint ref_edge);
    #(moment - $realtime + 0.1);
    if (core_cycles + 1 != ref_edge)
      fail($sformatf("sample edge expected before core edge %0d, now at %0d", ref_edge, core_cycles));
  endtask

  task automatic read_counts(output logic [31:0] scans, output logic [31:0] drops,
                             output logic [31:0] status);
    reg_read(REG_SCAN_COUNT, scans);
    reg_read(REG_DROP_COUNT, drops);
    reg_read(REG_IRQ_STATUS, status);
  endtask

  task automatic wait_serial(input int serial, input int beat);
    while (!(driver_busy && scans_sent == serial && beat_index >= beat))
      tick();
  endtask

  // Expect a result for a scan the driver sent without one
  task automatic expect_result_of(input int index);
    pend_expect.push_back(case_expect[index]);
    pend_cycle.push_back(core_cycles);
    pend_case.push_back(index);
    pend_serial.push_back(0);
  endtask

  // Copy a case into a slot with one recipe word changed, and take the model's result for it
  task automatic make_recipe_variant(input int slot, input int source, input int word,
                                     input logic [63:0] value);
    scan_data_t data;
    scan_pos_t pos;
    recipe_words_t recipe;
    for (int w = 0; w < CASE_WORDS; w++)
      case_mem[slot * CASE_WORDS + w] = case_word(source, w);
    case_mem[slot * CASE_WORDS + 1 + word] = {224'd0, value};
    for (int w = 0; w < 64; w++)
      recipe[w] = case_word(slot, 1 + w)[63:0];
    for (int b = 0; b < 512; b++) begin
      data[b] = case_word(slot, 65 + b)[255:0];
      pos[b] = case_word(slot, 65 + b)[287:256];
    end
    case_expect[slot] = scan_result(data, pos, recipe, case_mark(slot));
  endtask

  task automatic write_recipe_word(input logic [7:0] address, input logic [63:0] word);
    logic [1:0] resp;
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_RECIPE_ADDR, {24'd0, address});
    reg_write(REG_RECIPE_WDATA_LO, word[31:0]);
    reg_write(REG_RECIPE_WDATA_HI, word[63:32]);
    axi_write(REG_RECIPE_CMD, 32'd1, 4'hF, resp);
    if (resp !== RESP_OKAY)
      note_error($sformatf("recipe write of word %02h answered %02b", address, resp));
    axi_write(REG_RECIPE_CMD, 32'd2, 4'hF, resp);
    if (resp !== RESP_OKAY)
      note_error($sformatf("recipe read of word %02h answered %02b", address, resp));
    reg_read(REG_RECIPE_RDATA_LO, low);
    reg_read(REG_RECIPE_RDATA_HI, high);
    if ({high, low} !== word)
      note_error($sformatf("recipe word %02h reads %016h, wrote %016h", address, {high, low}, word));
  endtask

  // Hold the link until every stage holds a scan, go on sending whole scans, and release the
  // link while the last scan that meets a full bank fills. The next scan meets its bank being
  // read, and the rest are taken. Each delivered result must be the model's for its own scan.
  task automatic run_stall();
    localparam int FULL_DROPS = 5;
    localparam int LATE_SCANS = 4;
    logic [31:0] scans;
    logic [31:0] drops;
    logic [31:0] status;
    logic [31:0] level;
    int total;
    int first_random;
    int accepted;
    int index;
    start_block();
    load_recipe_set(0);
    set_ctrl(1'b1, case_mark(0));
    clear_irq_status();

    // Random scans around the drops, each with a result of its own
    total = STALL_CAPACITY + FULL_DROPS + 1 + LATE_SCANS;
    first_random = total - STALL_RANDOM + 1;
    for (int n = 0; n < STALL_RANDOM; n++) begin
      make_random_scan(NUM_CASES + n, 0, 16);
      for (int m = 0; m < n; m++)
        if (case_expect[NUM_CASES + n] === case_expect[NUM_CASES + m])
          fail("two random scans share a result");
    end

    // Queue every scan, with a result only for those the block takes
    ready_mode = 0;
    accepted = 0;
    for (int serial = 1; serial <= total; serial++) begin
      index = serial < first_random ? (serial - 1) % STANDARD_CASES : NUM_CASES + serial - first_random;
      if (serial <= STALL_CAPACITY || serial > STALL_CAPACITY + FULL_DROPS + 1) begin
        send_scan(index);
        accepted++;
      end else begin
        send_scan(index, 512, 0, 0, 1'b0);
      end
    end

    // Every stage full, the last bank filling
    wait_serial(STALL_CAPACITY, 300);
    reg_read(REG_QUEUE_LEVEL, level);
    reg_read(REG_STATUS, status);
    if (level !== 32'd128 || status !== 32'h5)
      note_error($sformatf("stalled: QUEUE_LEVEL %0d, STATUS %03h", level, status));
    read_counts(scans, drops, status);
    if (scans !== STALL_CAPACITY - 1 || drops !== 32'd0 || status[IRQ_DROP] !== 1'b0)
      note_error($sformatf("before the first drop: SCAN_COUNT %0d, DROP_COUNT %0d, IRQ_STATUS %02h",
                           scans, drops, status));
    $display("%0t: %0d scans held with the link stalled", $time, STALL_CAPACITY - 1);

    // The next scan meets a full bank
    wait_serial(STALL_CAPACITY + 1, 300);
    read_counts(scans, drops, status);
    if (scans !== STALL_CAPACITY || drops !== 32'd1 || status[IRQ_DROP] !== 1'b1)
      note_error($sformatf("after the first drop: SCAN_COUNT %0d, DROP_COUNT %0d, IRQ_STATUS %02h",
                           scans, drops, status));

    // Release the link late in the last scan to meet a full bank
    wait_serial(STALL_CAPACITY + FULL_DROPS, 420);
    ready_mode = 1;
    $display("%0t: link released", $time);
    drain(40000);

    read_counts(scans, drops, status);
    if (scans !== accepted || drops !== FULL_DROPS + 1 || status[6:0] !== (irq_seen | 7'(1 << IRQ_DROP)))
      note_error($sformatf("after the stall: SCAN_COUNT %0d, DROP_COUNT %0d, IRQ_STATUS %02h, expected %0d, %0d",
                           scans, drops, status, accepted, FULL_DROPS + 1));
    if (results_seen != accepted)
      note_error($sformatf("%0d results for %0d scans taken", results_seen, accepted));
    $display("stall: %0d scans, %0d taken, %0d dropped", total, accepted, FULL_DROPS + 1);
  endtask

  // Clearing enable drops a filling scan. The sweeps at the end place the clear on the start
  // of a scan that cuts a filling one short, and on the last beat of a scan. The bench cannot
  // see the cycle in which the bank writer takes a beat, so each sweep takes every beat at the
  // same phase of core_clk and moves the clear one core cycle at a time. The start-of-scan
  // sweep gives a single offset at which only early_sos is set, which is where the clear meets
  // the beat, and the last-beat sweep must complete its scan from that offset on.
  task automatic run_abort();
    logic [31:0] scans;
    logic [31:0] drops;
    logic [31:0] status;
    logic [31:0] scans_before;
    logic [63:0] word;
    longint cleared;
    longint ref_edge;
    longint rel;
    realtime sample_time;
    int bound;
    int index;
    int variant;
    int meet;
    int meet_count;
    int abort_last;
    int both_first;
    int completed_first;
    int aborted_last;
    start_block();
    load_recipe_set(0);
    index = 0;
    variant = NUM_CASES;
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    expect_reg(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE with abort");
    set_ctrl(1'b1, case_mark(index));
    clear_irq_status();

    // A whole scan, then 300 beats of the next, and the stream stops
    send_scan(index);
    send_scan(4, 300, 0, 0, 1'b0);
    wait_driver_idle();
    ticks(20);
    reg_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1)
      note_error("STATUS.busy low while a scan is filling");
    set_ctrl(1'b0, case_mark(index));
    cleared = write_accept_edge;

    // busy falls once the full bank has been read and its result has left the back end
    bound = 16 + 19 + 512 * ((16 + NUM_LANES - 1) / NUM_LANES) + 140;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_BUSY] === 1'b0)
        break;
      if (read_accept_edge - cleared > bound)
        fail($sformatf("STATUS.busy still high %0d cycles after enable was cleared", bound));
    end
    $display("abort: busy fell %0d cycles after the clear, bound %0d", read_accept_edge - cleared, bound);
    drain();
    read_counts(scans, drops, status);
    if (scans !== 32'd1 || drops !== 32'd0 || status[6:0] !== (irq_seen | 7'(1 << IRQ_ABORT_BIT)))
      note_error($sformatf("after the clear: SCAN_COUNT %0d, DROP_COUNT %0d, IRQ_STATUS %02h", scans,
                           drops, status));
    clear_irq_status();

    // A scan alone that stops in mid-fill: busy falls at once
    set_ctrl(1'b1, case_mark(index));
    send_scan(4, 300, 0, 0, 1'b0);
    wait_driver_idle();
    ticks(20);
    set_ctrl(1'b0, case_mark(index));
    cleared = write_accept_edge;
    reg_read(REG_STATUS, status);
    if (status !== 32'h2)
      note_error($sformatf("STATUS %03h %0d cycles after the clear", status, read_accept_edge - cleared));
    reg_read(REG_IRQ_STATUS, status);
    if (status[6:0] !== 7'(1 << IRQ_ABORT_BIT))
      note_error($sformatf("IRQ_STATUS %02h after a clear in mid-fill", status));
    clear_irq_status();

    // The recipe answers OKAY once busy is low, and a tolerance of 0 shows in the result
    word = case_word(index, 1 + 20)[63:0] & ~64'hFF_FFFF;
    make_recipe_variant(variant, index, 20, word);
    if (case_expect[variant] === case_expect[index])
      fail("the changed tolerance does not change the result");
    write_recipe_word({case_mark(index), 6'd20}, word);

    // Beats without a start of scan are ignored without a flag, and so is a start of scan
    // while disabled
    send_scan(index, 0, 150);
    wait_driver_idle();
    send_scan(index, 40, 0, 0, 1'b0);
    wait_driver_idle();
    set_ctrl(1'b1, case_mark(index));
    send_scan(index, 0, 60);
    wait_driver_idle();
    adc_ticks(4);
    ticks(20);
    read_counts(scans, drops, status);
    if (scans !== 32'd1 || drops !== 32'd0 || status[6:0] !== 7'd0)
      note_error($sformatf("ignored beats: SCAN_COUNT %0d, DROP_COUNT %0d, IRQ_STATUS %02h", scans, drops,
                           status));
    expect_reg(REG_STATUS, 32'h2, "STATUS after ignored beats");

    // A whole scan under the changed recipe
    send_scan(variant);
    drain();
    read_counts(scans, drops, status);
    if (scans !== 32'd2 || drops !== 32'd0 || status[6:0] !== irq_seen)
      note_error($sformatf("scan after the aborts: SCAN_COUNT %0d, DROP_COUNT %0d, IRQ_STATUS %02h", scans,
                           drops, status));
    set_ctrl(1'b0, case_mark(index));
    wait_idle();
    write_recipe_word({case_mark(index), 6'd20}, case_word(index, 1 + 20)[63:0]);

    // Sweep the clear across a start of scan 20 beats into a filling scan
    meet = -1000;
    meet_count = 0;
    abort_last = -1000;
    both_first = 1000;
    for (int attempt = 0; attempt < 36; attempt++) begin
      set_ctrl(1'b1, case_mark(index));
      clear_irq_status();
      reg_read(REG_SCAN_COUNT, scans_before);
      wait_driver_idle();
      wait_window(20, attempt % 2, ref_edge, sample_time);
      send_scan(index, 20, 0, 0, 1'b0);
      send_scan(index, 10, 0, 0, 1'b0);
      wait_until(sample_time, ref_edge);
      ticks(attempt / 2);
      set_ctrl(1'b0, case_mark(index));
      rel = write_accept_edge - ref_edge;
      wait_driver_idle();
      adc_ticks(4);
      ticks(20);
      read_counts(scans, drops, status);
      if (scans !== scans_before || drops !== 32'd0)
        note_error($sformatf("start-of-scan sweep at %0d: SCAN_COUNT %0d, DROP_COUNT %0d", rel, scans,
                             drops));
      case (status[6:0])
        7'(1 << IRQ_ABORT_BIT):
          abort_last = rel > abort_last ? int'(rel) : abort_last;
        7'(1 << IRQ_EARLY_SOS): begin
          if (meet_count != 0 && meet != rel)
            note_error($sformatf("early_sos alone at offsets %0d and %0d", meet, rel));
          meet = rel;
          meet_count++;
        end
        7'(1 << IRQ_EARLY_SOS | 1 << IRQ_ABORT_BIT):
          both_first = rel < both_first ? int'(rel) : both_first;
        default:
          note_error($sformatf("start-of-scan sweep at %0d: IRQ_STATUS %02h", rel, status));
      endcase
    end
    $display("abort: clear before the start of scan up to offset %0d, on it at %0d (%0d times), after it from %0d",
             abort_last, meet, meet_count, both_first);
    if (meet_count == 0)
      note_error("no clear met the start of scan");
    else if (!(abort_last < meet && meet < both_first))
      note_error("the start-of-scan sweep is out of order");

    // Sweep the clear across the last beat of a scan
    completed_first = 1000;
    aborted_last = -1000;
    for (int attempt = 0; attempt < 24; attempt++) begin
      set_ctrl(1'b1, case_mark(index));
      clear_irq_status();
      reg_read(REG_SCAN_COUNT, scans_before);
      wait_driver_idle();
      wait_window(511, attempt % 2, ref_edge, sample_time);
      send_scan(index, 512, 0, 0, 1'b0);
      wait_until(sample_time, ref_edge);
      ticks(meet_count != 0 ? meet - 6 + attempt / 2 : attempt / 2);
      set_ctrl(1'b0, case_mark(index));
      rel = write_accept_edge - ref_edge;
      ticks(20);
      read_counts(scans, drops, status);
      if (scans === scans_before + 1 && status[6:0] === 7'd0) begin
        expect_result_of(index);
        completed_first = rel < completed_first ? int'(rel) : completed_first;
        drain();
      end else if (scans === scans_before && status[6:0] === 7'(1 << IRQ_ABORT_BIT)) begin
        aborted_last = rel > aborted_last ? int'(rel) : aborted_last;
      end else begin
        note_error($sformatf("last-beat sweep at %0d: SCAN_COUNT %0d after %0d, IRQ_STATUS %02h", rel,
                             scans, scans_before, status));
      end
      if (drops !== 32'd0)
        note_error($sformatf("last-beat sweep: DROP_COUNT %0d", drops));
    end
    $display("abort: last beat dropped up to offset %0d, completed from %0d", aborted_last, completed_first);
    if (aborted_last != meet - 1 || completed_first != meet)
      note_error($sformatf("the last beat is not completed exactly from offset %0d", meet));
  endtask

  // Partial resets at random moments between clock edges, in mid-traffic, with a register
  // write in flight. Registers hold their old or new value whole, every scan that completes
  // gives the model's result, and the first access after the reset is taken as specified.
  task automatic run_reset_crossing(input bit min_only);
    localparam int REGISTERS = 4;
    logic [11:0] address [REGISTERS];
    logic [31:0] mask [REGISTERS];
    logic [31:0] shadow [REGISTERS];
    logic [31:0] data;
    logic [31:0] scans;
    logic [31:0] drops;
    logic [31:0] status;
    logic [31:0] fresh;
    real length;
    real minimum;
    bit adc_reset;
    int events;
    int target;
    int first;
    int exact;
    int finished;
    string outcome;
    longint rise_edges;
    longint accepted;
    bit answered;
    bit aw_hit;
    bit w_hit;
    bit ar_hit;
    logic [1:0] resp;
    address = '{REG_IRQ_ENABLE, REG_RECIPE_ADDR, REG_RECIPE_WDATA_LO, REG_RECIPE_WDATA_HI};
    mask = '{IRQ_ALL, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    events = 32;
    void'($value$plusargs("events=%d", events));
    start_block();
    load_recipe_set(0);
    set_ctrl(1'b1, 2'd0);

    // A response that the host leaves waiting falls in the time step in which rst_axi_n falls
    for (int channel = 0; channel < 2; channel++) begin
      axi_acquire();
      if (channel == 0) begin
        axi_awaddr = REG_RECIPE_WDATA_LO;
        axi_wdata = 32'h5A5A_A5A5;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end else begin
        axi_araddr = REG_ID;
        axi_arvalid = 1'b1;
      end
      for (int waited = 0; (channel == 0 ? axi_bvalid : axi_rvalid) !== 1'b1; waited++) begin
        aw_hit = axi_awvalid && axi_awready;
        w_hit = axi_wvalid && axi_wready;
        ar_hit = axi_arvalid && axi_arready;
        tick();
        if (edge_is_axi) begin
          axi_awvalid = axi_awvalid && !aw_hit;
          axi_wvalid = axi_wvalid && !w_hit;
          axi_arvalid = axi_arvalid && !ar_hit;
        end
        if (waited > 100)
          fail("no AXI response to hold");
      end
      wait_unaligned(64.0);
      rst_axi_n = 1'b0;
      #0.001;
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        note_error($sformatf("axi_bvalid %b, axi_rvalid %b 1 ps after rst_axi_n fell", axi_bvalid, axi_rvalid));
      #(64.0 - 0.001);
      rst_axi_n = 1'b1;
      axi_owner = 1'b0;
      ticks(10);
    end

    // Distinct patterns in every register
    for (int r = 0; r < REGISTERS; r++) begin
      shadow[r] = $urandom() & mask[r];
      reg_write(address[r], shadow[r]);
    end

    // Scans of mark type 0 flow from here on
    for (int n = 0; n < NUM_CASES; n++)
      if (case_set(n) == 0 && case_mark(n) == 2'd0)
        feed_cases.push_back(n);
    feed_scans = 1'b1;
    exact = 0;
    finished = 0;

    for (int event_index = 0; event_index < events; event_index++) begin
      adc_reset = event_index < 2 ? event_index == 1 : $urandom_range(1) == 1;
      minimum = adc_reset ? 200.0 : 64.0;
      length = min_only || event_index < 2 ? minimum : minimum + $urandom_range(4000) / 100.0;
      if (length == minimum)
        exact++;
      target = $urandom_range(REGISTERS - 1);
      ticks($urandom_range(400));

      // A sample reset comes in the middle of a scan that follows a whole one
      if (adc_reset) begin
        while (!(driver_busy && beat_index >= 20 && beat_index <= 400 && scans_finished > finished))
          tick();
        finished = scans_finished;
      end
      start_host_write(address[target], ~shadow[target] & mask[target]);
      ticks($urandom_range(14));
      wait_unaligned(length);

      if (adc_reset) begin
        // Abandon the scan in flight, keep beats flowing, and start the next scan so that its
        // first beat is sampled at the fourth adc_clk edge after the port rises
        driver_hold = 1'b1;
        driver_abandon = 1'b1;
        driver_filler = 1'b1;
        rst_adc_n = 1'b0;
        #(length);
        rst_adc_n = 1'b1;
        repeat (3)
          @(posedge adc_clk);
        driver_filler = 1'b0;
        driver_hold = 1'b0;
        while (host_busy || host_go)
          tick();
        if (!host_answered || host_resp !== RESP_OKAY)
          note_error($sformatf("write to %03h during rst_adc_n answered %0d, %02b", address[target],
                               host_answered, host_resp));
      end else begin
        // The host lowers its valids as it drives the reset
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        rst_axi_n = 1'b0;
        #(length);
        rst_axi_n = 1'b1;
        rise_edges = axi_edges;
        if (host_busy || host_go)
          fail("the write in flight was not abandoned during rst_axi_n");

        // Access at once after the reset ends. The synchroniser releases the slave at most
        // three axi_clk edges after the port rises, and the access is taken at the next one.
        first = (target + 1 + $urandom_range(REGISTERS - 2)) % REGISTERS;
        fresh = ~shadow[first] & mask[first];
        axi_write_resettable(address[first], fresh, answered, resp);
        accepted = write_accept_axi - rise_edges;
        if (!answered || resp !== RESP_OKAY)
          note_error($sformatf("first write after rst_axi_n answered %0d, %02b", answered, resp));
        if (accepted < 3 || accepted > 4)
          note_error($sformatf("first write after rst_axi_n taken at axi_clk edge %0d after the rise",
                               accepted));
        reg_read(address[first], data);
        if (data !== fresh)
          note_error($sformatf("first write after rst_axi_n: %03h reads %08h, wrote %08h", address[first],
                               data, fresh));
        shadow[first] = fresh;
      end

      // Every register holds its old value or the written one, whole
      outcome = "kept the old value";
      for (int r = 0; r < REGISTERS; r++) begin
        reg_read(address[r], data);
        if (r == target && data === (~shadow[r] & mask[r])) begin
          shadow[r] = data;
          outcome = host_answered ? "answered" : "lost its answer but acted";
        end else if (r == target && host_answered)
          note_error($sformatf("event %0d: answered write to %03h lost, reads %08h", event_index,
                               address[r], data));
        if (data !== shadow[r])
          note_error($sformatf("event %0d: %03h reads %08h, expected %08h or %08h", event_index,
                               address[r], data, shadow[r], ~shadow[r] & mask[r]));
      end
      if (adc_reset)
        $display("%0t: rst_adc_n for %.3f ns", $time, length);
      else
        $display("%0t: rst_axi_n for %.3f ns, write to %03h %s, first access taken at axi_clk edge %0d",
                 $time, length, address[target], outcome, accepted);
    end

    // Let the stream end, then the counts must be exact
    feed_scans = 1'b0;
    drain(40000);
    read_counts(scans, drops, status);
    if (scans !== scans_finished || drops !== 32'd0)
      note_error($sformatf("SCAN_COUNT %0d, DROP_COUNT %0d after %0d whole scans", scans, drops,
                           scans_finished));
    if (status[IRQ_DROP] || status[IRQ_EARLY_SOS] || status[IRQ_EXTRA_BEATS] || status[IRQ_ABORT_BIT])
      note_error($sformatf("IRQ_STATUS %02h after the resets", status));
    $display("reset_crossing: %0d resets, %0d at the minimum length, %0d scans", events, exact, scans_finished);
  endtask

  // Watchdog
  initial begin
    #20ms;
    fail("watchdog expired");
  end

  // Close one part of a run and clear the bench state that the next part starts from
  task automatic next_part(input string name);
    wait_driver_idle();
    if (pend_expect.size() != 0)
      note_error($sformatf("%0d results never arrived", pend_expect.size()));
    $display("%s: %0d results checked at %0t", test_name, results_seen, $time);
    test_name = name;
    forget_pending();
    clear_commands();
    skipped_serials.delete();
    feed_cases.delete();
    results_seen = 0;
    results_skipped = 0;
    scans_sent = 0;
    scans_finished = 0;
    irq_seen = '0;
    last_result = '0;
    drops_allowed = 1'b0;
    track_figure = 1'b0;
    feed_scans = 1'b0;
    ready_mode = 1;
    ready_percent = 50;
  endtask

  // Reseed the random draws of the next part
  task automatic reseed(input int value);
    void'($urandom(value));
    $display("%s: seed %0d", test_name, value);
  endtask

  initial begin
    string run_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_name = test_name;
    for (int m = 0; m < 4; m++)
      recipe_loaded[m] = -1;
    $display("run %s, seed %0d, core_clk %.3f ns", test_name, seed, core_period);
    load_cases();
    case (run_name)
      "workload": run_workload();
      "special": run_special();
      "malformed": run_malformed();
      "events": run_events();
      "recipe_busy": run_recipe_busy();
      "axi_phase": run_axi_phase();
      "random": run_random();
      "abort": run_abort();

      // Each reset alone at fixed moments, then swept across a beat's transfer and a recipe read
      "reset_domains": begin
        run_reset_domains();
        next_part("reset_fifo");
        run_reset_fifo();
        next_part("reset_recipe");
        run_reset_recipe();
      end

      // Resets at random moments under two seeds, the run's own and the next
      "reset_min": begin
        run_reset_min();
        next_part("reset_min");
        reseed(seed + 1);
        run_reset_min();
      end

      // Queue full with a result held in the back end, then every stage full
      "stall": begin
        test_name = "backpressure";
        run_backpressure();
        next_part("stall");
        run_stall();
      end

      // Random reset lengths, then every reset at its minimum length under the next seed
      "reset_crossing": begin
        run_reset_crossing(1'b0);
        next_part("reset_crossing_min");
        reseed(seed + 1);
        run_reset_crossing(1'b1);
      end

      default: fail({"unknown test ", run_name});
    endcase
    if (pend_expect.size() != 0)
      note_error($sformatf("%0d results never arrived", pend_expect.size()));
    if (errors != 0)
      fail($sformatf("%0d errors", errors));
    $display("%s: %0d results checked at %0t", test_name, results_seen, $time);
    $display("BENCH PASS");
    $finish;
  end

endmodule
