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
  logic host_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_read <= 1'b0;
      host_read <= 1'b0;
      host_copy <= 1'b0;
    end else begin
      demod_read <= demod_en;
      host_read <= host_access & ~host_we;
      host_copy <= host_read;
    end
  end

  // Read register beside the SRAM pins, shared by both ports
  // The host reads only while the block is idle, so the demodulation controller
  // never sees a host word here. A single register set keeps the SRAM's local
  // clock tree as small as those of the other SRAMs.
  logic [63:0] pin_data;

  always_ff @(posedge clk) begin
    if (demod_read || host_read) begin
      pin_data <= sram_rdata;
    end
  end

  assign demod_rdata = pin_data;

  // Host copy, reset because the host reads it as RECIPE_RDATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else if (host_copy) begin
      host_rdata <= pin_data;
    end
  end

endmodule
