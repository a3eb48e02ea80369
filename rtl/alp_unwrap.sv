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

  localparam logic signed [24:0] RECIP_THIRD = 25'sd5592405;

  // Scale the estimate by the order
  logic signed [EST_BITS-1:0] scaled;

  always_comb begin
    case (order)
      2'd0:    scaled = estimate;
      2'd1:    scaled = estimate <<< 1;
      2'd2:    scaled = estimate + (estimate <<< 1);
      default: scaled = estimate <<< 2;
    endcase
  end

  // Round to the nearest fringe
  logic [EST_BITS-1:0] t;
  logic [7:0]          t_int;
  logic                round_up;
  logic [7:0]          n;

  assign t = scaled - EST_BITS'(phase);
  assign t_int = t[EST_BITS-1:PHASE_BITS];
  assign round_up = t[PHASE_BITS-1];
  assign n = t_int + 8'(round_up);

  logic signed [EST_BITS-1:0] phi_unwrapped;
  logic signed [EST_BITS-1:0] scaled_held;

  always_ff @(posedge clk) begin
    if (round_step) begin
      phi_unwrapped <= {n, phase};
      scaled_held <= scaled;
    end
  end

  // Residual against the estimate
  logic signed [EST_BITS-1:0] r;
  logic signed [EST_BITS-1:0] tol_signed;
  logic                       out_of_tol;

  assign r = phi_unwrapped - scaled_held;
  assign tol_signed = EST_BITS'(tol);
  assign out_of_tol = (r > tol_signed) || (r < -tol_signed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= 1'b0;
    end else if (clear) begin
      residual <= 1'b0;
    end else if (scale_step && live && out_of_tol) begin
      residual <= 1'b1;
    end
  end

  // Divide by the order
  logic signed [EST_BITS+24:0]  third_product;
  logic signed [EST_BITS-1:0]   position;

  assign third_product = phi_unwrapped * RECIP_THIRD;

  always_comb begin
    case (order)
      2'd0:    position = phi_unwrapped;
      2'd1:    position = phi_unwrapped >>> 1;
      2'd2:    position = third_product[EST_BITS+23:24];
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
