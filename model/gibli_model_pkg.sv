// Gibli-EQ reference model

package gibli_model_pkg;

  import gibli_pkg::*;

  // symbol set as the registers hold it
  typedef struct packed {
    logic [10:0] last_carrier;
    logic [1:0] last_pass;
    logic [1:0] modulation;
    logic [2:0][15:0] coef_minus;
    logic [2:0][15:0] coef_plus;
  } symbol_settings_t;

  // rounding and limits
  function automatic longint rs(longint x, int s);
    if (s == 0)
      return x;
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (x > high)
      return high;
    if (x < -high - 1)
      return -high - 1;
    return x;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint max_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // soft bit of one LLR
  function automatic longint soft_bit(logic signed [5:0] llr);
    int magnitude;
    longint value;
    if (llr == -6'sd32)
      return -63;
    magnitude = llr < 0 ? -int'(llr) : int'(llr);
    case (magnitude)
      0: value = 0;
      1: value = 16;
      2: value = 30;
      3: value = 41;
      4: value = 49;
      5: value = 54;
      6: value = 58;
      7: value = 60;
      8: value = 62;
      default: value = 63;
    endcase
    return llr < 0 ? -value : value;
  endfunction

  // mean level and variance of one axis
  function automatic void axis_moments(input logic [47:0] beat, input int axis, input int bits,
                                       output longint mean, output longint variance);
    longint t[1:4];
    longint g;
    longint s;
    longint product;
    for (int i = 1; i <= bits; i++)
      t[i] = soft_bit(beat[6 * (2 * (i - 1) + axis) +: 6]);
    g = 64;
    s = 4096;
    for (int i = bits - 1; i >= 1; i--) begin
      product = rs(t[i + 1] * g, 6);
      g = 64 * (longint'(1) <<< (bits - i)) + product;
      s = 4096 * (longint'(1) <<< (2 * (bits - i))) + 128 * (longint'(1) <<< (bits - i)) * product + s;
    end
    mean = rs(t[1] * g, 6);
    variance = max_of(0, s - mean * mean);
  endfunction

  // prior beat to store entry {v, mQ, mI}
  function automatic logic [15:0] map_prior(logic [47:0] beat, logic [1:0] modulation);
    longint scale_k;
    longint scale_j;
    longint mean_i;
    longint mean_q;
    longint variance_i;
    longint variance_q;
    longint entry_i;
    longint entry_q;
    longint entry_v;
    int bits;
    case (modulation)
      MOD_QPSK: begin scale_k = 724; scale_j = 16384; end
      MOD_QAM16: begin scale_k = 324; scale_j = 3277; end
      MOD_QAM64: begin scale_k = 158; scale_j = 780; end
      default: begin scale_k = 79; scale_j = 193; end
    endcase
    bits = int'(modulation) + 1;
    axis_moments(beat, 0, bits, mean_i, variance_i);
    axis_moments(beat, 1, bits, mean_q, variance_q);
    entry_i = sat(rs(mean_i * scale_k, 12), 6);
    entry_q = sat(rs(mean_q * scale_k, 12), 6);
    entry_v = min_of(15, rs(((variance_i + variance_q) >>> 6) * scale_j, 18));
    return {entry_v[3:0], entry_q[5:0], entry_i[5:0]};
  endfunction

  // cell fields
  function automatic longint field(logic [63:0] word, int low, int width, bit signed_field);
    longint value;
    value = longint'((word >> low) & ((64'd1 << width) - 1));
    if (signed_field && value[width - 1])
      value = value - (longint'(1) <<< width);
    return value;
  endfunction

  function automatic logic [15:0] coefficient(symbol_settings_t settings, int tap);
    return tap < 0 ? settings.coef_minus[-tap - 1] : settings.coef_plus[tap - 1];
  endfunction

  // Equalize one carrier to {var, Q, I}. Window index 3 + d holds the carrier at tap d.
  function automatic logic [37:0] equalize_carrier(symbol_settings_t settings, logic [6:0][63:0] window,
                                                   logic [6:0][15:0] entries, logic [6:0] present);
    longint y_i, y_q, noise, h_i, h_q;
    longint num_i, num_q, den, nu, h2;
    longint d, dt, r, out_i, out_q, out_v;
    int p;
    y_i = field(window[3], 0, 12, 1);
    y_q = field(window[3], 12, 12, 1);
    noise = field(window[3], 24, 8, 0);
    h_i = field(window[3], 32, 8, 1);
    h_q = field(window[3], 40, 8, 1);
    h2 = h_i * h_i + h_q * h_q;
    num_i = h_i * y_i + h_q * y_q;
    num_q = h_i * y_q - h_q * y_i;
    den = 8 * (h2 + 16 * noise);

    // subtract the neighbours
    for (int tap = -Q; tap <= Q; tap++) begin
      logic [15:0] c;
      longint c_i, c_q, s_i, s_q, u_i, u_q, a_i, a_q, b, m_i, m_q, v;
      if (tap == 0 || !present[3 + tap])
        continue;
      c = coefficient(settings, tap);
      c_i = longint'($signed(c[7:0]));
      c_q = longint'($signed(c[15:8]));
      s_i = field(window[3 + tap], 48, 8, 1);
      s_q = field(window[3 + tap], 56, 8, 1);
      u_i = sat(rs(c_i * s_i - c_q * s_q, 5), 10);
      u_q = sat(rs(c_i * s_q + c_q * s_i, 5), 10);
      a_i = sat(rs(h_i * u_i + h_q * u_q, 3), 14);
      a_q = sat(rs(h_i * u_q - h_q * u_i, 3), 14);
      b = rs(u_i * u_i + u_q * u_q, 4);
      m_i = longint'($signed(entries[3 + tap][5:0]));
      m_q = longint'($signed(entries[3 + tap][11:6]));
      v = longint'(entries[3 + tap][15:12]);
      num_i = num_i - (a_i * m_i - a_q * m_q);
      num_q = num_q - (a_i * m_q + a_q * m_i);
      den = den + b * v;
    end
    nu = den - 8 * h2;

    // normalize and take the reciprocal
    d = max_of(den, 1);
    p = 0;
    for (int bit_index = 0; bit_index < 22; bit_index++)
      if (d[bit_index])
        p = bit_index;
    dt = p >= 8 ? d >>> (p - 8) : d <<< (8 - p);
    r = ((longint'(1) <<< 19) + (2 * dt + 1)) / (2 * (2 * dt + 1));

    // scale
    if (p >= 2) begin
      out_i = sat(rs(num_i * r, p - 2), 14);
      out_q = sat(rs(num_q * r, p - 2), 14);
    end else begin
      out_i = sat(num_i * r * (longint'(1) <<< (2 - p)), 14);
      out_q = sat(num_q * r * (longint'(1) <<< (2 - p)), 14);
    end
    out_v = min_of(1023, rs(nu * r, p));
    return {out_v[9:0], out_q[13:0], out_i[13:0]};
  endfunction

  // Return every output word of a symbol, pass 1 first. Keep this out of line,
  // because the bench calls it from many places and inlining it at each one
  // makes the build take minutes.
  function automatic void equalize_symbol(input symbol_settings_t settings,
                                          const ref logic [63:0] cells[$],
                                          const ref logic [47:0] priors[$],
                                          ref logic [39:0] words[$]);
    /*verilator no_inline_task*/
    int carriers;
    int passes;
    logic [15:0] entries[];
    logic [6:0][63:0] window;
    logic [6:0][15:0] window_entries;
    logic [6:0] present;
    carriers = int'(settings.last_carrier) + 1;
    passes = int'(settings.last_pass) + 1;
    entries = new[carriers];
    words.delete();

    // map the priors of each pass, then equalize its carriers
    for (int pass = 1; pass <= passes; pass++) begin
      for (int k = 0; k < carriers; k++)
        entries[k] = pass == 1 ? 16'h8000 : map_prior(priors[(pass - 2) * carriers + k], settings.modulation);
      for (int k = 0; k < carriers; k++) begin
        for (int tap = -3; tap <= 3; tap++) begin
          present[3 + tap] = k + tap >= 0 && k + tap < carriers;
          window[3 + tap] = present[3 + tap] ? cells[k + tap] : '0;
          window_entries[3 + tap] = present[3 + tap] ? entries[k + tap] : '0;
        end
        words.push_back({pass == passes, k == carriers - 1, equalize_carrier(settings, window, window_entries, present)});
      end
    end
  endfunction

endpackage
