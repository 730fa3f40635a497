`timescale 1ns/1ps

// Self-test of the reference model's filters, widths and sample dependencies.
module brc_model_test;
  import brc_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  int failures;

  function automatic real db(real ratio);
    return 10.0 * $ln(ratio) / $ln(10.0);
  endfunction

  function automatic real response(int taps[], real frequency);
    real sum_cos;
    real sum_sin;
    sum_cos = 0.0;
    sum_sin = 0.0;
    foreach (taps[k]) begin
      sum_cos += taps[k] * $cos(2.0 * PI * frequency * k);
      sum_sin -= taps[k] * $sin(2.0 * PI * frequency * k);
    end
    return sum_cos * sum_cos + sum_sin * sum_sin;
  endfunction

  // Passband ripple and stopband depth of h1, in dB
  function automatic void h1_figures(int taps[], output real ripple, output real stop);
    real dc;
    real level;
    dc = response(taps, 0.0);
    ripple = 0.0;
    stop = -1000.0;
    for (int i = 0; i <= 1000; i++) begin
      level = db(response(taps, 0.17 * i / 1000.0) / dc);
      if (level < 0.0)
        level = -level;
      if (level > ripple)
        ripple = level;
      level = db(response(taps, 0.33 + 0.17 * i / 1000.0) / dc);
      if (level > stop)
        stop = level;
    end
  endfunction

  // Worst image of h2 against its signal for a band within 0.17 of the input rate
  function automatic real h2_image(int taps[]);
    real frequency;
    real level;
    real worst;
    worst = -1000.0;
    for (int i = -500; i <= 500; i++) begin
      frequency = 0.085 * i / 500.0;
      level = db(response(taps, frequency + 0.5) / response(taps, frequency));
      if (level > worst)
        worst = level;
    end
    return worst;
  endfunction

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      failures++;
      $display("MODEL FAIL %s", what);
    end else
      $display("model ok   %s", what);
  endtask

  // Complex spectrum line of a lane stage, for frequencies in cycles per sample
  function automatic real stage_power(brc_lane_model model, bit interpolated, int first, int count,
                                      real frequency);
    real sum_i;
    real sum_q;
    real angle;
    real value_i;
    real value_q;
    sum_i = 0.0;
    sum_q = 0.0;
    for (int n = first; n < first + count; n++) begin
      value_i = interpolated ? model.w(n, 0) : model.z(n, 0);
      value_q = interpolated ? model.w(n, 1) : model.z(n, 1);
      angle = -2.0 * PI * frequency * n;
      sum_i += value_i * $cos(angle) - value_q * $sin(angle);
      sum_q += value_i * $sin(angle) + value_q * $cos(angle);
    end
    return (sum_i * sum_i + sum_q * sum_q) / (1.0 * count * count);
  endfunction

  initial begin
    int h1[];
    int h1_bad[];
    int h2[];
    int h2_bad[];
    real ripple;
    real stop;
    real tone;
    real image;
    int widest_table;
    int bound_z;
    int bound_w;
    int bound_r;
    int gain_low;
    int gain_high;
    int value;
    bit ties;
    brc_lane_model model;
    int base_s0;
    int base_s1;
    int changed_s0;
    int changed_s1;
    logic [127:0] half;
    int unsigned seed;

    failures = 0;
    init_tables();

    // Tables
    ties = 0;
    widest_table = 0;
    for (int p = 0; p < 1024; p++) begin
      real exact;
      exact = 2047.0 * $cos(2.0 * PI * p / 1024.0);
      if (exact - $floor(exact) > 0.5 - 1.0e-6 && exact - $floor(exact) < 0.5 + 1.0e-6)
        ties = 1;
      exact = 2047.0 * $sin(2.0 * PI * p / 1024.0);
      if (exact - $floor(exact) > 0.5 - 1.0e-6 && exact - $floor(exact) < 0.5 + 1.0e-6)
        ties = 1;
      value = (cos_table[p] < 0 ? -cos_table[p] : cos_table[p]) + (sin_table[p] < 0 ? -sin_table[p] : sin_table[p]);
      if (value > widest_table)
        widest_table = value;
    end
    expect_true(!ties, "no table entry lies at a tie");
    expect_true(cos_table[0] == 2047 && sin_table[256] == 2047 && cos_table[512] == -2047 && sin_table[768] == -2047,
                "table end points");

    // h1 response
    h1 = new[23];
    foreach (h1[k])
      h1[k] = h1_tap(k);
    h1_figures(h1, ripple, stop);
    $display("model h1 ripple %0.4f dB up to 0.17, stopband %0.2f dB from 0.33", ripple, stop);
    expect_true(ripple <= 0.02 && stop <= -53.0, "h1 ripple 0.02 dB and stopband 53 dB");
    h1_bad = new[23](h1);
    h1_bad[2] = 16;
    h1_bad[20] = 16;
    h1_figures(h1_bad, ripple, stop);
    expect_true(!(ripple <= 0.02 && stop <= -53.0), "h1 check rejects a wrong tap");

    // h2 image rejection
    h2 = new[11];
    foreach (h2[k])
      h2[k] = h2_tap(k);
    image = h2_image(h2);
    $display("model h2 worst image %0.2f dB", image);
    expect_true(image <= -50.0, "h2 image 50 dB down within 0.17 fs");
    h2_bad = new[11](h2);
    h2_bad[0] = 5;
    h2_bad[10] = 5;
    expect_true(h2_image(h2_bad) > -50.0, "h2 check rejects a wrong tap");

    // Conjugate of a real tone after the model's quarter-rate conversion and h1
    seed = 1;
    for (int n = 0; n < 20000; n++)
      adc_history[0][n] = byte'(round_real(100.0 * $cos(2.0 * PI * 411.0 * n / 4096.0 + 0.3)));
    adc_written[0] = 20000;
    model = new(0, 0, 0, 0);
    tone = stage_power(model, 0, 64, 4096, 411.0 / 4096.0 - 0.25);
    image = stage_power(model, 0, 64, 4096, -411.0 / 4096.0 - 0.25);
    $display("model conjugate after h1 %0.2f dB", db(image / tone));
    expect_true(db(image / tone) <= -53.0, "conjugate 53 dB down after h1");

    // Image of the band after the model's interpolator
    tone = stage_power(model, 1, 128, 8192, (411.0 / 4096.0 - 0.25) / 2.0);
    image = stage_power(model, 1, 128, 8192, (411.0 / 4096.0 - 0.25) / 2.0 + 0.5);
    $display("model interpolation image %0.2f dB", db(image / tone));
    expect_true(db(image / tone) <= -50.0, "interpolation image 50 dB down");

    // Bounds from the taps, then the widest values of driven streams
    bound_z = 0;
    foreach (h1[k])
      bound_z += (h1[k] < 0 ? -h1[k] : h1[k]);
    bound_z = int'(rnd(longint'(bound_z) * 128, 7));
    bound_w = int'(rnd(longint'(bound_z) * (150 + 150 + 25 + 25 + 3 + 3), 8));
    bound_r = int'(rnd(longint'(bound_w) * widest_table, 11));
    $display("model bounds z %0d w %0d r %0d", bound_z, bound_w, bound_r);
    expect_true(bound_z <= 1464 && bound_w <= 2037 && bound_r <= 2880, "bounds of z, w and r as stated");
    expect_true(bound_z < 2048 && bound_w < 2048 && bound_r < 4096, "z and w fit 12 bits, r fits 13 bits");

    // Full-scale steps and random samples of both signs, through every stage and NCO phase
    for (int n = 0; n < 20000; n++) begin
      case ((n / 64) % 4)
        0: adc_history[1][n] = (n % 4 < 2) ? -128 : 127;
        1: adc_history[1][n] = (n % 8 < 4) ? 127 : -128;
        2: adc_history[1][n] = (n % 2) ? -128 : 127;
        default: adc_history[1][n] = byte'($urandom(seed));
      endcase
      seed = seed * 1103515245 + 12345;
    end
    adc_written[1] = 20000;
    widest_c = 0;
    widest_z = 0;
    widest_w = 0;
    widest_r = 0;
    model = new(1, 0, 32'h1234_5679, 32'h0abc_def0);
    half = set_half(0, 63, 1'b1);
    for (int m = 64; m < 36000; m++)
      value = model.s(m, half, lane_gain(127, 32767));
    $display("model widest c %0d z %0d w %0d r %0d", widest_c, widest_z, widest_w, widest_r);
    expect_true(widest_c <= 128 && widest_z <= bound_z && widest_w <= bound_w && widest_r <= bound_r,
                "driven streams stay within the bounds");

    // Gain range over every trim and correction
    gain_low = lane_gain(-128, -32768);
    gain_high = lane_gain(127, 32767);
    $display("model gain range %0d to %0d", gain_low, gain_high);
    expect_true(gain_low >= 4096 && gain_high <= 36813 && gain_high < 65536, "gain within the stated range");
    expect_true(lane_gain(0, 0) == 16384, "unit gain");

    // Correlator sums fit the stored word and the accumulator
    expect_true(rnd(2 * longint'(32767) * 2047 * 4096, 12) <= (longint'(1) << 27), "correlation word within 2^27");
    expect_true(2 * longint'(32768) * 2047 * 4096 < (longint'(1) << 40), "correlation sum within 41 bits");

    // Rounding and saturation
    expect_true(rnd(-3, 1) == -1 && rnd(3, 1) == 2 && rnd(-5, 2) == -1, "rnd rounds half up");
    expect_true(sat(40000, 16) == 32767 && sat(-40000, 16) == -32768 && sat(-5, 12) == -5, "sat clamps");
    expect_true(gain_loop_step(0, 100, 0, 1 << 24) == 100 && gain_loop_step(0, 0, 1, 1) == -1
                && gain_loop_step(32000, 32'hffff_ffff, 0, 65535) == 32767, "gain loop step");

    // Pair u depends on x[u - 31] to x[u] and on no other sample
    for (int n = 0; n < 400; n++)
      adc_history[2][n] = byte'($urandom(seed) % 201 - 100);
    adc_written[2] = 400;
    half = set_half(1, 5, 1'b0);
    for (int offset = -34; offset <= 2; offset++) begin
      int changes;
      changes = 0;
      for (int pair = 100; pair < 140; pair++) begin
        byte keep;
        model = new(2, 0, 32'h2000_0000, 32'h0100_0000);
        base_s0 = model.s(2 * pair, half, 16384);
        base_s1 = model.s(2 * pair + 1, half, 16384);
        keep = adc_history[2][pair + offset];
        adc_history[2][pair + offset] = (keep < 0) ? 8'sd127 : -8'sd128;
        model = new(2, 0, 32'h2000_0000, 32'h0100_0000);
        changed_s0 = model.s(2 * pair, half, 16384);
        changed_s1 = model.s(2 * pair + 1, half, 16384);
        adc_history[2][pair + offset] = keep;
        if (changed_s0 != base_s0 || changed_s1 != base_s1)
          changes++;
      end
      if (offset > 0 || offset < -31)
        expect_true(changes == 0, $sformatf("pair u ignores x[u + (%0d)]", offset));
    end

    // The last tap of h1 alone carries x[n] into z[n], so pair n is the first to see it
    begin
      int earlier;
      byte keep;
      model = new(2, 0, 0, 0);
      earlier = model.z(200, 0);
      keep = adc_history[2][200];
      adc_history[2][200] = (keep < 0) ? 8'sd127 : -8'sd128;
      model = new(2, 0, 0, 0);
      expect_true(model.z(200, 0) != earlier, "z[n] uses x[n]");
      adc_history[2][200] = keep;
    end

    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d checks", failures);
    $finish;
  end

endmodule
