// Sample and position banks

module alp_banks
  import alp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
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
  localparam int SLICES = 5;
  logic [1:0][SLICES-1:0]    pin_load;
  logic [SLICES-1:0]         mux_load;
  logic [SLICES-1:0]         mux_bank;
  logic                      mux_bank_load;
  logic                      mux_bank_clk;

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

  // Copy the read controls for each SRAM to keep their fan-out local
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_load <= '0;
      mux_load <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        pin_load[bank] <= {SLICES{rd_en & (rd_bank == bank[0])}};
      end
      mux_load <= pin_load[0] | pin_load[1];
    end
  end

  // Gate the bank selects
  // Every slice loads in the same cycle, so the copy of slice 0 enables all
  // five selects. Each select alone would be a set of one bit, which
  // synthesis leaves ungated.
  assign mux_bank_load = pin_load[0][0] | pin_load[1][0];

  alp_clock_gate u_mux_bank_gate (
    .clk         (clk),
    .enable      (mux_bank_load),
    .test_enable (scan_en),
    .gated_clk   (mux_bank_clk)
  );

  always_ff @(posedge mux_bank_clk) begin
    mux_bank <= pin_load[1];
  end

  // Register beside the SRAM pins
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (pin_load[bank][slice]) begin
          pin_data[bank][64*slice +: 64] <= sram_data[bank][64*slice +: 64];
        end
      end
      if (pin_load[bank][4]) begin
        pin_pos[bank] <= sram_pos[bank];
      end
    end
  end

  // Bank multiplexer
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (mux_load[slice]) begin
        rd_data[64*slice +: 64] <= pin_data[mux_bank[slice]][64*slice +: 64];
      end
    end
    if (mux_load[4]) begin
      rd_pos <= pin_pos[mux_bank[4]];
    end
  end

  // Checks
  // They wait for a first reset, because from a random start the reset
  // synchroniser can read as released before the reset pin reaches it.
  // synthesis translate_off
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Keep the writer and the reader on separate banks
  bank_exclusive: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(wr_en && rd_en && wr_bank == rd_bank));
  // synthesis translate_on

endmodule
