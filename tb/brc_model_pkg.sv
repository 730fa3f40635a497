`timescale 1ns/1ps

// Bit-exact reference model of the band-interleave recombiner.

package brc_model_pkg;

  // The crossover length of the build (plan, section Size). The sets fill all TAPS taps, so a design
  // built with fewer taps fails the bit-exact checks.
  localparam int TAPS = 10;
  localparam int LANES = 8;
  localparam int CHANNELS = 4;
  localparam int TONES = 16;
  localparam int HISTORY = 1 << 17;
  localparam int MEMO = 1 << 12;

  // Number formats

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Widest values seen, for the model's own bound checks

  longint widest_c;
  longint widest_z;
  longint widest_w;
  longint widest_r;

  function automatic longint wider(longint widest, longint value);
    if (value < 0)
      value = -value;
    return (value > widest) ? value : widest;
  endfunction

  // NCO and pilot tables

  int cos_table[1024];
  int sin_table[1024];
  bit tables_ready;

  function automatic int round_real(real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(0.5 - value);
  endfunction

  function automatic void init_tables();
    real angle;
    for (int p = 0; p < 1024; p++) begin
      angle = 2.0 * 3.14159265358979323846 * p / 1024.0;
      cos_table[p] = round_real(2047.0 * $cos(angle));
      sin_table[p] = round_real(2047.0 * $sin(angle));
    end
    tables_ready = 1;
  endfunction

  function automatic int table_cos(int unsigned phase);
    return cos_table[phase >> 22];
  endfunction

  function automatic int table_sin(int unsigned phase);
    return sin_table[phase >> 22];
  endfunction

  // Complex low-pass h1, symmetric about tap 11

  function automatic int h1_tap(int k);
    case (k)
      11: return 512;
      10, 12: return 320;
      8, 14: return -92;
      6, 16: return 40;
      4, 18: return -17;
      2, 20: return 6;
      0, 22: return -1;
      default: return 0;
    endcase
  endfunction

  // Interpolator h2 at the output rate, 11 taps over 256

  function automatic int h2_tap(int k);
    case (k)
      5: return 256;
      4, 6: return 150;
      2, 8: return -25;
      0, 10: return 3;
      default: return 0;
    endcase
  endfunction

  // Gain and loop arithmetic

  function automatic int lane_gain(int trim, int correction);
    return int'(rnd(longint'(512 + trim) * longint'(65536 + correction), 11));
  endfunction

  function automatic longint magnitude(longint a, longint b);
    longint larger;
    longint smaller;
    if (a < 0)
      a = -a;
    if (b < 0)
      b = -b;
    larger = (a > b) ? a : b;
    smaller = (a > b) ? b : a;
    return larger + (smaller >>> 1);
  endfunction

  function automatic int gain_loop_step(int correction, int unsigned reference, longint sum_magnitude,
                                        int unsigned loop_gain);
    longint error;
    error = longint'(reference) - sum_magnitude;
    return int'(sat(longint'(correction) + ((error * longint'(loop_gain)) >>> 24), 16));
  endfunction

  function automatic longint phase_term(int i_low, int q_low, int i_high, int q_high);
    shortint il;
    shortint ql;
    shortint ih;
    shortint qh;
    il = shortint'(i_low >>> 12);
    ql = shortint'(q_low >>> 12);
    ih = shortint'(i_high >>> 12);
    qh = shortint'(q_high >>> 12);
    return longint'(il) * longint'(qh) - longint'(ql) * longint'(ih);
  endfunction

  // Coefficient sets

  function automatic int base_tap(bit high, int k);
    int low_taps[TAPS];
    low_taps = '{-12, -30, 0, 160, 394, 394, 160, 0, -30, -12};
    if (high && k % 2 == 1)
      return -low_taps[k];
    return low_taps[k];
  endfunction

  // Set 0 passes samples through with a unit tap and set 63 has the largest taps and trim. The other
  // sets vary the crossover taps and the trim with the set and channel numbers.
  function automatic int set_tap(int channel, int set, bit high, int k);
    if (set == 0)
      return (k == 0) ? 1024 : 0;
    if (set == 63)
      return (k % 2 == 0) ? 2047 : -2048;
    return base_tap(high, k) + ((set * (k + 3) * 37 + channel * 11 + high * 5) % 23) - 11;
  endfunction

  function automatic int set_trim(int channel, int set, bit high);
    if (set == 0)
      return 0;
    if (set == 63)
      return 127;
    return ((set * 29 + channel * 11 + high * 17) % 61) - 30;
  endfunction

  function automatic logic [127:0] set_half(int channel, int set, bit high);
    logic [127:0] half;
    half = '0;
    for (int k = 0; k < TAPS; k++)
      half[12 * k +: 12] = 12'(set_tap(channel, set, high, k));
    half[127:120] = 8'(set_trim(channel, set, high));
    return half;
  endfunction

  function automatic logic [255:0] set_word(int channel, int set);
    return {set_half(channel, set, 1'b1), set_half(channel, set, 1'b0)};
  endfunction

  function automatic int half_tap(logic [127:0] half, int k);
    return int'($signed(half[12 * k +: 12]));
  endfunction

  function automatic int half_trim(logic [127:0] half);
    return int'($signed(half[127:120]));
  endfunction

  // ADC sample history, indexed by sample number since the start of the simulation

  byte adc_history[LANES][HISTORY];
  longint adc_written[LANES];

  // Lane datapath from x[n] to the trimmed pairs

  class brc_lane_model;
    int lane;
    longint first;
    int unsigned nco_step;
    int unsigned nco_phase;
    bit missing;
    protected int z_value[2][MEMO];
    protected int z_tag[MEMO];
    protected int r_value[2 * MEMO];
    protected int r_tag[2 * MEMO];

    function new(int lane_index, longint first_sample, int unsigned step, int unsigned phase);
      lane = lane_index;
      first = first_sample;
      nco_step = step;
      nco_phase = phase;
      missing = 0;
      for (int i = 0; i < MEMO; i++)
        z_tag[i] = -1;
      for (int i = 0; i < 2 * MEMO; i++)
        r_tag[i] = -1;
    endfunction

    function void set_nco(int unsigned step, int unsigned phase);
      nco_step = step;
      nco_phase = phase;
      for (int i = 0; i < 2 * MEMO; i++)
        r_tag[i] = -1;
    endfunction

    function int x(int n);
      longint index;
      index = first + n;
      if (n < 0 || index < 0 || index >= adc_written[lane]) begin
        missing = 1;
        return 0;
      end
      return int'(adc_history[lane][index]);
    endfunction

    // Quarter-rate conversion
    function int c(int n, bit quadrature);
      int value;
      case (n % 4)
        0: value = quadrature ? 0 : x(n);
        1: value = quadrature ? -x(n) : 0;
        2: value = quadrature ? 0 : -x(n);
        default: value = quadrature ? x(n) : 0;
      endcase
      widest_c = wider(widest_c, value);
      return value;
    endfunction

    function int z(int n, bit quadrature);
      longint sum;
      int slot;
      if (n < 0) begin
        missing = 1;
        return 0;
      end
      slot = n % MEMO;
      if (z_tag[slot] == n)
        return z_value[quadrature][slot];
      for (int q = 0; q < 2; q++) begin
        sum = 0;
        for (int k = 0; k < 23; k++)
          if (h1_tap(k) != 0)
            sum += longint'(h1_tap(k)) * c(n - k, q[0]);
        z_value[q][slot] = int'(rnd(sum, 7));
        widest_z = wider(widest_z, z_value[q][slot]);
      end
      z_tag[slot] = n;
      return z_value[quadrature][slot];
    endfunction

    function int w(int m, bit quadrature);
      int n;
      longint sum;
      int value;
      n = m / 2;
      if (m % 2 == 0)
        value = z(n - 3, quadrature);
      else begin
        sum = 150 * longint'(z(n - 3, quadrature) + z(n - 2, quadrature))
            - 25 * longint'(z(n - 4, quadrature) + z(n - 1, quadrature))
            + 3 * longint'(z(n - 5, quadrature) + z(n, quadrature));
        value = int'(rnd(sum, 8));
      end
      widest_w = wider(widest_w, value);
      return value;
    endfunction

    // NCO mixer, real part
    function int r(int m);
      int unsigned theta;
      int slot;
      longint sum;
      if (m < 0) begin
        missing = 1;
        return 0;
      end
      slot = m % (2 * MEMO);
      if (r_tag[slot] == m)
        return r_value[slot];
      theta = nco_phase + int'(m) * nco_step;
      sum = longint'(w(m, 0)) * table_cos(theta) - longint'(w(m, 1)) * table_sin(theta);
      r_value[slot] = int'(rnd(sum, 11));
      r_tag[slot] = m;
      widest_r = wider(widest_r, r_value[slot]);
      return r_value[slot];
    endfunction

    // Crossover FIR and gain trim of output sample m
    function int s(int m, logic [127:0] half, int gain);
      longint sum;
      longint f;
      sum = 0;
      for (int k = 0; k < TAPS; k++)
        sum += longint'(half_tap(half, k)) * r(m - k);
      f = sat(rnd(sum, 10), 16);
      return int'(sat(rnd(f * gain, 14), 16));
    endfunction
  endclass

  // Pilot correlation of one lane over a window of whole cycles

  function automatic void correlate(brc_lane_model model, logic [127:0] half, int gain, int first_pair,
                                    int cycles, int unsigned first_phase, int unsigned step,
                                    output longint sum_i, output longint sum_q);
    int unsigned phase;
    int sample;
    sum_i = 0;
    sum_q = 0;
    phase = first_phase;
    for (int i = 0; i < cycles; i++)
      for (int j = 0; j < 2; j++) begin
        sample = model.s(2 * (first_pair + i) + j, half, gain);
        sum_i += longint'(sample) * table_cos(phase);
        sum_q += longint'(sample) * table_sin(phase);
        phase += step;
      end
  endfunction

  // Power of a record at one frequency, in cycles per sample

  function automatic real tone_power(real record[], real frequency);
    real sum_cos;
    real sum_sin;
    real angle;
    sum_cos = 0.0;
    sum_sin = 0.0;
    for (int i = 0; i < record.size(); i++) begin
      angle = 2.0 * 3.14159265358979323846 * frequency * i;
      sum_cos += record[i] * $cos(angle);
      sum_sin += record[i] * $sin(angle);
    end
    return (sum_cos * sum_cos + sum_sin * sum_sin) / (1.0 * record.size() * record.size());
  endfunction

endpackage
