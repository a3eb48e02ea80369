// Demodulation unit

module alp_demod
  import alp_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Full banks
  input  logic                             full_valid,
  input  logic                             full_bank,
  input  logic [1:0]                       full_mark,
  output logic                             read_start,
  output logic                             read_done,
  output logic                             rd_en,
  output logic                             rd_bank,
  output logic [8:0]                       rd_addr,
  input  logic [BEAT_BITS-1:0]             rd_data,
  input  logic [POS_BITS-1:0]              rd_pos,

  // Recipe table
  output logic                             rcp_en,
  output logic [7:0]                       rcp_addr,
  input  logic [63:0]                      rcp_rdata,

  // I/Q buffer
  output logic                             iq_valid,
  input  logic                             iq_release,
  output logic [CHANNELS*ACC_BITS-1:0]     iq_i,
  output logic [CHANNELS*ACC_BITS-1:0]     iq_q,
  output logic [1:0]                       iq_mark,
  output logic [CHANNELS*WEIGHT_BITS-1:0]  iq_weight,
  output logic [CHANNELS*WEIGHT_BITS-1:0]  iq_floor,
  output logic [WAVELENGTHS*COEF_BITS-1:0] iq_coef,
  output logic [TOL_BITS-1:0]              iq_tol,
  output logic                             busy
);

  localparam int SLOTS = (CHANNELS + NUM_LANES - 1) / NUM_LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Controller
  logic                 capture_valid;
  logic [5:0]           capture_word;
  logic                 lane_valid;
  logic [SLOT_BITS-1:0] lane_slot;
  logic                 lane_first;
  logic [15:0]          lane_window;
  logic                 lanes_active;
  logic                 copy;
  logic [1:0]           mark;

  alp_demod_ctrl #(
    .NUM_LANES (NUM_LANES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .full_valid    (full_valid),
    .full_bank     (full_bank),
    .full_mark     (full_mark),
    .read_start    (read_start),
    .read_done     (read_done),
    .rd_en         (rd_en),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rcp_en        (rcp_en),
    .rcp_addr      (rcp_addr),
    .rcp_rdata     (rcp_rdata),
    .capture_valid (capture_valid),
    .capture_word  (capture_word),
    .lane_valid    (lane_valid),
    .lane_slot     (lane_slot),
    .lane_first    (lane_first),
    .lane_window   (lane_window),
    .lanes_active  (lanes_active),
    .iq_release    (iq_release),
    .copy          (copy),
    .mark          (mark),
    .iq_valid      (iq_valid),
    .busy          (busy)
  );

  // Lanes
  logic [NUM_LANES-1:0]      lane_active;
  logic [SLOTS*ACC_BITS-1:0] lane_acc_i [NUM_LANES];
  logic [SLOTS*ACC_BITS-1:0] lane_acc_q [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [SLOTS*SAMPLE_BITS-1:0] samples;

    // Pick the channel of each slot
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int CHANNEL = lane + NUM_LANES * slot;

      if (CHANNEL < CHANNELS) begin : g_live
        assign samples[SAMPLE_BITS*slot +: SAMPLE_BITS] = rd_data[SAMPLE_BITS*CHANNEL +: SAMPLE_BITS];
      end else begin : g_idle
        assign samples[SAMPLE_BITS*slot +: SAMPLE_BITS] = '0;
      end
    end

    alp_lane #(
      .NUM_LANES (NUM_LANES),
      .LANE      (lane)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .capture_valid (capture_valid),
      .capture_word  (capture_word),
      .capture_freq  (rcp_rdata[POS_BITS-1:0]),
      .in_valid      (lane_valid),
      .in_slot       (lane_slot),
      .in_first      (lane_first),
      .in_window     (lane_window),
      .in_samples    (samples),
      .in_pos        (rd_pos),
      .active        (lane_active[lane]),
      .acc_i         (lane_acc_i[lane]),
      .acc_q         (lane_acc_q[lane])
    );
  end

  assign lanes_active = |lane_active;

  // Gather sums in channel order
  logic [CHANNELS*ACC_BITS-1:0] sums_i;
  logic [CHANNELS*ACC_BITS-1:0] sums_q;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int LANE = channel % NUM_LANES;
    localparam int SLOT = channel / NUM_LANES;

    assign sums_i[ACC_BITS*channel +: ACC_BITS] = lane_acc_i[LANE][ACC_BITS*SLOT +: ACC_BITS];
    assign sums_q[ACC_BITS*channel +: ACC_BITS] = lane_acc_q[LANE][ACC_BITS*SLOT +: ACC_BITS];
  end

  // Stage the recipe parameters of the scan in flight
  logic [CHANNELS*WEIGHT_BITS-1:0]    weight_stage;
  logic [CHANNELS*WEIGHT_BITS-1:0]    floor_stage;
  logic [WAVELENGTHS*COEF_BITS-1:0]   coef_stage;
  logic [TOL_BITS-1:0]                tol_stage;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (capture_valid && capture_word == 6'(channel)) begin
        weight_stage[WEIGHT_BITS*channel +: WEIGHT_BITS] <= rcp_rdata[47:32];
        floor_stage[WEIGHT_BITS*channel +: WEIGHT_BITS] <= rcp_rdata[63:48];
      end
    end
    for (int wavelength = 0; wavelength < WAVELENGTHS; wavelength++) begin
      if (capture_valid && capture_word == 6'(RECIPE_COEF_WORD + wavelength)) begin
        coef_stage[COEF_BITS*wavelength +: COEF_BITS] <= rcp_rdata[COEF_BITS-1:0];
      end
    end
    if (capture_valid && capture_word == 6'(RECIPE_TOL_WORD)) begin
      tol_stage <= rcp_rdata[TOL_BITS-1:0];
    end
  end

  // Load the I/Q buffer
  always_ff @(posedge clk) begin
    if (copy) begin
      iq_i <= sums_i;
      iq_q <= sums_q;
      iq_mark <= mark;
      iq_weight <= weight_stage;
      iq_floor <= floor_stage;
      iq_coef <= coef_stage;
      iq_tol <= tol_stage;
    end
  end

endmodule
