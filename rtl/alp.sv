// Alignment processor top

module alp
  import alp_pkg::*;
#(
  parameter int NUM_LANES = 6
) (
  // Core clock and reset, south-west corner
  input  logic                 core_clk,
  input  logic                 rst_core_n,
  input  logic                 axi_clk_en,

  // Sample stream, north
  input  logic                 adc_clk,
  input  logic                 rst_adc_n,
  input  logic                 adc_valid,
  input  logic                 adc_sos,
  input  logic [BEAT_BITS-1:0] adc_data,
  input  logic [POS_BITS-1:0]  adc_pos,

  // Results, east
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [63:0]          res_data,

  // AXI4-Lite and interrupt, east
  input  logic                 rst_axi_n,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic [2:0]           axi_awprot,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  input  logic [2:0]           axi_arprot,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 irq,

  // Test, west
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // Clocks and resets
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic adc_rst_n;
  logic intake_rst_n;

  alp_clk_rst u_clk_rst (
    .core_clk      (core_clk),
    .adc_clk       (adc_clk),
    .axi_clk_en    (axi_clk_en),
    .test_mode     (test_mode),
    .rst_core_n    (rst_core_n),
    .rst_adc_n     (rst_adc_n),
    .rst_axi_n     (rst_axi_n),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .adc_rst_n     (adc_rst_n),
    .intake_rst_n  (intake_rst_n)
  );

  // Intake and clock crossing
  logic                 beat_valid;
  logic                 beat_sos;
  logic [BEAT_BITS-1:0] beat_data;
  logic [POS_BITS-1:0]  beat_pos;

  alp_intake u_intake (
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .intake_rst_n  (intake_rst_n),
    .scan_en       (scan_en),
    .adc_valid     (adc_valid),
    .adc_sos       (adc_sos),
    .adc_data      (adc_data),
    .adc_pos       (adc_pos),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_sos      (beat_sos),
    .beat_data     (beat_data),
    .beat_pos      (beat_pos)
  );

  // Scan assembly and bank states
  logic                 ctrl_enable;
  logic [1:0]           ctrl_mark_type;
  logic                 wr_en;
  logic                 wr_bank;
  logic [8:0]           wr_addr;
  logic [BEAT_BITS-1:0] wr_data;
  logic [POS_BITS-1:0]  wr_pos;
  logic                 full_valid;
  logic                 full_bank;
  logic [1:0]           full_mark;
  logic                 read_start;
  logic                 read_done;
  logic                 banks_busy;
  logic                 ev_scan_done;
  logic                 ev_drop;
  logic                 ev_early_sos;
  logic                 ev_extra_beats;
  logic                 ev_abort;
  logic                 bank_overrun;

  alp_bank_writer u_bank_writer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .rst_adc_n      (rst_adc_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_sos       (beat_sos),
    .beat_data      (beat_data),
    .beat_pos       (beat_pos),
    .enable         (ctrl_enable),
    .mark_type      (ctrl_mark_type),
    .wr_en          (wr_en),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_pos         (wr_pos),
    .full_valid     (full_valid),
    .full_bank      (full_bank),
    .full_mark      (full_mark),
    .read_start     (read_start),
    .read_done      (read_done),
    .busy           (banks_busy),
    .ev_scan_done   (ev_scan_done),
    .ev_drop        (ev_drop),
    .ev_early_sos   (ev_early_sos),
    .ev_extra_beats (ev_extra_beats),
    .ev_abort       (ev_abort),
    .bank_overrun   (bank_overrun)
  );

  // Sample and position SRAMs
  logic                 rd_en;
  logic                 rd_bank;
  logic [8:0]           rd_addr;
  logic [BEAT_BITS-1:0] rd_data;
  logic [POS_BITS-1:0]  rd_pos;

  alp_banks u_banks (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_bank (wr_bank),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_pos  (wr_pos),
    .rd_en   (rd_en),
    .rd_bank (rd_bank),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .rd_pos  (rd_pos)
  );

  // Recipe table
  logic        demod_rcp_en;
  logic [7:0]  demod_rcp_addr;
  logic [63:0] demod_rcp_rdata;
  logic        host_rcp_en;
  logic        host_rcp_we;
  logic [7:0]  host_rcp_addr;
  logic [63:0] host_rcp_wdata;
  logic [63:0] host_rcp_rdata;

  alp_recipe u_recipe (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .demod_en    (demod_rcp_en),
    .demod_addr  (demod_rcp_addr),
    .demod_rdata (demod_rcp_rdata),
    .host_en     (host_rcp_en),
    .host_we     (host_rcp_we),
    .host_addr   (host_rcp_addr),
    .host_wdata  (host_rcp_wdata),
    .host_rdata  (host_rcp_rdata)
  );

  // Demodulation lanes and I/Q buffer
  logic                               iq_valid;
  logic                               iq_release;
  logic [CHANNELS*ACC_BITS-1:0]       iq_i;
  logic [CHANNELS*ACC_BITS-1:0]       iq_q;
  logic [1:0]                         iq_mark;
  logic [CHANNELS*WEIGHT_BITS-1:0]    iq_weight;
  logic [CHANNELS*WEIGHT_BITS-1:0]    iq_floor;
  logic [WAVELENGTHS*COEF_BITS-1:0]   iq_coef;
  logic [TOL_BITS-1:0]                iq_tol;
  logic                               demod_busy;

  alp_demod #(
    .NUM_LANES (NUM_LANES)
  ) u_demod (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .full_valid (full_valid),
    .full_bank  (full_bank),
    .full_mark  (full_mark),
    .read_start (read_start),
    .read_done  (read_done),
    .rd_en      (rd_en),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rd_pos     (rd_pos),
    .rcp_en     (demod_rcp_en),
    .rcp_addr   (demod_rcp_addr),
    .rcp_rdata  (demod_rcp_rdata),
    .iq_valid   (iq_valid),
    .iq_release (iq_release),
    .iq_i       (iq_i),
    .iq_q       (iq_q),
    .iq_mark    (iq_mark),
    .iq_weight  (iq_weight),
    .iq_floor   (iq_floor),
    .iq_coef    (iq_coef),
    .iq_tol     (iq_tol),
    .busy       (demod_busy)
  );

  // Phase, unwrap and solver
  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_data;
  logic        backend_busy;

  alp_backend u_backend (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .iq_valid     (iq_valid),
    .iq_release   (iq_release),
    .iq_i         (iq_i),
    .iq_q         (iq_q),
    .iq_mark      (iq_mark),
    .iq_weight    (iq_weight),
    .iq_floor     (iq_floor),
    .iq_coef      (iq_coef),
    .iq_tol       (iq_tol),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .busy         (backend_busy)
  );

  // Result queue
  logic [7:0] queue_level;
  logic       queue_empty;
  logic       queue_full;

  alp_result_queue u_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   (result_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .level     (queue_level),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  // Register access from the host
  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [3:0]  acc_wstrb;
  logic [31:0] acc_rdata;
  logic        acc_err;
  logic        irq_request;

  alp_axi_slave u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rst_axi_pin_n (rst_axi_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_wstrb     (acc_wstrb),
    .acc_rdata     (acc_rdata),
    .acc_err       (acc_err),
    .irq_request   (irq_request),
    .irq           (irq)
  );

  alp_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .axi_clk_en     (axi_clk_en),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_wstrb      (acc_wstrb),
    .acc_rdata      (acc_rdata),
    .acc_err        (acc_err),
    .enable         (ctrl_enable),
    .mark_type      (ctrl_mark_type),
    .busy           (banks_busy | demod_busy | backend_busy),
    .ev_scan_done   (ev_scan_done),
    .ev_drop        (ev_drop),
    .ev_early_sos   (ev_early_sos),
    .ev_extra_beats (ev_extra_beats),
    .ev_abort       (ev_abort),
    .ev_result      (result_valid & result_ready),
    .result_data    (result_data),
    .queue_level    (queue_level),
    .queue_empty    (queue_empty),
    .queue_full     (queue_full),
    .rcp_en         (host_rcp_en),
    .rcp_we         (host_rcp_we),
    .rcp_addr       (host_rcp_addr),
    .rcp_wdata      (host_rcp_wdata),
    .rcp_rdata      (host_rcp_rdata),
    .irq_request    (irq_request)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
