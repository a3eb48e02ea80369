// Demodulation lane

module alp_lane
  import alp_pkg::*;
#(
  parameter int NUM_LANES = 8,
  parameter int LANE = 0,
  localparam int SLOTS = (CHANNELS + NUM_LANES - 1) / NUM_LANES,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         capture_valid,
  input  logic [5:0]                   capture_word,
  input  logic [POS_BITS-1:0]          capture_freq,
  input  logic                         in_valid,
  input  logic [SLOT_BITS-1:0]         in_slot,
  input  logic                         in_first,
  input  logic [15:0]                  in_window,
  input  logic [SLOTS*SAMPLE_BITS-1:0] in_samples,
  input  logic [POS_BITS-1:0]          in_pos,
  output logic                         active,
  output logic [SLOTS*ACC_BITS-1:0]    acc_i,
  output logic [SLOTS*ACC_BITS-1:0]    acc_q
);

  localparam int STAGES = 5;
  localparam int SLOT_CODES = 1 << SLOT_BITS;

  // Frequency of each slot channel
  // Slot codes beyond the last slot read as idle, so that no index passes
  // the end of an array when the slot count is not a power of two.
  logic [SLOT_CODES-1:0]               slot_live;
  logic [SLOT_CODES-1:0][POS_BITS-1:0] slot_freq;
  logic [SLOT_CODES*SAMPLE_BITS-1:0]   slot_samples;

  assign slot_samples = (SLOT_CODES * SAMPLE_BITS)'(in_samples);

  for (genvar slot = 0; slot < SLOT_CODES; slot++) begin : g_slot
    localparam int CHANNEL = LANE + NUM_LANES * slot;

    if (CHANNEL < CHANNELS) begin : g_live
      logic [POS_BITS-1:0] freq;

      always_ff @(posedge clk) begin
        if (capture_valid && capture_word == 6'(CHANNEL)) begin
          freq <= capture_freq;
        end
      end

      assign slot_live[slot] = 1'b1;
      assign slot_freq[slot] = freq;
    end else begin : g_idle
      assign slot_live[slot] = 1'b0;
      assign slot_freq[slot] = '0;
    end
  end

  // Stage control
  logic [STAGES:1]                stage_valid;
  logic [STAGES:1]                stage_first;
  logic [STAGES:1][SLOT_BITS-1:0] stage_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid & slot_live[in_slot]};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[STAGES-1:1], in_first};
    stage_slot <= {stage_slot[STAGES-1:1], in_slot};
  end

  assign active = |stage_valid;

  // Register the beat
  logic signed [SAMPLE_BITS-1:0] sample1;
  logic [15:0]                   window1;
  logic [POS_BITS-1:0]           pos1;
  logic [POS_BITS-1:0]           freq1;

  // Select the slot's frequency here to keep the mux out of the multiply stage
  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample1 <= slot_samples[SAMPLE_BITS*in_slot +: SAMPLE_BITS];
      window1 <= in_window;
      pos1 <= in_pos;
      freq1 <= slot_freq[in_slot];
    end
  end

  // Window and phase partial products
  // The window product is split by window byte and summed in the next stage,
  // where the sample only waits for the table lookup.
  logic signed [24:0]  window_low;
  logic signed [24:0]  window_high;
  logic [15:0]         phase_low_low;
  logic [15:0]         phase_low_high;
  logic [15:0]         phase_high_low;
  logic signed [24:0]  window_low2;
  logic signed [24:0]  window_high2;
  logic [15:0]         phase_sum2;
  logic [15:0]         phase_cross2;
  logic [15:0]         phase_cross_high2;

  assign window_low = sample1 * $signed({1'b0, window1[7:0]});
  assign window_high = sample1 * $signed({1'b0, window1[15:8]});
  assign phase_low_low = 16'((32'(freq1[15:0]) * 32'(pos1[15:0])) >> 16);
  assign phase_low_high = freq1[15:0] * pos1[31:16];
  assign phase_high_low = freq1[31:16] * pos1[15:0];

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      window_low2 <= window_low;
      window_high2 <= window_high;
      phase_sum2 <= phase_low_low;
      phase_cross2 <= phase_low_high;
      phase_cross_high2 <= phase_high_low;
    end
  end

  // Table index from theta[31:22], and the windowed sample
  logic [15:0]        theta_high;
  logic signed [32:0] window_product;
  logic [9:0]         index3;
  logic signed [15:0] weighted3;

  assign theta_high = phase_sum2 + phase_cross2 + phase_cross_high2;
  assign window_product = (33'(window_high2) <<< 8) + 33'(window_low2);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      index3 <= 10'(theta_high >> 6);
      weighted3 <= 16'(window_product >>> 16);
    end
  end

  // Cosine and sine lookup
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;
  logic signed [15:0] cos4;
  logic signed [15:0] sin4;
  logic signed [15:0] weighted4;

  alp_sincos u_sincos (
    .index     (index3),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      cos4 <= cos_value;
      sin4 <= sin_value;
      weighted4 <= weighted3;
    end
  end

  // Mix products, below 2^30 in magnitude
  logic signed [30:0] mix_i;
  logic signed [30:0] mix_q;
  logic signed [30:0] product_i5;
  logic signed [30:0] product_q5;

  assign mix_i = 31'(32'(weighted4) * 32'(cos4));
  assign mix_q = 31'(32'(weighted4) * 32'(sin4));

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      product_i5 <= mix_i;
      product_q5 <= mix_q;
    end
  end

  // Accumulate per channel
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_acc
    if (LANE + NUM_LANES * slot < CHANNELS) begin : g_live
      logic signed [ACC_BITS-1:0] sum_i;
      logic signed [ACC_BITS-1:0] sum_q;
      logic signed [ACC_BITS-1:0] base_i;
      logic signed [ACC_BITS-1:0] base_q;

      // Start each scan from zero on its first beat
      assign base_i = stage_first[STAGES] ? '0 : sum_i;
      assign base_q = stage_first[STAGES] ? '0 : sum_q;

      always_ff @(posedge clk) begin
        if (stage_valid[STAGES] && stage_slot[STAGES] == SLOT_BITS'(slot)) begin
          sum_i <= base_i + ACC_BITS'(product_i5);
          sum_q <= base_q - ACC_BITS'(product_q5);
        end
      end

      assign acc_i[ACC_BITS*slot +: ACC_BITS] = sum_i;
      assign acc_q[ACC_BITS*slot +: ACC_BITS] = sum_q;
    end else begin : g_idle
      assign acc_i[ACC_BITS*slot +: ACC_BITS] = '0;
      assign acc_q[ACC_BITS*slot +: ACC_BITS] = '0;
    end
  end

endmodule
