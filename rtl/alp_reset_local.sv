// Local reset synchroniser

module alp_reset_local (
  input  logic clk,
  input  logic parent_rst_n,
  input  logic local_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Follow the parent reset at once and the local reset on the clock.
  // The local reset clears only part of the block while its neighbours run, so its
  // assertion is also taken at a clock edge and the flops behind it clear together.
  always_ff @(posedge clk or negedge parent_rst_n) begin
    if (!parent_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= local_rst_n;
      sync_stage2 <= sync_stage1;
    end
  end

  // Take both resets straight from the pins in test mode
  assign rst_out_n = test_mode ? (parent_rst_n & local_rst_n) : sync_stage2;

endmodule
