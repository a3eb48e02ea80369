// Alignment processor constants

package alp_pkg;

  // Scan shape
  localparam int CHANNELS = 16;
  localparam int BEATS = 512;
  localparam int SAMPLE_BITS = 16;
  localparam int POS_BITS = 32;
  localparam int BEAT_BITS = CHANNELS * SAMPLE_BITS;
  localparam int ACC_BITS = 40;
  localparam int WAVELENGTHS = 4;

  // Recipe table layout, words of one mark type
  localparam int RECIPE_WORDS_PER_MARK = 64;
  localparam int RECIPE_COEF_WORD = 16;
  localparam int RECIPE_TOL_WORD = 20;
  localparam int RECIPE_WINDOW_WORD = 32;
  localparam int RECIPE_PARAM_WORDS = 21;

  // Phase and unwrap formats
  localparam int PHASE_BITS = 24;
  localparam int AMP_BITS = 24;
  localparam int WEIGHT_BITS = 16;
  localparam int EST_BITS = 32;
  localparam int TOL_BITS = 24;
  localparam int COEF_BITS = 16;

  // Result word fields
  localparam int RES_POS_LSB = 0;
  localparam int RES_ASYM_LSB = 32;
  localparam int RES_MARK_LSB = 52;
  localparam int RES_VALID_BIT = 54;
  localparam int RES_RESIDUAL_BIT = 55;
  localparam int RES_LIVE_LSB = 56;
  localparam int RES_SATURATED_BIT = 61;
  localparam int RES_TIE_BIT = 62;

  // Register byte offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_SCAN_COUNT = 12'h014;
  localparam logic [11:0] REG_DROP_COUNT = 12'h018;
  localparam logic [11:0] REG_QUEUE_LEVEL = 12'h01C;
  localparam logic [11:0] REG_RESULT_LO = 12'h020;
  localparam logic [11:0] REG_RESULT_HI = 12'h024;
  localparam logic [11:0] REG_RECIPE_ADDR = 12'h028;
  localparam logic [11:0] REG_RECIPE_WDATA_LO = 12'h02C;
  localparam logic [11:0] REG_RECIPE_WDATA_HI = 12'h030;
  localparam logic [11:0] REG_RECIPE_CMD = 12'h034;
  localparam logic [11:0] REG_RECIPE_RDATA_LO = 12'h038;
  localparam logic [11:0] REG_RECIPE_RDATA_HI = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h414C_5000;

  // Interrupt status bits
  localparam int IRQ_RESULT = 0;
  localparam int IRQ_DROP = 1;
  localparam int IRQ_EARLY_SOS = 2;
  localparam int IRQ_EXTRA_BEATS = 3;
  localparam int IRQ_RESIDUAL = 4;
  localparam int IRQ_INVALID = 5;
  localparam int IRQ_ABORT = 6;
  localparam int IRQ_BITS = 7;

  // Status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_QUEUE_EMPTY = 1;
  localparam int STATUS_QUEUE_FULL = 2;
  localparam int STATUS_OVERRUN = 8;

  // Unwrap order: order 1 of every wavelength, then orders 2 to 4 of each wavelength
  function automatic logic [3:0] unwrap_channel(input logic [3:0] position);
    case (position)
      4'd0:    return 4'd0;
      4'd1:    return 4'd4;
      4'd2:    return 4'd8;
      4'd3:    return 4'd12;
      4'd4:    return 4'd1;
      4'd5:    return 4'd2;
      4'd6:    return 4'd3;
      4'd7:    return 4'd5;
      4'd8:    return 4'd6;
      4'd9:    return 4'd7;
      4'd10:   return 4'd9;
      4'd11:   return 4'd10;
      4'd12:   return 4'd11;
      4'd13:   return 4'd13;
      4'd14:   return 4'd14;
      default: return 4'd15;
    endcase
  endfunction

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
