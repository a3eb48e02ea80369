// Asynchronous FIFO

module alp_async_fifo #(
  parameter int WIDTH = 289,
  parameter int ADDR_BITS = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  logic [WIDTH-1:0]            storage [DEPTH];
  logic [DEPTH-1:0]            entry_write;
  logic [DEPTH-1:0]            entry_clk;
  logic                        pointer_enable;
  logic                        pointer_clk;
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

  // Gate each entry on its own write
  // Synthesis infers no gate for the words or the write pointer, because their enable
  // reads in_valid, whose clear is the intake reset made in u_clk_rst rather than a reset
  // pin. The gates are therefore instantiated here.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = write & (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(entry));

    alp_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    // Keep each word in a register of its own, since the words have clocks of their own
    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // Gate the write pointer
  // The gate is held open in reset. A simulation that starts with the reset
  // already low sees no edge on it, so the clear then acts at a clock edge.
  assign pointer_enable = write | ~wr_rst_n;

  alp_clock_gate u_pointer_gate (
    .clk         (wr_clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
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
