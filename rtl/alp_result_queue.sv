// Result queue

module alp_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // From the back end
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  // Result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // Fill state
  output logic [7:0]  level,
  output logic        empty,
  output logic        full
);

  localparam int ENTRIES = 128;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        write_high;
  logic        read_high;
  logic        read_last;
  logic        reading;
  logic        output_free;
  logic        bypass;
  logic        start_read;
  logic        start_write;
  logic        sram_en;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        write_step;
  logic        read_step;
  logic        write_clk;
  logic        read_clk;

  // Count entries in the SRAM, including one on its way out
  assign level = write_pointer - read_pointer;
  assign full = level == 8'(ENTRIES);
  assign empty = (level == 8'd0) & ~res_valid;

  // Bypass the SRAM when it holds nothing
  assign reading = read_high | read_last;
  assign output_free = ~res_valid | res_ready;
  assign bypass = (level == 8'd0) & ~write_high & ~reading & output_free;
  assign in_ready = write_high | bypass;

  // Choose the SRAM access, reads first
  assign start_read = ~write_high & ~reading & ~res_valid & (level != 8'd0);

  // Write the low word before the entry is taken. This relies on the back end
  // holding in_data while it waits, and a bypass in the same cycle leaves the
  // written word unused.
  assign start_write = ~write_high & ~read_high & ~start_read & in_valid & ~full;

  // Drive the SRAM port
  assign sram_en = start_read | read_high | start_write | write_high;
  assign sram_we = start_write | write_high;

  always_comb begin
    if (sram_we) begin
      sram_addr = {write_pointer[6:0], write_high};
    end else begin
      sram_addr = {read_pointer[6:0], read_high};
    end
  end

  assign sram_wdata = write_high ? in_data[63:32] : in_data[31:0];

  alp_sram_256x32 u_q (
    .clk   (clk),
    .en    (sram_en),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Sequence the two words of each entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_high <= 1'b0;
      read_high <= 1'b0;
      read_last <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      write_high <= start_write & ~bypass;
      read_high <= start_read;
      read_last <= read_high;

      if (read_last || (in_valid && bypass)) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // Gate the pointers
  // Synthesis splits a counter into a toggle enable per bit, which it leaves
  // ungated as too small, so each pointer gets a gate on its own step. The
  // gates are held open in reset, because a simulation that starts with the
  // reset already low sees no edge on it and clears the pointers only at a
  // clock edge.
  assign write_step = write_high | ~rst_n;
  assign read_step = read_last | ~rst_n;

  alp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_step),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  alp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_step),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Step the pointers
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (in_valid && bypass) begin
      res_data <= in_data;
    end
    if (read_high) begin
      res_data[31:0] <= sram_rdata;
    end
    if (read_last) begin
      res_data[63:32] <= sram_rdata;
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

  // Check the handshake and the fill level
  write_with_input: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !write_high || in_valid);
  level_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    level <= 8'(ENTRIES));
  read_without_bypass: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(reading && bypass));
  // synthesis translate_on

endmodule
