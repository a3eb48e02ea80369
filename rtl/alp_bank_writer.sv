// Bank writer

module alp_bank_writer
  import alp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_adc_n,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic                 beat_sos,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic [POS_BITS-1:0]  beat_pos,
  input  logic                 enable,
  input  logic [1:0]           mark_type,
  output logic                 wr_en,
  output logic                 wr_bank,
  output logic [8:0]           wr_addr,
  output logic [BEAT_BITS-1:0] wr_data,
  output logic [POS_BITS-1:0]  wr_pos,
  output logic                 full_valid,
  output logic                 full_bank,
  output logic [1:0]           full_mark,
  input  logic                 read_start,
  input  logic                 read_done,
  output logic                 busy,
  output logic                 ev_scan_done,
  output logic                 ev_drop,
  output logic                 ev_early_sos,
  output logic                 ev_extra_beats,
  output logic                 ev_abort,
  output logic                 bank_overrun
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } bank_state_t;

  bank_state_t [1:0] state;
  logic [1:0][1:0]   mark;
  logic              next_bank;
  logic              read_bank;
  logic [8:0]        fill_addr;
  logic              scan_complete;
  logic              intake_live;

  logic              sos;
  logic              data_beat;
  logic              filling;
  logic              next_free;
  logic              scan_start;
  logic              scan_drop;
  logic              fill_write;
  logic              scan_end;
  logic              scan_abort;
  logic              state_change;
  logic              state_clk;
  logic              mark_clk;

  // Follow the sample-side reset port. Beats still in the FIFO when it asserts are
  // discarded here, so the FIFO itself is never cleared under a running core.
  alp_sync u_intake_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_adc_n),
    .q     (intake_live)
  );

  // Beat decode
  assign sos = intake_live & beat_valid & beat_sos;
  assign data_beat = intake_live & beat_valid & ~beat_sos;
  assign filling = state[next_bank] == FILLING;

  // A filling bank is released by the new sos before that sos claims a bank, so a scan
  // cut short is replaced in the same bank.
  assign next_free = state[next_bank] == EMPTY || filling;
  assign scan_start = sos & enable & next_free;
  assign scan_drop = sos & enable & ~next_free;
  assign fill_write = data_beat & filling;
  assign scan_end = fill_write & (fill_addr == 9'd511);

  // Drop a filling scan once the host clears enable, so that busy can fall
  // even when the sample stream stops in mid-scan
  assign scan_abort = ~enable & filling & ~sos & ~scan_end;

  // Events
  assign ev_early_sos = sos & filling;
  assign ev_drop = scan_drop;
  assign ev_scan_done = scan_end;
  assign ev_extra_beats = data_beat & ~filling & scan_complete;
  assign ev_abort = scan_abort;

  assign bank_overrun = scan_drop & (state[next_bank] == READING);

  // Write port
  assign wr_en = scan_start | fill_write;
  assign wr_bank = next_bank;
  assign wr_addr = scan_start ? 9'd0 : fill_addr;
  assign wr_data = beat_data;
  assign wr_pos = beat_pos;

  // Gate the bank states
  // Each bank's state is a set of two bits with an enable of its own, which
  // synthesis leaves ungated as too small, so both share one gate here. The
  // gate is held open in reset, so that the clear also acts in a simulation
  // that starts with the reset already low.
  assign state_change = (~intake_live & filling) | scan_abort | (sos & (scan_start | filling))
                      | scan_end | read_start | read_done | ~rst_n;

  alp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_change),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Bank states
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
    end else begin
      // Drop the scan in progress while the intake restarts
      if (!intake_live && filling) begin
        state[next_bank] <= EMPTY;
      end

      if (scan_abort) begin
        state[next_bank] <= EMPTY;
      end

      if (sos) begin
        if (scan_start) begin
          state[next_bank] <= FILLING;
        end else if (filling) begin
          state[next_bank] <= EMPTY;
        end
      end

      if (scan_end) begin
        state[next_bank] <= FULL;
      end

      if (read_start) begin
        state[read_bank] <= READING;
      end

      if (read_done) begin
        state[read_bank] <= EMPTY;
      end
    end
  end

  // Bank order and scan end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
      read_bank <= 1'b0;
      scan_complete <= 1'b0;
    end else begin
      if (!intake_live || sos) begin
        scan_complete <= 1'b0;
      end

      if (scan_end) begin
        next_bank <= ~next_bank;
        scan_complete <= 1'b1;
      end

      if (read_done) begin
        read_bank <= ~read_bank;
      end
    end
  end

  // Fill address and mark type
  always_ff @(posedge clk) begin
    if (wr_en) begin
      fill_addr <= wr_addr + 1'b1;
    end
  end

  // Mark type, both banks behind one gate
  alp_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (scan_start),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark[next_bank] <= mark_type;
  end

  // Reader side
  assign full_valid = state[read_bank] == FULL;
  assign full_bank = read_bank;
  assign full_mark = mark[read_bank];
  assign busy = state[0] != EMPTY || state[1] != EMPTY;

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

  // Check the reader handshake
  start_on_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !read_start || state[read_bank] == FULL);
  done_on_reading: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !read_done || state[read_bank] == READING);
  // synthesis translate_on

endmodule
