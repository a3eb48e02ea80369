// Reset synchroniser

module alp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Take the reset straight from the pin in test mode, so the tester controls every reset
  assign rst_out_n = test_mode ? rst_in_n : sync_stage2;

endmodule
