// Fringe order unwrap

module alp_unwrap
  import alp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        round_step,
  input  logic                        scale_step,
  input  logic [3:0]                  unwrap_position,
  input  logic [PHASE_BITS-1:0]       phase,
  input  logic                        live,
  input  logic [TOL_BITS-1:0]         tol,
  output logic signed [EST_BITS-1:0]  channel_position,
  output logic                        residual,
  output logic                        tie,
  output logic                        anchored
);

  localparam logic [22:0] RECIP_THIRD = 23'd5592405;

  // Order and wavelength of this position
  logic [3:0] channel;
  logic [1:0] order;
  logic [1:0] wavelength;

  assign channel = unwrap_channel(unwrap_position);
  assign order = channel[1:0];
  assign wavelength = channel[3:2];

  // Scale the estimate by the order
  logic signed [EST_BITS-1:0] estimate;
  logic signed [EST_BITS-1:0] scaled_first;
  logic signed [EST_BITS-1:0] scaled_second;

  always_comb begin
    scaled_second = '0;
    case (order)
      2'd0:    scaled_first = estimate;
      2'd1:    scaled_first = estimate <<< 1;
      2'd2: begin
        scaled_first = estimate;
        scaled_second = estimate <<< 1;
      end
      default: scaled_first = estimate <<< 2;
    endcase
  end

  // Split t into its integer part and the rounding bits
  logic [EST_BITS-1:0] t;
  logic [7:0]          t_int;
  logic                round_up;
  logic                tie_now;

  assign t = scaled_first + scaled_second - EST_BITS'(phase);
  assign t_int = t[EST_BITS-1:PHASE_BITS];
  assign tie_now = t[PHASE_BITS-1] & (t[PHASE_BITS-2:0] == '0) & ~t_int[0];

  // A0 rounds half up. B1 rounds half to even by clearing round_up where tie_now is
  // set, and every later use of the rounding goes through round_up_held.
  assign round_up = t[PHASE_BITS-1];

  // Split PHI x RECIP[3] into n x RECIP[3] and phi x RECIP[3]
  logic [PHASE_BITS+22:0] phase_third;

  assign phase_third = PHASE_BITS'(phase) * RECIP_THIRD;

  logic [7:0]            int_held;
  logic [PHASE_BITS-1:0] fraction_held;
  logic                  round_up_held;
  logic                  tie_held;
  logic [22:0]           phase_third_held;

  always_ff @(posedge clk) begin
    if (round_step) begin
      int_held <= t_int;
      fraction_held <= t[PHASE_BITS-1:0];
      round_up_held <= round_up;
      tie_held <= tie_now;
      phase_third_held <= phase_third[PHASE_BITS+22:PHASE_BITS];
    end
  end

  // Fringe order
  logic signed [7:0] n;

  assign n = int_held + 8'(round_up_held);

  // Residual against the estimate. r = PHI - m x E equals round_up x 2^24
  // minus the fraction of t, so |r| is compared without forming r.
  logic [PHASE_BITS:0] fraction_plus_tol;
  logic                out_of_tol;

  assign fraction_plus_tol = {1'b0, fraction_held} + {1'b0, tol};
  assign out_of_tol = round_up_held ? !fraction_plus_tol[PHASE_BITS] : fraction_held > tol;

  // Flag residuals after the first live channel, which has no estimate to agree with
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= 1'b0;
    end else if (clear) begin
      residual <= 1'b0;
    end else if (scale_step && live && seen_live && out_of_tol) begin
      residual <= 1'b1;
    end
  end

  // Flag an order that the two roundings would pick differently
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tie <= 1'b0;
    end else if (clear) begin
      tie <= 1'b0;
    end else if (scale_step && live && tie_held) begin
      tie <= 1'b1;
    end
  end

  // Divide by the order. The phase input still holds this channel.
  logic signed [EST_BITS-1:0] phi_unwrapped;
  logic signed [EST_BITS-1:0] n_third;
  logic signed [EST_BITS-1:0] position;

  assign phi_unwrapped = {n, phase};
  assign n_third = EST_BITS'(n) * $signed({1'b0, RECIP_THIRD});

  always_comb begin
    case (order)
      2'd0:    position = phi_unwrapped;
      2'd1:    position = phi_unwrapped >>> 1;
      2'd2:    position = n_third + EST_BITS'(phase_third_held);
      default: position = phi_unwrapped >>> 2;
    endcase
  end

  // Running estimate after this channel
  logic signed [EST_BITS-1:0] running;

  assign running = live ? position : estimate;

  // Keep the order-1 estimate of each wavelength. After the order-1 pass a wavelength
  // whose order-1 channel is dead takes the last order-1 estimate of the scan instead.
  logic signed [3:0][EST_BITS-1:0] start_estimate;
  logic signed [3:0][EST_BITS-1:0] start_next;
  logic [3:0]                      order1_live;

  always_comb begin
    start_next = start_estimate;
    if (order == 2'd0 && live) begin
      start_next[wavelength] = position;
    end
    if (unwrap_position == 4'd3) begin
      for (int i = 0; i < 4; i++) begin
        if (!order1_live[i] && !(i == 3 && live)) begin
          start_next[i] = running;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order1_live <= '0;
    end else if (clear) begin
      order1_live <= '0;
    end else if (scale_step && order == 2'd0) begin
      order1_live[wavelength] <= live;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_step && order == 2'd0) begin
      start_estimate <= start_next;
    end
  end

  // Estimate for the next channel. Orders 2 to 4 of each wavelength begin from that
  // wavelength's order-1 estimate, so an asymmetry difference between wavelengths is
  // never multiplied by a higher order.
  logic       block_end;
  logic [1:0] next_wavelength;

  always_comb begin
    block_end = 1'b1;
    next_wavelength = 2'd0;
    case (unwrap_position)
      4'd3:    next_wavelength = 2'd0;
      4'd6:    next_wavelength = 2'd1;
      4'd9:    next_wavelength = 2'd2;
      4'd12:   next_wavelength = 2'd3;
      default: block_end = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      estimate <= '0;
    end else if (scale_step) begin
      estimate <= block_end ? start_next[next_wavelength] : running;
    end
  end

  // Hand this channel's position to the solver, apart from the estimate
  always_ff @(posedge clk) begin
    if (scale_step) begin
      channel_position <= position;
    end
  end

  // Note the first live channel, and whether any order-1 channel is live
  logic seen_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_live <= 1'b0;
    end else if (clear) begin
      seen_live <= 1'b0;
    end else if (scale_step && live) begin
      seen_live <= 1'b1;
    end
  end

  assign anchored = |order1_live;

endmodule
