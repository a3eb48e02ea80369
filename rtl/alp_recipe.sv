// Recipe table

module alp_recipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        demod_en,
  input  logic [7:0]  demod_addr,
  output logic [63:0] demod_rdata,
  input  logic        host_en,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic [63:0] host_rdata
);

  logic        host_access;
  logic [63:0] sram_rdata;
  logic        demod_read;
  logic        host_read;

  // Demod port first
  assign host_access = host_en & ~demod_en;

  alp_sram_256x64 u_r (
    .clk   (clk),
    .en    (demod_en | host_en),
    .we    (host_access & host_we),
    .addr  (demod_en ? demod_addr : host_addr),
    .wdata (host_wdata),
    .rdata (sram_rdata)
  );

  // Read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_read <= 1'b0;
      host_read <= 1'b0;
    end else begin
      demod_read <= demod_en;
      host_read <= host_access & ~host_we;
    end
  end

  // Output registers
  // The host copy is reset because the host reads it as RECIPE_RDATA.
  always_ff @(posedge clk) begin
    if (demod_read) begin
      demod_rdata <= sram_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else if (host_read) begin
      host_rdata <= sram_rdata;
    end
  end

endmodule
