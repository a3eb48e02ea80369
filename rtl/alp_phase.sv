// Phase and amplitude CORDIC

module alp_phase
  import alp_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic signed [23:0]    i_high,
  input  logic signed [23:0]    q_high,
  output logic [PHASE_BITS-1:0] phase,
  output logic [AMP_BITS-1:0]   amp
);

  localparam int ITERATIONS = 20;
  localparam int STAGES = ITERATIONS / 2;
  localparam int XY_BITS = 27;
  localparam logic [15:0] INV_GAIN = 16'd39797;

  localparam logic [PHASE_BITS-1:0] ATAN [ITERATIONS] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050, 24'd166669,
    24'd83416,   24'd41718,   24'd20860,  24'd10430,  24'd5215,
    24'd2608,    24'd1304,    24'd652,    24'd326,    24'd163,
    24'd81,      24'd41,      24'd20,     24'd10,     24'd5
  };

  logic signed [XY_BITS-1:0] x_stage [STAGES+1];
  logic signed [XY_BITS-1:0] y_stage [STAGES+1];
  logic [PHASE_BITS-1:0]     z_stage [STAGES+1];

  // Fold into the right half-plane
  logic signed [XY_BITS-1:0] x_start;
  logic signed [XY_BITS-1:0] y_start;

  assign x_start = XY_BITS'(i_high);
  assign y_start = XY_BITS'(q_high);

  always_ff @(posedge clk) begin
    if (enable) begin
      if (x_start < 0) begin
        x_stage[0] <= -x_start;
        y_stage[0] <= -y_start;
        z_stage[0] <= PHASE_BITS'(1) << (PHASE_BITS - 1);
      end else begin
        x_stage[0] <= x_start;
        y_stage[0] <= y_start;
        z_stage[0] <= '0;
      end
    end
  end

  // Rotate, two iterations per stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [XY_BITS-1:0] x_next;
    logic signed [XY_BITS-1:0] y_next;
    logic [PHASE_BITS-1:0]     z_next;
    logic signed [XY_BITS-1:0] x_shift;
    logic signed [XY_BITS-1:0] y_shift;

    always_comb begin
      x_next = x_stage[s];
      y_next = y_stage[s];
      z_next = z_stage[s];
      for (int k = 0; k < 2; k++) begin
        x_shift = x_next >>> (2 * s + k);
        y_shift = y_next >>> (2 * s + k);
        if (!y_next[XY_BITS-1]) begin
          x_next = x_next + y_shift;
          y_next = y_next - x_shift;
          z_next = z_next + ATAN[2*s+k];
        end else begin
          x_next = x_next - y_shift;
          y_next = y_next + x_shift;
          z_next = z_next - ATAN[2*s+k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        x_stage[s+1] <= x_next;
        y_stage[s+1] <= y_next;
        z_stage[s+1] <= z_next;
      end
    end
  end

  // Remove the CORDIC gain
  logic [XY_BITS+15:0] amp_product;

  assign amp_product = (XY_BITS + 16)'(unsigned'(x_stage[STAGES])) * (XY_BITS + 16)'(INV_GAIN);

  always_ff @(posedge clk) begin
    if (enable) begin
      phase <= z_stage[STAGES];
      amp <= amp_product[AMP_BITS+15:16];
    end
  end

endmodule
