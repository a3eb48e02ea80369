// Host registers

module alp_regs
  import alp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk_en,

  // Access from the AXI slave
  input  logic        acc_req,
  input  logic        acc_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] acc_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  input  logic [3:0]  acc_wstrb,
  output logic [31:0] acc_rdata,
  output logic        acc_err,

  // Control and status
  output logic        enable,
  output logic [1:0]  mark_type,
  input  logic        busy,
  input  logic        ev_scan_done,
  input  logic        ev_drop,
  input  logic        ev_early_sos,
  input  logic        ev_extra_beats,
  input  logic        ev_abort,
  input  logic        ev_result,
  input  logic [63:0] result_data,
  input  logic [7:0]  queue_level,
  input  logic        queue_empty,
  input  logic        queue_full,

  // Recipe host port
  output logic        rcp_en,
  output logic        rcp_we,
  output logic [7:0]  rcp_addr,
  output logic [63:0] rcp_wdata,
  input  logic [63:0] rcp_rdata,

  output logic        irq_request
);

  logic                access;
  logic [11:0]         offset;
  logic                write_access;
  logic                recipe_allowed;
  logic                cmd_write;
  logic                cmd_go;
  logic                mapped;
  logic [31:0]         read_value;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [31:0]         scan_count;
  logic [31:0]         drop_count;
  logic [63:0]         last_result;

  // Take the access at the core edge that closes its axi_clk cycle
  assign access = acc_req & axi_clk_en;
  assign offset = {acc_addr[11:2], 2'b00};
  assign write_access = access & acc_write;

  // Check recipe commands
  assign recipe_allowed = ~enable & ~busy;
  assign cmd_write = write_access & (offset == REG_RECIPE_CMD);
  assign cmd_go = cmd_write & recipe_allowed & acc_wstrb[0] & (acc_wdata[0] | acc_wdata[1]);

  // Decode the address and select read data
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (offset)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value[2:0] = {mark_type, enable};
      REG_STATUS: begin
        read_value[STATUS_BUSY] = busy;
        read_value[STATUS_QUEUE_EMPTY] = queue_empty;
        read_value[STATUS_QUEUE_FULL] = queue_full;
      end
      REG_IRQ_STATUS: read_value[IRQ_BITS-1:0] = irq_status;
      REG_IRQ_ENABLE: read_value[IRQ_BITS-1:0] = irq_enable;
      REG_SCAN_COUNT: read_value = scan_count;
      REG_DROP_COUNT: read_value = drop_count;
      REG_QUEUE_LEVEL: read_value[7:0] = queue_level;
      REG_RESULT_LO: read_value = last_result[31:0];
      REG_RESULT_HI: read_value = last_result[63:32];
      REG_RECIPE_ADDR: read_value[7:0] = rcp_addr;
      REG_RECIPE_WDATA_LO: read_value = rcp_wdata[31:0];
      REG_RECIPE_WDATA_HI: read_value = rcp_wdata[63:32];
      REG_RECIPE_CMD: read_value = '0;
      REG_RECIPE_RDATA_LO: read_value = rcp_rdata[31:0];
      REG_RECIPE_RDATA_HI: read_value = rcp_rdata[63:32];
      default: mapped = 1'b0;
    endcase
  end

  // Register the access result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_err <= 1'b0;
    end else if (access) begin
      acc_err <= ~mapped | (cmd_write & ~recipe_allowed);
    end
  end

  always_ff @(posedge clk) begin
    if (access && !acc_write) begin
      acc_rdata <= read_value;
    end
  end

  // Collect interrupt events
  always_comb begin
    irq_set = '0;
    irq_set[IRQ_RESULT] = ev_result;
    irq_set[IRQ_DROP] = ev_drop;
    irq_set[IRQ_EARLY_SOS] = ev_early_sos;
    irq_set[IRQ_EXTRA_BEATS] = ev_extra_beats;
    irq_set[IRQ_RESIDUAL] = ev_result & result_data[RES_RESIDUAL_BIT];
    irq_set[IRQ_INVALID] = ev_result & ~result_data[RES_VALID_BIT];
    irq_set[IRQ_ABORT] = ev_abort;
  end

  assign irq_clear = (write_access && offset == REG_IRQ_STATUS && acc_wstrb[0]) ? acc_wdata[IRQ_BITS-1:0] : '0;

  // Update control, interrupt and counter registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      mark_type <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq_request <= 1'b0;
      scan_count <= '0;
      drop_count <= '0;
      rcp_en <= 1'b0;
      rcp_we <= 1'b0;
    end else begin
      if (write_access && offset == REG_CTRL && acc_wstrb[0]) begin
        enable <= acc_wdata[0];
        mark_type <= acc_wdata[2:1];
      end
      if (write_access && offset == REG_IRQ_ENABLE && acc_wstrb[0]) begin
        irq_enable <= acc_wdata[IRQ_BITS-1:0];
      end

      // Let an event win over a clear in the same cycle
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_request <= |(irq_status & irq_enable);

      if (ev_scan_done) begin
        scan_count <= scan_count + 32'd1;
      end
      if (ev_drop) begin
        drop_count <= drop_count + 32'd1;
      end

      // Pulse the recipe port one cycle after the command
      rcp_en <= cmd_go;
      if (cmd_go) begin
        rcp_we <= acc_wdata[0];
      end
    end
  end

  // Write recipe address and data by byte lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rcp_addr <= '0;
      rcp_wdata <= '0;
    end else if (write_access) begin
      if (offset == REG_RECIPE_ADDR && acc_wstrb[0]) begin
        rcp_addr <= acc_wdata[7:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (offset == REG_RECIPE_WDATA_LO && acc_wstrb[i]) begin
          rcp_wdata[8*i +: 8] <= acc_wdata[8*i +: 8];
        end
        if (offset == REG_RECIPE_WDATA_HI && acc_wstrb[i]) begin
          rcp_wdata[32 + 8*i +: 8] <= acc_wdata[8*i +: 8];
        end
      end
    end
  end

  // Keep the last result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_result <= '0;
    end else if (ev_result) begin
      last_result <= result_data;
    end
  end

endmodule
