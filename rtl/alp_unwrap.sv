// Fringe order unwrap

module alp_unwrap
  import alp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        round_step,
  input  logic                        scale_step,
  input  logic [1:0]                  order,
  input  logic [PHASE_BITS-1:0]       phase,
  input  logic                        live,
  input  logic [TOL_BITS-1:0]         tol,
  output logic signed [EST_BITS-1:0]  estimate,
  output logic                        residual
);

  localparam logic [22:0] RECIP_THIRD = 23'd5592405;

  // Scale the estimate by the order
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

  // Round to the nearest fringe
  logic [EST_BITS-1:0] t;
  logic [7:0]          t_int;
  logic                round_up;
  logic [7:0]          n;

  assign t = scaled_first + scaled_second - EST_BITS'(phase);
  assign t_int = t[EST_BITS-1:PHASE_BITS];
  assign round_up = t[PHASE_BITS-1];
  assign n = t_int + 8'(round_up);

  // Split PHI x RECIP[3] into n x RECIP[3] and phi x RECIP[3]
  logic [PHASE_BITS+22:0] phase_third;

  assign phase_third = PHASE_BITS'(phase) * RECIP_THIRD;

  logic signed [7:0]     n_held;
  logic [PHASE_BITS-1:0] fraction_held;
  logic                  round_up_held;
  logic [22:0]           phase_third_held;

  always_ff @(posedge clk) begin
    if (round_step) begin
      n_held <= n;
      fraction_held <= t[PHASE_BITS-1:0];
      round_up_held <= round_up;
      phase_third_held <= phase_third[PHASE_BITS+22:PHASE_BITS];
    end
  end

  // Residual against the estimate. r = PHI - m x E equals round_up x 2^24
  // minus the fraction of t, so |r| is compared without forming r.
  logic [PHASE_BITS:0] fraction_plus_tol;
  logic                out_of_tol;

  assign fraction_plus_tol = {1'b0, fraction_held} + {1'b0, tol};
  assign out_of_tol = round_up_held ? !fraction_plus_tol[PHASE_BITS] : fraction_held > tol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= 1'b0;
    end else if (clear) begin
      residual <= 1'b0;
    end else if (scale_step && live && out_of_tol) begin
      residual <= 1'b1;
    end
  end

  // Divide by the order. The phase input still holds this channel.
  logic signed [EST_BITS-1:0] phi_unwrapped;
  logic signed [EST_BITS-1:0] n_third;
  logic signed [EST_BITS-1:0] position;

  assign phi_unwrapped = {n_held, phase};
  assign n_third = EST_BITS'(n_held) * $signed({1'b0, RECIP_THIRD});

  always_comb begin
    case (order)
      2'd0:    position = phi_unwrapped;
      2'd1:    position = phi_unwrapped >>> 1;
      2'd2:    position = n_third + EST_BITS'(phase_third_held);
      default: position = phi_unwrapped >>> 2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      estimate <= '0;
    end else if (scale_step && live) begin
      estimate <= position;
    end
  end

endmodule
