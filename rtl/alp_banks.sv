// Sample and position banks

module alp_banks
  import alp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 wr_en,
  input  logic                 wr_bank,
  input  logic [8:0]           wr_addr,
  input  logic [BEAT_BITS-1:0] wr_data,
  input  logic [POS_BITS-1:0]  wr_pos,
  input  logic                 rd_en,
  input  logic                 rd_bank,
  input  logic [8:0]           rd_addr,
  output logic [BEAT_BITS-1:0] rd_data,
  output logic [POS_BITS-1:0]  rd_pos
);

  logic [1:0]                bank_en;
  logic [1:0]                bank_we;
  logic [1:0][8:0]           bank_addr;
  logic [1:0][BEAT_BITS-1:0] sram_data;
  logic [1:0][POS_BITS-1:0]  sram_pos;
  logic [1:0][BEAT_BITS-1:0] pin_data;
  logic [1:0][POS_BITS-1:0]  pin_pos;
  logic                      read_access;
  logic                      access_bank;
  logic                      read_pinned;
  logic                      pinned_bank;

  // Port select per bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_we[bank] = wr_en & (wr_bank == bank[0]);
      bank_en[bank] = bank_we[bank] | (rd_en & (rd_bank == bank[0]));
      bank_addr[bank] = bank_we[bank] ? wr_addr : rd_addr;
    end
  end

  // Bank A
  alp_sram_512x64 u_s0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_data[63:0]),
    .rdata (sram_data[0][63:0])
  );

  alp_sram_512x64 u_s1 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_data[127:64]),
    .rdata (sram_data[0][127:64])
  );

  alp_sram_512x64 u_s2 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_data[191:128]),
    .rdata (sram_data[0][191:128])
  );

  alp_sram_512x64 u_s3 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_data[255:192]),
    .rdata (sram_data[0][255:192])
  );

  alp_sram_512x32 u_p0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_pos),
    .rdata (sram_pos[0])
  );

  // Bank B
  alp_sram_512x64 u_s4 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_data[63:0]),
    .rdata (sram_data[1][63:0])
  );

  alp_sram_512x64 u_s5 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_data[127:64]),
    .rdata (sram_data[1][127:64])
  );

  alp_sram_512x64 u_s6 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_data[191:128]),
    .rdata (sram_data[1][191:128])
  );

  alp_sram_512x64 u_s7 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_data[255:192]),
    .rdata (sram_data[1][255:192])
  );

  alp_sram_512x32 u_p1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_pos),
    .rdata (sram_pos[1])
  );

  // Track the read through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_pinned <= 1'b0;
    end else begin
      read_access <= rd_en;
      read_pinned <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      access_bank <= rd_bank;
    end
    if (read_access) begin
      pinned_bank <= access_bank;
    end
  end

  // Register beside the SRAM pins
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_access && access_bank == bank[0]) begin
        pin_data[bank] <= sram_data[bank];
        pin_pos[bank] <= sram_pos[bank];
      end
    end
  end

  // Bank multiplexer
  always_ff @(posedge clk) begin
    if (read_pinned) begin
      rd_data <= pin_data[pinned_bank];
      rd_pos <= pin_pos[pinned_bank];
    end
  end

endmodule
