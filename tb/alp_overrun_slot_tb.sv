// Overrun at the end of a bank read

`timescale 1ns/1ps

module alp_overrun_slot_tb;
  import alp_pkg::*;

  parameter int NUM_LANES = 6;
  localparam int SLOTS = (CHANNELS + NUM_LANES - 1) / NUM_LANES;
  localparam real CORE_PERIOD = 7.843;

  // The sample clock rises 2 ns after a core edge, every ADC_CYCLES core cycles or later,
  // so that the intake takes a fixed number of cycles and a start of scan can be aimed at
  // one core cycle.
  localparam int ADC_CYCLES = 6;
  localparam real ADC_DELAY = 2.0;

  // Beat of the read at which the end of the read is predicted
  localparam int ANCHOR_BEAT = 480;
  localparam int MID_BEAT = 300;

  // Controller and bank states
  localparam logic [1:0] BANK_FULL = 2'd2;
  localparam logic [1:0] BANK_READING = 2'd3;
  localparam logic [1:0] CTRL_DRAIN = 2'd3;

  // Clocks and resets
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

  // A netlist is built at its own lane count and takes no parameter
`ifdef ALP_NETLIST
  alp dut (
`else
  alp #(
    .NUM_LANES (NUM_LANES)
  ) dut (
`endif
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

  // Count core edges, toggle axi_clk_en after each and raise adc_clk where due.
  // The gate cell latches axi_clk_en while core_clk is low, so the edge that closes a cycle
  // with axi_clk_en high is an axi_clk edge.
  longint core_cycle = 0;
  longint adc_last = -100;
  longint adc_target = -1;

  initial
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end

  initial
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (core_cycle - adc_last >= ADC_CYCLES
          && (adc_target < core_cycle || adc_target == core_cycle || adc_target - core_cycle >= ADC_CYCLES)) begin
        adc_last = core_cycle;
        fork
          begin
            #(ADC_DELAY);
            adc_clk = 1'b1;
            #(2.0 * CORE_PERIOD);
            adc_clk = 1'b0;
          end
        join_none
      end
      #0.5;
      axi_clk_en = ~axi_clk_en;
    end

  // Design state seen by the bench
  // A routed netlist keeps the register nets under their RTL names, bit by bit, and the
  // overrun and write strobes under the names the ECO gave them.
  localparam int SLOT_BITS = $clog2(SLOTS);
  logic [1:0][1:0]       bank_state;
  logic                  next_bank;
  logic [1:0]            ctrl_state;
  logic                  iq_valid;
  logic                  rd_en;
  logic                  rd_bank;
  logic [8:0]            rd_addr;
  logic [SLOT_BITS-1:0]  slot;
  logic                  sos_probe;
  logic                  overrun_probe;
  logic                  write_probe;

`ifdef ALP_NETLIST
  assign bank_state = {dut.\u_bank_writer.state[3] , dut.\u_bank_writer.state[2] ,
                       dut.\u_bank_writer.state[1] , dut.\u_bank_writer.state[0] };
  assign next_bank = dut.\u_bank_writer.next_bank ;
  assign ctrl_state = {dut.\u_demod.u_ctrl.state[1] , dut.\u_demod.u_ctrl.state[0] };
  assign iq_valid = dut.\u_demod.u_ctrl.iq_valid ;
  assign rd_en = dut.\u_demod.u_ctrl.rd_en ;
  assign rd_bank = dut.\u_demod.u_ctrl.rd_bank ;
  assign rd_addr = {dut.\u_demod.u_ctrl.rd_addr[8] , dut.\u_demod.u_ctrl.rd_addr[7] ,
                    dut.\u_demod.u_ctrl.rd_addr[6] , dut.\u_demod.u_ctrl.rd_addr[5] ,
                    dut.\u_demod.u_ctrl.rd_addr[4] , dut.\u_demod.u_ctrl.rd_addr[3] ,
                    dut.\u_demod.u_ctrl.rd_addr[2] , dut.\u_demod.u_ctrl.rd_addr[1] ,
                    dut.\u_demod.u_ctrl.rd_addr[0] };
  assign slot = {dut.\u_demod.u_ctrl.slot[1] , dut.\u_demod.u_ctrl.slot[0] };
  assign sos_probe = 1'b0;
  assign overrun_probe = !dut.b1_overrun_overrun_n;
  assign write_probe = dut.b1_overrun_write_access;
`else
  assign bank_state = dut.u_bank_writer.state;
  assign next_bank = dut.u_bank_writer.next_bank;
  assign ctrl_state = dut.u_demod.u_ctrl.state;
  assign iq_valid = dut.u_demod.u_ctrl.iq_valid;
  assign rd_en = dut.u_demod.u_ctrl.rd_en;
  assign rd_bank = dut.u_demod.u_ctrl.rd_bank;
  assign rd_addr = dut.u_demod.u_ctrl.rd_addr;
  assign slot = dut.u_demod.u_ctrl.slot;
  assign sos_probe = dut.u_bank_writer.sos;
  assign overrun_probe = dut.bank_overrun;
  assign write_probe = dut.u_regs.write_access;
`endif

  // Sample the design in the middle of each cycle. A value seen in cycle k acts at edge k + 1.
  logic       sos_seen;
  logic       overrun_seen;
  logic       write_seen;
  logic       last_read_seen;
  logic       axi_phase;
  logic [1:0] read_state;
  longint     sos_cycle = -1;
  longint     overrun_cycle = -1;
  longint     write_cycle = -1;
  longint     last_read_cycle = -1;
  longint     reading_end_cycle = -1;
  logic       watch_bank;
  logic       watching = 1'b0;
  longint     predicted_last_read = -1;
  int         errors = 0;

  always @(negedge core_clk) begin
    sos_seen = sos_probe;
    overrun_seen = overrun_probe;
    write_seen = write_probe;
    axi_phase = axi_clk_en;
    last_read_seen = rd_en && rd_addr == 9'd511 && 32'(slot) == SLOTS - 1;
    read_state = bank_state[watch_bank];
    if (sos_seen)
      sos_cycle = core_cycle;
    if (overrun_seen)
      overrun_cycle = core_cycle;
    if (write_seen)
      write_cycle = core_cycle;
    if (last_read_seen)
      last_read_cycle = core_cycle;
    if (watching && read_state != BANK_READING && reading_end_cycle < 0 && last_read_cycle >= 0)
      reading_end_cycle = core_cycle;

    // Stop at once on a scan that starts in a slot of the read, before its first write lands
    if (watching && sos_seen && core_cycle <= predicted_last_read && read_state != BANK_READING)
      fail_now($sformatf("a start of scan at cycle %0d, %0d before the last read, found the bank out of READING",
                         core_cycle, predicted_last_read - core_cycle));
  end

  task automatic fail_now(input string text);
    $display("ERROR %0t: %s", $time, text);
    $display("OVERRUN SLOT FAIL");
    $finish;
  endtask

  task automatic note_error(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  task automatic tick();
    @(posedge core_clk);
    #1;
  endtask

  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle)
      tick();
  endtask

  // Registers over AXI
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    int waited;
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    waited = 0;
    forever begin
      aw_hit = axi_awvalid && axi_awready && axi_clk_en;
      w_hit = axi_wvalid && axi_wready && axi_clk_en;
      b_hit = axi_bvalid && axi_bready && axi_clk_en;
      tick();
      if (aw_hit)
        axi_awvalid = 1'b0;
      if (w_hit)
        axi_wvalid = 1'b0;
      if (b_hit) begin
        if (axi_bresp !== RESP_OKAY)
          note_error($sformatf("write to %03h answered %02b", addr, axi_bresp));
        break;
      end
      if (++waited > 200)
        fail_now($sformatf("write to %03h never answered", addr));
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_hit;
    bit r_hit;
    int waited;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    forever begin
      ar_hit = axi_arvalid && axi_arready && axi_clk_en;
      r_hit = axi_rvalid && axi_rready && axi_clk_en;
      data = axi_rdata;
      tick();
      if (ar_hit)
        axi_arvalid = 1'b0;
      if (r_hit)
        break;
      if (++waited > 200)
        fail_now($sformatf("read of %03h never answered", addr));
    end
    axi_rready = 1'b0;
  endtask

  task automatic expect_field(input logic [11:0] addr, input int lsb, input int width, input logic [31:0] value,
                              input string what);
    logic [31:0] data;
    logic [31:0] mask;
    axi_read(addr, data);
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);
    if (((data >> lsb) & mask) !== value)
      note_error($sformatf("%s: register %03h reads %08h, field [%0d +: %0d] should be %0d", what, addr, data,
                           lsb, width, value));
  endtask

  // Sample stream
  // Beats take random samples and positions, since the checks here read no result
  task automatic send_beats(input int count, input bit first_sos);
    for (int beat = 0; beat < count; beat++) begin
      adc_valid = 1'b1;
      adc_sos = first_sos && beat == 0;
      for (int word = 0; word < BEAT_BITS / 32; word++)
        adc_data[32*word +: 32] = $urandom;
      adc_pos = $urandom;
      @(posedge adc_clk);
      #1;
    end
    adc_valid = 1'b0;
    adc_sos = 1'b0;
  endtask

  // Present a start of scan to the adc_clk edge at the given core cycle, then the rest of
  // its scan on the following edges
  task automatic sos_at_edge(input longint edge_cycle, input int beats);
    if (edge_cycle - core_cycle < ADC_CYCLES + 2)
      fail_now($sformatf("start of scan aimed at cycle %0d from cycle %0d, too late", edge_cycle, core_cycle));
    adc_target = edge_cycle;
    wait_cycle(edge_cycle - 1);
    if (adc_last >= edge_cycle - 1)
      fail_now("an adc_clk edge came just before the aimed one");
    adc_valid = 1'b1;
    adc_sos = 1'b1;
    @(posedge adc_clk);
    #1;
    if (adc_last != edge_cycle)
      fail_now($sformatf("adc_clk rose at cycle %0d, not at %0d", adc_last, edge_cycle));
    adc_target = -1;
    adc_sos = 1'b0;
    adc_valid = 1'b0;
    if (beats > 1)
      send_beats(beats - 1, 1'b0);
  endtask

  // Let one result leave the stalled link
  task automatic release_result();
    res_ready = 1'b1;
    do
      @(negedge core_clk);
    while (!res_valid);
    @(posedge core_clk);
    #1;
    res_ready = 1'b0;
  endtask

  // Both banks full, the lanes holding their sums behind a full I/Q buffer
  function automatic bit held();
    return bank_state[0] == BANK_FULL && bank_state[1] == BANK_FULL && ctrl_state == CTRL_DRAIN && iq_valid;
  endfunction

  task automatic wait_held(input longint limit);
    longint start;
    start = core_cycle;
    while (!held()) begin
      tick();
      if (core_cycle - start > limit)
        fail_now("the banks did not fill up behind the stalled link");
    end
  endtask

  // Start a bank read and find the cycle of its last read from a beat met on the way
  task automatic start_read(input int anchor_beat, output longint anchor_cycle, output longint last_read,
                            output logic bank);
    release_result();
    anchor_cycle = core_cycle;
    while (!(rd_en && rd_addr == 9'(anchor_beat) && slot == '0)) begin
      @(negedge core_clk);
      if (core_cycle - anchor_cycle > 20000)
        fail_now("no bank read after a result left");
    end
    anchor_cycle = core_cycle;
    bank = rd_bank;
    last_read = anchor_cycle + longint'((BEATS - 1 - anchor_beat) * SLOTS + SLOTS - 1);
    predicted_last_read = last_read;
    if (next_bank !== bank)
      fail_now("the next scan does not aim at the bank being read");
    #1;
  endtask

  int   latency;
  int   drops = 0;
  int   scans = 0;
  int   overruns = 0;
  int   release_after = -1000;
  int   w1c_cases = 0;

  // One start of scan aimed at cycle last_read + offset of a bank read
  task automatic slot_case(input int offset);
    longint anchor_cycle;
    longint last_read;
    longint target;
    logic bank;
    bit in_read;
    bit expect_drop;
    int position;
    string where;
    string outcome;

    // A drop at a full bank leaves the flag as it is
    send_beats(1, 1'b1);
    tick();
    drops++;
    wait_cycle(core_cycle + 20);
    expect_field(REG_DROP_COUNT, 0, 32, drops, "drop at a full bank");
    expect_field(REG_STATUS, STATUS_OVERRUN, 1, 0, "drop at a full bank");

    // Read the older bank and aim the next scan at it
    start_read(ANCHOR_BEAT, anchor_cycle, last_read, bank);
    watch_bank = bank;
    last_read_cycle = -1;
    reading_end_cycle = -1;
    overrun_cycle = -1;
    watching = 1'b1;
    target = last_read + offset;
    sos_at_edge(target - latency, BEATS);
    watching = 1'b0;

    // Name the read slot of the aimed cycle
    in_read = offset <= 0;
    position = (BEATS - 1) * SLOTS + SLOTS - 1 + offset;
    if (offset > 0)
      where = $sformatf("%0d cycles after the last read", offset);
    else
      where = $sformatf("beat %0d slot %0d", position / SLOTS, position % SLOTS);
`ifndef ALP_NETLIST
    if (sos_cycle != target)
      note_error($sformatf("%s: the start of scan reached the bank writer at %0d, aimed at %0d", where,
                           sos_cycle, target));
`endif
    if (last_read_cycle != last_read)
      note_error($sformatf("%s: the last read came at %0d, predicted %0d", where, last_read_cycle, last_read));

    // A scan that starts in any slot of the read is dropped and is an overrun
    expect_drop = target < reading_end_cycle;
    if (in_read && !expect_drop)
      note_error($sformatf("%s: the bank left READING at %0d, before its last slot at %0d", where,
                           reading_end_cycle, last_read));
    if (expect_drop != (overrun_cycle == target))
      note_error($sformatf("%s: bank_overrun %s, bank %s at the start of scan", where,
                           overrun_cycle == target ? "pulsed" : "did not pulse",
                           expect_drop ? "READING" : "no longer READING"));
    if (release_after == -1000)
      release_after = int'(reading_end_cycle - last_read);
    else if (release_after != int'(reading_end_cycle - last_read))
      note_error($sformatf("%s: the bank left READING %0d cycles after its last read, %0d in another case",
                           where, reading_end_cycle - last_read, release_after));
    outcome = "started";
    if (expect_drop)
      outcome = "dropped, overrun";
    $display("overrun_slot: %0d lanes, %s (cycle %0d): %s, bank %0d leaves READING at %0d", NUM_LANES, where,
             offset, outcome, bank, reading_end_cycle - last_read);

    // The flag follows bank_overrun
    if (expect_drop) begin
      drops++;
      overruns++;
    end else begin
      scans++;
    end
    wait_cycle(core_cycle + 20);
    expect_field(REG_DROP_COUNT, 0, 32, drops, where);
    expect_field(REG_STATUS, STATUS_OVERRUN, 1, expect_drop, where);
    axi_write(REG_STATUS, 32'd1 << STATUS_OVERRUN, 4'b0010);
    expect_field(REG_STATUS, STATUS_OVERRUN, 1, 0, {where, ", after the W1C"});

    // Refill the bank of a dropped scan
    if (expect_drop)
      send_beats(BEATS, 1'b1);
    wait_held(20000);
    if (expect_drop)
      scans++;
    expect_field(REG_SCAN_COUNT, 0, 32, scans, where);
  endtask

  // An overrun in the middle of a read, met by a W1C that acts at the given cycle from it
  task automatic w1c_case(input bit on_axi_edge, input int distance, input int write_delay);
    longint anchor_cycle;
    longint last_read;
    longint target;
    longint issue;
    logic bank;
    bit expected;
    string phase;
    logic [31:0] status;

    start_read(MID_BEAT, anchor_cycle, last_read, bank);

    // Put the overrun on the chosen phase of axi_clk_en
    target = core_cycle + 40;
    if ((axi_clk_en ^ 1'((target - core_cycle) % 2)) != on_axi_edge)
      target++;
    issue = target + distance - write_delay;
    if (issue <= core_cycle)
      fail_now("W1C case: the write would be issued in the past");
    overrun_cycle = -1;
    write_cycle = -1;
    fork
      sos_at_edge(target - latency, 1);
      begin
        wait_cycle(issue);
        axi_write(REG_STATUS, 32'd1 << STATUS_OVERRUN, 4'b0010);
      end
    join
    wait_cycle(core_cycle + 20);
    if (overrun_cycle != target)
      note_error($sformatf("W1C case: bank_overrun at %0d, aimed at %0d", overrun_cycle, target));
    if (write_cycle != target + distance)
      note_error($sformatf("W1C case: the write acted at %0d, aimed at %0d", write_cycle, target + distance));

    // A W1C before or in the overrun's cycle leaves the flag set
    expected = distance <= 0;
    phase = "between axi_clk edges";
    if (on_axi_edge)
      phase = "on an axi_clk edge";
    axi_read(REG_STATUS, status);
    if (status[STATUS_OVERRUN] !== expected)
      note_error($sformatf("W1C %0d cycles from an overrun %s: STATUS.overrun %b, expected %b", distance,
                           phase, status[STATUS_OVERRUN], expected));
    $display("overrun_slot: W1C %0d cycles from an overrun %s: STATUS.overrun %b", distance,
             phase, status[STATUS_OVERRUN]);
    drops++;
    w1c_cases++;
    if (status[STATUS_OVERRUN])
      axi_write(REG_STATUS, 32'd1 << STATUS_OVERRUN, 4'b0010);

    // Refill the bank once its read is over
    while (bank_state[bank] == BANK_READING)
      tick();
    send_beats(BEATS, 1'b1);
    scans++;
    wait_held(20000);
    expect_field(REG_DROP_COUNT, 0, 32, drops, "W1C case");
  endtask

  // Sequence
  initial begin
    int filled;
    int write_delay;
    longint issue;
    logic [31:0] status;

    $display("overrun_slot: %0d lanes, %0d slots a beat", NUM_LANES, SLOTS);

    // Reset every domain
    watch_bank = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_cycle(20);

    // Clear the recipe of mark type 0, enable the block and stall the link
    for (int word = 0; word < 64; word++) begin
      axi_write(REG_RECIPE_ADDR, 32'(word), 4'hF);
      axi_write(REG_RECIPE_WDATA_LO, 32'd0, 4'hF);
      axi_write(REG_RECIPE_WDATA_HI, 32'd0, 4'hF);
      axi_write(REG_RECIPE_CMD, 32'd1, 4'hF);
    end
    axi_write(REG_CTRL, 32'd1, 4'hF);

    // Measure the intake from adc_clk edge to bank writer, or take it from the RTL's run
    // where the netlist has no net for the start of scan
    sos_cycle = -1;
    issue = core_cycle + 20;
    sos_at_edge(issue, BEATS);
`ifdef ALP_NETLIST
    if (!$value$plusargs("latency=%d", latency))
      fail_now("the netlist run needs +latency from the RTL run");
`else
    latency = int'(sos_cycle - issue);
`endif
    scans = 1;
    filled = 1;
    $display("overrun_slot: the intake takes %0d core cycles from adc_clk to the bank writer", latency);

    // Fill the queue, the back end, the buffer, the lanes and both banks
    while (!held()) begin
      send_beats(BEATS, 1'b1);
      scans++;
      filled++;
      if (filled % 20 == 0)
        $display("overrun_slot: %0d scans sent with the link stalled", filled);
      if (filled > 200)
        fail_now("the banks did not fill up behind the stalled link");
    end
    wait_held(20000);

    // Every scan sent is taken or dropped at a full bank
    axi_read(REG_SCAN_COUNT, status);
    scans = int'(status);
    axi_read(REG_DROP_COUNT, status);
    drops = int'(status);
    if (scans + drops != filled)
      note_error($sformatf("%0d scans sent, %0d taken and %0d dropped", filled, scans, drops));
    $display("overrun_slot: %0d scans sent, %0d taken and %0d dropped with the link stalled, at cycle %0d",
             filled, scans, drops, core_cycle);
    expect_field(REG_STATUS, STATUS_OVERRUN, 1, 0, "held");

    // Aim a start of scan at each slot of the last beat, one slot before, and past the read
    for (int offset = -SLOTS; offset <= 3; offset++)
      slot_case(offset);

    // A start of scan with enable low meets the bank being read and counts nothing
    begin
      longint anchor_cycle;
      longint last_read;
      logic bank;
      start_read(ANCHOR_BEAT, anchor_cycle, last_read, bank);
      axi_write(REG_CTRL, 32'd0, 4'hF);
      overrun_cycle = -1;
      sos_at_edge(last_read - 1 - latency, 1);
      wait_cycle(core_cycle + 20);
      if (overrun_cycle >= 0)
        note_error("a start of scan with enable low gave bank_overrun");
      expect_field(REG_DROP_COUNT, 0, 32, drops, "enable low");
      expect_field(REG_STATUS, STATUS_OVERRUN, 1, 0, "enable low");
      axi_write(REG_CTRL, 32'd1, 4'hF);
      send_beats(BEATS, 1'b1);
      scans++;
      wait_held(20000);
      $display("overrun_slot: a start of scan with enable low in the last beat counts nothing");
    end

    // Find the delay from a write's first cycle to the cycle where the registers take it
    while (axi_clk_en != 1'b0)
      tick();
    issue = core_cycle;
    write_cycle = -1;
    axi_write(REG_STATUS, 32'd0, 4'b0010);
    write_delay = int'(write_cycle - issue);
    $display("overrun_slot: a write acts %0d cycles after it is issued", write_delay);

    // Sweep a W1C across an overrun on each phase of axi_clk_en
    w1c_case(1'b1, -2, write_delay);
    w1c_case(1'b1, 0, write_delay);
    w1c_case(1'b1, 2, write_delay);
    w1c_case(1'b0, -1, write_delay);
    w1c_case(1'b0, 1, write_delay);

    // Close
    expect_field(REG_DROP_COUNT, 0, 32, drops, "end");
    expect_field(REG_SCAN_COUNT, 0, 32, scans, "end");
    $display("overrun_slot: %0d lanes, %0d overruns, %0d W1C cases, bank leaves READING %0d cycles after its last read",
             NUM_LANES, overruns, w1c_cases, release_after);
    $display("RELEASE %0d", release_after);
    if (errors == 0)
      $display("OVERRUN SLOT PASS");
    else
      $display("OVERRUN SLOT FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    fail_now("watchdog");
  end

endmodule
