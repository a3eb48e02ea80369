// AXI4-Lite register slave

module alp_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_axi_pin_n,

  // Write address and data
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,

  // Write response
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  // Read address and data
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register access
  output logic        acc_req,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  output logic [3:0]  acc_wstrb,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err,

  // Interrupt
  input  logic        irq_request,
  output logic        irq
);

  logic        running;
  logic        b_valid;
  logic        r_valid;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic        acc_wait;
  logic        b_err;
  logic        r_err;
  logic        write_pending;
  logic        read_pending;
  logic        engine_idle;
  logic        issue_write;
  logic        issue_read;

  // Drive the channel readies
  assign axi_awready = running & ~aw_held;
  assign axi_wready = running & ~w_held;
  assign axi_arready = running & ~ar_held;

  // Arbitrate, writes first
  assign write_pending = aw_held & w_held & ~b_valid & ~(acc_write & (acc_req | acc_wait));
  assign read_pending = ar_held & ~r_valid & ~(~acc_write & (acc_req | acc_wait));
  assign engine_idle = ~acc_req & ~acc_wait;
  assign issue_write = engine_idle & write_pending;
  assign issue_read = engine_idle & read_pending & ~write_pending;

  // Take access fields from the holding registers
  assign acc_addr = acc_write ? aw_addr : ar_addr;

  // Drop the response valids as soon as the reset pin falls, as the AXI protocol
  // asks of a slave in reset. The rest of the slave follows at an axi_clk edge.
  assign axi_bvalid = b_valid & rst_axi_pin_n;
  assign axi_rvalid = r_valid & rst_axi_pin_n;

  // Encode the responses
  assign axi_bresp = b_err ? alp_pkg::RESP_SLVERR : alp_pkg::RESP_OKAY;
  assign axi_rresp = r_err ? alp_pkg::RESP_SLVERR : alp_pkg::RESP_OKAY;

  // Track the channels and the access
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      running <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      acc_req <= 1'b0;
      acc_wait <= 1'b0;
      acc_write <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      running <= 1'b1;

      // Hold each channel until its response is taken
      if (axi_awvalid && axi_awready) begin
        aw_held <= 1'b1;
      end else if (b_valid && axi_bready) begin
        aw_held <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_held <= 1'b1;
      end else if (b_valid && axi_bready) begin
        w_held <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        ar_held <= 1'b1;
      end else if (r_valid && axi_rready) begin
        ar_held <= 1'b0;
      end

      // Issue one access and wait one cycle for its result.
      // The idle cycle after the wait keeps accesses at least three core
      // cycles apart, so a recipe read lands before the next access.
      acc_req <= issue_write | issue_read;
      acc_wait <= acc_req;
      if (issue_write || issue_read) begin
        acc_write <= issue_write;
      end

      // Raise the response
      if (acc_wait && acc_write) begin
        b_valid <= 1'b1;
      end else if (axi_bready) begin
        b_valid <= 1'b0;
      end
      if (acc_wait && !acc_write) begin
        r_valid <= 1'b1;
      end else if (axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  // Capture address and data
  always_ff @(posedge axi_clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      acc_wdata <= axi_wdata;
      acc_wstrb <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      ar_addr <= axi_araddr;
    end
  end

  // Capture the access result
  always_ff @(posedge axi_clk) begin
    if (acc_wait && acc_write) begin
      b_err <= acc_err;
    end
    if (acc_wait && !acc_write) begin
      axi_rdata <= acc_rdata;
      r_err <= acc_err;
    end
  end

  // Retime the interrupt onto axi_clk
  // The request comes from a core_clk register, and the port budget is taken on axi_clk.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_request;
    end
  end

endmodule
