// Asynchronous FIFO

module alp_async_fifo #(
  parameter int WIDTH = 289,
  parameter int ADDR_BITS = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [ADDR_BITS:0]          wr_bin;
  logic [ADDR_BITS:0]          wr_bin_next;
  logic [ADDR_BITS:0]          wr_gray;
  logic [ADDR_BITS:0]          wr_gray_synced;
  logic [ADDR_BITS:0]          rd_bin;
  logic [ADDR_BITS:0]          rd_bin_next;
  logic [ADDR_BITS:0]          rd_gray;
  logic [ADDR_BITS:0]          rd_gray_synced;
  logic                        full;
  logic                        write;

  // Write side
  assign full = wr_gray == {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]};
  assign write = wr_en & ~full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  alp_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // Read side, one word taken per clock while any is held
  assign rd_valid = rd_gray != wr_gray_synced;
  assign rd_bin_next = rd_bin + 1'b1;

  // Only entries behind the synchronised write pointer are read, and those have been stable
  // for at least one read clock, so the storage needs no synchroniser of its own.
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  alp_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

endmodule
