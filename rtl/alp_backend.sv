// Phase, unwrap and solver back end

module alp_backend
  import alp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               iq_valid,
  output logic                               iq_release,
  input  logic [CHANNELS*ACC_BITS-1:0]       iq_i,
  input  logic [CHANNELS*ACC_BITS-1:0]       iq_q,
  input  logic [1:0]                         iq_mark,
  input  logic [CHANNELS*WEIGHT_BITS-1:0]    iq_weight,
  input  logic [CHANNELS*WEIGHT_BITS-1:0]    iq_floor,
  input  logic [WAVELENGTHS*COEF_BITS-1:0]   iq_coef,
  input  logic [TOL_BITS-1:0]                iq_tol,
  output logic                               result_valid,
  input  logic                               result_ready,
  output logic [63:0]                        result_data,
  output logic                               busy
);

  // Schedule, in cycles after the buffer is taken. The channel in unwrap position k
  // enters the CORDIC at step 2k and is held there for two steps, so every pipeline
  // register carries the same channel for two cycles and the unwrap can use both.
  // Positions 0 to 3 hold the order-1 channels of the four wavelengths, and the
  // orders 2 to 4 of each wavelength follow in turn.
  localparam logic [6:0] PIPE_LAST_STEP = 7'd44;
  localparam logic [6:0] UNWRAP_FIRST_STEP = 7'd14;
  localparam logic [6:0] UNWRAP_LAST_STEP = 7'd45;
  localparam logic [6:0] PRODUCT_FIRST_STEP = 7'd16;
  localparam logic [6:0] PRODUCT_LAST_STEP = 7'd47;
  localparam logic [6:0] RELEASE_STEP = 7'd44;
  localparam logic [6:0] SOLVE_STEP = 7'd47;

  logic       running;
  logic [6:0] step;
  logic       start;
  logic       finish;

  assign start = iq_valid && !running && !result_valid;

  // Step counter and result handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      result_valid <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        step <= 7'd1;
      end else if (finish) begin
        running <= 1'b0;
        step <= '0;
      end else if (running) begin
        step <= step + 7'd1;
      end

      if (finish) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  assign busy = running || result_valid;
  assign iq_release = running && step == RELEASE_STEP;

  // Copy the scan parameters
  logic [WAVELENGTHS*COEF_BITS-1:0] coef_held;
  logic [TOL_BITS-1:0]              tol_held;
  logic [1:0]                       mark_held;

  always_ff @(posedge clk) begin
    if (start) begin
      coef_held <= iq_coef;
      tol_held <= iq_tol;
      mark_held <= iq_mark;
    end
  end

  // Feed the CORDIC
  logic                  pipe_enable;
  logic [3:0]            feed_position;
  logic [3:0]            feed_channel;
  logic [PHASE_BITS-1:0] phase;
  logic [AMP_BITS-1:0]   amp;

  assign pipe_enable = start || (running && step <= PIPE_LAST_STEP);
  assign feed_position = step[4:1];
  assign feed_channel = unwrap_channel(feed_position);

  alp_phase u_phase (
    .clk    (clk),
    .enable (pipe_enable),
    .i_high (iq_i[ACC_BITS*feed_channel+16 +: 24]),
    .q_high (iq_q[ACC_BITS*feed_channel+16 +: 24]),
    .phase  (phase),
    .amp    (amp)
  );

  // Channel weight
  logic [3:0]             weight_position;
  logic [3:0]             weight_channel;
  logic [3:0]             floor_position;
  logic [3:0]             floor_channel;
  logic [WEIGHT_BITS-1:0] weight_selected;
  logic [AMP_BITS+15:0]   weight_product;
  logic [WEIGHT_BITS-1:0] weighted;
  logic [PHASE_BITS-1:0]  weighted_phase;

  assign weight_position = 4'((step - 7'd11) >> 1);
  assign weight_channel = unwrap_channel(weight_position);
  assign floor_position = 4'((step - 7'd13) >> 1);
  assign floor_channel = unwrap_channel(floor_position);
  assign weight_product = amp * (AMP_BITS + 16)'(weight_selected);

  always_ff @(posedge clk) begin
    if (pipe_enable) begin
      weight_selected <= iq_weight[WEIGHT_BITS*weight_channel +: WEIGHT_BITS];
      weighted <= weight_product[AMP_BITS+15:AMP_BITS];
      weighted_phase <= phase;
    end
  end

  // Floor test and weighted coefficient
  logic [WEIGHT_BITS-1:0]      floor_selected;
  logic signed [COEF_BITS-1:0] floor_coef;
  logic                        above_floor;
  logic signed [31:0]          coef_product;
  logic [WEIGHT_BITS-1:0]      channel_weight;
  logic signed [31:0]          channel_weight_coef;
  logic [PHASE_BITS-1:0]       channel_phase;
  logic                        channel_live;

  assign floor_selected = iq_floor[WEIGHT_BITS*floor_channel +: WEIGHT_BITS];
  assign floor_coef = coef_held[COEF_BITS*floor_channel[3:2] +: COEF_BITS];
  assign above_floor = weighted >= floor_selected;
  assign coef_product = $signed({1'b0, weighted}) * floor_coef;

  always_ff @(posedge clk) begin
    if (pipe_enable) begin
      channel_weight <= above_floor ? weighted : '0;
      channel_weight_coef <= above_floor ? coef_product : '0;
      channel_phase <= weighted_phase;
      channel_live <= above_floor && weighted != '0;
    end
  end

  // Unwrap, two steps per channel
  logic [3:0]                 unwrap_position;
  logic                       unwrap_window;
  logic                       round_step;
  logic                       scale_step;
  logic signed [EST_BITS-1:0] channel_position;
  logic                       residual;
  logic                       tie;
  logic                       anchored;

  assign unwrap_position = 4'(step[6:1] - 6'd7);
  assign unwrap_window = running && step >= UNWRAP_FIRST_STEP && step <= UNWRAP_LAST_STEP;
  assign round_step = unwrap_window && !step[0];
  assign scale_step = unwrap_window && step[0];

  alp_unwrap u_unwrap (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (start),
    .round_step      (round_step),
    .scale_step      (scale_step),
    .unwrap_position (unwrap_position),
    .phase           (channel_phase),
    .live            (channel_live),
    .tol             (tol_held),
    .channel_position (channel_position),
    .residual        (residual),
    .tie             (tie),
    .anchored        (anchored)
  );

  // Count live channels
  logic [4:0] live_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_count <= '0;
    end else if (start) begin
      live_count <= '0;
    end else if (scale_step && channel_live) begin
      live_count <= live_count + 5'd1;
    end
  end

  // Hold the weights beside the channel position
  logic [WEIGHT_BITS-1:0] held_weight;
  logic signed [31:0]     held_weight_coef;

  always_ff @(posedge clk) begin
    if (scale_step) begin
      held_weight <= channel_weight;
      held_weight_coef <= channel_weight_coef;
    end
  end

  // Sums and solve
  logic [3:0]                  product_channel;
  logic [1:0]                  product_wavelength;
  logic                        product_window;
  logic signed [COEF_BITS-1:0] product_coef;
  logic signed [31:0]          position;
  logic signed [19:0]          asymmetry;
  logic                        solution_valid;
  logic                        saturated;

  assign product_channel = unwrap_channel(4'(step[6:1] - 6'd8));
  assign product_wavelength = product_channel[3:2];
  assign product_window = running && step >= PRODUCT_FIRST_STEP && step <= PRODUCT_LAST_STEP;
  assign product_coef = coef_held[COEF_BITS*product_wavelength +: COEF_BITS];

  alp_solver u_solver (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start),
    .product_low  (product_window && !step[0]),
    .product_high (product_window && step[0]),
    .estimate     (channel_position),
    .weight       (held_weight),
    .weight_coef  (held_weight_coef),
    .coef         (product_coef),
    .solve_start  (running && step == SOLVE_STEP),
    .position     (position),
    .asymmetry    (asymmetry),
    .valid        (solution_valid),
    .saturated    (saturated),
    .done         (finish)
  );

  // Result word
  // Without a live order-1 channel the estimate started on a higher order, whose fringe
  // fixes the position only to a fraction of the capture range, so the result is invalid.
  logic result_ok;

  assign result_ok = solution_valid & anchored;
  assign result_data = {1'b0, tie, result_ok ? saturated : 1'b0, live_count, residual, result_ok,
                        mark_held, result_ok ? asymmetry : 20'd0, result_ok ? position : 32'd0};

  // Checks
  // They wait for a first reset, because from a random start the reset
  // synchroniser can read as released before the reset pin reaches it.
  // synthesis translate_off
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Keep the buffer in place until it is released
  buffer_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !running || step > RELEASE_STEP || iq_valid);
  // synthesis translate_on

endmodule
