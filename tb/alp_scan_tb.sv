// Scan shift test of the netlist

`timescale 1ns/1ps

module alp_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 50.0;
  localparam int EXTRA_CYCLES = 96;
  localparam int CYCLES = LONGEST_CHAIN + EXTRA_CYCLES;
  localparam int ALONE_CYCLES = 8;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        res_valid;
  logic [63:0] res_data;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;

  // Test mode and shift, every other input idle and every reset released
  alp dut (
    .core_clk    (core_clk),
    .rst_core_n  (1'b1),
    .axi_clk_en  (1'b0),
    .adc_clk     (adc_clk),
    .rst_adc_n   (1'b1),
    .adc_valid   (1'b0),
    .adc_sos     (1'b0),
    .adc_data    ('0),
    .adc_pos     ('0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .rst_axi_n   (1'b1),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  ('0),
    .axi_awprot  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  ('0),
    .axi_arprot  ('0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic sent [CHAIN_COUNT][CYCLES + 2 * ALONE_CYCLES];
  int   shifted [CHAIN_COUNT] = '{default: 0};
  logic seen [CHAIN_COUNT][CYCLES + 1];
  int   errors = 0;
  int   misplaced [CHAIN_COUNT] = '{default: 0};

  task automatic fail(string message);
    $display("SCAN FAIL %s", message);
    errors++;
  endtask

  // Check that every flop holds its own bit of the pattern
  // A swap of two neighbours shows only where their bits differ, so this
  // runs at every edge once the longest chain is full.
  task automatic check_flops();
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < REPORTED_LENGTH[chain]; position++)
        if (chain_flops[chain][position] !== sent[chain][shifted[chain] - 1 - position]) begin
          if (misplaced[chain] < 4)
            fail($sformatf("chain %0d flop %0d (%s) holds %b after %0d shifts, expected %b", chain, position,
                           flop_name(chain, position), chain_flops[chain][position], shifted[chain],
                           sent[chain][shifted[chain] - 1 - position]));
          misplaced[chain]++;
        end
  endtask

  // Shift the chains of one clock alone, with noise on the others' scan_in
  task automatic shift_alone(string clock);
    for (int cycle = 0; cycle < ALONE_CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = CHAIN_CLOCK[chain] == clock ? sent[chain][shifted[chain]] : 1'($urandom);
      #(PERIOD_NS / 4);
      if (clock == "core_clk")
        core_clk = 1'b1;
      else
        adc_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      adc_clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        if (CHAIN_CLOCK[chain] == clock)
          shifted[chain]++;
    end
    #(PERIOD_NS / 4);
    check_flops();
    $display("scan: %0d cycles on %s alone", ALONE_CYCLES, clock);
  endtask

  // Lowest delay from scan_in to scan_out that fits every cycle seen
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= CYCLES - EXTRA_CYCLES / 2; delay++) begin
      bit fits = 1'b1;
      for (int edge_count = delay; edge_count <= CYCLES && fits; edge_count++)
        if (seen[chain][edge_count] !== sent[chain][edge_count - delay])
          fits = 1'b0;
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int first_known [CHAIN_COUNT];
    int length;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("scan: %0d chains, longest %0d, %0d shift cycles at %0.1f ns, seed %0d",
             CHAIN_COUNT, LONGEST_CHAIN, CYCLES, PERIOD_NS, seed);

    // Draw a pattern of its own for every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_CLOCK[chain] != "core_clk" && CHAIN_CLOCK[chain] != "adc_clk")
        fail($sformatf("chain %0d is on %s", chain, CHAIN_CLOCK[chain]));
      for (int cycle = 0; cycle < CYCLES + 2 * ALONE_CYCLES; cycle++)
        sent[chain][cycle] = 1'($urandom);
    end

    // Shift, with scan_in set and scan_out read while the clocks are low
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      first_known[chain] = -1;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (cycle < CYCLES)
          scan_in[chain] = sent[chain][cycle];
      end
      if (cycle >= LONGEST_CHAIN)
        check_flops();
      if (cycle == CYCLES)
        break;
      #(PERIOD_NS / 4);
      core_clk = 1'b1;
      adc_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      adc_clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        shifted[chain]++;
      if (cycle % 200 == 199)
        $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end

    // Check that each chain moves with its own clock alone
    shift_alone("adc_clk");
    shift_alone("core_clk");

    // Compare each chain's delay with the report
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      length = measured_length(chain);
      if (length < 0)
        fail($sformatf("chain %0d (%s): its pattern never reached scan_out[%0d] intact, first known value after %0d cycles",
                       chain, CHAIN_CLOCK[chain], chain, first_known[chain]));
      else if (length != REPORTED_LENGTH[chain])
        fail($sformatf("chain %0d (%s): %0d cycles from scan_in to scan_out, the report gives %0d",
                       chain, CHAIN_CLOCK[chain], length, REPORTED_LENGTH[chain]));
      else
        $display("scan: chain %2d %s %4d cycles, matches the report, first known value after %0d",
                 chain, CHAIN_CLOCK[chain], length, first_known[chain]);
    end

    // Sum up the flops found out of place
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (misplaced[chain] > 0)
        fail($sformatf("chain %0d: %0d flop values out of place over %0d checks", chain, misplaced[chain],
                       CYCLES - LONGEST_CHAIN + 3));
    $display("scan: every flop checked at %0d points", CYCLES - LONGEST_CHAIN + 3);

    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
