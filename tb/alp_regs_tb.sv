// Register block testbench

`timescale 1ns/1ps

module alp_regs_tb;

  // Register offsets
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CTRL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] IRQ_STATUS_OFFSET = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_OFFSET = 12'h010;
  localparam logic [11:0] SCAN_COUNT_OFFSET = 12'h014;
  localparam logic [11:0] DROP_COUNT_OFFSET = 12'h018;
  localparam logic [11:0] QUEUE_LEVEL_OFFSET = 12'h01C;
  localparam logic [11:0] RESULT_LO_OFFSET = 12'h020;
  localparam logic [11:0] RESULT_HI_OFFSET = 12'h024;
  localparam logic [11:0] RECIPE_ADDR_OFFSET = 12'h028;
  localparam logic [11:0] RECIPE_WDATA_LO_OFFSET = 12'h02C;
  localparam logic [11:0] RECIPE_WDATA_HI_OFFSET = 12'h030;
  localparam logic [11:0] RECIPE_CMD_OFFSET = 12'h034;
  localparam logic [11:0] RECIPE_RDATA_LO_OFFSET = 12'h038;
  localparam logic [11:0] RECIPE_RDATA_HI_OFFSET = 12'h03C;
  localparam logic [11:0] MAPPED_END = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h414C_5000;

  // IRQ_STATUS bits
  localparam int RESULT_BIT = 0;
  localparam int DROP_BIT = 1;
  localparam int EARLY_SOS_BIT = 2;
  localparam int EXTRA_BEATS_BIT = 3;
  localparam int RESIDUAL_BIT = 4;
  localparam int INVALID_BIT = 5;
  localparam int ABORT_BIT = 6;
  localparam int IRQ_BITS = 7;
  localparam logic [6:0] ALL_BITS = 7'h7F;

  // Result word flags
  localparam int WORD_VALID = 54;
  localparam int WORD_RESIDUAL = 55;

  // Event inputs, one bit each in a plan
  localparam logic [5:0] FIRE_SCAN_DONE = 6'b000001;
  localparam logic [5:0] FIRE_DROP = 6'b000010;
  localparam logic [5:0] FIRE_EARLY_SOS = 6'b000100;
  localparam logic [5:0] FIRE_EXTRA_BEATS = 6'b001000;
  localparam logic [5:0] FIRE_ABORT = 6'b010000;
  localparam logic [5:0] FIRE_RESULT = 6'b100000;

  // Result words of each flag combination
  localparam logic [63:0] WORD_GOOD = 64'h0040_1234_0ABC_DEF0;
  localparam logic [63:0] WORD_INVALID = 64'h0000_5678_1357_9BDF;
  localparam logic [63:0] WORD_RESIDUAL_ONLY = 64'h00C0_0F0F_2468_ACE0;
  localparam logic [63:0] WORD_BOTH = 64'h0080_FFFF_FFFF_0001;

  localparam int ERROR_PRINT_LIMIT = 100;

  real core_period = 7.843;
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_clk_en = 1'b0;

  // Access strobe as the AXI slave drives it
  logic        acc_req = 1'b0;
  logic        acc_write = 1'b0;
  logic [11:0] acc_addr = '0;
  logic [31:0] acc_wdata = '0;
  logic [3:0]  acc_wstrb = '0;
  logic [31:0] acc_rdata;
  logic        acc_err;

  // Control, status and events
  logic        enable;
  logic [1:0]  mark_type;
  logic        busy = 1'b0;
  logic        ev_scan_done = 1'b0;
  logic        ev_drop = 1'b0;
  logic        ev_early_sos = 1'b0;
  logic        ev_extra_beats = 1'b0;
  logic        ev_abort = 1'b0;
  logic        ev_result = 1'b0;
  logic [63:0] result_data = '0;
  logic [7:0]  queue_level = '0;
  logic        queue_empty = 1'b1;
  logic        queue_full = 1'b0;

  // Recipe port
  logic        rcp_en;
  logic        rcp_we;
  logic [7:0]  rcp_addr;
  logic [63:0] rcp_wdata;
  logic [63:0] rcp_rdata = '0;

  logic        irq_request;

  alp_regs dut (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .axi_clk_en     (axi_clk_en),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_wstrb      (acc_wstrb),
    .acc_rdata      (acc_rdata),
    .acc_err        (acc_err),
    .enable         (enable),
    .mark_type      (mark_type),
    .busy           (busy),
    .ev_scan_done   (ev_scan_done),
    .ev_drop        (ev_drop),
    .ev_early_sos   (ev_early_sos),
    .ev_extra_beats (ev_extra_beats),
    .ev_abort       (ev_abort),
    .ev_result      (ev_result),
    .result_data    (result_data),
    .queue_level    (queue_level),
    .queue_empty    (queue_empty),
    .queue_full     (queue_full),
    .rcp_en         (rcp_en),
    .rcp_we         (rcp_we),
    .rcp_addr       (rcp_addr),
    .rcp_wdata      (rcp_wdata),
    .rcp_rdata      (rcp_rdata),
    .irq_request    (irq_request)
  );

  initial forever begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  // Run state
  int     seed = 1;
  int     random_cycles = 20000;
  longint core_cycle = 0;
  longint checks = 0;
  longint errors = 0;
  longint reads = 0;
  longint writes = 0;
  longint events_fired = 0;
  longint irq_cycles = 0;
  longint recipe_pulses = 0;
  string  section = "start";

  // Reference registers, valid from the first reset on
  bit          model_valid = 1'b0;
  logic        model_enable;
  logic [1:0]  model_mark;
  logic [6:0]  model_status;
  logic [6:0]  model_irq_enable;
  logic [31:0] model_scans;
  logic [31:0] model_drops;
  logic [63:0] model_result;
  logic [7:0]  model_recipe_addr;
  logic [63:0] model_recipe_wdata;
  logic        model_irq;

  // Result of the last access, taken by the slave two core edges after it acts
  longint      capture_cycle = -1;
  bit          capture_write;
  logic [11:0] capture_offset;
  logic [31:0] capture_data;
  bit          capture_err;

  // Recipe port pulses owed, {we, addr, wdata}
  logic [72:0] pulses_owed [$];

  // Count a check and report a mismatch
  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= ERROR_PRINT_LIMIT)
        $error("%s: cycle %0d: %s", section, core_cycle, what);
      else if (errors == ERROR_PRINT_LIMIT + 1)
        $error("%s: further mismatches are counted but not printed", section);
    end
  endfunction

  function automatic void model_reset();
    model_valid = 1'b1;
    model_enable = 1'b0;
    model_mark = '0;
    model_status = '0;
    model_irq_enable = '0;
    model_scans = '0;
    model_drops = '0;
    model_result = '0;
    model_recipe_addr = '0;
    model_recipe_wdata = '0;
    model_irq = 1'b0;
    capture_cycle = -1;
    pulses_owed.delete();
  endfunction

  // Read value of a mapped offset, from the registers and the inputs at this edge
  function automatic logic [31:0] register_value(input logic [11:0] offset);
    logic [31:0] value;
    value = '0;
    case (offset)
      ID_OFFSET: value = ID_VALUE;
      CTRL_OFFSET: value = {29'd0, model_mark, model_enable};
      STATUS_OFFSET: value = {29'd0, queue_full, queue_empty, busy};
      IRQ_STATUS_OFFSET: value = {25'd0, model_status};
      IRQ_ENABLE_OFFSET: value = {25'd0, model_irq_enable};
      SCAN_COUNT_OFFSET: value = model_scans;
      DROP_COUNT_OFFSET: value = model_drops;
      QUEUE_LEVEL_OFFSET: value = {24'd0, queue_level};
      RESULT_LO_OFFSET: value = model_result[31:0];
      RESULT_HI_OFFSET: value = model_result[63:32];
      RECIPE_ADDR_OFFSET: value = {24'd0, model_recipe_addr};
      RECIPE_WDATA_LO_OFFSET: value = model_recipe_wdata[31:0];
      RECIPE_WDATA_HI_OFFSET: value = model_recipe_wdata[63:32];
      RECIPE_RDATA_LO_OFFSET: value = rcp_rdata[31:0];
      RECIPE_RDATA_HI_OFFSET: value = rcp_rdata[63:32];
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        value[8*lane +: 8] = data[8*lane +: 8];
    return value;
  endfunction

  // Hold every output at its reset value while rst_n is low
  function automatic void check_reset_outputs(input string when);
    check(irq_request === 1'b0, $sformatf("irq_request %b %s", irq_request, when));
    check(enable === 1'b0 && mark_type === 2'd0,
          $sformatf("enable %b, mark_type %b %s", enable, mark_type, when));
    check(rcp_en === 1'b0, $sformatf("rcp_en %b %s", rcp_en, when));
  endfunction

  // Advance the reference registers by one core edge. Every value on the right is the one held
  // before the edge, as the block samples it.
  function automatic void model_edge();
    logic        next_enable;
    logic [1:0]  next_mark;
    logic [6:0]  next_status;
    logic [6:0]  next_irq_enable;
    logic [31:0] next_scans;
    logic [31:0] next_drops;
    logic [63:0] next_result;
    logic [7:0]  next_recipe_addr;
    logic [63:0] next_recipe_wdata;
    logic [6:0]  set;
    logic [6:0]  clear;
    logic [11:0] offset;
    logic [72:0] pulse;
    bit          mapped;
    bit          refused;

    // Compare the outputs of the cycle that ends here
    irq_cycles++;
    check(irq_request === model_irq,
          $sformatf("irq_request %b, expected %b (IRQ_STATUS %02h, IRQ_ENABLE %02h a cycle previous)",
                    irq_request, model_irq, model_status, model_irq_enable));
    check(enable === model_enable && mark_type === model_mark,
          $sformatf("enable %b, mark_type %b, expected %b, %b", enable, mark_type, model_enable, model_mark));

    // Compare what the slave takes from the last access
    if (core_cycle == capture_cycle) begin
      check(acc_err === capture_err,
            $sformatf("%s of %03h answered %s, expected %s", capture_write ? "write" : "read", capture_offset,
                      acc_err ? "SLVERR" : "OKAY", capture_err ? "SLVERR" : "OKAY"));
      if (!capture_write)
        check(acc_rdata === capture_data,
              $sformatf("read of %03h gave %08h, expected %08h", capture_offset, acc_rdata, capture_data));
    end

    // Compare a recipe port pulse with the command that owes it
    if (rcp_en === 1'b1) begin
      recipe_pulses++;
      check(pulses_owed.size() != 0, "rcp_en pulsed without an accepted RECIPE_CMD write");
      if (pulses_owed.size() != 0) begin
        pulse = pulses_owed.pop_front();
        check({rcp_we, rcp_addr, rcp_wdata} === pulse,
              $sformatf("recipe pulse we %b addr %02h data %016h, expected we %b addr %02h data %016h",
                        rcp_we, rcp_addr, rcp_wdata, pulse[72], pulse[71:64], pulse[63:0]));
      end
    end else begin
      check(rcp_en === 1'b0, $sformatf("rcp_en %b", rcp_en));
    end

    next_enable = model_enable;
    next_mark = model_mark;
    next_irq_enable = model_irq_enable;
    next_recipe_addr = model_recipe_addr;
    next_recipe_wdata = model_recipe_wdata;
    next_result = model_result;
    next_scans = model_scans;
    next_drops = model_drops;
    clear = '0;

    // Act on an access at the edge where axi_clk_en is high
    if (acc_req === 1'b1 && axi_clk_en === 1'b1) begin
      check(pulses_owed.size() == 0, "a recipe command had no rcp_en pulse before the next access");
      pulses_owed.delete();
      offset = acc_addr;
      mapped = offset < MAPPED_END && offset[1:0] == 2'b00;
      refused = acc_write && offset == RECIPE_CMD_OFFSET && (model_enable || busy);
      capture_cycle = core_cycle + 2;
      capture_write = acc_write;
      capture_offset = offset;
      capture_err = !mapped || refused;
      capture_data = mapped ? register_value(offset) : '0;
      if (acc_write) begin
        writes++;
        if (mapped && !refused) begin
          case (offset)
            CTRL_OFFSET:
              if (acc_wstrb[0]) begin
                next_enable = acc_wdata[0];
                next_mark = acc_wdata[2:1];
              end
            IRQ_STATUS_OFFSET:
              if (acc_wstrb[0])
                clear = acc_wdata[6:0];
            IRQ_ENABLE_OFFSET:
              if (acc_wstrb[0])
                next_irq_enable = acc_wdata[6:0];
            RECIPE_ADDR_OFFSET:
              if (acc_wstrb[0])
                next_recipe_addr = acc_wdata[7:0];
            RECIPE_WDATA_LO_OFFSET:
              next_recipe_wdata[31:0] = merge_bytes(model_recipe_wdata[31:0], acc_wdata, acc_wstrb);
            RECIPE_WDATA_HI_OFFSET:
              next_recipe_wdata[63:32] = merge_bytes(model_recipe_wdata[63:32], acc_wdata, acc_wstrb);
            RECIPE_CMD_OFFSET:
              if (acc_wstrb[0] && acc_wdata[1:0] != 2'b00)
                pulses_owed.push_back({acc_wdata[0], model_recipe_addr, model_recipe_wdata});
            default: ;
          endcase
        end
      end else begin
        reads++;
      end
    end else begin
      check(acc_req === 1'b0 || acc_req === 1'b1, "acc_req unknown");
    end

    // Collect the events of this edge
    set = '0;
    if (ev_result === 1'b1) begin
      set[RESULT_BIT] = 1'b1;
      set[RESIDUAL_BIT] = result_data[WORD_RESIDUAL];
      set[INVALID_BIT] = !result_data[WORD_VALID];
      next_result = result_data;
    end
    if (ev_drop === 1'b1) begin
      set[DROP_BIT] = 1'b1;
      next_drops = model_drops + 32'd1;
    end
    if (ev_scan_done === 1'b1)
      next_scans = model_scans + 32'd1;
    set[EARLY_SOS_BIT] = ev_early_sos;
    set[EXTRA_BEATS_BIT] = ev_extra_beats;
    set[ABORT_BIT] = ev_abort;

    // A set in the same edge as a W1C keeps the bit
    for (int b = 0; b < IRQ_BITS; b++) begin
      if (set[b])
        next_status[b] = 1'b1;
      else if (clear[b])
        next_status[b] = 1'b0;
      else
        next_status[b] = model_status[b];
    end

    // The request is a register of the enabled status
    model_irq = (model_status & model_irq_enable) != 7'd0;

    model_enable = next_enable;
    model_mark = next_mark;
    model_status = next_status;
    model_irq_enable = next_irq_enable;
    model_scans = next_scans;
    model_drops = next_drops;
    model_result = next_result;
    model_recipe_addr = next_recipe_addr;
    model_recipe_wdata = next_recipe_wdata;
  endfunction

  always @(negedge rst_n)
    if (rst_n === 1'b0)
      model_reset();

  always @(posedge core_clk) begin
    core_cycle++;
    if (model_valid) begin
      if (rst_n !== 1'b1)
        check_reset_outputs("during reset");
      else
        model_edge();
    end
  end

  // Stimulus state
  bit         last_edge_axi = 1'b0;
  bit         hold_phase = 1'b0;
  longint     acting_cycle = -100;
  logic [5:0] planned_kinds [longint];
  logic [63:0] planned_word [longint];

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic void drive_events(input logic [5:0] kinds, input logic [63:0] word);
    ev_scan_done = ev_scan_done | kinds[0];
    ev_drop = ev_drop | kinds[1];
    ev_early_sos = ev_early_sos | kinds[2];
    ev_extra_beats = ev_extra_beats | kinds[3];
    ev_abort = ev_abort | kinds[4];
    if (kinds[5]) begin
      ev_result = 1'b1;
      result_data = word;
    end
    events_fired += $countones(kinds);
  endfunction

  // Plan events for a later core edge. Events for the next edge are driven at once.
  task automatic plan(input longint target, input logic [5:0] kinds, input logic [63:0] word = WORD_GOOD);
    if (target <= core_cycle)
      $fatal(1, "%s: plan for edge %0d at edge %0d", section, target, core_cycle);
    if (target == core_cycle + 1) begin
      drive_events(kinds, word);
    end else begin
      if (!planned_kinds.exists(target))
        planned_kinds[target] = '0;
      planned_kinds[target] |= kinds;
      if (kinds[5])
        planned_word[target] = word;
    end
  endtask

  // Move to just after the next core edge and change the inputs there
  task automatic tick();
    @(posedge core_clk);
    #1;
    last_edge_axi = axi_clk_en;
    {ev_scan_done, ev_drop, ev_early_sos, ev_extra_beats, ev_abort, ev_result} = '0;
    result_data = random_word();
    if (planned_kinds.exists(core_cycle + 1)) begin
      drive_events(planned_kinds[core_cycle + 1],
                   planned_word.exists(core_cycle + 1) ? planned_word[core_cycle + 1] : WORD_GOOD);
      planned_kinds.delete(core_cycle + 1);
      planned_word.delete(core_cycle + 1);
    end

    // Drop the strobe after its axi_clk edge, and show the block idle fields that change
    if (acc_req && last_edge_axi)
      acc_req = 1'b0;
    if (!acc_req) begin
      acc_write = 1'($urandom);
      acc_addr = 12'($urandom);
      acc_wdata = $urandom;
      acc_wstrb = 4'($urandom);
    end

    if (hold_phase)
      hold_phase = 1'b0;
    else
      axi_clk_en = ~axi_clk_en;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // First edge with axi_clk_en high from which the slave may raise its next strobe. The slave
  // leaves six core cycles between the edges at which two accesses act.
  function automatic longint start_edge(input longint earliest);
    longint target;
    target = core_cycle;
    if (target < earliest)
      target = earliest;
    if (target < acting_cycle + 4)
      target = acting_cycle + 4;
    if ((last_edge_axi ^ ((target - core_cycle) % 2 == 1)) == 1'b0)
      target++;
    return target;
  endfunction

  // First edge from earliest on at which axi_clk_en has the given value
  function automatic longint edge_with_phase(input longint earliest, input bit phase);
    longint target;
    target = earliest;
    if ((last_edge_axi ^ ((target - core_cycle) % 2 == 1)) != phase)
      target++;
    return target;
  endfunction

  // Raise the strobe after an axi_clk edge. It acts two core edges later.
  task automatic begin_access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                              input logic [3:0] strobe, input longint earliest = 0);
    longint target;
    target = start_edge(earliest);
    while (core_cycle < target)
      tick();
    acc_req = 1'b1;
    acc_write = write;
    acc_addr = offset;
    acc_wdata = data;
    acc_wstrb = strobe;
    acting_cycle = core_cycle + 2;
  endtask

  // Wait until the slave has taken the result
  task automatic end_access(output logic [31:0] data, output logic error);
    while (core_cycle < acting_cycle + 2)
      tick();
    data = acc_rdata;
    error = acc_err;
  endtask

  task automatic read_register(input logic [11:0] offset, output logic [31:0] value);
    logic error;
    begin_access(1'b0, offset, 32'h0, 4'h0);
    end_access(value, error);
  endtask

  task automatic write_register(input logic [11:0] offset, input logic [31:0] value,
                                input logic [3:0] strobe = 4'hF);
    logic [31:0] data;
    logic error;
    begin_access(1'b1, offset, value, strobe);
    end_access(data, error);
  endtask

  task automatic clear_all();
    write_register(IRQ_STATUS_OFFSET, 32'hFFFF_FFFF);
  endtask

  function automatic void start_section(input string name);
    section = name;
    $display("regs: %s, %0d checks so far", name, checks);
  endfunction

  // Plan the event that sets one IRQ_STATUS bit
  task automatic plan_bit(input longint target, input int bit_index);
    case (bit_index)
      RESULT_BIT: plan(target, FIRE_RESULT, WORD_GOOD);
      DROP_BIT: plan(target, FIRE_DROP);
      EARLY_SOS_BIT: plan(target, FIRE_EARLY_SOS);
      EXTRA_BEATS_BIT: plan(target, FIRE_EXTRA_BEATS);
      RESIDUAL_BIT: plan(target, FIRE_RESULT, WORD_RESIDUAL_ONLY);
      INVALID_BIT: plan(target, FIRE_RESULT, WORD_INVALID);
      default: plan(target, FIRE_ABORT);
    endcase
  endtask


  localparam logic [11:0] READ_ONLY_OFFSETS [9] = '{ID_OFFSET, STATUS_OFFSET, SCAN_COUNT_OFFSET,
      DROP_COUNT_OFFSET, QUEUE_LEVEL_OFFSET, RESULT_LO_OFFSET, RESULT_HI_OFFSET, RECIPE_RDATA_LO_OFFSET,
      RECIPE_RDATA_HI_OFFSET};
  localparam logic [11:0] UNMAPPED_OFFSETS [4] = '{12'h040, 12'h07C, 12'h800, 12'hFFC};

  task automatic read_all();
    logic [31:0] value;
    for (int index = 0; index < 16; index++)
      read_register(12'(4 * index), value);
  endtask

  // The result event behind residual and invalid sets the result bit too
  function automatic logic [6:0] bits_set_by(input int bit_index);
    logic [6:0] bits;
    bits = 7'(1 << bit_index);
    if (bit_index == RESIDUAL_BIT || bit_index == INVALID_BIT)
      bits[RESULT_BIT] = 1'b1;
    return bits;
  endfunction

  // Reset values and the access rules
  task automatic run_access();
    logic [31:0] value;
    logic [31:0] previous;
    logic error;
    logic [11:0] offset;

    start_section("reset values");
    for (int index = 0; index < 16; index++) begin
      read_register(12'(4 * index), value);
      case (12'(4 * index))
        ID_OFFSET: check(value === ID_VALUE, $sformatf("ID %08h after reset", value));
        STATUS_OFFSET: check(value === 32'h2, $sformatf("STATUS %08h after reset", value));
        default: check(value === 32'h0, $sformatf("offset %03h reads %08h after reset", 4 * index, value));
      endcase
    end

    start_section("access rules");

    // Write every writable register under each byte strobe
    write_register(CTRL_OFFSET, 32'hFFFF_FFF7);
    read_register(CTRL_OFFSET, value);
    check(value === 32'h7, $sformatf("CTRL %08h after writing all ones", value));
    write_register(CTRL_OFFSET, 32'h0, 4'hE);
    write_register(CTRL_OFFSET, 32'h2);
    write_register(IRQ_ENABLE_OFFSET, 32'hFFFF_FFFF);
    write_register(IRQ_ENABLE_OFFSET, 32'h0, 4'hE);
    read_register(IRQ_ENABLE_OFFSET, value);
    check(value === 32'h7F, $sformatf("IRQ_ENABLE %08h", value));
    write_register(IRQ_ENABLE_OFFSET, 32'h0);
    write_register(RECIPE_ADDR_OFFSET, 32'h1234_56AB);
    write_register(RECIPE_ADDR_OFFSET, 32'h0000_0011, 4'hE);
    for (int lane = 0; lane < 4; lane++) begin
      write_register(RECIPE_WDATA_LO_OFFSET, $urandom, 4'(1 << lane));
      write_register(RECIPE_WDATA_HI_OFFSET, $urandom, 4'(1 << lane));
    end
    write_register(RECIPE_WDATA_LO_OFFSET, $urandom, 4'h5);
    write_register(RECIPE_WDATA_HI_OFFSET, $urandom, 4'hA);
    read_all();

    // Answer OKAY to writes of read-only registers and keep them
    foreach (READ_ONLY_OFFSETS[index]) begin
      offset = READ_ONLY_OFFSETS[index];
      read_register(offset, previous);
      begin_access(1'b1, offset, ~previous, 4'hF);
      end_access(value, error);
      check(error === 1'b0, $sformatf("write of read-only %03h answered SLVERR", offset));
      read_register(offset, value);
      check(value === previous, $sformatf("read-only %03h changed from %08h to %08h", offset, previous, value));
    end

    // Answer SLVERR and read 0 at unmapped offsets
    foreach (UNMAPPED_OFFSETS[index]) begin
      offset = UNMAPPED_OFFSETS[index];
      begin_access(1'b1, offset, 32'hFFFF_FFFF, 4'hF);
      end_access(value, error);
      check(error === 1'b1, $sformatf("write of unmapped %03h answered OKAY", offset));
      begin_access(1'b0, offset, 32'h0, 4'h0);
      end_access(value, error);
      check(error === 1'b1 && value === 32'h0,
            $sformatf("read of unmapped %03h gave %08h, %s", offset, value, error ? "SLVERR" : "OKAY"));
    end
    read_all();

    // Pass the status inputs to the read
    for (int trial = 0; trial < 8; trial++) begin
      {queue_full, queue_empty, busy} = 3'(trial);
      queue_level = (trial == 7) ? 8'd128 : 8'($urandom);
      rcp_rdata = random_word();
      read_register(STATUS_OFFSET, value);
      check(value === 32'(trial), $sformatf("STATUS %08h with inputs %03b", value, 3'(trial)));
      read_register(QUEUE_LEVEL_OFFSET, value);
      read_register(RECIPE_RDATA_LO_OFFSET, value);
      read_register(RECIPE_RDATA_HI_OFFSET, value);
    end
    busy = 1'b0;
    queue_empty = 1'b1;
    queue_full = 1'b0;
    write_register(CTRL_OFFSET, 32'h0);
  endtask

  // Every event kind alone on each phase, then back to back
  task automatic run_events();
    logic [31:0] value;
    logic [31:0] scans_before;
    logic [31:0] drops_before;
    logic [31:0] result_low;
    logic [31:0] result_high;
    logic [63:0] word;
    logic [5:0]  kinds;
    logic        error;
    longint      first;
    longint      read_start;
    longint      target;

    // Enable every bit so that irq_request shows IRQ_STATUS in every cycle
    start_section("single events");
    write_register(IRQ_ENABLE_OFFSET, 32'h7F);
    clear_all();
    for (int b = 0; b < IRQ_BITS; b++) begin
      for (int phase = 0; phase < 2; phase++) begin
        target = edge_with_phase(core_cycle + 2, 1'(phase));
        plan_bit(target, b);
        read_register(IRQ_STATUS_OFFSET, value);
        check(value[b] === 1'b1, $sformatf("IRQ_STATUS %02h after one event of bit %0d with axi_clk_en %0d",
                                           value, b, phase));
        clear_all();
        read_register(IRQ_STATUS_OFFSET, value);
        check(value === 32'h0, $sformatf("IRQ_STATUS %02h after a W1C of all bits", value));
      end
    end

    start_section("back-to-back events");
    for (int length = 1; length <= 9; length++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int mix = 0; mix < 3; mix++) begin
          kinds = (mix == 0) ? FIRE_SCAN_DONE : (mix == 1) ? FIRE_DROP : FIRE_SCAN_DONE | FIRE_DROP;
          read_register(SCAN_COUNT_OFFSET, scans_before);
          read_register(DROP_COUNT_OFFSET, drops_before);

          // Put the burst across the edge at which a counter read acts
          read_start = start_edge(core_cycle + 1);
          first = edge_with_phase(read_start + 2 - length / 2, 1'(phase));
          if (first <= core_cycle)
            first = edge_with_phase(core_cycle + 1, 1'(phase));
          for (int k = 0; k < length; k++)
            plan(first + k, kinds | ((k % 2) ? FIRE_ABORT : FIRE_EARLY_SOS) | FIRE_EXTRA_BEATS);
          begin_access(1'b0, (mix == 1) ? DROP_COUNT_OFFSET : SCAN_COUNT_OFFSET, 32'h0, 4'h0, read_start);
          end_access(value, error);
          while (core_cycle < first + length)
            tick();

          read_register(SCAN_COUNT_OFFSET, value);
          check(value === scans_before + ((mix != 1) ? length : 0),
                $sformatf("SCAN_COUNT %0d after %0d back-to-back events from %0d", value, length, scans_before));
          read_register(DROP_COUNT_OFFSET, value);
          check(value === drops_before + ((mix != 0) ? length : 0),
                $sformatf("DROP_COUNT %0d after %0d back-to-back events from %0d", value, length, drops_before));
          read_register(IRQ_STATUS_OFFSET, value);
          clear_all();
        end
      end
    end

    // Results back to back, each flag combination, the last one kept
    for (int length = 1; length <= 6; length++) begin
      for (int phase = 0; phase < 2; phase++) begin
        first = edge_with_phase(core_cycle + 2, 1'(phase));
        for (int k = 0; k < length; k++) begin
          word = random_word();
          word[WORD_VALID] = (k + length) % 3 != 0;
          word[WORD_RESIDUAL] = (k + phase) % 2 == 1;
          plan(first + k, FIRE_RESULT, word);
        end
        while (core_cycle < first + length)
          tick();
        read_register(RESULT_LO_OFFSET, result_low);
        read_register(RESULT_HI_OFFSET, result_high);
        check({result_high, result_low} === word,
              $sformatf("RESULT %08h_%08h, expected the last of %0d results %016h", result_high, result_low,
                        length, word));
        read_register(IRQ_STATUS_OFFSET, value);
        clear_all();
      end
    end
  endtask

  // W1C of IRQ_STATUS against a set of the same bit and of another bit
  task automatic run_races();
    logic [31:0] value;
    logic        error;
    longint      acting;
    longint      earliest;
    int          other;

    start_section("W1C against a set of the same bit");
    for (int b = 0; b < IRQ_BITS; b++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        clear_all();
        earliest = core_cycle + 3;
        acting = start_edge(earliest) + 2;
        plan_bit(acting + offset, b);
        begin_access(1'b1, IRQ_STATUS_OFFSET, 32'(1 << b), 4'h1, earliest);
        end_access(value, error);
        read_register(IRQ_STATUS_OFFSET, value);
        check(value[b] === (offset >= 0),
              $sformatf("bit %0d reads %b after its set %0d core edges from a W1C (axi_clk_en %0d at the set)",
                        b, value[b], offset, (offset % 2 == 0)));
      end
    end

    start_section("W1C against a set of another bit");
    for (int b = 0; b < IRQ_BITS; b++) begin
      other = (b + 1) % IRQ_BITS;
      for (int offset = -1; offset <= 1; offset++) begin
        clear_all();
        plan_bit(core_cycle + 1, other);
        earliest = core_cycle + 3;
        acting = start_edge(earliest) + 2;
        plan_bit(acting + offset, b);
        begin_access(1'b1, IRQ_STATUS_OFFSET, 32'(1 << other), 4'h1, earliest);
        end_access(value, error);
        read_register(IRQ_STATUS_OFFSET, value);
        check(value[b] === 1'b1 && value[other] === 1'b0,
              $sformatf("IRQ_STATUS %02h after a W1C of bit %0d and a set of bit %0d %0d edges from it",
                        value, other, b, offset));
      end
    end

    // Every bit set on every edge of a W1C of all bits, and a W1C without byte 0
    start_section("W1C under events on every edge");
    for (int phase = 0; phase < 2; phase++) begin
      earliest = core_cycle + 4;
      acting = start_edge(earliest) + 2;
      for (int target = -2; target <= 2; target++)
        plan(acting + target, (target + 2 + phase) % 2 ? 6'h3F : FIRE_DROP | FIRE_ABORT, WORD_BOTH);
      begin_access(1'b1, IRQ_STATUS_OFFSET, 32'hFFFF_FFFF, 4'hF, earliest);
      end_access(value, error);
      read_register(IRQ_STATUS_OFFSET, value);
      begin_access(1'b1, IRQ_STATUS_OFFSET, 32'hFFFF_FFFF, 4'hE);
      end_access(value, error);
      read_register(IRQ_STATUS_OFFSET, value);
      check(value[6:0] === ALL_BITS, $sformatf("IRQ_STATUS %02h after a W1C with wstrb[0] low", value));
      clear_all();
    end
  endtask

  // irq_request one core cycle behind IRQ_STATUS and IRQ_ENABLE
  task automatic run_irq();
    logic [31:0] data;
    logic        error;
    longint      target;

    start_section("irq_request latency");
    for (int b = 0; b < IRQ_BITS; b++) begin
      write_register(IRQ_ENABLE_OFFSET, 32'(1 << b));
      clear_all();
      ticks(2);

      // Rise one cycle after the set
      target = core_cycle + 2 + b % 2;
      plan_bit(target, b);
      while (core_cycle < target)
        tick();
      check(irq_request === 1'b0, $sformatf("irq_request high in the cycle that sets bit %0d", b));
      tick();
      check(irq_request === 1'b1, $sformatf("irq_request low a cycle after bit %0d was set", b));

      // Fall one cycle after the W1C
      begin_access(1'b1, IRQ_STATUS_OFFSET, 32'(1 << b), 4'h1);
      while (core_cycle < acting_cycle)
        tick();
      check(irq_request === 1'b1, $sformatf("irq_request low in the cycle of the W1C of bit %0d", b));
      tick();
      check(irq_request === 1'b0, $sformatf("irq_request high a cycle after the W1C of bit %0d", b));

      // Stay low for a disabled bit, and rise a cycle after IRQ_ENABLE takes it
      write_register(IRQ_ENABLE_OFFSET, 32'(ALL_BITS & ~bits_set_by(b)));
      plan_bit(core_cycle + 1, b);
      ticks(4);
      check(irq_request === 1'b0, $sformatf("irq_request high for disabled bit %0d", b));
      begin_access(1'b1, IRQ_ENABLE_OFFSET, 32'h7F, 4'h1);
      while (core_cycle < acting_cycle)
        tick();
      check(irq_request === 1'b0, $sformatf("irq_request high in the cycle that enables bit %0d", b));
      tick();
      check(irq_request === 1'b1, $sformatf("irq_request low a cycle after bit %0d was enabled", b));
      end_access(data, error);
      clear_all();
    end
    write_register(IRQ_ENABLE_OFFSET, 32'h0);
  endtask

  // Recipe commands accepted only with enable and busy low
  task automatic run_recipe();
    logic [31:0] value;
    logic        error;
    longint      pulses;

    start_section("recipe commands");
    write_register(RECIPE_ADDR_OFFSET, 32'h0000_00C5);
    write_register(RECIPE_WDATA_LO_OFFSET, $urandom);
    write_register(RECIPE_WDATA_HI_OFFSET, $urandom);
    for (int command = 0; command < 4; command++) begin
      for (int state = 0; state < 4; state++) begin
        write_register(CTRL_OFFSET, 32'(state % 2));
        busy = state / 2;
        pulses = recipe_pulses;
        begin_access(1'b1, RECIPE_CMD_OFFSET, 32'(command), 4'h1);
        end_access(value, error);
        ticks(4);
        check(error === (state != 0), $sformatf("RECIPE_CMD %0d with enable %0d, busy %0d answered %s", command,
                                                state % 2, state / 2, error ? "SLVERR" : "OKAY"));
        check(recipe_pulses == pulses + ((state == 0 && command != 0) ? 1 : 0),
              $sformatf("%0d recipe pulses for RECIPE_CMD %0d with enable %0d, busy %0d",
                        recipe_pulses - pulses, command, state % 2, state / 2));
      end
    end
    busy = 1'b0;
    write_register(CTRL_OFFSET, 32'h0);

    // Honour wstrb and read as 0
    pulses = recipe_pulses;
    write_register(RECIPE_CMD_OFFSET, 32'h3, 4'hE);
    read_register(RECIPE_CMD_OFFSET, value);
    check(value === 32'h0 && recipe_pulses == pulses, $sformatf("RECIPE_CMD reads %08h", value));

    // Take busy as it stands at the edge of the access
    for (int level = 0; level < 2; level++) begin
      busy = level;
      pulses = recipe_pulses;
      begin_access(1'b1, RECIPE_CMD_OFFSET, 32'h2, 4'hF);
      tick();
      busy = !level;
      tick();
      busy = level;
      end_access(value, error);
      ticks(4);
      check(error === (level == 0) && recipe_pulses == pulses + level,
            $sformatf("RECIPE_CMD with busy %0d only at its edge answered %s", !level, error ? "SLVERR" : "OKAY"));
    end
    busy = 1'b0;
    read_all();
  endtask

  // Raise a write strobe by hand while rst_n is low
  task automatic raise_strobe(input logic [11:0] offset, input logic [31:0] data);
    acc_req = 1'b1;
    acc_write = 1'b1;
    acc_addr = offset;
    acc_wdata = data;
    acc_wstrb = 4'h1;
    acting_cycle = core_cycle + 2;
  endtask

  // Assert rst_n between edges, hold it over events and a strobe, and release it with an access and
  // events in the first cycles. axi_clk_en at the first edge after the release is first_high.
  task automatic run_reset_middle(input bit first_high);
    logic [31:0] value;
    logic        error;
    longint      first;

    start_section($sformatf("reset in mid-burst, axi_clk_en %0d at the first edge", first_high));
    write_register(CTRL_OFFSET, 32'h7);
    write_register(IRQ_ENABLE_OFFSET, 32'h7F);
    begin_access(1'b1, IRQ_STATUS_OFFSET, 32'h1, 4'h1, core_cycle + 6);
    for (longint target = core_cycle + 1; target < acting_cycle + 4; target++)
      plan(target, 6'h3F, WORD_BOTH);
    while (core_cycle < acting_cycle - 1)
      tick();

    // Assert mid-cycle with the strobe high
    #1.5;
    rst_n = 1'b0;
    #0.2;
    check_reset_outputs("at once after rst_n fell");

    // Hold over events on every edge and a CTRL write at an axi_clk edge
    while (!last_edge_axi)
      tick();
    raise_strobe(CTRL_OFFSET, 32'h7);
    for (int k = 0; k < 4; k++) begin
      plan(core_cycle + 1, 6'h3F, WORD_BOTH);
      tick();
    end
    while (!last_edge_axi)
      tick();
    planned_kinds.delete();
    planned_word.delete();

    // Release with a strobe that acts at the first axi_clk edge
    if (first_high) begin
      raise_strobe(CTRL_OFFSET, 32'h3);
      tick();
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      raise_strobe(CTRL_OFFSET, 32'h3);
    end
    first = core_cycle + 1;
    plan(first, FIRE_SCAN_DONE | FIRE_DROP | FIRE_RESULT, WORD_GOOD);
    plan(first + 1, FIRE_SCAN_DONE | FIRE_EARLY_SOS);
    end_access(value, error);
    check(error === 1'b0, "CTRL write in the first axi_clk cycle after reset answered SLVERR");

    read_register(CTRL_OFFSET, value);
    check(value === 32'h3, $sformatf("CTRL %08h after a write in the first cycle after reset", value));
    read_register(SCAN_COUNT_OFFSET, value);
    check(value === 32'd2, $sformatf("SCAN_COUNT %0d after two events from the first edge after reset", value));
    read_register(DROP_COUNT_OFFSET, value);
    check(value === 32'd1, $sformatf("DROP_COUNT %0d after one event at the first edge after reset", value));
    read_register(IRQ_STATUS_OFFSET, value);
    check(value === 32'h07, $sformatf("IRQ_STATUS %02h after the first events after reset", value));
    read_register(IRQ_ENABLE_OFFSET, value);
    check(value === 32'h0, $sformatf("IRQ_ENABLE %02h after reset", value));
    read_all();
    clear_all();
    write_register(CTRL_OFFSET, 32'h0);
  endtask

  // Random events, accesses, inputs and rare resets
  task automatic run_random();
    logic [5:0]  kinds;
    logic [5:0]  burst_kinds;
    logic [63:0] word;
    int          burst = 0;
    int          choice;
    logic [11:0] offset;
    int          tenths;

    start_section($sformatf("random traffic, seed %0d, %0d cycles", seed, random_cycles));
    for (int cycle = 0; cycle < random_cycles; cycle++) begin

      // Events, sparse or in bursts of one kind
      kinds = '0;
      for (int k = 0; k < 6; k++)
        kinds[k] = $urandom_range(0, 9) == 0;
      if (burst == 0 && $urandom_range(0, 39) == 0) begin
        burst = $urandom_range(2, 12);
        burst_kinds = 6'(1 << $urandom_range(0, 5));
      end
      if (burst > 0) begin
        kinds |= burst_kinds;
        burst--;
      end
      word = random_word();
      drive_events(kinds, word);

      // Status inputs
      if ($urandom_range(0, 15) == 0)
        busy = 1'($urandom);
      if ($urandom_range(0, 15) == 0)
        {queue_full, queue_empty} = 2'($urandom);
      if ($urandom_range(0, 7) == 0)
        queue_level = 8'($urandom_range(0, 128));
      if ($urandom_range(0, 7) == 0)
        rcp_rdata = random_word();

      // An access as soon as the slave may issue one
      if (!acc_req && last_edge_axi && core_cycle >= acting_cycle + 4 && $urandom_range(0, 2) != 0) begin
        choice = $urandom_range(0, 99);
        offset = 12'(4 * $urandom_range(0, 15));
        acc_req = 1'b1;
        acc_wstrb = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'hF;
        acc_wdata = $urandom;
        if (choice < 45) begin
          acc_write = 1'b0;
          acc_addr = ($urandom_range(0, 1) == 0) ? 12'(IRQ_STATUS_OFFSET + 4 * $urandom_range(0, 3)) : offset;
        end else if (choice < 70) begin
          acc_write = 1'b1;
          acc_addr = IRQ_STATUS_OFFSET;
        end else if (choice < 78) begin
          acc_write = 1'b1;
          acc_addr = IRQ_ENABLE_OFFSET;
        end else if (choice < 84) begin
          acc_write = 1'b1;
          acc_addr = CTRL_OFFSET;
          acc_wdata[0] = $urandom_range(0, 2) == 0;
        end else if (choice < 90) begin
          acc_write = 1'b1;
          acc_addr = RECIPE_CMD_OFFSET;
        end else if (choice < 97) begin
          acc_write = 1'b1;
          acc_addr = offset;
        end else begin
          acc_write = 1'($urandom);
          acc_addr = 12'(MAPPED_END + 4 * $urandom_range(0, 1007));
        end
        acting_cycle = core_cycle + 2;
      end

      // A reset at a random moment between edges
      if ($urandom_range(0, 2499) == 0) begin
        tenths = $urandom_range(5, 60);
        repeat (tenths) #0.1;
        rst_n = 1'b0;
        acc_req = 1'b0;
        #0.1;
        check_reset_outputs("at once after rst_n fell");
        repeat ($urandom_range(1, 4)) begin
          hold_phase = $urandom_range(0, 1);
          tick();
        end
        planned_kinds.delete();
        planned_word.delete();
        rst_n = 1'b1;
        acting_cycle = -100;
        $display("regs: reset %.1f ns after edge %0d", 1.0 + tenths / 10.0, core_cycle);
      end

      tick();
    end
    {ev_scan_done, ev_drop, ev_early_sos, ev_extra_beats, ev_abort, ev_result} = '0;
    read_all();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($urandom(seed));
    $display("regs: seed %0d, core_clk %.3f ns", seed, core_period);

    // Run from the start state, then reset between edges
    ticks(3);
    $display("regs: start state enable %b, mark_type %b, irq_request %b, rcp_en %b", enable, mark_type,
             irq_request, rcp_en);
    start_section("first reset");
    #1.5;
    rst_n = 1'b0;
    #0.2;
    check_reset_outputs("at once after rst_n fell");
    ticks(3);
    rst_n = 1'b1;

    run_access();
    run_events();
    run_races();
    run_irq();
    run_recipe();

    // Again after resets that leave axi_clk_en in each phase
    run_reset_middle(1'b1);
    run_events();
    run_races();
    run_irq();
    run_reset_middle(1'b0);
    run_events();
    run_races();
    run_irq();
    run_recipe();

    run_random();
    ticks(8);
    check(pulses_owed.size() == 0, "a recipe command had no rcp_en pulse");

    $display("regs: %0d checks, %0d errors (%0d reads, %0d writes, %0d events, %0d cycles of irq_request)",
             checks, errors, reads, writes, events_fired, irq_cycles);
    if (errors != 0) begin
      $display("REGS FAIL");
      $fatal(1, "%0d of %0d checks failed", errors, checks);
    end
    $display("REGS PASS");
    $finish;
  end

endmodule
