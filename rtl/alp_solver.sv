// Weighted least-squares solver

module alp_solver
  import alp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        product_low,
  input  logic                        product_high,
  input  logic signed [EST_BITS-1:0]  estimate,
  input  logic [WEIGHT_BITS-1:0]      weight,
  input  logic signed [31:0]          weight_coef,
  input  logic signed [COEF_BITS-1:0] coef,
  input  logic                        solve_start,
  output logic signed [31:0]          position,
  output logic signed [19:0]          asymmetry,
  output logic                        valid,
  output logic                        saturated,
  output logic                        done
);

  localparam int LIMB_BITS = 17;
  localparam int U_BITS = 54;
  localparam int V_BITS = 5 * LIMB_BITS;
  localparam int PRODUCT_BITS = U_BITS + LIMB_BITS + 1;
  localparam int ACCUM_BITS = 76;
  localparam int LOW_BITS = 4 * LIMB_BITS;
  localparam int SCALED_BITS = 90;

  // Solve schedule, in cycles after the solve pulse
  localparam logic [5:0] DET_CYCLE = 6'd7;
  localparam logic [5:0] NORM_CYCLE = 6'd8;
  localparam logic [5:0] DIVIDE_CYCLE = 6'd10;
  localparam logic [5:0] NA_CYCLE = 6'd12;
  localparam logic [5:0] NX_CYCLE = 6'd18;
  localparam logic [5:0] SCALE_X_CYCLE = 6'd35;
  localparam logic [5:0] SCALE_A_CYCLE = 6'd40;
  localparam logic [5:0] LAST_CYCLE = 6'd41;

  // Channel products, two per cycle over two cycles
  logic signed [31:0] mult_a_left;
  logic signed [16:0] mult_a_right;
  logic signed [16:0] mult_b_right;
  logic signed [48:0] product_a;
  logic signed [48:0] product_b;

  always_comb begin
    if (product_high) begin
      mult_a_left = weight_coef;
      mult_a_right = 17'(coef);
      mult_b_right = 17'($signed(weight_coef[31:16]));
    end else begin
      mult_a_left = estimate;
      mult_a_right = {1'b0, weight};
      mult_b_right = {1'b0, weight_coef[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (product_low || product_high) begin
      product_a <= mult_a_left * mult_a_right;
      product_b <= estimate * mult_b_right;
    end
  end

  // Channel sums
  logic                add_low;
  logic                add_high;
  logic [21:0]         sum_w;
  logic signed [35:0]  sum_wa;
  logic signed [51:0]  sum_waa;
  logic signed [51:0]  sum_wx;
  logic signed [53:0]  sum_wax;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_low <= 1'b0;
      add_high <= 1'b0;
    end else begin
      add_low <= product_low;
      add_high <= product_high;
    end
  end

  // The low half of wa x x is added shifted down and the high half shifted up,
  // which equals (wa x x) >>> 14 because the high half is a multiple of 2^16.
  always_ff @(posedge clk) begin
    if (clear) begin
      sum_w <= '0;
      sum_wa <= '0;
      sum_waa <= '0;
      sum_wx <= '0;
      sum_wax <= '0;
    end else if (add_low) begin
      sum_w <= sum_w + 22'(weight);
      sum_wa <= sum_wa + 36'(weight_coef);
      sum_wx <= sum_wx + 52'(product_a);
      sum_wax <= sum_wax + 54'(product_b >>> 14);
    end else if (add_high) begin
      sum_waa <= sum_waa + 52'(product_a);
      sum_wax <= sum_wax + (54'(product_b) <<< 2);
    end
  end

  // Solve sequence
  logic       active;
  logic [5:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
    end else if (solve_start) begin
      active <= 1'b1;
      cycle <= '0;
    end else if (active) begin
      active <= cycle != LAST_CYCLE;
      cycle <= cycle + 6'd1;
    end
  end

  assign done = active && cycle == LAST_CYCLE;

  // Multiply program
  typedef enum logic [2:0] {U_WA, U_WAA, U_WX, U_WAX, U_RECIP} u_select_e;
  typedef enum logic [2:0] {V_W, V_WA, V_WA_SCALED, V_WAA, V_NX, V_NA} v_select_e;
  typedef enum logic [1:0] {ACC_START, ACC_SHIFT, ACC_HOLD} acc_mode_e;
  typedef enum logic [1:0] {INIT_ZERO, INIT_ROUND, INIT_CHAIN, INIT_FULL} init_e;

  typedef struct packed {
    logic       valid;
    u_select_e  u_select;
    v_select_e  v_select;
    logic [2:0] limb;
    logic       top;
    acc_mode_e  mode;
    init_e      init;
    logic       negate;
  } op_t;

  typedef struct packed {
    logic       valid;
    acc_mode_e  mode;
    init_e      init;
    logic       negate;
  } acc_ctl_t;

  op_t op;

  // Each product is U x V with V taken in 17-bit limbs from the bottom. ROUND
  // with negate gives 16383 - P, so that its chained >>> 14 equals -(P >>> 14).
  // FULL starts from the whole three-limb result before, without a shift.
  always_comb begin
    op = '0;
    if (active) begin
      case (cycle)
        // -(S1 x S1)
        6'd0:  op = '{1'b1, U_WA,    V_WA,  3'd0, 1'b0, ACC_START, INIT_ZERO,  1'b1};
        6'd1:  op = '{1'b1, U_WA,    V_WA,  3'd1, 1'b0, ACC_SHIFT, INIT_ZERO,  1'b1};
        6'd2:  op = '{1'b1, U_WA,    V_WA,  3'd2, 1'b1, ACC_SHIFT, INIT_ZERO,  1'b1};
        // det = (S0 x S2 - S1 x S1) >>> 14, with S2 complete from here on
        6'd3:  op = '{1'b1, U_WAA,   V_W,   3'd0, 1'b0, ACC_START, INIT_FULL,  1'b0};
        6'd4:  op = '{1'b1, U_WAA,   V_W,   3'd1, 1'b1, ACC_SHIFT, INIT_ZERO,  1'b0};
        // S1 x T0
        6'd5:  op = '{1'b1, U_WX,    V_WA,  3'd0, 1'b0, ACC_START, INIT_ROUND, 1'b1};
        6'd6:  op = '{1'b1, U_WX,    V_WA,  3'd1, 1'b0, ACC_SHIFT, INIT_ZERO,  1'b1};
        6'd7:  op = '{1'b1, U_WX,    V_WA,  3'd2, 1'b1, ACC_SHIFT, INIT_ZERO,  1'b1};
        // na = S0 x T1 - ((S1 x T0) >>> 14)
        6'd8:  op = '{1'b1, U_WAX,   V_W,   3'd0, 1'b0, ACC_START, INIT_CHAIN, 1'b0};
        6'd9:  op = '{1'b1, U_WAX,   V_W,   3'd1, 1'b1, ACC_SHIFT, INIT_ZERO,  1'b0};
        // S2 x T0 - (S1 << 14) x T1
        6'd10: op = '{1'b1, U_WX,    V_WAA,       3'd0, 1'b0, ACC_START, INIT_ZERO,  1'b0};
        6'd11: op = '{1'b1, U_WAX,   V_WA_SCALED, 3'd0, 1'b0, ACC_HOLD,  INIT_ZERO,  1'b1};
        6'd12: op = '{1'b1, U_WX,    V_WAA,       3'd1, 1'b0, ACC_SHIFT, INIT_ZERO,  1'b0};
        6'd13: op = '{1'b1, U_WAX,   V_WA_SCALED, 3'd1, 1'b0, ACC_HOLD,  INIT_ZERO,  1'b1};
        6'd14: op = '{1'b1, U_WX,    V_WAA,       3'd2, 1'b1, ACC_SHIFT, INIT_ZERO,  1'b0};
        6'd15: op = '{1'b1, U_WAX,   V_WA_SCALED, 3'd2, 1'b1, ACC_HOLD,  INIT_ZERO,  1'b1};
        // nx x R
        6'd28: op = '{1'b1, U_RECIP, V_NX,  3'd0, 1'b0, ACC_START, INIT_ZERO,  1'b0};
        6'd29: op = '{1'b1, U_RECIP, V_NX,  3'd1, 1'b0, ACC_SHIFT, INIT_ZERO,  1'b0};
        6'd30: op = '{1'b1, U_RECIP, V_NX,  3'd2, 1'b0, ACC_SHIFT, INIT_ZERO,  1'b0};
        6'd31: op = '{1'b1, U_RECIP, V_NX,  3'd3, 1'b0, ACC_SHIFT, INIT_ZERO,  1'b0};
        6'd32: op = '{1'b1, U_RECIP, V_NX,  3'd4, 1'b1, ACC_SHIFT, INIT_ZERO,  1'b0};
        // na x R
        6'd33: op = '{1'b1, U_RECIP, V_NA,  3'd0, 1'b0, ACC_START, INIT_ZERO,  1'b0};
        6'd34: op = '{1'b1, U_RECIP, V_NA,  3'd1, 1'b0, ACC_SHIFT, INIT_ZERO,  1'b0};
        6'd35: op = '{1'b1, U_RECIP, V_NA,  3'd2, 1'b0, ACC_SHIFT, INIT_ZERO,  1'b0};
        6'd36: op = '{1'b1, U_RECIP, V_NA,  3'd3, 1'b0, ACC_SHIFT, INIT_ZERO,  1'b0};
        6'd37: op = '{1'b1, U_RECIP, V_NA,  3'd4, 1'b1, ACC_SHIFT, INIT_ZERO,  1'b0};
        default: op = '0;
      endcase
    end
  end

  // Select the operands
  logic [32:0]                recip;
  logic signed [76:0]         nx;
  logic signed [76:0]         na;
  logic signed [U_BITS-1:0]   u_value;
  logic signed [V_BITS-1:0]   v_value;
  logic [LIMB_BITS-1:0]       v_limb;

  always_comb begin
    case (op.u_select)
      U_WA:    u_value = U_BITS'(sum_wa);
      U_WAA:   u_value = U_BITS'(sum_waa);
      U_WX:    u_value = U_BITS'(sum_wx);
      U_WAX:   u_value = sum_wax;
      default: u_value = U_BITS'(recip);
    endcase
  end

  always_comb begin
    case (op.v_select)
      V_W:     v_value = V_BITS'(sum_w);
      V_WA:    v_value = V_BITS'(sum_wa);
      V_WA_SCALED: v_value = V_BITS'(sum_wa) <<< 14;
      V_WAA:   v_value = V_BITS'(sum_waa);
      V_NX:    v_value = V_BITS'(nx);
      default: v_value = V_BITS'(na);
    endcase
  end

  always_comb begin
    case (op.limb)
      3'd0:    v_limb = v_value[0 +: LIMB_BITS];
      3'd1:    v_limb = v_value[LIMB_BITS +: LIMB_BITS];
      3'd2:    v_limb = v_value[2*LIMB_BITS +: LIMB_BITS];
      3'd3:    v_limb = v_value[3*LIMB_BITS +: LIMB_BITS];
      default: v_limb = v_value[4*LIMB_BITS +: LIMB_BITS];
    endcase
  end

  acc_ctl_t                      op_issued;
  acc_ctl_t                      op_multiplied;
  logic signed [U_BITS-1:0]      operand_u;
  logic signed [LIMB_BITS:0]     operand_v;
  logic signed [PRODUCT_BITS-1:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_issued <= '0;
      op_multiplied <= '0;
    end else begin
      op_issued <= '{op.valid, op.mode, op.init, op.negate};
      op_multiplied <= op_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (op.valid) begin
      operand_u <= u_value;
      operand_v <= {op.top & v_limb[LIMB_BITS-1], v_limb};
    end
    if (op_issued.valid) begin
      product <= operand_u * operand_v;
    end
  end

  // Accumulate limb products
  logic signed [ACCUM_BITS-1:0] accum;
  logic [LOW_BITS-1:0]          low;
  logic signed [ACCUM_BITS-1:0] chain;
  logic signed [ACCUM_BITS-1:0] whole;
  logic signed [ACCUM_BITS-1:0] base;
  logic [ACCUM_BITS-1:0]        addend;

  assign chain = {accum[55:0], low[LOW_BITS-1:LOW_BITS-20]};
  assign whole = {accum[41:0], low[LOW_BITS-1:LOW_BITS-34]};

  always_comb begin
    case (op_multiplied.mode)
      ACC_START: begin
        case (op_multiplied.init)
          INIT_ROUND: base = ACCUM_BITS'(16383);
          INIT_CHAIN: base = chain;
          INIT_FULL:  base = whole;
          default:    base = '0;
        endcase
      end
      ACC_SHIFT: base = accum >>> LIMB_BITS;
      default:   base = accum;
    endcase
  end

  assign addend = ACCUM_BITS'(product) ^ {ACCUM_BITS{op_multiplied.negate}};

  always_ff @(posedge clk) begin
    if (op_multiplied.valid) begin
      accum <= base + addend + ACCUM_BITS'(op_multiplied.negate);
      if (op_multiplied.mode == ACC_SHIFT) begin
        low <= {accum[LIMB_BITS-1:0], low[LOW_BITS-1:LIMB_BITS]};
      end
    end
  end

  // Capture det, na and nx
  logic signed [63:0] det_value;
  logic signed [63:0] det;

  assign det_value = {accum[60:0], low[LOW_BITS-1:LOW_BITS-3]};

  always_ff @(posedge clk) begin
    if (active && cycle == DET_CYCLE) begin
      det <= det_value;
      valid <= sum_w != '0 && det_value > 0;
    end
    if (active && cycle == NA_CYCLE) begin
      na <= {accum[59:0], low[LOW_BITS-1:LOW_BITS-17]};
    end
    if (active && cycle == NX_CYCLE) begin
      nx <= {accum[70:0], low[LOW_BITS-1:LOW_BITS-6]};
    end
  end

  // Normalize det, three shift steps per cycle
  logic [63:0] norm_first;
  logic [5:0]  lead_first;
  logic [63:0] norm_second;
  logic [5:0]  lead_second;
  logic [38:0] norm_held;
  logic [5:0]  lead_held;
  logic [31:0] divisor;
  logic [5:0]  lead;

  always_comb begin
    norm_first = det;
    lead_first = '0;
    if (norm_first[63:32] == '0) begin
      norm_first = norm_first << 32;
      lead_first[5] = 1'b1;
    end
    if (norm_first[63:48] == '0) begin
      norm_first = norm_first << 16;
      lead_first[4] = 1'b1;
    end
    if (norm_first[63:56] == '0) begin
      norm_first = norm_first << 8;
      lead_first[3] = 1'b1;
    end
  end

  always_comb begin
    norm_second = {norm_held, 25'd0};
    lead_second = lead_held;
    if (norm_second[63:60] == '0) begin
      norm_second = norm_second << 4;
      lead_second[2] = 1'b1;
    end
    if (norm_second[63:62] == '0) begin
      norm_second = norm_second << 2;
      lead_second[1] = 1'b1;
    end
    if (!norm_second[63]) begin
      norm_second = norm_second << 1;
      lead_second[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (active && cycle == NORM_CYCLE) begin
      norm_held <= norm_first[63:25];
      lead_held <= lead_first;
    end
    if (active && cycle == NORM_CYCLE + 6'd1) begin
      divisor <= norm_second[63:32];
      lead <= lead_second;
    end
  end

  // Reciprocal of the normalized det
  logic recip_done;

  alp_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (active && cycle == DIVIDE_CYCLE),
    .divisor  (divisor),
    .quotient (recip),
    .done     (recip_done)
  );

  // Scale by 2^-(p+18) or 2^-(p+26), p = 63 - lead
  logic signed [107:0]            full;
  logic [6:0]                     scale_amount;
  logic signed [SCALED_BITS-1:0]  scaled;
  logic                           position_clipped;

  assign full = {accum[39:0], low};
  assign scale_amount = (cycle == SCALE_A_CYCLE) ? 7'd89 - 7'(lead) : 7'd81 - 7'(lead);

  always_ff @(posedge clk) begin
    if (active && (cycle == SCALE_X_CYCLE || cycle == SCALE_A_CYCLE)) begin
      scaled <= SCALED_BITS'(full >>> scale_amount);
    end
  end

  // Saturate to the result fields
  logic fits_position;
  logic fits_asymmetry;

  assign fits_position = scaled[SCALED_BITS-1:31] == {(SCALED_BITS - 31){scaled[SCALED_BITS-1]}};
  assign fits_asymmetry = scaled[SCALED_BITS-1:19] == {(SCALED_BITS - 19){scaled[SCALED_BITS-1]}};

  always_ff @(posedge clk) begin
    if (active && cycle == SCALE_X_CYCLE + 6'd1) begin
      if (!valid) begin
        position <= '0;
      end else if (fits_position) begin
        position <= scaled[31:0];
      end else begin
        position <= scaled[SCALED_BITS-1] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
      end
      position_clipped <= valid && !fits_position;
    end
    if (active && cycle == LAST_CYCLE) begin
      if (!valid) begin
        asymmetry <= '0;
      end else if (fits_asymmetry) begin
        asymmetry <= scaled[19:0];
      end else begin
        asymmetry <= scaled[SCALED_BITS-1] ? 20'sh80000 : 20'sh7FFFF;
      end
      saturated <= position_clipped || (valid && !fits_asymmetry);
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

  // Check the schedule
  adds_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(add_low && add_high));
  recip_on_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !recip_done || (active && cycle == 6'd28));
  // synthesis translate_on

endmodule
