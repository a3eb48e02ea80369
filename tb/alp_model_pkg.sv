// Alignment processor reference model

package alp_model_pkg;

  localparam int MODEL_BEATS = 512;
  localparam int MODEL_CHANNELS = 16;
  localparam int MODEL_TIE_BIT = 62;

  typedef logic [255:0] scan_data_t [MODEL_BEATS];
  typedef logic [31:0] scan_pos_t [MODEL_BEATS];
  typedef logic [63:0] recipe_words_t [64];
  typedef logic signed [39:0] acc_array_t [MODEL_CHANNELS];
  typedef logic [23:0] phase_array_t [MODEL_CHANNELS];
  typedef logic [15:0] weight_array_t [MODEL_CHANNELS];
  typedef logic signed [31:0] position_array_t [MODEL_CHANNELS];
  typedef logic signed [191:0] wide_t;

  logic signed [15:0] cos_table [1024];
  logic signed [15:0] sin_table [1024];
  bit tables_built = 0;

  function automatic int round_half_away(real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic void build_tables();
    real angle;
    if (tables_built)
      return;
    for (int k = 0; k < 1024; k++) begin
      angle = 2.0 * 3.14159265358979323846 * k / 1024.0;
      cos_table[k] = 16'(round_half_away(32767.0 * $cos(angle)));
      sin_table[k] = 16'(round_half_away(32767.0 * $sin(angle)));
    end
    tables_built = 1;
  endfunction

  function automatic logic [23:0] atan_entry(int i);
    case (i)
      0: return 24'd2097152;
      1: return 24'd1238021;
      2: return 24'd654136;
      3: return 24'd332050;
      4: return 24'd166669;
      5: return 24'd83416;
      6: return 24'd41718;
      7: return 24'd20860;
      8: return 24'd10430;
      9: return 24'd5215;
      10: return 24'd2608;
      11: return 24'd1304;
      12: return 24'd652;
      13: return 24'd326;
      14: return 24'd163;
      15: return 24'd81;
      16: return 24'd41;
      17: return 24'd20;
      18: return 24'd10;
      default: return 24'd5;
    endcase
  endfunction

  function automatic logic [24:0] recip_entry(int order);
    case (order)
      1: return 25'd16777216;
      2: return 25'd8388608;
      3: return 25'd5592405;
      default: return 25'd4194304;
    endcase
  endfunction

  // Demodulation, all 16 channels
  function automatic void demodulate(input scan_data_t data, input scan_pos_t pos,
                                     input recipe_words_t recipe,
                                     output acc_array_t acc_i, output acc_array_t acc_q);
    logic [15:0] win;
    logic signed [15:0] sample;
    logic signed [33:0] product;
    logic signed [15:0] ws;
    logic [31:0] theta;
    logic [9:0] k;
    build_tables();
    for (int c = 0; c < MODEL_CHANNELS; c++) begin
      acc_i[c] = '0;
      acc_q[c] = '0;
    end
    for (int b = 0; b < MODEL_BEATS; b++) begin
      win = recipe[32 + b / 16][16 * ((b / 4) % 4) +: 16];
      for (int c = 0; c < MODEL_CHANNELS; c++) begin
        sample = data[b][16 * c +: 16];
        product = 34'(sample) * $signed({18'd0, win});
        ws = 16'(product >>> 16);
        theta = recipe[c][31:0] * pos[b];
        k = theta[31:22];
        acc_i[c] = acc_i[c] + ws * cos_table[k];
        acc_q[c] = acc_q[c] - ws * sin_table[k];
      end
    end
  endfunction

  // Vectoring CORDIC for one pair
  function automatic void cordic(input logic signed [39:0] acc_i, input logic signed [39:0] acc_q,
                                 output logic [23:0] phase, output logic [23:0] amp);
    logic signed [26:0] x;
    logic signed [26:0] y;
    logic signed [26:0] x_next;
    logic signed [26:0] y_next;
    logic [23:0] z;
    logic [47:0] scaled;
    x = 27'(acc_i >>> 16);
    y = 27'(acc_q >>> 16);
    z = '0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 24'h800000;
    end
    for (int i = 0; i < 20; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + atan_entry(i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - atan_entry(i);
      end
      x = x_next;
      y = y_next;
    end
    phase = z;
    scaled = 48'(x) * 48'd39797;
    amp = scaled[39:16];
  endfunction

  function automatic logic [15:0] channel_weight(input logic [23:0] amp, input logic [63:0] word);
    logic [39:0] product;
    logic [15:0] we;
    product = 40'(amp) * 40'(word[47:32]);
    we = product[39:24];
    return (we >= word[63:48]) ? we : 16'd0;
  endfunction

  // One unwrap step. The residual is not checked on the scan's first live channel.
  function automatic void unwrap_step(input logic [23:0] phase, input int order,
                                      inout logic signed [31:0] estimate, input logic [23:0] tol,
                                      input bit half_even, inout bit first, inout bit residual,
                                      inout bit tie);
    logic [31:0] t;
    logic signed [7:0] whole;
    logic up;
    logic tie_here;
    logic [31:0] n;
    logic [31:0] big_phi;
    logic signed [31:0] r;
    logic signed [63:0] product;
    longint magnitude;
    t = 32'(order) * estimate - {8'd0, phase};
    whole = t[31:24];
    tie_here = t[23] && t[22:0] == 23'd0 && !whole[0];
    up = half_even ? t[23] & ~tie_here : t[23];
    n = 32'(whole) + 32'(up);
    big_phi = {8'd0, phase} + (n << 24);
    r = big_phi - 32'(order) * estimate;
    magnitude = longint'(r);
    if (magnitude < 0)
      magnitude = -magnitude;
    if (!first && magnitude > longint'({40'd0, tol}))
      residual = 1;
    if (tie_here)
      tie = 1;
    first = 0;
    product = 64'($signed(big_phi)) * $signed({39'd0, recip_entry(order)});
    estimate = 32'(product >>> 24);
  endfunction

  // Fringe unwrap, A0 rounds half up. The order-1 channels share one running estimate, then
  // the orders 2 to 4 of each wavelength start from that wavelength's order-1 position, or
  // from the end of the order-1 pass where that channel is dead.
  function automatic void unwrap(input phase_array_t phases, input weight_array_t weights,
                                 input logic [23:0] tol, input bit half_even,
                                 output position_array_t positions, output bit residual,
                                 output bit tie);
    logic signed [31:0] estimate;
    logic signed [31:0] pass_estimate;
    bit first;
    int c;
    estimate = '0;
    residual = 0;
    tie = 0;
    first = 1;
    for (int channel = 0; channel < MODEL_CHANNELS; channel++)
      positions[channel] = '0;

    // Order 1 of every wavelength
    for (int wl = 0; wl < 4; wl++)
      if (weights[4 * wl] != 16'd0) begin
        unwrap_step(phases[4 * wl], 1, estimate, tol, half_even, first, residual, tie);
        positions[4 * wl] = estimate;
      end
    pass_estimate = estimate;

    // Orders 2 to 4 within each wavelength
    for (int wl = 0; wl < 4; wl++) begin
      estimate = weights[4 * wl] != 16'd0 ? positions[4 * wl] : pass_estimate;
      for (int order = 2; order <= 4; order++) begin
        c = 4 * wl + order - 1;
        if (weights[c] == 16'd0)
          continue;
        unwrap_step(phases[c], order, estimate, tol, half_even, first, residual, tie);
        positions[c] = estimate;
      end
    end
  endfunction

  // Look for a live order-1 channel
  function automatic bit order1_live(input weight_array_t weights);
    for (int wl = 0; wl < 4; wl++)
      if (weights[4 * wl] != 16'd0)
        return 1;
    return 0;
  endfunction

  // Weighted fit of position and asymmetry
  function automatic void fit_position(input weight_array_t weights, input logic [63:0] coefs,
                                input position_array_t positions,
                                output logic signed [31:0] position,
                                output logic signed [19:0] asymmetry,
                                output bit valid, output bit saturated);
    wide_t w;
    wide_t a;
    wide_t x;
    wide_t wa;
    wide_t s0;
    wide_t s1;
    wide_t s2;
    wide_t t0;
    wide_t t1;
    wide_t det;
    wide_t nx;
    wide_t na;
    wide_t recip;
    wide_t full_x;
    wide_t full_a;
    logic [63:0] normal;
    logic [31:0] d32;
    logic [63:0] quotient;
    int p;
    s0 = '0;
    s1 = '0;
    s2 = '0;
    t0 = '0;
    t1 = '0;
    for (int c = 0; c < MODEL_CHANNELS; c++) begin
      if (weights[c] == 16'd0)
        continue;
      w = wide_t'({176'd0, weights[c]});
      a = wide_t'($signed(coefs[16 * (c / 4) +: 16]));
      x = wide_t'(positions[c]);
      wa = w * a;
      s0 = s0 + w;
      s1 = s1 + wa;
      s2 = s2 + wa * a;
      t0 = t0 + w * x;
      t1 = t1 + ((wa * x) >>> 14);
    end
    det = (s0 * s2 - s1 * s1) >>> 14;
    nx = (s2 * t0 - ((s1 * t1) <<< 14)) >>> 28;
    na = s0 * t1 - ((s1 * t0) >>> 14);
    position = '0;
    asymmetry = '0;
    saturated = 0;
    valid = (s0 != 0) && (det > 0) && order1_live(weights);
    if (!valid)
      return;

    // Normalise the determinant and take its reciprocal
    p = 0;
    for (int bit_index = 0; bit_index < 192; bit_index++)
      if (det[bit_index])
        p = bit_index;
    if (p <= 63)
      normal = 64'(det << (63 - p));
    else
      normal = 64'(det >> (p - 63));
    d32 = normal[63:32];
    quotient = 64'h8000_0000_0000_0000 / {32'd0, d32};
    recip = wide_t'({128'd0, quotient});
    full_x = (nx * recip) >>> (p + 18);
    full_a = (na * recip) >>> (p + 26);

    // Saturate to the result fields
    if (full_x > wide_t'(32'sh7FFF_FFFF)) begin
      position = 32'sh7FFF_FFFF;
      saturated = 1;
    end else if (full_x < -wide_t'(64'sh8000_0000)) begin
      position = 32'sh8000_0000;
      saturated = 1;
    end else begin
      position = 32'(full_x);
    end
    if (full_a > wide_t'(20'sh7FFFF)) begin
      asymmetry = 20'sh7FFFF;
      saturated = 1;
    end else if (full_a < -wide_t'(32'sh80000)) begin
      asymmetry = 20'sh80000;
      saturated = 1;
    end else begin
      asymmetry = 20'(full_a);
    end
  endfunction

  function automatic logic [63:0] scan_result(input scan_data_t data, input scan_pos_t pos,
                                              input recipe_words_t recipe, input logic [1:0] mark,
                                              input bit half_even = 0);
    acc_array_t acc_i;
    acc_array_t acc_q;
    phase_array_t phases;
    weight_array_t weights;
    position_array_t positions;
    logic [23:0] amp;
    logic [63:0] coefs;
    logic signed [31:0] position;
    logic signed [19:0] asymmetry;
    bit valid;
    bit saturated;
    bit residual;
    bit tie;
    logic [4:0] live;
    demodulate(data, pos, recipe, acc_i, acc_q);
    live = '0;
    for (int c = 0; c < MODEL_CHANNELS; c++) begin
      cordic(acc_i[c], acc_q[c], phases[c], amp);
      weights[c] = channel_weight(amp, recipe[c]);
      if (weights[c] != 16'd0)
        live = live + 5'd1;
    end
    for (int wl = 0; wl < 4; wl++)
      coefs[16 * wl +: 16] = recipe[16 + wl][15:0];
    unwrap(phases, weights, recipe[20][23:0], half_even, positions, residual, tie);
    fit_position(weights, coefs, positions, position, asymmetry, valid, saturated);
    return {1'b0, tie, saturated, live, residual, valid, mark, asymmetry, position};
  endfunction

  function automatic string field_name(int bit_index);
    if (bit_index < 32)
      return "position";
    if (bit_index < 52)
      return "asymmetry";
    if (bit_index < 54)
      return "mark_type";
    if (bit_index == 54)
      return "valid";
    if (bit_index == 55)
      return "residual";
    if (bit_index < 61)
      return "live";
    if (bit_index == 61)
      return "saturated";
    if (bit_index == 62)
      return "tie";
    return "reserved";
  endfunction

  // List the fields in which two result words differ, lowest first
  function automatic string differing_fields(logic [63:0] got, logic [63:0] expected);
    logic [63:0] diff;
    string names;
    string last;
    diff = got ^ expected;
    names = "";
    last = "";
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (diff[bit_index] !== 1'b0 && field_name(bit_index) != last) begin
        last = field_name(bit_index);
        names = names == "" ? last : {names, ", ", last};
      end
    return names == "" ? "none" : names;
  endfunction

endpackage
