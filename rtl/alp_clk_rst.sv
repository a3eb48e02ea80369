// Clocks and resets

module alp_clk_rst (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic axi_clk_en,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_adc_n,
  input  logic rst_axi_n,
  output logic axi_clk,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic adc_rst_n,
  output logic intake_rst_n
);

  // Register clock
  alp_clock_gate u_axi_gate (
    .clk         (core_clk),
    .enable      (axi_clk_en),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // Core reset
  alp_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Register interface reset
  alp_reset_local u_axi_rst (
    .clk          (axi_clk),
    .parent_rst_n (rst_core_n),
    .local_rst_n  (rst_axi_n),
    .test_mode    (test_mode),
    .rst_out_n    (axi_rst_n)
  );

  // FIFO write side reset, cleared only with the core
  alp_reset_sync u_adc_rst (
    .clk       (adc_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  // Sample input reset
  alp_reset_local u_intake_rst (
    .clk          (adc_clk),
    .parent_rst_n (rst_core_n),
    .local_rst_n  (rst_adc_n),
    .test_mode    (test_mode),
    .rst_out_n    (intake_rst_n)
  );

endmodule
