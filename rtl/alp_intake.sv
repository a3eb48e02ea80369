// Sample intake

module alp_intake
  import alp_pkg::*;
(
  input  logic                 adc_clk,
  input  logic                 adc_rst_n,
  input  logic                 intake_rst_n,
  input  logic                 scan_en,
  input  logic                 adc_valid,
  input  logic                 adc_sos,
  input  logic [BEAT_BITS-1:0] adc_data,
  input  logic [POS_BITS-1:0]  adc_pos,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 beat_valid,
  output logic                 beat_sos,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [POS_BITS-1:0]  beat_pos
);

  localparam int WORD_BITS = BEAT_BITS + POS_BITS + 1;

  logic                 in_valid;
  logic [WORD_BITS-1:0] in_word;
  logic                 fifo_valid;
  logic [WORD_BITS-1:0] fifo_word;

  // Input register
  // Its reset is taken at an adc_clk edge, so the FIFO write either happens whole or not at all.
  always_ff @(posedge adc_clk or negedge intake_rst_n) begin
    if (!intake_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= adc_valid;
    end
  end

  always_ff @(posedge adc_clk) begin
    if (adc_valid) begin
      in_word <= {adc_sos, adc_pos, adc_data};
    end
  end

  // Clock crossing
  alp_async_fifo #(
    .WIDTH     (WORD_BITS),
    .ADDR_BITS (2)
  ) u_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (adc_rst_n),
    .scan_en  (scan_en),
    .wr_en    (in_valid),
    .wr_data  (in_word),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_word)
  );

  // Beat register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fifo_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_valid) begin
      {beat_sos, beat_pos, beat_data} <= fifo_word;
    end
  end

endmodule
