// Demodulation controller

module alp_demod_ctrl
  import alp_pkg::*;
#(
  parameter int NUM_LANES = 8,
  localparam int SLOTS = (CHANNELS + NUM_LANES - 1) / NUM_LANES,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Bank hand-shake and read port
  input  logic                 full_valid,
  input  logic                 full_bank,
  input  logic [1:0]           full_mark,
  output logic                 read_start,
  output logic                 read_done,
  output logic                 rd_en,
  output logic                 rd_bank,
  output logic [8:0]           rd_addr,

  // Recipe read port
  output logic                 rcp_en,
  output logic [7:0]           rcp_addr,
  input  logic [63:0]          rcp_rdata,
  output logic                 capture_valid,
  output logic [5:0]           capture_word,

  // Lane control
  output logic                 lane_valid,
  output logic [SLOT_BITS-1:0] lane_slot,
  output logic                 lane_first,
  output logic [15:0]          lane_window,
  input  logic                 lanes_active,

  // I/Q buffer hand-off
  input  logic                 iq_release,
  output logic                 copy,
  output logic [1:0]           mark,
  output logic                 iq_valid,
  output logic                 busy
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam logic [8:0] LAST_BEAT = 9'(BEATS - 1);
  localparam int FETCH_WORDS = 16;
  localparam int READ_LATENCY = 3;
  localparam int RECIPE_LATENCY = 2;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    READ,
    DRAIN
  } state_t;

  state_t               state;
  logic [4:0]           fetch_index;
  logic [SLOT_BITS-1:0] slot;

  // Next read position
  logic                 last_read;
  logic [8:0]           next_beat;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 window_due;
  logic                 param_due;

  assign last_read = rd_addr == LAST_BEAT && slot == LAST_SLOT;
  assign next_beat = slot == LAST_SLOT ? rd_addr + 9'd1 : rd_addr;
  assign next_slot = slot == LAST_SLOT ? '0 : slot + 1'b1;

  // Each window word is fetched with the first read of its 16 beats, so it lands in the
  // window register exactly when that beat reaches the lanes.
  assign window_due = next_slot == '0 && next_beat[3:0] == 4'd0 && next_beat[8:4] != 5'd0;
  assign param_due = next_slot == '0 && next_beat >= 9'd1 && next_beat <= 9'(RECIPE_PARAM_WORDS - FETCH_WORDS);

  // Sequence fetch, read and drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_start <= 1'b0;
      read_done <= 1'b0;
      rd_en <= 1'b0;
      rd_bank <= 1'b0;
      rd_addr <= '0;
      slot <= '0;
      rcp_en <= 1'b0;
      rcp_addr <= '0;
      fetch_index <= '0;
      mark <= '0;
    end else begin
      read_start <= 1'b0;
      read_done <= 1'b0;
      rcp_en <= 1'b0;

      case (state)
        IDLE: begin
          if (full_valid) begin
            state <= FETCH;
            read_start <= 1'b1;
            rd_bank <= full_bank;
            mark <= full_mark;
            rcp_en <= 1'b1;
            rcp_addr <= {full_mark, 6'd0};
            fetch_index <= 5'd1;
          end
        end

        // Channel words 0 to 15, then the first window word with the first read
        FETCH: begin
          rcp_en <= 1'b1;
          fetch_index <= fetch_index + 5'd1;
          if (fetch_index == 5'(FETCH_WORDS)) begin
            rcp_addr <= {mark, 6'(RECIPE_WINDOW_WORD)};
            state <= READ;
            rd_en <= 1'b1;
            rd_addr <= '0;
            slot <= '0;
          end else begin
            rcp_addr <= {mark, 2'b00, fetch_index[3:0]};
          end
        end

        READ: begin
          rd_addr <= next_beat;
          slot <= next_slot;

          if (window_due) begin
            rcp_en <= 1'b1;
            rcp_addr <= {mark, 1'b1, next_beat[8:4]};
          end else if (param_due) begin
            rcp_en <= 1'b1;
            rcp_addr <= {mark, 6'(FETCH_WORDS - 1) + next_beat[5:0]};
          end

          if (last_read) begin
            state <= DRAIN;
            rd_en <= 1'b0;
            read_done <= 1'b1;
          end
        end

        DRAIN: begin
          if (copy) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Track recipe reads to their data
  logic [RECIPE_LATENCY-1:0]      recipe_valid;
  logic [RECIPE_LATENCY-1:0][5:0] recipe_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recipe_valid <= '0;
    end else begin
      recipe_valid <= {recipe_valid[RECIPE_LATENCY-2:0], rcp_en};
    end
  end

  always_ff @(posedge clk) begin
    recipe_word <= {recipe_word[RECIPE_LATENCY-2:0], rcp_addr[5:0]};
  end

  assign capture_valid = recipe_valid[RECIPE_LATENCY-1];
  assign capture_word = recipe_word[RECIPE_LATENCY-1];

  // Hold the current window word
  logic [63:0] window_word;

  always_ff @(posedge clk) begin
    if (capture_valid && capture_word[5]) begin
      window_word <= rcp_rdata;
    end
  end

  // Track bank reads to their data
  logic [READ_LATENCY-1:0]                read_valid;
  logic [READ_LATENCY-1:0][SLOT_BITS-1:0] read_slot;
  logic [READ_LATENCY-1:0]                read_first;
  logic [READ_LATENCY-1:0][1:0]           read_point;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_LATENCY-2:0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= {read_slot[READ_LATENCY-2:0], slot};
    read_first <= {read_first[READ_LATENCY-2:0], rd_addr == 9'd0};
    read_point <= {read_point[READ_LATENCY-2:0], rd_addr[3:2]};
  end

  // Present the beat to the lanes
  assign lane_valid = read_valid[READ_LATENCY-1];
  assign lane_slot = read_slot[READ_LATENCY-1];
  assign lane_first = read_first[READ_LATENCY-1];
  assign lane_window = window_word[16*read_point[READ_LATENCY-1] +: 16];

  // Hand the sums over once the lanes are empty and the buffer is free
  assign copy = state == DRAIN && read_valid == '0 && !lanes_active && !iq_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_valid <= 1'b0;
    end else if (copy) begin
      iq_valid <= 1'b1;
    end else if (iq_release) begin
      iq_valid <= 1'b0;
    end
  end

  assign busy = state != IDLE || iq_valid;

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

  // Check the handshake and the lane activity
  start_with_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !read_start || full_valid);
  lanes_in_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !lanes_active || state == READ || state == DRAIN);
  // synthesis translate_on

endmodule
