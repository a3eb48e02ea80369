// Four-state check of the control outputs

`timescale 1ns/1ps

module alp_xcheck_tb;
  import alp_pkg::*;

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
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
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
    .axi_awaddr  (REG_IRQ_ENABLE),
    .axi_awprot  (3'd0),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'h3F),
    .axi_wstrb   (4'hF),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (REG_STATUS),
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

  int checked = 0;
  int unknown = 0;
  bit checking = 1'b0;

  initial forever #3.9215 core_clk = ~core_clk;
  initial forever #20.0 adc_clk = ~adc_clk;

  always @(posedge core_clk)
    axi_clk_en <= #0.5 ~axi_clk_en;

  // Leave scan_out out of a netlist's check. There the chains end on it, and it
  // carries the last flop of each chain outside shift mode.
`ifdef XCHECK_NETLIST
  localparam logic [15:0] SCAN_OUT_CHECKED = 16'h0000;
`else
  localparam logic [15:0] SCAN_OUT_CHECKED = 16'hFFFF;
`endif

  // Sample the control outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({res_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq,
                      scan_out & SCAN_OUT_CHECKED})) begin
        unknown++;
        if (unknown <= 5)
          $display("%0t: unknown control output: res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b scan_out %h",
                   $time, res_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                   irq, scan_out);
      end
    end
  end

  initial begin
    // Hold every reset from an unknown start, then check from the first cycle of reset
    #30.0;
    checking = 1'b1;
    #170.0;
    rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // Register write and read through the slave
    #200.0;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    #100.0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b1;
    #100.0;
    axi_arvalid = 1'b0;

    // A few beats without a start of scan, then one with it
    repeat (8) begin
      @(posedge adc_clk);
      #1;
      adc_valid = 1'b1;
      adc_data = {8{32'h1234_5678}};
    end
    @(posedge adc_clk);
    #1;
    adc_sos = 1'b1;
    @(posedge adc_clk);
    #1;
    adc_valid = 1'b0;
    adc_sos = 1'b0;
    #2000.0;

    $display("xcheck: %0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown != 0 || checked < 300) begin
      $display("XCHECK FAIL");
      $error("unknown control outputs after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
