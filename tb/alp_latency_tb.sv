// Back-end latency bench

`timescale 1ns/1ps

module alp_latency_tb;
  import alp_pkg::*;

  localparam int CASE_WORDS = 577;
  localparam int LIMIT = 140;
  localparam int SCANS = 6;

  // Mark type 0 cases of the standard recipe set
  localparam int CASE_LIST [SCANS] = '{0, 4, 8, 9, 10, 11};

  real core_period = 7.843;
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic axi_clk_en = 1'b0;
  logic rst_n = 1'b0;

  logic                 adc_valid = 1'b0;
  logic                 adc_sos = 1'b0;
  logic [BEAT_BITS-1:0] adc_data = '0;
  logic [POS_BITS-1:0]  adc_pos = '0;
  logic                 res_valid;
  logic [63:0]          res_data;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;
  logic [15:0] scan_out;

  alp dut (
    .core_clk    (core_clk),
    .rst_core_n  (rst_n),
    .axi_clk_en  (axi_clk_en),
    .adc_clk     (adc_clk),
    .rst_adc_n   (rst_n),
    .adc_valid   (adc_valid),
    .adc_sos     (adc_sos),
    .adc_data    (adc_data),
    .adc_pos     (adc_pos),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_data    (res_data),
    .rst_axi_n   (rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (3'd0),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (4'hF),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_arprot  (3'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  logic [287:0] case_mem [SCANS * CASE_WORDS];
  longint cycle = 0;
  longint last_read = -1;
  longint worst = -1;
  int results = 0;
  bit valid_before = 1'b0;
  bit edge_is_axi = 1'b0;

  task automatic fail(input string message);
    $display("LATENCY FAIL: %s", message);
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

  always @(posedge core_clk) begin
    edge_is_axi = axi_clk_en;
    #0.5;
    axi_clk_en = ~axi_clk_en;
  end

  // Measure from the last bank read to the first valid cycle of the result
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (dut.u_banks.rd_en && dut.u_banks.rd_addr == 9'd511)
      last_read <= cycle;
    if (res_valid && !valid_before) begin
      if (last_read < 0)
        fail("result before any bank read");
      if (cycle - last_read > LIMIT)
        fail($sformatf("result %0d came %0d cycles after the last bank read", results, cycle - last_read));
      if (cycle - last_read > worst)
        worst <= cycle - last_read;
      if (res_data !== case_mem[results * CASE_WORDS][63:0])
        fail($sformatf("result %0d is %016h, expected %016h", results, res_data,
                       case_mem[results * CASE_WORDS][63:0]));
      $display("latency: scan %0d, %0d cycles", results, cycle - last_read);
      results <= results + 1;
    end
    valid_before <= res_valid;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    logic [1:0] b_resp;
    int waited;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    forever begin
      aw_hit = axi_awvalid && axi_awready;
      w_hit = axi_wvalid && axi_wready;
      b_hit = axi_bvalid;
      b_resp = axi_bresp;
      @(posedge core_clk);
      #1;
      if (edge_is_axi) begin
        if (aw_hit)
          axi_awvalid = 1'b0;
        if (w_hit)
          axi_wvalid = 1'b0;
        if (b_hit) begin
          if (b_resp !== RESP_OKAY)
            fail($sformatf("write to %03h refused", addr));
          break;
        end
      end
      waited++;
      if (waited > 1000)
        fail("AXI write never answered");
    end
  endtask

  initial begin
    #20ms;
    fail("watchdog expired");
  end

  initial begin
    logic [63:0] word;
    for (int n = 0; n < SCANS; n++)
      $readmemh($sformatf("tests/cases/case_%02d.hex", CASE_LIST[n]), case_mem, n * CASE_WORDS,
                n * CASE_WORDS + CASE_WORDS - 1);
    #200.0;
    rst_n = 1'b1;
    repeat (10)
      @(posedge core_clk);
    #1;

    // Load mark type 0 and enable
    for (int w = 0; w < 64; w++) begin
      word = case_mem[1 + w][63:0];
      axi_write(REG_RECIPE_ADDR, w);
      axi_write(REG_RECIPE_WDATA_LO, word[31:0]);
      axi_write(REG_RECIPE_WDATA_HI, word[63:32]);
      axi_write(REG_RECIPE_CMD, 32'd1);
    end
    axi_write(REG_CTRL, 32'd1);
    $display("latency: recipe loaded, %0d scans back to back", SCANS);

    // Scans at the full sample rate
    for (int n = 0; n < SCANS; n++)
      for (int b = 0; b < 512; b++) begin
        @(posedge adc_clk);
        #1;
        adc_valid = 1'b1;
        adc_sos = b == 0;
        adc_data = case_mem[n * CASE_WORDS + 65 + b][255:0];
        adc_pos = case_mem[n * CASE_WORDS + 65 + b][287:256];
      end
    @(posedge adc_clk);
    #1;
    adc_valid = 1'b0;
    repeat (3000)
      @(posedge core_clk);
    if (results != SCANS)
      fail($sformatf("%0d results for %0d scans", results, SCANS));
    $display("latency: largest %0d cycles from the last bank read to the result (limit %0d)", worst, LIMIT);
    $display("LATENCY PASS");
    $finish;
  end

endmodule
