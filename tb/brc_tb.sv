`timescale 1ns/1ps

// Self-checking bench of brc_top, which compares every valid output sample with the reference model.
module brc_tb;
  import brc_model_pkg::*;

  // Register map

  localparam int ID = 'h0000;
  // ID's whole word: block identifier 0x42_5243 in bits 31:8 and the release's revision in bits 7:0
  // (Wetaskiwin-BRC interface, section Address map)
  localparam logic [31:0] ID_WORD = 32'h4252_4303;
  localparam int STATUS = 'h0001;
  localparam int TIME = 'h0002;
  localparam int CORR_CTRL = 'h0300;
  localparam int CORR_STATUS = 'h0301;
  localparam int LOOP_GAIN = 'h0302;
  localparam int LOOP_THRESH = 'h0303;
  localparam int TONE_STEP = 'h0310;
  localparam int COEF_RAM = 'h1000;
  localparam int CORR_RAM = 'h2000;

  localparam int CH_SET = 0;
  localparam int CH_LOOP = 1;
  localparam int CH_REF = 2;
  localparam int LN_ALIGN = 0;
  localparam int LN_NCO_PHASE = 2;
  localparam int LN_CORR = 3;
  localparam int LN_GAIN = 4;
  localparam int LN_STATUS = 5;
  localparam int LN_START = 6;

  localparam int SETTLE = 192;
  localparam int CLEAR_READ = 3;
  localparam int LANE_LATENCY = 18;
  localparam real PI = 3.14159265358979323846;

  function automatic int ch_addr(int channel, int register);
    return 'h0100 + 16 * channel + register;
  endfunction

  function automatic int ln_addr(int lane, int register);
    return 'h0200 + 16 * lane + register;
  endfunction

  function automatic int coef_addr(int channel, int set, int slice);
    return COEF_RAM + 512 * channel + 8 * set + slice;
  endfunction

  // Ports

  logic core_clk;
  logic core_rst_n;
  logic adc_clk [LANES];
  logic adc_rst_n [LANES];
  logic [15:0] adc_data [LANES];
  wire [23:0] out_data [CHANNELS];
  wire out_valid [CHANNELS];
  logic [31:0] cfg_in_data;
  logic cfg_in_valid;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  logic cfg_out_ready;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [71:0] scan_in;
  wire [71:0] scan_out;

  brc_top dut (
    .adc_clk0(adc_clk[0]), .adc_clk1(adc_clk[1]), .adc_clk2(adc_clk[2]), .adc_clk3(adc_clk[3]),
    .adc_clk4(adc_clk[4]), .adc_clk5(adc_clk[5]), .adc_clk6(adc_clk[6]), .adc_clk7(adc_clk[7]),
    .adc_rst_n0(adc_rst_n[0]), .adc_rst_n1(adc_rst_n[1]), .adc_rst_n2(adc_rst_n[2]), .adc_rst_n3(adc_rst_n[3]),
    .adc_rst_n4(adc_rst_n[4]), .adc_rst_n5(adc_rst_n[5]), .adc_rst_n6(adc_rst_n[6]), .adc_rst_n7(adc_rst_n[7]),
    .adc_data0(adc_data[0]), .adc_data1(adc_data[1]), .adc_data2(adc_data[2]), .adc_data3(adc_data[3]),
    .adc_data4(adc_data[4]), .adc_data5(adc_data[5]), .adc_data6(adc_data[6]), .adc_data7(adc_data[7]),
    .out_data0(out_data[0]), .out_data1(out_data[1]), .out_data2(out_data[2]), .out_data3(out_data[3]),
    .out_valid0(out_valid[0]), .out_valid1(out_valid[1]), .out_valid2(out_valid[2]), .out_valid3(out_valid[3]),
    .cfg_in_data(cfg_in_data), .cfg_in_valid(cfg_in_valid), .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data), .cfg_out_valid(cfg_out_valid), .cfg_out_ready(cfg_out_ready),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run control and failures

  string test_name;
  int failures = 0;
  int watchdog_cycles = 20000;
  int cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic note(string message);
    $display("[%0d] %s", cycle, message);
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %s", failures, test_name);
    $finish;
  endtask

  // Clocks

  real period_ns;
  int half_ps = 0;
  int adc_phase_ps [LANES];
  int adc_half_ps [LANES];
  int adc_shift_ps [LANES];
  bit adc_held [LANES];

  initial begin
    core_clk = 1'b0;
    wait (half_ps > 0);
    forever #(half_ps / 1000.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Each ADC clock runs at half the core rate from its own phase, which a shift or a hold moves.
  for (genvar lane = 0; lane < LANES; lane++) begin : adc_clock
    initial begin
      adc_clk[lane] = 1'b0;
      wait (half_ps > 0);
      #((half_ps + adc_phase_ps[lane]) / 1000.0);
      forever begin
        adc_clk[lane] = 1'b1;
        #(adc_half_ps[lane] / 1000.0);
        adc_clk[lane] = 1'b0;
        #(adc_half_ps[lane] / 1000.0);
        if (adc_shift_ps[lane] > 0) begin
          #(adc_shift_ps[lane] / 1000.0);
          adc_shift_ps[lane] = 0;
        end
        while (adc_held[lane])
          #(half_ps / 1000.0);
      end
    end

    always @(negedge adc_clk[lane])
      adc_drive(lane);
  end

  // NCO settings of each lane as the checker applies them

  int unsigned lane_step [LANES];
  int unsigned lane_phase [LANES];

  // ADC stimulus of up to three tones and noise, with frequencies in cycles per ADC sample as fractions

  longint tone_numerator [LANES][3];
  longint tone_denominator [LANES][3];
  real tone_amplitude [LANES][3];
  real tone_phase [LANES][3];
  int noise_amplitude [LANES];
  int unsigned noise_state [LANES];
  longint adc_words [LANES];
  int adc_word_cycle [LANES][HISTORY / 2];
  bit adc_reset_request [LANES];
  bit adc_release_request [LANES];
  longint adc_first_after_release [LANES];

  function automatic byte adc_sample(int lane, longint index);
    real value;
    int level;
    value = 0.0;
    for (int k = 0; k < 3; k++)
      if (tone_amplitude[lane][k] != 0.0)
        value += tone_amplitude[lane][k]
               * $cos(2.0 * PI * ((tone_numerator[lane][k] * index) % tone_denominator[lane][k])
                      / tone_denominator[lane][k] + tone_phase[lane][k]);
    level = round_real(value);
    if (noise_amplitude[lane] > 0) begin
      noise_state[lane] = noise_state[lane] * 1664525 + 1013904223;
      level += int'((noise_state[lane] >> 8) % (2 * noise_amplitude[lane] + 1)) - noise_amplitude[lane];
    end
    return byte'(sat(level, 8));
  endfunction

  task automatic adc_drive(int lane);
    longint word;
    byte earlier;
    byte later;
    if (adc_reset_request[lane]) begin
      adc_rst_n[lane] = 1'b0;
      adc_reset_request[lane] = 0;
    end
    word = adc_words[lane];
    if (adc_release_request[lane]) begin
      adc_rst_n[lane] = 1'b1;
      adc_first_after_release[lane] = word;
      adc_release_request[lane] = 0;
    end
    if (2 * word + 2 > HISTORY) begin
      fail($sformatf("ADC history of lane %0d is full", lane));
      return;
    end
    earlier = adc_sample(lane, 2 * word);
    later = adc_sample(lane, 2 * word + 1);
    adc_history[lane][2 * word] = earlier;
    adc_history[lane][2 * word + 1] = later;
    adc_written[lane] = 2 * word + 2;
    adc_word_cycle[lane][word] = cycle;
    adc_data[lane] = {later, earlier};
    adc_words[lane] = word + 1;
  endtask

  function automatic void set_tone(int lane, int k, real output_frequency, real amplitude, real phase);
    real nco;
    real adc_frequency;
    nco = lane_step[lane] / 4294967296.0;
    adc_frequency = 0.25 + 2.0 * (output_frequency - nco);
    adc_frequency = adc_frequency - $floor(adc_frequency);
    tone_denominator[lane][k] = 1 << 20;
    tone_numerator[lane][k] = longint'(adc_frequency * (1 << 20) + 0.5);
    tone_amplitude[lane][k] = amplitude;
    tone_phase[lane][k] = phase;
  endfunction

  function automatic void set_adc_tone(int lane, int k, longint numerator, longint denominator, real amplitude,
                                       real phase);
    tone_numerator[lane][k] = numerator;
    tone_denominator[lane][k] = denominator;
    tone_amplitude[lane][k] = amplitude;
    tone_phase[lane][k] = phase;
  endfunction

  // Both return on a falling core clock edge, where the bench drives the core-domain inputs
  task automatic adc_reset(int lane);
    adc_reset_request[lane] = 1;
    wait (adc_reset_request[lane] == 0);
    @(negedge core_clk);
  endtask

  task automatic adc_release(int lane);
    adc_release_request[lane] = 1;
    wait (adc_release_request[lane] == 0);
    @(negedge core_clk);
  endtask

  // Configuration stream

  int time_offset;
  int reads_outstanding;
  bit out_throttle;
  int unsigned throttle_state;
  int throttle_percent;
  int last_accept;
  int last_header_accept;

  task automatic cfg_word(logic [31:0] word);
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    #0.001;
    while (cfg_in_ready !== 1'b1) begin
      @(negedge core_clk);
      #0.001;
    end
    last_accept = cycle;
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
  endtask

  task automatic cfg_write_words(int address, int words[$]);
    cfg_word({4'h1, 12'(words.size() - 1), 16'(address)});
    last_header_accept = last_accept;
    foreach (words[k])
      cfg_word(words[k]);
  endtask

  task automatic cfg_write(int address, int value);
    int words[$];
    words.push_back(value);
    cfg_write_words(address, words);
  endtask

  task automatic cfg_read_words(int address, int count, output int words[$], output int header_accept);
    logic [31:0] held;
    bit holding;
    int waited;
    words.delete();
    reads_outstanding++;
    cfg_word({4'h2, 12'(count - 1), 16'(address)});
    header_accept = last_accept;
    holding = 0;
    waited = 0;
    while (words.size() < count) begin
      if (out_throttle) begin
        throttle_state = throttle_state * 1103515245 + 12345;
        cfg_out_ready = ((throttle_state >> 16) % 100) < throttle_percent;
      end else
        cfg_out_ready = 1'b1;
      #0.001;
      if (holding && (cfg_out_valid !== 1'b1 || cfg_out_data !== held))
        fail($sformatf("cfg_out dropped or changed a word under back pressure at address 0x%0h", address));
      holding = 0;
      if (cfg_out_valid === 1'b1 && cfg_out_ready)
        words.push_back(cfg_out_data);
      else if (cfg_out_valid === 1'b1) begin
        holding = 1;
        held = cfg_out_data;
      end
      waited++;
      if (waited > 5000) begin
        fail($sformatf("read of 0x%0h returned %0d of %0d words", address, words.size(), count));
        break;
      end
      @(negedge core_clk);
    end
    cfg_out_ready = 1'b1;
    reads_outstanding--;
  endtask

  task automatic cfg_read(int address, output int value);
    int words[$];
    int header_accept;
    cfg_read_words(address, 1, words, header_accept);
    value = (words.size() > 0) ? words[0] : 0;
  endtask

  task automatic expect_read(int address, int expected, int mask, string what);
    int value;
    cfg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value, expected, mask));
  endtask

  task automatic read_time();
    int words[$];
    int header_accept;
    cfg_read_words(TIME, 1, words, header_accept);
    time_offset = words[0] - (header_accept + 1);
  endtask

  function automatic int bench_cycle(int time_value);
    return time_value - time_offset;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Checker state of each lane

  bit lane_started [LANES];
  bit lane_locked [LANES];
  int lane_t0 [LANES];
  longint lane_first [LANES];
  longint lane_floor [LANES];
  brc_lane_model lane_model [LANES];
  int lane_align [LANES];
  int pending_align [LANES];
  int pending_align_at [LANES];
  int unsigned pending_step [LANES];
  int unsigned pending_phase [LANES];
  int pending_nco_at [LANES];
  int state_set [LANES][$];
  int state_gain [LANES][$];
  int lane_correction [LANES];
  int lane_set [LANES];
  bit lane_unique [LANES];

  // Checker state of each channel

  bit channel_check [CHANNELS];
  bit channel_calibrated [CHANNELS];
  int settle_from [CHANNELS];
  int quiet_from [CHANNELS];
  int record_cycle [CHANNELS][$];
  logic [23:0] record_data [CHANNELS][$];
  int lock_cycle [CHANNELS][$];
  logic [23:0] lock_data [CHANNELS][$];
  int checked [CHANNELS];
  int valid_cycles [CHANNELS];
  bit keep_valid [CHANNELS];
  bit save_spectrum [CHANNELS];
  real spectrum_data [CHANNELS][$];
  real spectrum_model [CHANNELS][$];
  int latency_delta;
  bit latency_known;
  bit tracking;
  int horizon;
  bit monitor_live = 0;
  int core_quiet_from;
  int core_quiet_until;

  function automatic int lane_trim(int lane, int set);
    return set_trim(lane / 2, set, lane[0]);
  endfunction

  function automatic void reset_lane(int lane);
    lane_started[lane] = 0;
    lane_locked[lane] = 0;
    pending_align_at[lane] = 0;
    pending_nco_at[lane] = 0;
  endfunction

  function automatic void forget_trims(int lane);
    state_set[lane].delete();
    state_gain[lane].delete();
  endfunction

  // New trim state of a lane, with its set and the gain of that set and correction
  function automatic void push_state(int lane, int set, int correction);
    lane_set[lane] = set;
    lane_correction[lane] = correction;
    state_set[lane].push_back(set);
    state_gain[lane].push_back(lane_gain(lane_trim(lane, set), correction));
  endfunction

  function automatic void expect_set(int channel, int set);
    push_state(2 * channel, set, lane_correction[2 * channel]);
    push_state(2 * channel + 1, set, lane_correction[2 * channel + 1]);
  endfunction

  function automatic void expect_correction(int lane, int correction);
    push_state(lane, lane_set[lane], correction);
  endfunction

  function automatic int pair_index(int lane, int at);
    return at - LANE_LATENCY - latency_delta - lane_align[lane] - lane_t0[lane];
  endfunction

  function automatic void apply_pending(int lane, int at);
    if (pending_align_at[lane] != 0 && at >= pending_align_at[lane]) begin
      lane_align[lane] = pending_align[lane];
      pending_align_at[lane] = 0;
    end
    if (pending_nco_at[lane] != 0 && at >= pending_nco_at[lane]) begin
      lane_step[lane] = pending_step[lane];
      lane_phase[lane] = pending_phase[lane];
      if (lane_model[lane] != null)
        lane_model[lane].set_nco(lane_step[lane], lane_phase[lane]);
      pending_nco_at[lane] = 0;
    end
  endfunction

  // Both samples of a channel from the lanes' trim states low_state and high_state
  function automatic logic [23:0] predict(int channel, int at, int low_state, int high_state, output bit early);
    int low;
    int high;
    int u_low;
    int u_high;
    logic [127:0] low_half;
    logic [127:0] high_half;
    logic [23:0] result;
    low = 2 * channel;
    high = low + 1;
    u_low = pair_index(low, at);
    u_high = pair_index(high, at);
    lane_model[low].missing = 0;
    lane_model[high].missing = 0;
    low_half = set_half(channel, state_set[low][low_state], 1'b0);
    high_half = set_half(channel, state_set[high][high_state], 1'b1);
    for (int j = 0; j < 2; j++)
      result[12 * j +: 12] = 12'(sat(longint'(lane_model[low].s(2 * u_low + j, low_half, state_gain[low][low_state]))
                                   + lane_model[high].s(2 * u_high + j, high_half, state_gain[high][high_state]), 12));
    early = (u_low < 32) || (u_high < 32) || lane_model[low].missing || lane_model[high].missing;
    return result;
  endfunction

  // Compare one output with the current trims, and on a mismatch with the queued trims. A set change
  // must reach both lanes on the same output pair.
  function automatic void compare(int channel, int at, logic [23:0] data);
    int low;
    int high;
    bit early;
    logic [23:0] expected;
    low = 2 * channel;
    high = low + 1;
    if (state_set[low].size() == 0 || state_set[high].size() == 0) begin
      fail($sformatf("channel %0d valid with no set loaded in the model", channel));
      channel_check[channel] = 0;
      return;
    end
    expected = predict(channel, at, 0, 0, early);
    if (early) begin
      fail($sformatf("channel %0d valid on a pair that needs samples from before the lane started or not yet driven",
                     channel));
      channel_check[channel] = 0;
      return;
    end
    if (data === expected) begin
      checked[channel]++;
      record_model(channel, data, expected);
      return;
    end
    for (int total = 1; total <= 4; total++)
      for (int step_low = 0; step_low <= total; step_low++) begin
        int step_high;
        step_high = total - step_low;
        if (step_low < state_set[low].size() && step_high < state_set[high].size()
            && state_set[low][step_low] == state_set[high][step_high]
            && predict(channel, at, step_low, step_high, early) === data) begin
          repeat (step_low) begin
            void'(state_set[low].pop_front());
            void'(state_gain[low].pop_front());
          end
          repeat (step_high) begin
            void'(state_set[high].pop_front());
            void'(state_gain[high].pop_front());
          end
          checked[channel]++;
          record_model(channel, data, data);
          return;
        end
      end
    fail($sformatf("channel %0d output 0x%06h, model 0x%06h (pairs %0d and %0d, sets %0d/%0d, gains %0d/%0d)",
                   channel, data, expected, pair_index(low, at), pair_index(high, at), state_set[low][0],
                   state_set[high][0], state_gain[low][0], state_gain[high][0]));
    if (failures > 30)
      channel_check[channel] = 0;
  endfunction

  function automatic void record_model(int channel, logic [23:0] data, logic [23:0] expected);
    if (!save_spectrum[channel])
      return;
    for (int j = 0; j < 2; j++) begin
      spectrum_data[channel].push_back(real'($signed(data[12 * j +: 12])));
      spectrum_model[channel].push_back(real'($signed(expected[12 * j +: 12])));
    end
  endfunction

  // Start timing (interface, section Reset behaviour). The bench drives a word on a falling adc_clk edge
  // in core cycle c, one core period before the rising edge that captures it, so the word is written
  // three core periods after it is driven, inside cycle c + 3. Its pointer then passes the synchronizer
  // at the edges that begin cycles c + 4 and c + 5, and x[0] is in the read register in cycle c + 6,
  // where c is the drive cycle of the word holding x[2] and x[3]. Where the edges coincide, the
  // synchronizer and the bench's cycle count may each take the later edge: c + 5 to c + 7. The rule
  // holds for an ADC clock at its nominal rate.
  function automatic void check_start_timing(int lane);
    longint second;
    int lead;
    if (adc_half_ps[lane] != 2 * half_ps)
      return;
    second = lane_first[lane] / 2 + 1;
    if (second >= adc_words[lane]) begin
      fail($sformatf("lane %0d: the word after x[0]'s (ADC word %0d) was never driven", lane, second));
      return;
    end
    lead = lane_t0[lane] - adc_word_cycle[lane][second];
    if (lead < 5 || lead > 7)
      fail($sformatf("lane %0d: x[0] reached the read register %0d cycles after the word holding x[2] was driven (cycle %0d, t0 %0d), not 5 to 7",
                     lane, lead, adc_word_cycle[lane][second], lane_t0[lane]));
  endfunction

  // Which ADC word became x[0] of a lane is found by search. The start latency is uncertain by one core
  // cycle, so x[0] is one of the words written shortly before t0. Each candidate pair of first words, and
  // on the first lock each latency offset, is run through the model against the first valid outputs. One
  // must match all of them, and every later output is then compared without further search.
  function automatic void lock_channel(int channel);
    int lanes [2];
    longint candidates [2][$];
    brc_lane_model models [2][$];
    int values [2][$];
    int deltas[$];
    int entries;
    int hits;
    int matched [2][$];
    int best_delta;
    int best [2];
    logic [127:0] half [2];
    localparam int EARLY = 1 << 20;
    lanes[0] = 2 * channel;
    lanes[1] = 2 * channel + 1;
    entries = lock_cycle[channel].size();
    if (latency_known)
      deltas.push_back(latency_delta);
    else
      deltas = '{0, -1, 1, -2, 2, -3, 3};
    for (int b = 0; b < 2; b++) begin
      int lane;
      lane = lanes[b];
      half[b] = set_half(channel, state_set[lane][0], b[0]);
      if (lane_locked[lane]) begin
        candidates[b].push_back(lane_first[lane]);
        models[b].push_back(lane_model[lane]);
      end else
        for (longint word = adc_words[lane] - 1; word >= 0; word--) begin
          if (adc_word_cycle[lane][word] < lane_t0[lane] - 64)
            break;
          if (adc_word_cycle[lane][word] <= lane_t0[lane] + 2) begin
            brc_lane_model model;
            model = new(lane, 2 * word, lane_step[lane], lane_phase[lane]);
            candidates[b].push_back(2 * word);
            models[b].push_back(model);
          end
        end
    end
    hits = 0;
    foreach (deltas[d]) begin
      latency_delta = deltas[d];
      for (int b = 0; b < 2; b++) begin
        values[b].delete();
        for (int k = 0; k < models[b].size(); k++)
          for (int e = 0; e < entries; e++) begin
            int u;
            u = pair_index(lanes[b], lock_cycle[channel][e]);
            for (int j = 0; j < 2; j++)
              values[b].push_back((u < 32) ? EARLY : models[b][k].s(2 * u + j, half[b], state_gain[lanes[b]][0]));
          end
      end
      for (int k0 = 0; k0 < models[0].size(); k0++)
        for (int k1 = 0; k1 < models[1].size(); k1++) begin
          bit same;
          same = 1;
          for (int e = 0; e < entries && same; e++)
            for (int j = 0; j < 2; j++) begin
              int low_value;
              int high_value;
              low_value = values[0][2 * entries * k0 + 2 * e + j];
              high_value = values[1][2 * entries * k1 + 2 * e + j];
              if (low_value == EARLY || high_value == EARLY
                  || 12'(sat(longint'(low_value) + high_value, 12)) !== lock_data[channel][e][12 * j +: 12])
                same = 0;
            end
          if (same) begin
            if (hits == 0) begin
              best_delta = deltas[d];
              best[0] = k0;
              best[1] = k1;
            end
            hits++;
            if (!(k0 inside {matched[0]}))
              matched[0].push_back(k0);
            if (!(k1 inside {matched[1]}))
              matched[1].push_back(k1);
          end
        end
      if (hits > 0)
        break;
    end
    if (hits == 0) begin
      fail($sformatf("channel %0d: no first words of lanes %0d and %0d (t0 %0d and %0d) give the first outputs, 0x%06h at cycle %0d",
                     channel, lanes[0], lanes[1], lane_t0[lanes[0]], lane_t0[lanes[1]], lock_data[channel][0],
                     lock_cycle[channel][0]));
      channel_check[channel] = 0;
      return;
    end
    latency_delta = best_delta;
    latency_known = 1;
    for (int b = 0; b < 2; b++) begin
      int lane;
      lane = lanes[b];
      if (!lane_locked[lane]) begin
        lane_model[lane] = models[b][best[b]];
        lane_first[lane] = candidates[b][best[b]];
        lane_locked[lane] = 1;
        $display("[%0d] lane %0d: x[0] is ADC word %0d (driven in cycle %0d, t0 %0d), latency %0d + alignment %0d",
                 cycle, lane, lane_first[lane] / 2, adc_word_cycle[lane][lane_first[lane] / 2], lane_t0[lane],
                 LANE_LATENCY + latency_delta, lane_align[lane]);
        // A periodic input can let several start words match; the timing is judged where one does
        if (matched[b].size() == 1)
          check_start_timing(lane);
        if (lane_first[lane] < lane_floor[lane])
          fail($sformatf("lane %0d started on ADC word %0d, before word %0d, the first that may follow its restart",
                         lane, lane_first[lane] / 2, lane_floor[lane] / 2));
        if (lane_unique[lane] && matched[b].size() > 1)
          fail($sformatf("lane %0d: %0d start candidates match the first outputs", lane, matched[b].size()));
      end
    end
    for (int e = 0; e < entries; e++)
      compare(channel, lock_cycle[channel][e], lock_data[channel][e]);
    lock_cycle[channel].delete();
    lock_data[channel].delete();
  endfunction

  function automatic void check_record(int channel, int at, logic [23:0] data);
    int low;
    int high;
    low = 2 * channel;
    high = low + 1;
    apply_pending(low, at);
    apply_pending(high, at);
    if (at >= quiet_from[channel] && at < settle_from[channel]) begin
      fail($sformatf("out_valid%0d is 1 in cycle %0d, before cycle %0d, %0d cycles after its last settling event",
                     channel, at, settle_from[channel], SETTLE));
      return;
    end
    if (!channel_calibrated[channel]) begin
      fail($sformatf("out_valid%0d is 1 before both lanes have LN_ALIGN and LN_NCO_PHASE written since their start",
                     channel));
      return;
    end
    if (!channel_check[channel])
      return;
    if (!lane_locked[low] || !lane_locked[high]) begin
      if (!lane_started[low] || !lane_started[high]) begin
        fail($sformatf("out_valid%0d is 1 while a lane has not reported its start", channel));
        return;
      end
      lock_cycle[channel].push_back(at);
      lock_data[channel].push_back(data);
      if (lock_cycle[channel].size() >= 6)
        lock_channel(channel);
      return;
    end
    compare(channel, at, data);
  endfunction

  // Monitor, sampling every output at the falling edge in the middle of its cycle

  bit valid_seen [CHANNELS];
  int valid_rise [CHANNELS];
  bit measuring;

  always @(negedge core_clk) begin
    if (monitor_live) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (out_valid[c] === 1'b1) begin
          if (!valid_seen[c])
            valid_rise[c] = cycle;
          valid_seen[c] = 1;
          record_cycle[c].push_back(cycle);
          record_data[c].push_back(out_data[c]);
          if (measuring)
            valid_cycles[c]++;
        end else if (out_valid[c] !== 1'b0)
          fail($sformatf("out_valid%0d is %b", c, out_valid[c]));
        else begin
          valid_seen[c] = 0;
          if (keep_valid[c])
            fail($sformatf("out_valid%0d fell where it must stay high", c));
        end
        while (record_cycle[c].size() > 0 && (!tracking || record_cycle[c][0] < horizon)) begin
          check_record(c, record_cycle[c][0], record_data[c][0]);
          void'(record_cycle[c].pop_front());
          void'(record_data[c].pop_front());
        end
      end
      if (reads_outstanding == 0 && cfg_out_valid === 1'b1)
        fail($sformatf("cfg_out_valid with no read outstanding, word 0x%08h", cfg_out_data));
      if (cfg_out_valid !== 1'b0 && cfg_out_valid !== 1'b1)
        fail($sformatf("cfg_out_valid is %b", cfg_out_valid));
      if (cycle >= core_quiet_from && cycle < core_quiet_until) begin
        if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)
          fail("cfg_in_ready or cfg_out_valid is not 0 while the core domain is in reset");
        for (int c = 0; c < CHANNELS; c++)
          if (out_valid[c] !== 1'b0)
            fail($sformatf("out_valid%0d is not 0 while the core domain is in reset", c));
      end
    end
  end

  // Bring-up

  int channel_set [CHANNELS];
  int lane_align_target [LANES];
  int unsigned lane_step_target [LANES];
  int unsigned lane_phase_target [LANES];

  function automatic void default_lanes(int half);
    for (int lane = 0; lane < LANES; lane++) begin
      adc_phase_ps[lane] = (lane * 613 + 137) % (4 * half);
      adc_half_ps[lane] = 2 * half;
      lane_step[lane] = lane[0] ? 32'h4CCC_CCCD + lane * 32'h0013_579B : 32'h3333_3333 + lane * 32'h0024_6801;
      lane_phase[lane] = 32'h1000_0000 * lane + 32'h0123_4567;
      lane_align[lane] = (lane * 5) % 17;
      noise_amplitude[lane] = 3;
      noise_state[lane] = 32'h1234_5678 + lane * 32'h9E37_79B9;
      lane_unique[lane] = 1;
      lane_correction[lane] = 0;
      lane_set[lane] = 0;
      for (int k = 0; k < 3; k++)
        tone_amplitude[lane][k] = 0.0;
      set_tone(lane, 0, lane[0] ? 0.34 + 0.01 * lane : 0.15 + 0.01 * lane, 40.0, 0.4 * lane);
      set_tone(lane, 1, 0.24, 12.0, 0.7 * lane + 0.2);
      set_tone(lane, 2, 0.26, 10.0, 0.3 * lane + 1.1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_set[c] = 5 + 7 * c;
      channel_check[c] = 1;
      channel_calibrated[c] = 0;
      settle_from[c] = 0;
      quiet_from[c] = 0;
      keep_valid[c] = 0;
      save_spectrum[c] = 0;
      valid_seen[c] = 0;
      valid_rise[c] = 0;
      checked[c] = 0;
      valid_cycles[c] = 0;
      record_cycle[c].delete();
      record_data[c].delete();
      lock_cycle[c].delete();
      lock_data[c].delete();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      forget_trims(lane);
      lane_t0[lane] = 0;
      lane_first[lane] = 0;
      lane_floor[lane] = 0;
    end
  endfunction

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      adc_rst_n[lane] = 1'b0;
      adc_data[lane] = '0;
    end
    wait_cycles(24);
    core_rst_n = 1'b1;
    wait_cycles(2);
    monitor_live = 1;
    wait_cycles(2);
    read_time();
  endtask

  task automatic write_sets(int channel, int first, int last);
    int words[$];
    logic [255:0] word;
    for (int set = first; set <= last; set++) begin
      word = set_word(channel, set);
      for (int slice = 0; slice < 8; slice++)
        words.push_back(word[32 * slice +: 32]);
    end
    cfg_write_words(coef_addr(channel, first, 0), words);
  endtask

  // A write accepted in cycle a takes effect in cycle a + 1, so the channel may be valid from a + 193
  function automatic void settle_event(int channel, int accept);
    quiet_from[channel] = accept + 3;
    if (accept + 1 + SETTLE > settle_from[channel])
      settle_from[channel] = accept + 1 + SETTLE;
  endfunction

  // Alignment, NCO step and NCO phase of a lane in one packet, each a settling event of its channel
  task automatic write_lane(int lane);
    int words[$];
    int channel;
    channel = lane / 2;
    words.push_back(lane_align_target[lane]);
    words.push_back(lane_step_target[lane]);
    words.push_back(lane_phase_target[lane]);
    cfg_write_words(ln_addr(lane, LN_ALIGN), words);
    settle_event(channel, last_accept);
    pending_align[lane] = (lane_align_target[lane] > 128) ? 128 : lane_align_target[lane];
    pending_align_at[lane] = last_accept + 3;
    pending_step[lane] = lane_step_target[lane];
    pending_phase[lane] = lane_phase_target[lane];
    pending_nco_at[lane] = last_accept + 3;
  endtask

  task automatic wait_running(int lane);
    int value;
    int polls;
    polls = 0;
    do begin
      cfg_read(ln_addr(lane, LN_STATUS), value);
      polls++;
      if (polls > 200) begin
        fail($sformatf("lane %0d never reports running", lane));
        break;
      end
    end while (value[0] !== 1'b1);
  endtask

  // Start of a running lane, with t0 from LN_START and the earliest word that may be x[0]
  task automatic lane_start(int lane, longint floor_word);
    int value;
    wait_running(lane);
    cfg_read(ln_addr(lane, LN_START), value);
    reset_lane(lane);
    lane_t0[lane] = bench_cycle(value);
    lane_started[lane] = 1;
    lane_floor[lane] = 2 * floor_word;
    if (lane_t0[lane] > cycle || lane_t0[lane] < cycle - 2000)
      fail($sformatf("lane %0d LN_START 0x%08h is not a recent TIME (t0 %0d)", lane, value, lane_t0[lane]));
    if (lane_t0[lane] + 1 + SETTLE > settle_from[lane / 2])
      settle_from[lane / 2] = lane_t0[lane] + 1 + SETTLE;
  endtask

  // Set load, then alignment and NCO of both lanes
  task automatic calibrate(int channel);
    int low;
    int high;
    low = 2 * channel;
    high = low + 1;
    forget_trims(low);
    forget_trims(high);
    expect_set(channel, channel_set[channel]);
    cfg_write(ch_addr(channel, CH_SET), channel_set[channel]);
    wait_loaders();
    write_lane(low);
    write_lane(high);
    expect_read(ln_addr(low, LN_STATUS), 32'h19, 32'h1f, "LN_STATUS after calibration");
    expect_read(ln_addr(high, LN_STATUS), 32'h19, 32'h1f, "LN_STATUS after calibration");
    channel_calibrated[channel] = 1;
  endtask

  task automatic wait_valid(int channel);
    int limit;
    limit = cycle + 3000;
    while (out_valid[channel] !== 1'b1 && cycle < limit)
      @(negedge core_clk);
    @(negedge core_clk);
    if (out_valid[channel] !== 1'b1)
      fail($sformatf("out_valid%0d did not rise", channel));
    else if (valid_rise[channel] != settle_from[channel])
      fail($sformatf("out_valid%0d rose in cycle %0d, not in cycle %0d where its conditions first held", channel,
                     valid_rise[channel], settle_from[channel]));
  endtask

  // Bring-up of the channels in mask, with the NCO steps written before the lanes start
  task automatic bring_up(int mask, int first_set, int last_set);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_align_target[lane] = lane_align[lane];
      lane_step_target[lane] = lane_step[lane];
      lane_phase_target[lane] = lane_phase[lane];
    end
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        write_sets(c, channel_set[c] + first_set, channel_set[c] + last_set);
        write_lane(2 * c);
        write_lane(2 * c + 1);
      end
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane / 2])
        adc_release(lane);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane / 2])
        lane_start(lane, adc_first_after_release[lane] + 1);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        calibrate(c);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        wait_valid(c);
  endtask

  function automatic int channels_checked();
    int total;
    total = 0;
    for (int c = 0; c < CHANNELS; c++)
      total += checked[c];
    return total;
  endfunction

  task automatic expect_checked(int channel, int minimum, string what);
    if (checked[channel] < minimum)
      fail($sformatf("%s: only %0d outputs of channel %0d were checked, %0d expected", what, checked[channel],
                     channel, minimum));
  endtask

  // The loops change sets and corrections, which a poll of CH_SET and LN_CORR reveals.
  // Outputs are checked only up to the start of the last complete poll, so a change is always queued
  // in the model before the output that shows it is compared.

  int tracked_set [CHANNELS];
  int tracked_correction [LANES];
  int loop_channels;

  task automatic track_poll();
    int start;
    int value;
    start = cycle;
    for (int c = 0; c < CHANNELS; c++)
      if (loop_channels[c]) begin
        for (int b = 0; b < 2; b++) begin
          int lane;
          lane = 2 * c + b;
          cfg_read(ln_addr(lane, LN_CORR), value);
          value = int'($signed(value[15:0]));
          if (value != tracked_correction[lane]) begin
            tracked_correction[lane] = value;
            expect_correction(lane, value);
          end
        end
        cfg_read(ch_addr(c, CH_SET), value);
        value = value & 32'h3f;
        if (value != tracked_set[c]) begin
          tracked_set[c] = value;
          expect_set(c, value);
        end
      end
    horizon = start;
  endtask

  task automatic track_begin(int mask);
    loop_channels = mask;
    for (int c = 0; c < CHANNELS; c++) begin
      tracked_set[c] = lane_set[2 * c];
      tracked_correction[2 * c] = lane_correction[2 * c];
      tracked_correction[2 * c + 1] = lane_correction[2 * c + 1];
    end
    horizon = cycle;
    tracking = 1;
  endtask

  task automatic track_end();
    track_poll();
    track_poll();
    tracking = 0;
  endtask

  task automatic track_wait(int count);
    int limit;
    limit = cycle + count;
    while (cycle < limit)
      track_poll();
  endtask

  // Correlator bank readback and its expected words

  int tone_write [TONES];
  int unsigned tone_steps [TONES];
  int corr_delta;
  bit corr_delta_known;

  task automatic read_bank(int lane, int tones, output int words[$]);
    int header_accept;
    cfg_read_words(CORR_RAM + 32 * lane, 2 * tones, words, header_accept);
  endtask

  // Words a window of 2^window cycles gives for a lane and tone, for a periodic lane stream
  function automatic void expected_words(int lane, int tone, int window, int delta, output int word_i,
                                         output int word_q);
    int start;
    int unsigned phase;
    longint sum_i;
    longint sum_q;
    start = cycle - (1 << window) - 60;
    phase = 2 * tone_steps[tone] * int'(start - tone_write[tone] - delta);
    correlate(lane_model[lane], set_half(lane / 2, state_set[lane][0], lane[0]), state_gain[lane][0],
              pair_index(lane, start), 1 << window, phase, tone_steps[tone], sum_i, sum_q);
    word_i = int'(rnd(sum_i, window));
    word_q = int'(rnd(sum_q, window));
  endfunction

  // Compare a bank with the expected words of the channels and tones in the masks. The cycle offset
  // between a pilot phase and the aligned sample it multiplies is not given for the ports, so it is
  // found once from the first bank and held from then on.
  task automatic check_bank(int channel_mask, int tone_mask, int window, int tones, string what);
    int bank [LANES][$];
    int delta_first;
    int delta_last;
    int bad;
    int word_i;
    int word_q;
    for (int lane = 0; lane < LANES; lane++)
      if (channel_mask[lane / 2]) begin
        if (!lane_locked[lane]) begin
          fail($sformatf("%s: lane %0d has no start in the model, so its bank words cannot be checked", what, lane));
          return;
        end
        read_bank(lane, tones, bank[lane]);
      end
    delta_first = corr_delta_known ? corr_delta : 0;
    delta_last = corr_delta_known ? corr_delta : 63;
    for (int delta = delta_first; delta <= delta_last; delta++) begin
      bad = 0;
      for (int lane = 0; lane < LANES && bad == 0; lane++)
        if (channel_mask[lane / 2])
          for (int tone = 0; tone < tones; tone++)
            if (tone_mask[tone]) begin
              expected_words(lane, tone, window, delta, word_i, word_q);
              if (bank[lane][2 * tone] != word_i || bank[lane][2 * tone + 1] != word_q) begin
                bad++;
                if (corr_delta_known)
                  fail($sformatf("%s: lane %0d tone %0d reads I %0d Q %0d, model I %0d Q %0d", what, lane, tone,
                                 bank[lane][2 * tone], bank[lane][2 * tone + 1], word_i, word_q));
              end
            end
      if (bad == 0) begin
        if (!corr_delta_known)
          note($sformatf("correlator pilot phase offset %0d cycles", delta));
        corr_delta = delta;
        corr_delta_known = 1;
        return;
      end
    end
    if (!corr_delta_known) begin
      expected_words(0, 0, window, 0, word_i, word_q);
      fail($sformatf("%s: no pilot phase offset gives the bank; lane 0 tone 0 reads I %0d Q %0d, offset 0 gives I %0d Q %0d",
                     what, bank[0][0], bank[0][1], word_i, word_q));
    end
  endtask

  task automatic corr_sets(output int sets, output int status);
    cfg_read(CORR_STATUS, status);
    sets = status & 32'hffff;
  endtask

  task automatic wait_sets(int count, int limit_cycles, bit track);
    int start_sets;
    int sets;
    int status;
    int limit;
    limit = cycle + limit_cycles;
    corr_sets(start_sets, status);
    do begin
      if (track)
        track_poll();
      else
        wait_cycles(8);
      corr_sets(sets, status);
    end while (sets - start_sets < count && cycle < limit);
    if (sets - start_sets < count)
      fail($sformatf("the correlator completed %0d sets in %0d cycles, %0d expected", sets - start_sets,
                     limit_cycles, count));
  endtask

  task automatic write_tones(int count, real first_frequency, real spacing);
    int words[$];
    for (int k = 0; k < count; k++) begin
      tone_steps[k] = int'(longint'((first_frequency + spacing * k) * 4294967296.0));
      words.push_back(tone_steps[k]);
    end
    cfg_write_words(TONE_STEP, words);
    for (int k = 0; k < count; k++)
      tone_write[k] = last_accept - count + 1 + k;
  endtask

  // FIFO pointers of a lane in words since its start, modulo 16. The writer has written every word
  // driven from x[0]'s word on, one every two core cycles. The reader has taken the word that holds
  // the sample it reads.
  function automatic int write_pointer(int lane, int at);
    longint last;
    last = adc_words[lane] - 1;
    return (int'(last - lane_first[lane] / 2) + (at - 1 - adc_word_cycle[lane][last]) / 2 + 1) % 16;
  endfunction

  function automatic int read_pointer(int lane, int at);
    return ((at - lane_t0[lane]) / 2 + 1) % 16;
  endfunction

  function automatic int pointer_distance(int a, int b);
    int forward;
    forward = (a - b + 16) % 16;
    return (forward > 8) ? 16 - forward : forward;
  endfunction

  // Wait for the cycle in which a reset asserted now reaches the lane's logic, reach cycles later, with
  // the pointers at their targets, or with the write pointer there and the read pointer as near as the
  // lane's fill level allows.
  task automatic wait_pointers(int lane, int write_target, int read_target, int reach);
    int best_cycle;
    int best_error;
    int error;
    int at;
    best_error = 1000;
    best_cycle = cycle + 4;
    for (int k = 4; k < 68; k++) begin
      at = cycle + k + reach;
      error = 16 * pointer_distance(write_pointer(lane, at), write_target)
            + pointer_distance(read_pointer(lane, at), read_target);
      if (error < best_error) begin
        best_error = error;
        best_cycle = cycle + k;
      end
    end
    while (cycle < best_cycle)
      @(negedge core_clk);
    note($sformatf("lane %0d FIFO pointers when the reset acts: write %0d, read %0d", lane,
                   write_pointer(lane, cycle + reach), read_pointer(lane, cycle + reach)));
  endtask

  // Register checks and lane restarts

  task automatic expect_word(int value, int expected, int mask, string what);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, value, expected, mask));
  endtask

  task automatic expect_zeros(int address, int count, string what);
    int words[$];
    int header_accept;
    cfg_read_words(address, count, words, header_accept);
    foreach (words[k])
      if (words[k] !== 0)
        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0", what, address + k, words[k]));
  endtask

  task automatic rw_case(int address, int value, int mask, int expected);
    cfg_write(address, value);
    expect_read(address, expected, mask, $sformatf("write 0x%08h", value));
  endtask

  task automatic wait_loaders();
    int value;
    int polls;
    polls = 0;
    do begin
      cfg_read(STATUS, value);
      polls++;
    end while (value[15:12] != 0 && polls < 200);
    if (value[15:12] != 0)
      fail("a set load never finished");
  endtask

  task automatic expect_gain(int lane, int set, int correction);
    expect_read(ln_addr(lane, LN_GAIN), lane_gain(lane_trim(lane, set), correction), 32'hffff,
                $sformatf("LN_GAIN of lane %0d with set %0d and correction %0d", lane, set, correction));
  endtask

  task automatic expect_drained(int channel);
    for (int b = 0; b < 2; b++)
      if (state_set[2 * channel + b].size() != 1)
        fail($sformatf("lane %0d: %0d queued trim changes never reached the output", 2 * channel + b,
                       state_set[2 * channel + b].size() - 1));
  endtask

  function automatic int adc_phase_now(int lane);
    return adc_phase_ps[lane] % (2 * half_ps);
  endfunction

  // Lane restart with a shift of its ADC clock. The channel must drop out_valid and the lane report a
  // new start, and the first word after the reset rises is always discarded.
  task automatic restart_lane(int lane, int shift_ps);
    int channel;
    channel = lane / 2;
    adc_reset(lane);
    if (shift_ps > 0) begin
      adc_shift_ps[lane] = shift_ps;
      adc_phase_ps[lane] = (adc_phase_ps[lane] + shift_ps) % (4 * half_ps);
    end
    wait_cycles(24);
    channel_calibrated[channel] = 0;
    reset_lane(lane);
    expect_read(ln_addr(lane, LN_STATUS), 0, 32'h19, "LN_STATUS of a lane in ADC reset");
    wait_cycles(16);
    adc_release(lane);
    lane_start(lane, adc_first_after_release[lane] + 1);
  endtask

  // Clear of a lane's FIFO flags (interface, section Register timing). With the data word of the
  // LN_STATUS write accepted in cycle a, a read whose header is accepted in a + CLEAR_READ or later
  // returns both flags as 0, and an earlier one returns them as before. The bench places its read at
  // a + offset.
  task automatic clear_case(int lane, int value, int offset, int set_flags);
    int words[$];
    int header_accept;
    int write_accept;
    int expected;
    cfg_write(ln_addr(lane, LN_STATUS), value);
    write_accept = last_accept;
    if (cycle > write_accept + offset)
      fail($sformatf("lane %0d: cycle a + %0d (%0d) passed before the read after the clear could start", lane,
                     offset, write_accept + offset));
    while (cycle < write_accept + offset)
      @(negedge core_clk);
    cfg_read_words(ln_addr(lane, LN_STATUS), 1, words, header_accept);
    expected = (offset >= CLEAR_READ) ? 0 : set_flags;
    if (header_accept != write_accept + offset)
      fail($sformatf("lane %0d: the LN_STATUS read after the clear was accepted in cycle a + %0d, not a + %0d", lane,
                     header_accept - write_accept, offset));
    else if (words[0][2:1] != expected[2:1])
      fail($sformatf("lane %0d: LN_STATUS underflow %0d, overflow %0d in cycle a + %0d after the clear (a = %0d); expected %0d, %0d",
                     lane, words[0][1], words[0][2], offset, write_accept, expected[1], expected[2]));
  endtask

  // Underflow of a running lane whose ADC clock stops before a rising edge (interface, section Lane
  // ports). The last word written is then the one driven two words before the last driven word, and
  // the read register holds its later sample in cycle u. LN_STATUS shows running and underflow as they
  // are in the cycle of the read header, which the bench places at u + offset.
  task automatic underflow_case(int lane, int offset);
    int channel;
    int words[$];
    int header_accept;
    int stop;
    int expected;
    longint last_word;
    channel = lane / 2;
    if (!lane_locked[lane]) begin
      fail($sformatf("underflow of lane %0d: the bench has not found its x[0]", lane));
      return;
    end
    keep_valid[channel] = 0;
    @(negedge adc_clk[lane]);
    adc_held[lane] = 1;
    wait_cycles(2);
    last_word = adc_words[lane] - 3;
    stop = lane_t0[lane] + int'(2 * last_word + 1 - lane_first[lane]);
    if (cycle >= stop + offset)
      fail($sformatf("lane %0d: cycle u + %0d (%0d) passed before its read could start", lane, offset,
                     stop + offset));
    while (cycle < stop + offset)
      @(negedge core_clk);
    cfg_read_words(ln_addr(lane, LN_STATUS), 1, words, header_accept);
    expected = {offset >= 6, offset <= 1};
    if (header_accept != stop + offset)
      fail($sformatf("lane %0d: the LN_STATUS read was accepted in cycle %0d, not in u + %0d", lane,
                     header_accept, offset));
    else if (words[0][1:0] != expected[1:0])
      fail($sformatf("lane %0d: LN_STATUS running %0d, underflow %0d in cycle u + %0d (u = %0d); expected %0d, %0d",
                     lane, words[0][0], words[0][1], offset, stop, expected[0], expected[1]));
    wait_cycles(12);
    expect_read(ln_addr(lane, LN_STATUS), 32'h02, 32'h03, "LN_STATUS of a lane stopped by an underflow");

    // Restart as after a reset, with the flag cleared
    channel_calibrated[channel] = 0;
    reset_lane(lane);
    adc_held[lane] = 0;
    lane_start(lane, adc_words[lane] - 1);
    clear_case(lane, 32'h02, CLEAR_READ, 32'h02);
    expect_read(ln_addr(lane, LN_STATUS), 32'h01, 32'h07, "LN_STATUS after an underflow and its clear");
    write_lane(lane);
    channel_calibrated[channel] = 1;
    wait_valid(channel);
    wait_cycles(20);
  endtask

  task automatic write_align(int lane, int value);
    cfg_write(ln_addr(lane, LN_ALIGN), value);
    settle_event(lane / 2, last_accept);
    pending_align[lane] = (value > 128) ? 128 : value;
    pending_align_at[lane] = last_accept + 3;
  endtask

  task automatic write_phase(int lane, int unsigned value);
    cfg_write(ln_addr(lane, LN_NCO_PHASE), value);
    settle_event(lane / 2, last_accept);
    pending_step[lane] = lane_step_target[lane];
    pending_phase[lane] = value;
    pending_nco_at[lane] = last_accept + 3;
    lane_phase_target[lane] = value;
  endtask

  // Sustained workload

  task automatic run_workload();
    int window;
    int start;
    real per_cycle;
    real least;
    bring_up(4'hf, -3, 3);

    // Both loops on. The reference lies above the pilots' magnitudes, so the gain loop raises every
    // correction at each swap. The phase term of the pilots stays far below the threshold, so the phase
    // loop runs without stepping the sets.
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_write(ch_addr(c, CH_REF), 32'd2_000_000);
      cfg_write(ch_addr(c, CH_LOOP), 3);
    end
    write_tones(2, 0.24, 0.02);
    cfg_write(LOOP_GAIN, 64);
    cfg_write(LOOP_THRESH, 32'h7fff_ffff);
    cfg_write(CORR_CTRL, 32'h0003_0f61);
    track_begin(4'hf);
    track_wait(500);

    // Steady state
    for (int c = 0; c < CHANNELS; c++)
      valid_cycles[c] = 0;
    start = cycle;
    measuring = 1;
    track_wait(4000);
    measuring = 0;
    window = cycle - start;
    wait_sets(1, 2000, 1);
    track_end();
    for (int lane = 0; lane < LANES; lane++)
      if (tracked_correction[lane] <= 0)
        fail($sformatf("the gain loop never raised LN_CORR of lane %0d", lane));

    // Figures
    least = 1000.0;
    for (int c = 0; c < CHANNELS; c++) begin
      per_cycle = 2.0 * valid_cycles[c] / window;
      if (per_cycle < least)
        least = per_cycle;
      expect_checked(c, 3000, "workload");
    end
    $display("FIGURE samples_per_cycle %0.3f", least);
    $display("FIGURE latency_cycles %0d", LANE_LATENCY + latency_delta);
    if (!latency_known)
      fail("latency was never measured");
    else if (latency_delta != 0)
      fail($sformatf("latency of %0d cycles from the read register to the output, 18 stated",
                     LANE_LATENCY + latency_delta));
    note($sformatf("workload: %0d outputs checked, loops moved LN_CORR to %0d %0d %0d %0d %0d %0d %0d %0d",
                   channels_checked(), tracked_correction[0], tracked_correction[1], tracked_correction[2],
                   tracked_correction[3], tracked_correction[4], tracked_correction[5], tracked_correction[6],
                   tracked_correction[7]));
  endtask

  // Register classes

  task automatic run_regs();
    int words[$];
    int header_accept;
    int value;
    int second_accept;
    int collected;
    int unsigned steps [TONES];
    int unmapped[$];

    // Reset values, every ADC domain still in reset
    cfg_read_words(ID, 4, words, header_accept);
    expect_word(words[0], ID_WORD, -1, "ID");
    expect_word(words[1], 0, -1, "STATUS at reset");
    expect_word(words[2], header_accept + 1 + time_offset, -1, "TIME in a multi-word read");
    expect_word(words[3], 0, -1, "unmapped 0x0003");
    for (int c = 0; c < CHANNELS; c++)
      expect_zeros(ch_addr(c, 0), 16, "channel registers at reset");
    for (int lane = 0; lane < LANES; lane++)
      expect_zeros(ln_addr(lane, 0), 16, "lane registers at reset");
    expect_zeros(CORR_CTRL, 32, "correlator registers at reset");
    unmapped = '{'h0004, 'h00ff, 'h0140, 'h0280, 'h02ff, 'h0304, 'h0320, 'h0400, 'h0fff, 'h1000, 'h1ff7,
                 'h2100, 'h8000, 'hffff};
    foreach (unmapped[k])
      expect_read(unmapped[k], 0, -1, "unmapped or coefficient address");
    expect_zeros('h0ffe, 4, "multi-word read into the coefficient RAM space");

    // Read-write fields
    rw_case(ch_addr(0, CH_LOOP), 32'hffff_fffe, -1, 32'h2);
    rw_case(ch_addr(2, CH_REF), 32'ha5a5_5a5a, -1, 32'ha5a5_5a5a);
    rw_case(ln_addr(5, LN_ALIGN), 127, -1, 127);
    rw_case(ln_addr(5, LN_ALIGN), 128, -1, 128);
    rw_case(ln_addr(5, LN_ALIGN), 129, -1, 128);
    rw_case(ln_addr(5, LN_ALIGN), 255, -1, 128);
    rw_case(LOOP_GAIN, 32'hffff_1234, 32'hffff, 32'h1234);
    rw_case(LOOP_THRESH, 32'hdead_beef, -1, 32'hdead_beef);
    rw_case(CORR_CTRL, 32'habcd_0a21, 32'hffff_0ff1, 32'habcd_0a41);
    rw_case(CORR_CTRL, 32'h0000_00f0, 32'hffff_0ff1, 32'h0000_00c0);
    rw_case(CORR_CTRL, 32'h0000_0070, 32'hffff_0ff1, 32'h0000_0070);
    rw_case(CORR_CTRL, 0, -1, 32'h40);
    for (int lane = 0; lane < LANES; lane++) begin
      words = '{lane * 9 + 3, 32'h89ab_cdef ^ (lane << 24), 32'h1357_9bdf + lane, 32'hffff_0000 | (lane * 4111)};
      cfg_write_words(ln_addr(lane, LN_ALIGN), words);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      words = '{c + 40, c, 32'h0101_0101 * (c + 1)};
      cfg_write_words(ch_addr(c, CH_SET), words);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read_words(ln_addr(lane, LN_ALIGN), 4, words, header_accept);
      expect_word(words[0], lane * 9 + 3, -1, $sformatf("LN_ALIGN of lane %0d", lane));
      expect_word(words[1], 32'h89ab_cdef ^ (lane << 24), -1, $sformatf("LN_NCO_STEP of lane %0d", lane));
      expect_word(words[2], 32'h1357_9bdf + lane, -1, $sformatf("LN_NCO_PHASE of lane %0d", lane));
      expect_word(words[3], lane * 4111, 32'hffff, $sformatf("LN_CORR of lane %0d", lane));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_read_words(ch_addr(c, CH_SET), 3, words, header_accept);
      expect_word(words[0], c + 40, -1, $sformatf("CH_SET of channel %0d", c));
      expect_word(words[1], c, -1, $sformatf("CH_LOOP of channel %0d", c));
      expect_word(words[2], 32'h0101_0101 * (c + 1), -1, $sformatf("CH_REF of channel %0d", c));
    end
    words.delete();
    for (int k = 0; k < TONES; k++) begin
      steps[k] = 32'h0f0f_0f0f * k + 32'h1234_5678;
      words.push_back(steps[k]);
    end
    cfg_write_words(TONE_STEP, words);

    // One packet across CORR_CTRL, a read-only register, unmapped words and the first tones
    words = '{32'h0007_0351, 32'hffff_ffff, 32'h0000_4321, 32'h0000_9999, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12,
              32'h1111_0000, 32'h2222_0000};
    cfg_write_words(CORR_CTRL, words);
    cfg_write(CORR_CTRL, 0);
    expect_read(LOOP_GAIN, 32'h4321, 32'hffff, "LOOP_GAIN from a long packet");
    expect_read(LOOP_THRESH, 32'h9999, -1, "LOOP_THRESH from a long packet");
    expect_read(CORR_STATUS, 0, -1, "CORR_STATUS is read-only");
    expect_zeros('h0304, 12, "unmapped words of a long packet");
    steps[0] = 32'h1111_0000;
    steps[1] = 32'h2222_0000;

    // Back pressure on a read
    out_throttle = 1;
    throttle_percent = 25;
    cfg_read_words(TONE_STEP, TONES, words, header_accept);
    out_throttle = 0;
    for (int k = 0; k < TONES; k++)
      expect_word(words[k], steps[k], -1, $sformatf("TONE_STEP %0d under back pressure", k));

    // Read-only and unmapped writes are dropped
    cfg_read(ln_addr(1, LN_GAIN), value);
    cfg_write(ID, 0);
    cfg_write(STATUS, -1);
    cfg_write(TIME, 0);
    cfg_write(ln_addr(1, LN_GAIN), 32'h1111);
    cfg_write(ln_addr(1, LN_START), 32'h2222);
    cfg_write(CORR_STATUS, -1);
    foreach (unmapped[k])
      cfg_write(unmapped[k], 32'h5a5a_5a5a);
    expect_read(ID, ID_WORD, -1, "ID after a write");
    expect_read(STATUS, 0, -1, "STATUS after a write");
    expect_read(ln_addr(1, LN_GAIN), value, -1, "LN_GAIN after a write");
    expect_read(ln_addr(1, LN_START), 0, -1, "LN_START after a write");
    expect_read(CORR_STATUS, 0, -1, "CORR_STATUS after a write");
    value = time_offset;
    read_time();
    if (time_offset != value)
      fail($sformatf("TIME moved by %0d against the core cycles, or took a write", time_offset - value));
    foreach (unmapped[k])
      expect_read(unmapped[k], 0, -1, "unmapped address after a write");

    // A second read header waits until every word of the first has left
    reads_outstanding += 2;
    cfg_out_ready = 1'b0;
    cfg_word({4'h2, 12'd19, 16'(ID)});
    header_accept = last_accept;
    cfg_in_data = {4'h2, 12'd0, 16'(ID)};
    cfg_in_valid = 1'b1;
    second_accept = -1;
    collected = 0;
    words.delete();
    for (int k = 0; k < 600 && collected < 21; k++) begin
      cfg_out_ready = (cycle > header_accept + 30) && (cycle % 3 != 0);
      #0.001;
      if (cfg_in_valid && cfg_in_ready === 1'b1) begin
        second_accept = cycle;
        if (collected < 19 || (collected == 19 && !(cfg_out_valid === 1'b1 && cfg_out_ready)))
          fail($sformatf("a read header was accepted while %0d words of the previous read were still due",
                         20 - collected));
      end
      if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
        words.push_back(cfg_out_data);
        collected++;
      end
      @(negedge core_clk);
      if (second_accept >= 0)
        cfg_in_valid = 1'b0;
    end
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    reads_outstanding -= 2;
    if (collected != 21)
      fail($sformatf("two queued reads returned %0d of 21 words", collected));
    else begin
      expect_word(words[0], ID_WORD, -1, "ID, first of a held read");
      expect_word(words[2], header_accept + 1 + time_offset, -1, "TIME of a held read");
      for (int k = 3; k < 20; k++)
        expect_word(words[k], 0, -1, "unmapped word of a held read");
      expect_word(words[20], ID_WORD, -1, "ID, the read that waited");
    end

    // Bad headers count and saturate, and the word after one is a header again
    cfg_word(32'h0000_0000);
    cfg_word(32'h3000_0005);
    cfg_word(32'hf123_4567);
    expect_read(STATUS, 3, 32'hff, "bad_headers after three");
    for (int k = 0; k < 260; k++)
      cfg_word(32'h5000_0000 + k);
    expect_read(STATUS, 255, 32'hff, "bad_headers saturates");

    // Set loads, with the alignment of lane 1 keeping the loader busy for 128 cycles
    write_sets(0, 5, 9);
    write_sets(1, 12, 13);
    write_sets(2, 19, 19);
    write_sets(3, 26, 26);
    rw_case(ln_addr(0, LN_ALIGN), 0, -1, 0);
    rw_case(ln_addr(1, LN_ALIGN), 128, -1, 128);
    cfg_write(ln_addr(0, LN_CORR), -1234);
    cfg_write(ln_addr(1, LN_CORR), 0);
    cfg_write(ch_addr(0, CH_SET), 6);
    expect_read(STATUS, 32'h1000, 32'hf000, "loader_busy during a load of channel 0");
    cfg_write(ch_addr(0, CH_SET), 5);
    cfg_write(ch_addr(0, CH_SET), 7);
    wait_loaders();
    expect_read(ch_addr(0, CH_SET), 7, -1, "CH_SET after three writes");
    expect_gain(0, 7, -1234);
    expect_gain(1, 7, 0);
    for (int lane = 2; lane < LANES; lane++)
      cfg_write(ln_addr(lane, LN_CORR), lane * 1000 - 4000);
    cfg_write(ch_addr(3, CH_SET), 26);
    cfg_write(ch_addr(2, CH_SET), 19);
    cfg_write(ch_addr(1, CH_SET), 12);
    wait_loaders();
    for (int lane = 2; lane < LANES; lane++)
      expect_gain(lane, 5 + 7 * (lane / 2), lane * 1000 - 4000);
    // No latency is given for the gain recompute after an LN_CORR write
    cfg_write(ln_addr(3, LN_CORR), 32767);
    cfg_write(ln_addr(4, LN_CORR), -32768);
    wait_cycles(64);
    expect_read(ln_addr(4, LN_CORR), 32'h8000, 32'hffff, "LN_CORR at its negative end");
    expect_gain(3, 12, 32767);
    expect_gain(4, 19, -32768);

    // Slices are held until slice 7 whatever their channel, so slices 0 to 3 of channel 0 set 9 and
    // slices 4 to 7 of channel 1 set 13 make one word in channel 1 set 13
    begin
      logic [255:0] first;
      logic [255:0] second;
      first = set_word(0, 9) ^ {8{32'h0100_0000}};
      second = set_word(1, 13);
      words = '{first[31:0], first[63:32], first[95:64], first[127:96]};
      cfg_write_words(coef_addr(0, 9, 0), words);
      cfg_write(LOOP_GAIN, 7);
      words = '{second[159:128], second[191:160], second[223:192], second[255:224]};
      cfg_write_words(coef_addr(1, 13, 4), words);
      cfg_write(ch_addr(1, CH_SET), 13);
      wait_loaders();
      expect_read(ln_addr(2, LN_GAIN), lane_gain(int'($signed(first[127:120])), -2000), 32'hffff,
                  "LN_GAIN from a set word assembled across channels");
      expect_gain(3, 13, 32767);
    end

    // Underflow from a held ADC clock and overflow from a fast one
    adc_release(2);
    adc_release(6);
    lane_start(2, adc_first_after_release[2] + 1);
    lane_start(6, adc_first_after_release[6] + 1);
    expect_read(ln_addr(2, LN_STATUS), 32'h01, 32'h1f, "LN_STATUS of a running lane");
    expect_read(STATUS, 32'h0000_00ff, 32'h0000_0fff, "STATUS with no channel valid");
    adc_held[2] = 1;
    wait_cycles(40);
    adc_held[2] = 0;
    wait_running(2);
    expect_read(ln_addr(2, LN_STATUS), 32'h03, 32'h07, "underflow after a held ADC clock");
    cfg_write(ln_addr(2, LN_STATUS), 0);
    expect_read(ln_addr(2, LN_STATUS), 32'h02, 32'h06, "writing 0 leaves the flags");
    cfg_write(ln_addr(2, LN_STATUS), 32'h19);
    expect_read(ln_addr(2, LN_STATUS), 32'h02, 32'h06, "writing bits 0, 3 and 4 leaves the flags");
    clear_case(2, 32'h02, CLEAR_READ - 1, 32'h02);
    expect_read(ln_addr(2, LN_STATUS), 32'h01, 32'h07, "writing 1 to bit 1 clears the flags");

    // Two overflows, read at a + 2 and a + 3 after their clears
    for (int k = 0; k < 2; k++) begin
      adc_half_ps[6] = 3 * half_ps / 2;
      wait_cycles(60);
      adc_half_ps[6] = 2 * half_ps;
      expect_read(ln_addr(6, LN_STATUS), 32'h04, 32'h04, "overflow after a fast ADC clock");
      restart_lane(6, 0);
      clear_case(6, 32'h04, CLEAR_READ - 1 + k, 32'h04);
      expect_read(ln_addr(6, LN_STATUS), 32'h01, 32'h07, "writing 1 to bit 2 clears the flags");
    end
    wait_cycles(200);
    expect_read(ln_addr(6, LN_STATUS), 32'h01, 32'h07, "no flag at nominal clock rates");
    expect_read(ln_addr(2, LN_STATUS), 32'h01, 32'h07, "no flag at nominal clock rates");

    coef_collision();
  endtask

  // A coefficient RAM write against the loader's read of the same RAM (interface, section Where requests
  // meet). Set 40 of channel 2 holds an old word and the holding register slices 0 to 6 of a new one.
  // Slice 7 follows a write of CH_SET at 2 to 8 cycles. Exactly one of these writes must meet the read:
  // cfg_in_ready is then low for the cycle after slice 7, and the load has the old word. Earlier
  // writes reach the load, later ones do not, and the RAM holds the new word in every case.
  task automatic coef_collision();
    int correction;
    int words[$];
    int header_accept;
    int set_accept;
    int slice_accept;
    int gain;
    int met;
    bit took_old [9];
    logic [255:0] old_word;
    logic [255:0] new_word;
    cfg_read(ln_addr(4, LN_CORR), correction);
    correction = int'($signed(correction[15:0]));
    met = -1;
    for (int offset = 2; offset <= 8; offset++) begin
      int old_gain;
      int new_gain;
      old_word = set_word(2, 20 + offset);
      new_word = set_word(2, 30 + offset);
      old_gain = lane_gain(set_trim(2, 20 + offset, 1'b0), correction);
      new_gain = lane_gain(set_trim(2, 30 + offset, 1'b0), correction);
      words.delete();
      for (int slice = 0; slice < 8; slice++)
        words.push_back(old_word[32 * slice +: 32]);
      cfg_write_words(coef_addr(2, 40, 0), words);
      words.delete();
      for (int slice = 0; slice < 7; slice++)
        words.push_back(new_word[32 * slice +: 32]);
      cfg_write_words(coef_addr(2, 40, 0), words);

      cfg_write(ch_addr(2, CH_SET), 40);
      set_accept = last_accept;
      while (cycle < set_accept + offset - 1)
        @(negedge core_clk);
      cfg_word({4'h1, 12'd0, 16'(coef_addr(2, 40, 7))});
      cfg_word(new_word[255:224]);
      slice_accept = last_accept;
      cfg_read_words(STATUS, 1, words, header_accept);
      if (slice_accept != set_accept + offset)
        fail($sformatf("slice 7 was accepted %0d cycles after CH_SET, presented at %0d", slice_accept - set_accept,
                       offset));
      else if (header_accept == slice_accept + 2) begin
        if (met >= 0)
          fail($sformatf("coefficient RAM writes %0d and %0d cycles after CH_SET both waited", met, offset));
        met = offset;
      end else if (header_accept != slice_accept + 1)
        fail($sformatf("the word after slice 7 waited %0d cycles", header_accept - slice_accept - 1));
      wait_loaders();
      cfg_read(ln_addr(4, LN_GAIN), gain);
      if ((gain & 32'hffff) == old_gain)
        took_old[offset] = 1;
      else if ((gain & 32'hffff) == new_gain)
        took_old[offset] = 0;
      else
        fail($sformatf("LN_GAIN of lane 4 is %0d after a load, neither the old word's %0d nor the new word's %0d",
                       gain, old_gain, new_gain));
      cfg_write(ch_addr(2, CH_SET), 40);
      wait_loaders();
      expect_gain(4, 30 + offset, correction);
    end
    if (met < 0)
      fail("no coefficient RAM write met the loader's read of its RAM");
    else begin
      note($sformatf("a coefficient RAM write %0d cycles after CH_SET met the loader's read", met));
      for (int offset = 2; offset <= 8; offset++)
        if (took_old[offset] != (offset >= met))
          fail($sformatf("the load had the %s word with slice 7 written %0d cycles after CH_SET, the read met %0d",
                         took_old[offset] ? "old" : "new", offset, met));
    end
  endtask

  // Clear of STATUS.bad_headers (interface, section Register timing). The bench keeps the count that the
  // words accepted so far must leave, in their order of acceptance: a dropped header adds one up to 255,
  // and a write word for STATUS with bit 0 set clears it.

  int headers_expected;

  task automatic drop_header(logic [31:0] word);
    cfg_word(word);
    if (headers_expected < 255)
      headers_expected++;
  endtask

  task automatic status_packet(int address, int words[$]);
    cfg_write_words(address, words);
    foreach (words[k])
      if (16'(address + k) == 16'(STATUS) && (words[k] & 1) != 0)
        headers_expected = 0;
  endtask

  // With next set, the read's header must be accepted in the cycle after the last word. The fields
  // above bits 7:0 are compared where fields is not negative.
  task automatic expect_status(string what, bit next, int fields = -1);
    int words[$];
    int header_accept;
    int previous;
    previous = last_accept;
    cfg_read_words(STATUS, 1, words, header_accept);
    if (next && header_accept != previous + 1)
      fail($sformatf("%s: the STATUS read was accepted %0d cycles after the word before it, not 1", what,
                     header_accept - previous));
    else if ((words[0] & 32'hff) != headers_expected)
      fail($sformatf("%s: bad_headers reads %0d, expected %0d", what, words[0] & 32'hff, headers_expected));
    else if (fields >= 0 && (words[0] & 32'hffff_ff00) != (fields & 32'hffff_ff00))
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h above bad_headers", what, words[0], fields));
  endtask

  // A clearing packet and a dropped header accepted right after its data word, which counts from 0. A
  // read after the clearing data word cannot tell a clear in cycle a + 2 from one in a + 3, so the cycle
  // is checked here: a clear in a + 3 would meet the count of this header.
  task automatic clear_then_drop(logic [31:0] word, string what, int fields = -1);
    int accept;
    status_packet(STATUS, '{1});
    accept = last_accept;
    drop_header(word);
    if (last_accept != accept + 1)
      fail($sformatf("%s: the dropped header was accepted %0d cycles after the clearing data word, not 1", what,
                     last_accept - accept));
    expect_status(what, 1, fields);
  endtask

  // Core reset of the idle block. A word presented as core_rst_n rises is held until cfg_in_ready's
  // first high cycle after the reset and is accepted there.
  task automatic reset_core();
    core_rst_n = 1'b0;
    wait_cycles(3);
    core_quiet_from = cycle + 1;
    core_quiet_until = cycle + 1000;
    wait_cycles(16);
    core_rst_n = 1'b1;
    core_quiet_until = cycle + 2;
    headers_expected = 0;
  endtask

  // Trim loop passes against register writes. Channel 0 runs with an ADC tone on each correlator tone
  // and its outputs are not compared, since the trials load sets and gains that the checker does not
  // follow.

  localparam int PASS_QUIET = 400;
  localparam int PASS_GAIN = 'h1000;

  int pass_reference;

  task automatic pass_bring_up(int tones);
    for (int k = 1; k < 3; k++) begin
      tone_amplitude[0][k] = 0.0;
      tone_amplitude[1][k] = 0.0;
    end
    for (int k = 0; k < tones; k++) begin
      set_tone(0, k + 1, 0.24 + 0.02 * k, 40.0, 0.3 + 1.7 * k);
      set_tone(1, k + 1, 0.24 + 0.02 * k, 40.0, 1.4 - 0.6 * k);
    end
    noise_amplitude[0] = 2;
    noise_amplitude[1] = 2;
    channel_set[0] = 20;
    bring_up(4'b0001, -8, 8);
    channel_check[0] = 0;
    write_tones(tones, 0.24, 0.02);
  endtask

  // Magnitude sums of lanes 0 and 1 over the tones, and the phase term of each tone, from the complete bank
  task automatic pass_sums(int tones, output longint sums [2], output longint terms [2]);
    int words [2][$];
    read_bank(0, tones, words[0]);
    read_bank(1, tones, words[1]);
    sums[0] = 0;
    sums[1] = 0;
    for (int k = 0; k < tones; k++) begin
      for (int b = 0; b < 2; b++)
        sums[b] += magnitude(words[b][2 * k], words[b][2 * k + 1]);
      terms[k] = phase_term(words[0][2 * k], words[0][2 * k + 1], words[1][2 * k], words[1][2 * k + 1]);
    end
  endtask

  task automatic pass_state(output int correction [2], output int set);
    int value;
    for (int b = 0; b < 2; b++) begin
      cfg_read(ln_addr(b, LN_CORR), value);
      correction[b] = int'($signed(value[15:0]));
    end
    cfg_read(ch_addr(0, CH_SET), value);
    set = value & 63;
  endtask

  // Loop registers, then the measure of the correlator's tones that CH_REF is set 2^20 above
  task automatic pass_setup(int ctrl, int tones, int loop);
    longint sums [2];
    longint terms [2];
    cfg_write(CORR_CTRL, ctrl);
    wait_sets(2, 3000, 0);
    pass_sums(tones, sums, terms);
    pass_reference = int'(sums[0]) + (1 << 20);
    cfg_write(CORR_CTRL, ctrl & ~1);
    cfg_write(ch_addr(0, CH_REF), pass_reference);
    cfg_write(LOOP_GAIN, PASS_GAIN);
    cfg_write(LOOP_THRESH, 0);
    cfg_write(ch_addr(0, CH_LOOP), loop);
    note($sformatf("magnitudes %0d %0d, phase terms %0d %0d, CH_REF %0d", sums[0], sums[1], terms[0],
                   tones > 1 ? terms[1] : 0, pass_reference));
    wait_cycles(PASS_QUIET);
  endtask

  // Cycles from a restart of the correlator to the first read of LN_CORR that shows the loop's update
  task automatic pass_find(int ctrl, int poll_from, output int update_at);
    int start [2];
    int set;
    int words[$];
    int header_accept;
    int restart;
    pass_state(start, set);
    cfg_write(CORR_CTRL, ctrl);
    restart = last_accept;
    while (cycle < restart + poll_from)
      @(negedge core_clk);
    update_at = -1;
    while (update_at < 0 && cycle < restart + 2000) begin
      cfg_read_words(ln_addr(0, LN_CORR), 1, words, header_accept);
      if (words.size() == 1 && int'($signed(words[0][15:0])) != start[0])
        update_at = header_accept - restart;
    end
    if (update_at < 0)
      fail("the trim loop did not update LN_CORR within 2000 cycles of the correlator's restart");
    cfg_write(CORR_CTRL, ctrl & ~1);
    wait_cycles(PASS_QUIET);
  endtask

  // A restart of the correlator and one write of data accepted offset cycles after it
  task automatic pass_restart_write(int ctrl, int offset, int address, int value, output int restart);
    cfg_write(CORR_CTRL, ctrl);
    restart = last_accept;
    while (cycle < restart + offset - 1)
      @(negedge core_clk);
    cfg_write(address, value);
    if (last_accept != restart + offset)
      fail($sformatf("a write of 0x%04h was accepted %0d cycles after the restart, not %0d", address,
                     last_accept - restart, offset));
  endtask

  // CORR_CTRL or CH_LOOP written while the trim loop sums channel 0 over tones 0 and 1. The pass must
  // update the channel from both tones, as it does when nothing is written, or leave it alone. A first
  // sweep writes CORR_CTRL = 0 across the swap and the pass's first tones. A write before the swap
  // cancels it, so the first offset with an update finds the swap, and the second sweep sets the phase
  // loop's bit over the tones that follow it. The gain loop alone was on when the pass started.
  task automatic loop_masks();
    localparam int CTRL = 32'h0003_0141;
    longint sums [2];
    longint terms [2];
    int prior [2];
    int after [2];
    int set_before;
    int set_after;
    int expected;
    int update_at;
    int restart;
    int first_update;
    int last_update;
    int cancelled;
    pass_setup(CTRL, 2, 1);
    pass_find(CTRL, 40, update_at);
    note($sformatf("the trim loop's update shows %0d cycles after the restart", update_at));

    first_update = -1;
    last_update = -1;
    cancelled = 0;
    for (int offset = update_at - 100; offset <= update_at - 64; offset += 3) begin
      pass_state(prior, set_before);
      pass_restart_write(CTRL, offset, CORR_CTRL, 0, restart);
      while (cycle < restart + update_at + 20)
        @(negedge core_clk);
      pass_state(after, set_after);
      if (after[0] == prior[0] && after[1] == prior[1]) begin
        cancelled++;
        if (first_update >= 0)
          fail($sformatf("CORR_CTRL = 0 written %0d cycles after the restart stopped the update, one at %0d did not",
                         offset, first_update));
      end else begin
        pass_sums(2, sums, terms);
        for (int b = 0; b < 2; b++) begin
          expected = gain_loop_step(prior[b], pass_reference, sums[b], PASS_GAIN);
          if (after[b] != expected)
            fail($sformatf("CORR_CTRL = 0 written %0d cycles after the restart: lane %0d LN_CORR %0d, expected %0d from the sum %0d of both tones",
                           offset, b, after[b], expected, sums[b]));
        end
        if (first_update < 0)
          first_update = offset;
        last_update = offset;
      end
      wait_cycles(PASS_QUIET);
    end
    if (cancelled == 0 || first_update < 0 || last_update < first_update + 9)
      fail($sformatf("the writes of CORR_CTRL did not span the swap and the first tones: %0d cancelled, updates from %0d to %0d",
                     cancelled, first_update, last_update));
    else
      note($sformatf("CORR_CTRL = 0 written %0d or more cycles after the restart leaves the swap", first_update));

    for (int offset = first_update + 4; offset <= first_update + 22; offset += 3) begin
      pass_state(prior, set_before);
      pass_restart_write(CTRL, offset, ch_addr(0, CH_LOOP), 3, restart);
      cfg_write(CORR_CTRL, CTRL & ~1);
      while (cycle < restart + update_at + 60)
        @(negedge core_clk);
      pass_state(after, set_after);
      pass_sums(2, sums, terms);
      for (int b = 0; b < 2; b++) begin
        expected = gain_loop_step(prior[b], pass_reference, sums[b], PASS_GAIN);
        if (after[b] != expected)
          fail($sformatf("CH_LOOP = 3 written %0d cycles after the restart: lane %0d LN_CORR %0d, expected %0d",
                         offset, b, after[b], expected));
      end
      if (set_after != set_before)
        fail($sformatf("CH_LOOP = 3 written %0d cycles after the restart, in a pass of the gain loop alone, moved CH_SET from %0d to %0d (phase terms %0d %0d)",
                       offset, set_before, set_after, terms[0], terms[1]));
      if (terms[1] == 0)
        fail($sformatf("tone 1's phase term is 0 in the trial at %0d, so a partial terms sum would not show",
                       offset));
      cfg_write(ch_addr(0, CH_LOOP), 1);
      wait_cycles(PASS_QUIET);
    end
  endtask

  // Host writes of CH_SET and of both lanes' LN_CORR in the cycles before the trim loop's update of
  // channel 0, one restart of the correlator for each offset. Each register must read the host's value
  // or the loop's step applied to it, and the sweep must find, for each register, the last write that
  // the step moves next to the first that it leaves alone.
  task automatic loop_writes();
    localparam int CTRL = 32'h0001_0161;
    string names [3] = '{"CH_SET", "LN_CORR of lane 1", "LN_CORR of lane 0"};
    longint sums [2];
    longint terms [2];
    int prior [2];
    int after [2];
    int set_before;
    int set_after;
    int update_at;
    int restart;
    int host [3];
    int moved [3];
    int value [3];
    int accepted [3];
    int last_moved [3];
    int first_kept [3];
    int offsets[$];
    pass_setup(CTRL, 1, 3);
    pass_find(CTRL, 100, update_at);
    note($sformatf("the trim loop's update shows %0d cycles after the restart", update_at));
    offsets = '{update_at - 26, update_at - 18};
    for (int offset = update_at - 10; offset <= update_at - 2; offset++)
      offsets.push_back(offset);
    last_moved = '{-1000, -1000, -1000};
    first_kept = '{1000, 1000, 1000};

    foreach (offsets[n]) begin
      cfg_write(ch_addr(0, CH_SET), 16);
      cfg_write(ln_addr(0, LN_CORR), 0);
      cfg_write(ln_addr(1, LN_CORR), 0);
      wait_cycles(PASS_QUIET);
      host = '{23 + n % 2, -'h2000 - 16 * n, 'h2000 + 16 * n};
      cfg_write(CORR_CTRL, CTRL);
      restart = last_accept;
      while (cycle < restart + offsets[n] - 1)
        @(negedge core_clk);
      cfg_write(ch_addr(0, CH_SET), host[0]);
      accepted[0] = last_accept - restart;
      cfg_write(ln_addr(1, LN_CORR), host[1]);
      accepted[1] = last_accept - restart;
      cfg_write(ln_addr(0, LN_CORR), host[2]);
      accepted[2] = last_accept - restart;
      cfg_write(CORR_CTRL, CTRL & ~1);
      while (cycle < restart + update_at + 20)
        @(negedge core_clk);
      pass_state(after, set_after);
      pass_sums(1, sums, terms);
      value = '{set_after, after[1], after[0]};
      moved[0] = host[0] + (terms[0] > 0) - (terms[0] < 0);
      moved[1] = gain_loop_step(host[1], pass_reference, sums[1], PASS_GAIN);
      moved[2] = gain_loop_step(host[2], pass_reference, sums[0], PASS_GAIN);
      if (terms[0] == 0)
        fail($sformatf("the phase term is 0 in the trial at %0d, so the phase loop takes no step", offsets[n]));
      for (int r = 0; r < 3; r++)
        if (value[r] == host[r])
          first_kept[r] = (accepted[r] < first_kept[r]) ? accepted[r] : first_kept[r];
        else if (value[r] == moved[r]) begin
          last_moved[r] = (accepted[r] > last_moved[r]) ? accepted[r] : last_moved[r];
          if (accepted[r] > first_kept[r])
            fail($sformatf("%s written %0d cycles after the restart took the loop's step, one at %0d did not",
                           names[r], accepted[r], first_kept[r]));
        end else
          fail($sformatf("%s written as %0d %0d cycles after the restart reads %0d, expected %0d or the loop's step to %0d",
                         names[r], host[r], accepted[r], value[r], host[r], moved[r]));
      wait_cycles(PASS_QUIET);
    end
    for (int r = 0; r < 3; r++)
      if (first_kept[r] != last_moved[r] + 1)
        fail($sformatf("the writes of %s did not find the loop's update: the step moved writes up to %0d cycles after the restart and none kept before %0d",
                       names[r], last_moved[r], first_kept[r]));
      else
        note($sformatf("%s written %0d cycles after the restart takes the loop's step, and one cycle later is kept",
                       names[r], last_moved[r]));
  endtask

  // Passes of the phase loop on each of channels 1 to 3, alternately from a set below and a set above
  // the one that the lanes were brought up with, and with the high lane's NCO turned by half a cycle
  // between passes, which turns the phase term's sign. The ADC noise of these lanes is off, so that the
  // sign follows the turn. CH_SET must move one set in the direction of the phase term after each pass,
  // and every channel must step both up and down within four passes, since each has its own step logic.
  task automatic loop_steps();
    int words [2][$];
    int sets_before;
    int sets_after;
    int status;
    int ctrl;
    int value;
    int expected;
    int ups;
    int downs;
    int start;
    longint term;
    for (int c = 1; c < CHANNELS; c++) begin
      channel_set[c] = 20;
      noise_amplitude[2 * c] = 0;
      noise_amplitude[2 * c + 1] = 0;
    end
    bring_up(4'b1110, -4, 4);
    for (int c = 1; c < CHANNELS; c++) begin
      channel_check[c] = 0;
      cfg_write(ch_addr(c, CH_LOOP), 2);
    end
    cfg_write(LOOP_THRESH, 0);
    for (int c = 1; c < CHANNELS; c++) begin
      ctrl = 32'h0001_0081 | (1 << (8 + c));
      ups = 0;
      downs = 0;
      for (int n = 0; n < 4 && (ups == 0 || downs == 0); n++) begin
        start = n % 2 == 0 ? 17 : 23;
        if (n > 0)
          write_phase(2 * c + 1, lane_phase[2 * c + 1] + 32'h8000_0000);
        cfg_write(ch_addr(c, CH_SET), start);
        wait_cycles(PASS_QUIET);
        corr_sets(sets_before, status);
        cfg_write(CORR_CTRL, ctrl);
        wait_sets(1, 3000, 0);
        cfg_write(CORR_CTRL, ctrl & ~1);
        corr_sets(sets_after, status);
        if (sets_after != sets_before + 1)
          fail($sformatf("channel %0d from set %0d: the correlator completed %0d sets, one expected", c, start,
                         sets_after - sets_before));
        wait_cycles(PASS_QUIET);
        read_bank(2 * c, 1, words[0]);
        read_bank(2 * c + 1, 1, words[1]);
        term = phase_term(words[0][0], words[0][1], words[1][0], words[1][1]);
        expected = start + (term > 0) - (term < 0);
        cfg_read(ch_addr(c, CH_SET), value);
        if ((value & 63) != expected)
          fail($sformatf("channel %0d from set %0d: CH_SET %0d after a pass of the phase loop, expected %0d from phase term %0d",
                         c, start, value & 63, expected, term));
        if (expected > start)
          ups++;
        if (expected < start)
          downs++;
        note($sformatf("channel %0d from set %0d: phase term %0d, CH_SET %0d", c, start, term, value & 63));
      end
      if (ups == 0 || downs == 0)
        fail($sformatf("channel %0d stepped up %0d and down %0d times in four passes, so its step logic was not tested both ways",
                       c, ups, downs));
    end
    cfg_write(CORR_CTRL, 0);
  endtask

  task automatic run_loop_pass();
    watchdog_cycles = cycle + 45000;
    pass_bring_up(2);
    loop_masks();
    loop_writes();
    watchdog_cycles = cycle + 30000;
    loop_steps();
  endtask

  // Settling around set loads

  // First set load since the core reset, with every other condition of channel 0 long settled. The
  // load is itself a settling event, so out_valid0 must stay 0 for 192 cycles after it.
  task automatic run_first_load();
    int accept;
    int limit;
    lane_align[0] = 24;
    lane_align[1] = 95;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_align_target[lane] = lane_align[lane];
      lane_step_target[lane] = lane_step[lane];
      lane_phase_target[lane] = lane_phase[lane];
    end
    write_lane(0);
    write_lane(1);
    for (int lane = 0; lane < LANES; lane++)
      adc_release(lane);
    lane_start(0, adc_first_after_release[0] + 1);
    lane_start(1, adc_first_after_release[1] + 1);
    write_lane(0);
    write_lane(1);
    channel_calibrated[0] = 1;
    wait_cycles(300);
    expect_read(STATUS, 0, 32'h0f00, "out_valid before any set load");

    write_sets(0, channel_set[0], channel_set[0]);
    expect_set(0, channel_set[0]);
    cfg_write(ch_addr(0, CH_SET), channel_set[0]);
    accept = last_accept;
    settle_event(0, accept);
    note($sformatf("CH_SET of channel 0 accepted, out_valid0 may rise from cycle %0d", settle_from[0]));

    // The load itself takes a few tens of cycles plus the alignment gap
    limit = settle_from[0] + 32 + lane_align[1] - lane_align[0];
    while (cycle < settle_from[0])
      @(negedge core_clk);
    while (out_valid[0] !== 1'b1 && cycle < limit)
      @(negedge core_clk);
    @(negedge core_clk);
    if (out_valid[0] !== 1'b1)
      fail($sformatf("out_valid0 did not rise by cycle %0d after the first set load", limit));
    else
      note($sformatf("out_valid0 rose in cycle %0d", valid_rise[0]));
    wait_cycles(400);
    expect_drained(0);
    expect_checked(0, 300, "after the first set load");
  endtask

  // An LN_ALIGN write of one lane while a set load of channel 0 waits to load its later lane, written
  // offset cycles after the CH_SET data word. Every valid output after it must come from one set in
  // both lanes, and out_valid0 rises 192 cycles after the write.
  task automatic align_in_load(int set, int lane, int value, int offset);
    int accept;
    expect_set(0, set);
    cfg_write(ch_addr(0, CH_SET), set);
    accept = last_accept;
    while (cycle < accept + offset - 1)
      @(negedge core_clk);
    write_align(lane, value);
    note($sformatf("set %0d: LN_ALIGN of lane %0d = %0d accepted %0d cycles after CH_SET", set, lane, value,
                   last_accept - accept));
    wait_loaders();
    wait_valid(0);
    wait_cycles(400);
    expect_drained(0);
  endtask

  // The sign-off takes twelve bench runs at most, so this run starts from the first-load case and
  // covers both. The first lane is loaded about 20 cycles after the CH_SET data word. The writes
  // shorten the wait, turn the order of the lanes, lengthen the wait, give the waiting lane a large
  // alignment early in a long wait, and move the lane loaded first.
  task automatic run_align_in_load();
    run_first_load();
    write_sets(0, 6, 6);
    write_align(0, 11);
    write_align(1, 116);
    wait_valid(0);
    keep_valid[0] = 1;
    expect_set(0, 6);
    cfg_write(ch_addr(0, CH_SET), 6);
    wait_loaders();
    wait_cycles(300);
    keep_valid[0] = 0;
    expect_drained(0);

    align_in_load(5, 0, 83, 26);
    align_in_load(6, 0, 128, 24);
    align_in_load(5, 1, 0, 24);
    align_in_load(6, 1, 100, 22);
    align_in_load(5, 0, 110, 22);
    expect_checked(0, 1800, "around alignment writes during set loads");
  endtask

  // Correlator windows at the edges of out_valid

  localparam int EDGE_CTRL = 32'h0001_0141;
  localparam int EDGE_CYCLES = 16;

  bit edge_logging = 0;
  bit edge_valid [int];

  always @(negedge core_clk)
    if (edge_logging)
      edge_valid[cycle] = out_valid[0] === 1'b1;

  // Words of channel 0's lanes for a window whose first pair is in the output register in cycle start.
  // Tone 0 has a step of 0, so the sums do not depend on the pilot phase offset.
  function automatic bit edge_match(int start, int words[$]);
    longint sum_i;
    longint sum_q;
    for (int lane = 0; lane < 2; lane++) begin
      correlate(lane_model[lane], set_half(0, state_set[lane][0], lane[0]), state_gain[lane][0],
                pair_index(lane, start), EDGE_CYCLES, 0, 0, sum_i, sum_q);
      if (words[32 * lane] != int'(rnd(sum_i, 4)) || words[32 * lane + 1] != int'(rnd(sum_q, 4)))
        return 0;
    end
    return 1;
  endfunction

  // Rewrite of lane 0's NCO phase, which takes out_valid0 low for a settling time and leaves the data as it was
  task automatic edge_drop(int at);
    while (cycle < at - 1)
      @(negedge core_clk);
    write_phase(0, lane_phase_target[0]);
    if (last_accept != at)
      fail($sformatf("the LN_NCO_PHASE write was accepted in cycle %0d, not %0d", last_accept, at));
  endtask

  // Restart, and the count of sets after it. The count is read only after the restart, since a swap
  // pending before it may still complete.
  task automatic edge_restart(int at, output int sets);
    int status;
    while (cycle < at - 1)
      @(negedge core_clk);
    cfg_write(CORR_CTRL, EDGE_CTRL);
    if (last_accept != at)
      fail($sformatf("the CORR_CTRL write was accepted in cycle %0d, not %0d", last_accept, at));
    corr_sets(sets, status);
  endtask

  // Start cycle of the window that gave the complete bank, searched from first to the present, once a
  // set has completed since sets read before
  task automatic edge_window(int first, int sets, string what, output int start);
    int words[$];
    int header_accept;
    int now_sets;
    int status;
    int found;
    int limit;
    limit = cycle + 600;
    do
      corr_sets(now_sets, status);
    while (now_sets == sets && cycle < limit);
    start = -1;
    if (now_sets == sets) begin
      fail($sformatf("%s: no set completed within 600 cycles", what));
      return;
    end
    cfg_read_words(CORR_RAM, 34, words, header_accept);
    found = 0;
    for (int s = first; s <= header_accept - EDGE_CYCLES; s++)
      if (edge_match(s, words)) begin
        found++;
        start = s;
      end
    if (found != 1) begin
      fail($sformatf("%s: %0d windows from cycle %0d to %0d give the stored words", what, found, first,
                     header_accept - EDGE_CYCLES));
      start = -1;
      return;
    end
    note($sformatf("%s: the stored window begins in cycle %0d", what, start));
    for (int k = 0; k < EDGE_CYCLES; k++)
      if (!edge_valid.exists(start + k) || !edge_valid[start + k]) begin
        fail($sformatf("%s: the stored window of cycles %0d to %0d holds cycle %0d, in which out_valid0 is 0", what,
                       start, start + EDGE_CYCLES - 1, start + k));
        break;
      end
  endtask

  // Channel 0, tone 0 and W = 4. A first restart finds the cycles from a restart to the start of one of
  // its windows, which then places a later restart's window on a chosen cycle: the last cycle before
  // out_valid0 rises, the cycle of the rise, and the last cycle before it falls.
  task automatic run_corr_valid();
    int sets;
    int rise;
    int drop;
    int fall_delay;
    int lead;
    int restart;
    int start;
    bring_up(4'b0001, 0, 0);
    wait_cycles(20);
    for (int lane = 0; lane < 2; lane++)
      if (!lane_locked[lane]) begin
        fail($sformatf("lane %0d has no start in the model, so its bank words cannot be checked", lane));
        return;
      end
    cfg_write(TONE_STEP, 0);
    edge_logging = 1;

    // Window schedule
    edge_drop(cycle + 4);
    rise = settle_from[0];
    edge_restart(rise - 60, sets);
    edge_window(rise - 60, sets, "first window after a rise", start);
    if (start < 0)
      return;
    lead = start - (rise - 60);

    // Window from the last cycle before the rise, with out_valid0 taken low again before the next one ends
    edge_drop(cycle + 4);
    rise = settle_from[0];
    edge_restart(rise - 1 - lead, sets);
    edge_drop(rise + 20);
    drop = last_accept;
    edge_window(rise - 1 - lead, sets, "window from the cycle before the rise", start);
    fall_delay = 0;
    for (int at = drop; at < drop + 8 && fall_delay == 0; at++)
      if (edge_valid.exists(at) && !edge_valid[at])
        fall_delay = at - drop;
    if (fall_delay == 0) begin
      fail("out_valid0 did not fall within 8 cycles of the LN_NCO_PHASE write");
      return;
    end

    // Window from the cycle of the rise
    wait_cycles(40);
    edge_drop(cycle + 4);
    rise = settle_from[0];
    edge_restart(rise - lead, sets);
    edge_drop(rise + 20);
    edge_window(rise - lead, sets, "window from the cycle of the rise", start);
    if (start >= 0 && start != rise)
      fail($sformatf("the window from cycle %0d, where out_valid0 rose, was discarded", rise));

    // Window to the last cycle before a fall
    wait_cycles(100);
    restart = cycle + 4;
    edge_restart(restart, sets);
    drop = restart + lead + EDGE_CYCLES - fall_delay;
    edge_drop(drop);
    wait_cycles(60);
    edge_window(restart, sets, "window to the cycle before the fall", start);
    if (start >= 0 && start != drop + fall_delay - EDGE_CYCLES)
      fail($sformatf("the window of cycles %0d to %0d, the last before out_valid0 fell, was discarded",
                     drop + fall_delay - EDGE_CYCLES, drop + fall_delay - 1));
    edge_logging = 0;
    expect_checked(0, 300, "correlator windows at out_valid edges");
  endtask

  // Lane underflows at several phases of each ADC clock

  localparam int UNDERFLOW_PHASES = 3;

  // Run up to the rising ADC edge after which the falling one drives the word that leaves the FIFO's
  // write pointer at pointer once the clock is held, so pointer words since the lane's start, modulo 16
  task automatic reach_pointer(int lane, int pointer);
    longint first_word;
    first_word = lane_first[lane] / 2;
    do
      @(posedge adc_clk[lane]);
    while ((adc_words[lane] - 1 - first_word) % 16 != pointer);
  endtask

  // Underflow case with the clock held at a write pointer, and the ADC clock moved by shift_ps while it
  // stands
  task automatic pointer_underflow(int lane, int pointer, int shift_ps, int offset);
    if (!lane_locked[lane]) begin
      fail($sformatf("underflow of lane %0d: the bench has not found its x[0]", lane));
      return;
    end
    reach_pointer(lane, pointer);
    if (shift_ps > 0) begin
      adc_shift_ps[lane] = shift_ps;
      adc_phase_ps[lane] = (adc_phase_ps[lane] + shift_ps) % (4 * half_ps);
    end
    note($sformatf("lane %0d held with its FIFO write pointer at %0d, ADC phase %0d ps", lane, pointer,
                   adc_phase_now(lane)));
    underflow_case(lane, offset);
  endtask

  // Each lane stops on the underflow of a held ADC clock at three phases, twice with its write pointer at
  // zero by wrapping
  task automatic underflow_phases();
    int offsets [4] = '{1, 2, 5, 6};
    int pointers [UNDERFLOW_PHASES] = '{0, 15, 0};
    watchdog_cycles = 20000 + cycle;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < UNDERFLOW_PHASES; k++)
        pointer_underflow(lane, pointers[k], (k > 0) ? 2 * half_ps / UNDERFLOW_PHASES : 0, offsets[(lane + k) % 4]);
  endtask

  // A core reset while lane 0's ADC clock stands with its write pointer at zero. The lane must restart
  // on a word captured after the clock runs again.
  task automatic held_core_reset();
    longint floor_word [LANES];
    reach_pointer(0, 0);
    @(negedge adc_clk[0]);
    adc_held[0] = 1;
    wait_cycles(4);
    core_rst_n = 1'b0;
    wait_cycles(3);
    for (int c = 0; c < CHANNELS; c++)
      channel_calibrated[c] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      reset_lane(lane);
      forget_trims(lane);
      lane_correction[lane] = 0;
    end
    core_quiet_from = cycle + 1;
    core_quiet_until = cycle + 1000;
    wait_cycles(16);
    core_rst_n = 1'b1;
    core_quiet_until = cycle + 2;
    headers_expected = 0;
    for (int lane = 0; lane < LANES; lane++)
      floor_word[lane] = adc_words[lane];
    floor_word[0] = adc_words[0] - 1;

    // The reader must wait for the writer to see its stop, which takes the clock running again
    wait_cycles(40);
    adc_held[0] = 0;
    read_time();
    for (int lane = 0; lane < LANES; lane++)
      lane_start(lane, floor_word[lane]);
    for (int c = 0; c < CHANNELS; c++)
      calibrate(c);
    for (int c = 0; c < CHANNELS; c++)
      wait_valid(c);
    wait_cycles(100);
    for (int c = 0; c < CHANNELS; c++)
      expect_checked(c, 50, "after the core reset with lane 0's ADC clock held");
  endtask

  task automatic run_status_clear();
    int words[$];
    int header_accept;
    int accept;
    int valid_fields;
    int time_before;
    int neighbours[$];
    int checked_before [CHANNELS];
    headers_expected = 0;

    // Identifier and metal revision
    cfg_read_words(ID, 2, words, header_accept);
    expect_word(words[0], ID_WORD, -1, "ID, block identifier and revision 0x03");
    expect_word(words[1], 0, -1, "STATUS at reset");

    // A clearing packet from cfg_in_ready's first cycle after a core reset, its data word in the next
    // cycle, and a count from 0 after it
    drop_header(32'h0000_0001);
    drop_header(32'h3fff_0001);
    expect_status("two dropped headers before a core reset", 0);
    reset_core();
    status_packet(STATUS, '{1});
    note($sformatf("the clearing header after the core reset was accepted in cycle %0d", last_header_accept));
    expect_status("a clear from the first cycle after the core reset", 1, 0);
    drop_header(32'hf000_0000);
    expect_status("a dropped header after that clear", 1);

    // A dropped header in cfg_in_ready's first cycle after a core reset, cleared by the next packet
    reset_core();
    drop_header(32'h0000_0001);
    status_packet(STATUS, '{1});
    expect_status("a clear of a header dropped in the first cycle after the core reset", 1);
    read_time();

    // Writes that leave the count: STATUS with bit 0 clear, packets whose word with bit 0 set is for
    // ID or TIME, and 1 written to each address one bit away from STATUS
    drop_header(32'h0000_0000);
    drop_header(32'h3000_0005);
    drop_header(32'h7fff_0001);
    drop_header(32'hc001_0001);
    drop_header(32'hffff_ffff);
    expect_status("five dropped headers", 0, 0);
    status_packet(STATUS, '{32'hffff_fffe});
    expect_status("a STATUS write with bit 0 clear", 1, 0);
    status_packet(STATUS, '{0});
    status_packet(STATUS, '{0, 1});
    status_packet(ID, '{1, 0});
    expect_status("STATUS words with bit 0 clear in longer packets", 1);
    neighbours = '{'h0000, 'h0003, 'h0005, 'h0009, 'h0011, 'h0021, 'h0041, 'h0081, 'h0101, 'h0201, 'h0401,
                   'h0801, 'h1001, 'h2001, 'h4001, 'h8001};
    foreach (neighbours[k]) begin
      status_packet(neighbours[k], '{1});
      expect_status($sformatf("1 written to 0x%04h", neighbours[k]), 1);
    end
    // 0x0101 is CH_LOOP of channel 0
    cfg_write(ch_addr(0, CH_LOOP), 0);

    // Reads leave the count too
    cfg_read_words(ID, 3, words, header_accept);
    expect_word(words[1], headers_expected, 32'hff, "bad_headers in a read from ID");
    expect_status("bad_headers after two reads", 0);

    // A count saturated at 255, cleared, and counting again from 0
    for (int k = 0; k < 260; k++)
      drop_header(32'h4000_0000 + 32'h0101 * k);
    expect_status("bad_headers saturates", 0);
    status_packet(STATUS, '{1});
    expect_status("the saturated count cleared", 1);
    drop_header(32'h8000_0001);
    expect_status("one dropped header after the clear of a saturated count", 1);
    drop_header(32'h9000_0002);
    drop_header(32'ha000_0003);
    expect_status("three dropped headers after the clear of a saturated count", 1);
    for (int k = 0; k < 260; k++)
      drop_header(32'hf000_0000 - 32'h0101 * k);
    expect_status("bad_headers saturates again", 0);
    clear_then_drop(32'h7000_0000, "a dropped header right after the clear of a saturated count");

    // The rest runs with every channel valid and its outputs checked
    bring_up(4'hf, 0, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      keep_valid[c] = 1;
      checked_before[c] = checked[c];
    end
    valid_fields = 32'h0000_0f00;
    wait_cycles(200);
    cfg_read_words(ID, 1, words, header_accept);
    expect_word(words[0], ID_WORD, -1, "ID while the channels run");

    // Other fields of STATUS ignore a write, with bit 0 clear and with it set
    expect_status("bad_headers while the channels run", 0, valid_fields);
    status_packet(STATUS, '{32'hffff_fffe});
    expect_status("every bit but bit 0 written to STATUS", 1, valid_fields);
    status_packet(STATUS, '{32'hffff_ffff});
    expect_status("every bit written to STATUS", 1, valid_fields);

    // A clear between other packets, with a dropped header after it
    drop_header(32'h0000_1234);
    drop_header(32'h5000_0001);
    drop_header(32'he123_4567);
    cfg_write(ch_addr(1, CH_REF), 32'h0012_3456);
    status_packet(STATUS, '{1});
    cfg_write(LOOP_THRESH, 32'h0000_7777);
    time_before = time_offset;
    read_time();
    if (time_offset != time_before)
      fail($sformatf("TIME moved by %0d against the core cycles around the clear", time_offset - time_before));
    drop_header(32'h6000_0000);
    cfg_write(LOOP_GAIN, 32'h0000_0042);
    expect_read(ch_addr(1, CH_REF), 32'h0012_3456, -1, "CH_REF written before the clear");
    expect_read(LOOP_THRESH, 32'h0000_7777, -1, "LOOP_THRESH written after the clear");
    expect_status("a clear between other packets and one dropped header after it", 0, valid_fields);

    // A dropped header accepted just before the clearing header is cleared with the rest
    drop_header(32'h0000_0002);
    drop_header(32'h0000_0003);
    expect_status("two dropped headers", 0);
    drop_header(32'hb000_0001);
    accept = last_accept;
    status_packet(STATUS, '{1});
    if (last_header_accept != accept + 1)
      fail($sformatf("the clearing header was accepted %0d cycles after the dropped header, not 1",
                     last_header_accept - accept));
    expect_status("a dropped header just before the clearing packet", 1);

    // A dropped header accepted right after the clearing data word
    drop_header(32'h0000_0004);
    drop_header(32'h0000_0005);
    drop_header(32'h0000_0006);
    expect_status("three dropped headers", 0);
    clear_then_drop(32'hd000_0001, "a dropped header right after the clearing data word", valid_fields);

    // Packets that pass over STATUS: from ID, and from 0xffff across the wrap
    drop_header(32'h0000_0007);
    drop_header(32'h0000_0008);
    status_packet(ID, '{0, 1, 0});
    expect_status("a clear by a packet from ID to TIME", 1);
    drop_header(32'h0000_0009);
    status_packet(ID, '{32'h4252_4302, 32'h8000_0001});
    expect_status("a clear by a packet from ID that ends at STATUS", 1);
    drop_header(32'h0000_000a);
    drop_header(32'h0000_000b);
    status_packet('hffff, '{1, 0, 32'h0000_0003, 1});
    expect_status("a clear by a packet from 0xffff across the address wrap", 1);
    cfg_read_words(ID, 2, words, header_accept);
    expect_word(words[0], ID_WORD, -1, "ID after the clears");
    expect_word(words[1], valid_fields, -1, "STATUS after the clears");

    wait_cycles(200);
    for (int c = 0; c < CHANNELS; c++) begin
      keep_valid[c] = 0;
      if (checked[c] - checked_before[c] < 400)
        fail($sformatf("only %0d outputs of channel %0d were checked around the clears", checked[c] - checked_before[c],
                       c));
    end
  endtask

  // Reset of the core domain alone in mid-traffic

  task automatic run_core_reset();
    int release_cycle;
    longint floor_word [LANES];
    // After a core reset the lanes restart before the host can write an NCO step, so this run keeps
    // every step at zero and the phase accumulation is the same however the step is written.
    for (int lane = 0; lane < LANES; lane++)
      lane_step[lane] = 0;
    bring_up(4'hf, 0, 0);
    wait_cycles(300);
    cfg_word(32'h0000_0000);
    cfg_word(32'h0000_0000);
    cfg_write(LOOP_GAIN, 32'h77);
    cfg_write(ln_addr(3, LN_CORR), 555);
    expect_set(1, channel_set[1]);
    wait_cycles(200);
    wait_pointers(0, 13, 9, 3);
    core_rst_n = 1'b0;
    wait_cycles(3);
    for (int c = 0; c < CHANNELS; c++)
      channel_calibrated[c] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      reset_lane(lane);
      forget_trims(lane);
      lane_correction[lane] = 0;
    end
    core_quiet_from = cycle + 1;
    core_quiet_until = cycle + 1000;
    wait_cycles(16);

    // A word presented with the rising reset waits for the synchronizer
    core_rst_n = 1'b1;
    release_cycle = cycle;
    core_quiet_until = cycle + 2;
    for (int lane = 0; lane < LANES; lane++)
      floor_word[lane] = adc_words[lane];
    cfg_write(LOOP_GAIN, 32'h1357);
    note($sformatf("the word presented as core_rst_n rose was accepted %0d cycles later",
                   last_header_accept - release_cycle));
    if (last_header_accept < release_cycle + 2)
      fail($sformatf("a word was accepted %0d cycles after core_rst_n rose", last_header_accept - release_cycle));
    read_time();
    expect_read(LOOP_GAIN, 32'h1357, 32'hffff, "a write in the first cycle after the core reset");
    expect_read(STATUS, 0, 32'hff, "bad_headers after the core reset");
    expect_read(ID, ID_WORD, -1, "ID after the core reset");
    expect_read(ln_addr(3, LN_CORR), 0, -1, "LN_CORR after the core reset");
    expect_read(ch_addr(1, CH_SET), 0, -1, "CH_SET after the core reset");
    expect_read(ln_addr(0, LN_ALIGN), 0, -1, "LN_ALIGN after the core reset");
    expect_read(CORR_STATUS, 0, -1, "CORR_STATUS after the core reset");
    if (time_offset + cycle > 200 || time_offset + cycle < 0)
      fail($sformatf("TIME is %0d after the core reset", time_offset + cycle));

    // The lanes restart by themselves on words written after the reset
    for (int lane = 0; lane < LANES; lane++)
      lane_start(lane, floor_word[lane]);
    for (int c = 0; c < CHANNELS; c++)
      calibrate(c);
    for (int c = 0; c < CHANNELS; c++)
      wait_valid(c);
    wait_cycles(400);
    for (int c = 0; c < CHANNELS; c++)
      expect_checked(c, 500, "after the core reset");
    held_core_reset();
  endtask

  // scan_en at 1 for a while with the core clock running and the design out of reset, as in a shift at
  // the functional rate. It opens every SRAM port's clock gate, and the registers then load whatever
  // their inputs hold, so the outputs are not judged until a core reset has acted again.
  task automatic run_scan_gates();
    monitor_live = 0;
    scan_en = 1'b1;
    wait_cycles(64);
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    wait_cycles(4);
    core_quiet_from = cycle;
    core_quiet_until = cycle + 1000;
    monitor_live = 1;
    wait_cycles(12);
    core_rst_n = 1'b1;
    core_quiet_until = cycle + 2;
    wait_cycles(2);
    read_time();
    expect_read(ID, 32'h4252_4300, 32'hffff_ff00, "ID after the cycles with scan_en at 1");
    expect_read(STATUS, 0, 32'hff, "bad_headers after the cycles with scan_en at 1");
    wait_cycles(64);
  endtask

  // Reset of one ADC domain alone in mid-traffic, and its restart at another clock phase

  task automatic run_adc_reset();
    int underflow_offsets [4] = '{1, 2, 5, 6};
    int checked_before;
    bring_up(4'hf, 0, 0);
    wait_cycles(300);
    keep_valid[0] = 1;
    keep_valid[2] = 1;
    keep_valid[3] = 1;
    wait_pointers(3, 13, 9, 5);
    restart_lane(3, 3 * half_ps / 2 + 100);

    // The alignment alone does not bring the channel back
    write_align(3, lane_align[3] + 1);
    wait_cycles(400);
    expect_read(ln_addr(3, LN_STATUS), 32'h09, 32'h1f, "LN_STATUS with only the alignment written");
    write_phase(3, lane_phase[3] + 32'h1234_5678);
    channel_calibrated[1] = 1;
    wait_valid(1);
    wait_cycles(400);

    // A second restart of the low lane of another channel, at its old phase
    keep_valid[2] = 0;
    restart_lane(4, 0);
    write_lane(4);
    channel_calibrated[2] = 1;
    wait_valid(2);
    wait_cycles(300);
    for (int c = 0; c < CHANNELS; c++) begin
      keep_valid[c] = 0;
      expect_checked(c, 600, "around the ADC resets");
    end

    // Running falls in cycle u + 2 and the underflow flag rises in u + 6
    checked_before = checked[0];
    foreach (underflow_offsets[k])
      underflow_case(0, underflow_offsets[k]);
    wait_cycles(200);
    if (checked[0] - checked_before < 300)
      fail($sformatf("only %0d outputs of channel 0 were checked around the underflows", checked[0] - checked_before));
    underflow_phases();
  endtask

  // Alignments at the ends of the skew buffer, and set changes across them

  task automatic run_align();
    int first [LANES];
    int second [LANES];
    first = '{0, 125, 126, 0, 0, 127, 128, 0};
    second = '{125, 0, 0, 126, 127, 0, 0, 128};
    for (int lane = 0; lane < LANES; lane++)
      lane_align[lane] = first[lane];
    // Channel 1 runs near full scale. A clipped tone at a quarter of the ADC rate, moved to half the
    // output rate, saturates the channel sum once set 63 is loaded.
    set_tone(2, 0, 0.16, 150.0, 0.0);
    lane_step[3] = 32'h8000_0000;
    set_adc_tone(3, 0, 1, 4, 180.0, PI / 4.0);
    tone_amplitude[3][1] = 0.0;
    tone_amplitude[3][2] = 0.0;
    bring_up(4'hf, 0, 1);
    write_sets(1, 63, 63);
    wait_cycles(300);

    // A set change reaches both lanes on one output pair, with out_valid held
    for (int c = 0; c < CHANNELS; c++) begin
      keep_valid[c] = 1;
      expect_set(c, channel_set[c] + 1);
      cfg_write(ch_addr(c, CH_SET), channel_set[c] + 1);
    end
    wait_loaders();
    wait_cycles(400);
    for (int c = 0; c < CHANNELS; c++) begin
      keep_valid[c] = 0;
      expect_drained(c);
    end

    // The alignments change sides
    for (int lane = 0; lane < LANES; lane++) begin
      lane_align_target[lane] = second[lane];
      write_lane(lane);
    end
    for (int c = 0; c < CHANNELS; c++)
      wait_valid(c);
    wait_cycles(300);
    for (int c = 0; c < CHANNELS; c++) begin
      keep_valid[c] = 1;
      expect_set(c, (c == 1) ? 63 : channel_set[c]);
      cfg_write(ch_addr(c, CH_SET), (c == 1) ? 63 : channel_set[c]);
    end
    wait_loaders();
    wait_cycles(400);
    expect_correction(6, 2000);
    cfg_write(ln_addr(6, LN_CORR), 2000);
    expect_correction(1, -3000);
    cfg_write(ln_addr(1, LN_CORR), -3000);
    wait_cycles(400);
    for (int c = 0; c < CHANNELS; c++) begin
      keep_valid[c] = 0;
      expect_drained(c);
      expect_checked(c, 1200, "alignments");
    end
  endtask

  // Images in the low band from a high-band tone, and the conjugate of a tone near the band edge

  task automatic spectrum_check(int channel, real tone, real image, string what);
    real record[];
    real model[];
    real tone_level;
    real worst;
    real worst_frequency;
    real level;
    real model_level;
    record = new[2000];
    model = new[2000];
    for (int k = 0; k < 2000; k++) begin
      record[k] = spectrum_data[channel][k];
      model[k] = spectrum_model[channel][k];
    end
    tone_level = tone_power(record, tone);
    worst = 0.0;
    worst_frequency = 0.0;
    if (image < 0.0) begin
      for (int k = 1; k < 500; k++) begin
        level = tone_power(record, k / 2000.0);
        if (level > worst) begin
          worst = level;
          worst_frequency = k / 2000.0;
        end
      end
    end else begin
      worst = tone_power(record, image);
      worst_frequency = image;
    end
    model_level = tone_power(model, worst_frequency);
    $display("[%0d] %s: tone %0.1f dBFS, strongest line at %0.1f MHz %0.1f dBc, model %0.1f dBc", cycle, what,
             10.0 * $log10(tone_level / (2048.0 * 2048.0)), worst_frequency * 2125.0,
             10.0 * $log10(worst / tone_level + 1.0e-30), 10.0 * $log10(model_level / tone_level + 1.0e-30));
    if (worst > tone_level * 1.0e-5)
      fail($sformatf("%s: a line at %0.1f MHz is only %0.1f dB below the tone", what, worst_frequency * 2125.0,
                     -10.0 * $log10(worst / tone_level)));
    if (worst > model_level * 1.001 + 1.0e-9)
      fail($sformatf("%s: the line at %0.1f MHz exceeds the model's", what, worst_frequency * 2125.0));
  endtask

  task automatic run_spectral();
    for (int lane = 0; lane < 4; lane++) begin
      noise_amplitude[lane] = 0;
      for (int k = 0; k < 3; k++)
        tone_amplitude[lane][k] = 0.0;
    end
    // Start candidates a period apart give the same outputs on silent and periodic lanes
    for (int lane = 0; lane < 4; lane++)
      lane_unique[lane] = 0;
    lane_step[1] = 32'h6000_0000;
    lane_step[3] = 32'h6000_0000;
    set_adc_tone(1, 0, 7, 20, 100.0, 0.3);
    set_adc_tone(3, 0, 1, 10, 100.0, 0.5);
    channel_set[0] = 0;
    channel_set[1] = 0;
    bring_up(4'b0011, 0, 0);
    wait_cycles(100);
    save_spectrum[0] = 1;
    save_spectrum[1] = 1;
    while (spectrum_data[0].size() < 2000 || spectrum_data[1].size() < 2000)
      wait_cycles(50);
    save_spectrum[0] = 0;
    save_spectrum[1] = 0;
    spectrum_check(0, 0.425, -1.0, "high-band tone at 903.1 MHz, low band");
    spectrum_check(1, 0.3, 0.2, "high-band tone at 637.5 MHz, conjugate at 425 MHz");
    expect_checked(0, 1000, "spectra");
    expect_checked(1, 1000, "spectra");
  endtask

  // ADC edges on the core clock's rising edges, through a start and a restart

  task automatic run_sync_edge();
    adc_phase_ps[7] = 0;
    bring_up(4'b1100, 0, 0);
    wait_cycles(200);
    keep_valid[3] = 1;
    restart_lane(5, (2 * half_ps - adc_phase_now(5)) % (2 * half_ps) + 2 * half_ps);
    if (adc_phase_now(5) != 0)
      fail("lane 5's ADC clock is not on the core clock's edges");

    // The NCO phase alone does not bring the channel back
    write_phase(5, lane_phase[5] + 32'h0800_0000);
    wait_cycles(300);
    expect_read(ln_addr(5, LN_STATUS), 32'h11, 32'h1f, "LN_STATUS with only the NCO phase written");
    write_align(5, lane_align[5] + 2);
    channel_calibrated[2] = 1;
    wait_valid(2);
    wait_cycles(300);
    keep_valid[3] = 0;
    keep_valid[2] = 1;
    restart_lane(7, 0);
    write_lane(7);
    channel_calibrated[3] = 1;
    wait_valid(3);
    wait_cycles(300);
    keep_valid[2] = 0;
    expect_checked(2, 500, "coincident edges");
    expect_checked(3, 500, "coincident edges");
  endtask

  // Gain loop against a gain imbalance, then phase steps that keep the gain correction

  int loop_reference;
  int loop_constant;
  int unsigned loop_threshold;
  longint loop_magnitude [2];

  int phase_steps;

  task automatic loop_update(bit phase_loop, string what);
    int words [2][$];
    int sets;
    int start_sets;
    int status;
    int limit;
    int expected_correction [2];
    int expected_set;
    longint phase_error;
    int set_before;
    corr_sets(start_sets, status);
    limit = cycle + 4000;
    do begin
      track_poll();
      corr_sets(sets, status);
    end while (sets == start_sets && cycle < limit);
    if (sets != start_sets + 1) begin
      fail($sformatf("%s: the correlator completed %0d sets, one expected", what, sets - start_sets));
      return;
    end
    read_bank(0, 1, words[0]);
    read_bank(1, 1, words[1]);
    set_before = tracked_set[0];
    for (int b = 0; b < 2; b++) begin
      loop_magnitude[b] = magnitude(words[b][0], words[b][1]);
      expected_correction[b] = gain_loop_step(tracked_correction[b], loop_reference, loop_magnitude[b],
                                              loop_constant);
    end
    phase_error = phase_term(words[0][0], words[0][1], words[1][0], words[1][1]);
    expected_set = set_before;
    if (phase_loop && phase_error > longint'(loop_threshold) && set_before < 63)
      expected_set++;
    if (phase_loop && phase_error < -longint'(loop_threshold) && set_before > 0)
      expected_set--;
    track_wait(200);
    for (int b = 0; b < 2; b++)
      if (tracked_correction[b] != expected_correction[b])
        fail($sformatf("%s: lane %0d LN_CORR %0d, expected %0d from magnitude %0d", what, b,
                       tracked_correction[b], expected_correction[b], loop_magnitude[b]));
    if (tracked_set[0] != expected_set)
      fail($sformatf("%s: CH_SET %0d, expected %0d from phase term %0d", what, tracked_set[0], expected_set, phase_error));
    if (tracked_set[0] != set_before)
      phase_steps++;
    wait_loaders();
    for (int b = 0; b < 2; b++)
      expect_gain(b, tracked_set[0], tracked_correction[b]);
    note($sformatf("%s: magnitudes %0d %0d, phase term %0d, LN_CORR %0d %0d, set %0d", what, loop_magnitude[0],
                   loop_magnitude[1], phase_error, tracked_correction[0], tracked_correction[1], tracked_set[0]));
  endtask

  // Cycles without a load before a restart of the correlator, so that every restart meets the same state
  localparam int CORR_QUIET = 400;

  // A restart of the correlator with the gain loop on and, for an offset of 0 or more, a write of lane 0's
  // LN_CORR accepted offset cycles after it. LN_CORR is read from read_at cycles after the restart on.
  // Without a write the reads go on until the loop's update shows, and unchanged and changed give the
  // headers of the last two reads. correction is the value read last.
  task automatic corr_trial(int offset, int value, int read_at, output int unchanged, output int changed,
                            output int correction);
    int restart;
    int words[$];
    int header_accept;
    int start_value;
    cfg_read(ln_addr(0, LN_CORR), start_value);
    cfg_write(CORR_CTRL, 32'h0001_0151);
    restart = last_accept;
    if (offset >= 0) begin
      while (cycle < restart + offset - 1)
        @(negedge core_clk);
      cfg_write(ln_addr(0, LN_CORR), value);
      if (last_accept != restart + offset)
        fail($sformatf("the write of LN_CORR was accepted %0d cycles after the restart, not %0d", last_accept - restart,
                       offset));
    end
    while (cycle < restart + read_at)
      @(negedge core_clk);
    unchanged = 0;
    changed = -1;
    while (changed < 0 && cycle < restart + 2000) begin
      cfg_read_words(ln_addr(0, LN_CORR), 1, words, header_accept);
      if (words[0] == start_value && offset < 0)
        unchanged = header_accept - restart;
      else
        changed = header_accept - restart;
    end
    correction = int'($signed(words[0][15:0]));
    if (changed < 0)
      fail("the gain loop did not update LN_CORR within 2000 cycles of the correlator's restart");
    cfg_write(CORR_CTRL, 32'h0001_0150);
    wait_cycles(CORR_QUIET);
  endtask

  task automatic run_loops();
    int words [2][$];
    longint first_magnitude [2];
    for (int k = 1; k < 3; k++) begin
      tone_amplitude[0][k] = 0.0;
      tone_amplitude[1][k] = 0.0;
    end
    set_tone(0, 1, 0.25, 30.0, 0.2);
    set_tone(1, 1, 0.25, 45.0, 1.3);
    noise_amplitude[0] = 2;
    noise_amplitude[1] = 2;
    channel_set[0] = 20;
    bring_up(4'b0001, -4, 4);
    write_tones(1, 0.25, 0.0);
    cfg_write(CORR_CTRL, 32'h0001_0181);
    wait_sets(2, 3000, 0);
    read_bank(0, 1, words[0]);
    read_bank(1, 1, words[1]);
    for (int b = 0; b < 2; b++)
      first_magnitude[b] = magnitude(words[b][0], words[b][1]);
    loop_reference = int'((first_magnitude[0] + first_magnitude[1]) / 2);
    loop_constant = 32768;
    loop_threshold = 32'hffff_ffff;

    // Gain loop alone, with the correlator restarting its set when it is enabled again
    cfg_write(CORR_CTRL, 32'h0001_0180);
    cfg_write(ch_addr(0, CH_REF), loop_reference);
    cfg_write(LOOP_GAIN, loop_constant);
    cfg_write(LOOP_THRESH, loop_threshold);
    cfg_write(ch_addr(0, CH_LOOP), 1);
    track_begin(4'b0001);
    cfg_write(CORR_CTRL, 32'h0001_0181);
    for (int k = 0; k < 4; k++)
      loop_update(0, $sformatf("gain loop update %0d", k));
    for (int b = 0; b < 2; b++)
      if ((tracked_correction[b] > 0) != (loop_reference > first_magnitude[b]) || tracked_correction[b] == 0)
        fail($sformatf("gain loop moved lane %0d's LN_CORR to %0d from magnitude %0d against reference %0d", b,
                       tracked_correction[b], first_magnitude[b], loop_reference));

    // Phase loop with a zero threshold, so that every update steps the set
    cfg_write(CORR_CTRL, 32'h0001_0180);
    loop_threshold = 0;
    cfg_write(LOOP_THRESH, loop_threshold);
    cfg_write(ch_addr(0, CH_LOOP), 3);
    track_poll();
    cfg_write(CORR_CTRL, 32'h0001_0181);
    // The phase term depends on the ADC word that each lane starts on, so the
    // loop may step away from the first set and back again
    phase_steps = 0;
    for (int k = 0; k < 3; k++)
      loop_update(1, $sformatf("phase loop update %0d", k));
    if (phase_steps == 0)
      fail("the phase loop never stepped the set");
    cfg_write(CORR_CTRL, 32'h0001_0180);
    track_end();
    expect_checked(0, 1500, "trim loops");

    // Host writes of LN_CORR against the gain loop's updates (interface, section Where requests meet).
    // The ports show the cycle of an update only to within a read, so a first restart of the correlator
    // finds it between two reads of LN_CORR, and each later restart has one write of lane 0's LN_CORR
    // at one cycle of that span and one each side. A write before the update must take the loop's step
    // and a later one must stand, so the span holds the write that meets the update, whose outcome the
    // simulator's runs with the internal assertions check. The outputs are not compared from here on.
    channel_check[0] = 0;
    cfg_write(ch_addr(0, CH_LOOP), 1);
    wait_cycles(CORR_QUIET);
    begin
      int unchanged;
      int changed;
      int correction;
      int kept_from;
      corr_trial(-1, 0, 0, unchanged, changed, correction);
      note($sformatf("the gain loop updated LN_CORR between reads %0d and %0d cycles after the restart",
                     unchanged, changed));
      kept_from = -1;
      for (int offset = unchanged - 1; offset <= changed + 1; offset++) begin
        int first;
        int last;
        corr_trial(offset, 2000 + offset, changed + 4, first, last, correction);
        note($sformatf("LN_CORR written %0d cycles after the restart reads %0d", offset, correction));
        if (correction == 2000 + offset) begin
          if (kept_from < 0)
            kept_from = offset;
        end else if (kept_from >= 0)
          fail($sformatf("the gain loop's update replaced a host write of LN_CORR %0d cycles after the restart, but not one at %0d",
                         offset, kept_from));
      end
      if (kept_from < 0)
        fail("the gain loop's update replaced every write of LN_CORR: the writes did not reach past the update");
      else if (kept_from == unchanged - 1)
        fail("every write of LN_CORR was kept: the writes did not reach back before the update");
      else
        note($sformatf("LN_CORR written %0d or more cycles after the restart is kept", kept_from));
    end
  endtask

  // Discarded correlator windows, bank swaps and readback

  int kept_words [2][$];
  bit kept_valid [2];

  task automatic check_kept(string what);
    int words[$];
    int status;
    int sets;
    int bank;
    int header_accept;
    corr_sets(sets, status);
    bank = status[16];
    cfg_read_words(CORR_RAM + 32 * 6, 64, words, header_accept);
    corr_sets(sets, status);
    if (status[16] != bank)
      return;
    if (kept_valid[bank]) begin
      foreach (words[k])
        if (words[k] !== kept_words[bank][k])
          fail($sformatf("%s: word %0d of the disabled channel 3 changed in bank %0d", what, 6 * 32 + k, bank));
    end else begin
      kept_words[bank] = words;
      kept_valid[bank] = 1;
    end
  endtask

  task automatic scale_tones(int channel_mask, real factor);
    for (int lane = 0; lane < LANES; lane++)
      if (channel_mask[lane / 2])
        for (int k = 0; k < 3; k++)
          tone_amplitude[lane][k] = tone_amplitude[lane][k] * factor;
  endtask

  // Steps of tones first to 15, which had none before, cycling through the lanes' two output tones
  // and their images, so that every tone has large sums
  task automatic write_upper_tones(int first);
    int words[$];
    int count;
    int sixty_fourths [4];
    sixty_fourths = '{16, 14, 48, 50};
    count = TONES - first;
    for (int k = first; k < TONES; k++) begin
      tone_steps[k] = sixty_fourths[k % 4] << 26;
      words.push_back(tone_steps[k]);
    end
    cfg_write_words(TONE_STEP + first, words);
    for (int k = first; k < TONES; k++)
      tone_write[k] = last_accept - count + 1 + (k - first);
  endtask

  // All words of lanes 0 to 5 in the complete bank, read with the correlator stopped, so that no swap
  // moves the complete bank, and then restarted with control word ctrl
  task automatic read_tone_bank(int ctrl, output int words[$], output int bank);
    int header_accept;
    int sets;
    int status;
    cfg_write(CORR_CTRL, ctrl & ~1);
    corr_sets(sets, status);
    bank = status[16];
    cfg_read_words(CORR_RAM, 6 * 32, words, header_accept);
    cfg_write(CORR_CTRL, ctrl);
  endtask

  // Both banks as they are, for the words that the next tone mask must keep
  int tone_snapshot [2][$];

  task automatic snapshot_banks(int ctrl);
    int words[$];
    int first;
    int bank;
    read_tone_bank(ctrl, words, first);
    tone_snapshot[first] = words;
    bank = first;
    for (int tries = 0; tries < 3 && bank == first; tries++) begin
      wait_sets(1, 3000, 0);
      read_tone_bank(ctrl, words, bank);
    end
    if (bank == first)
      fail("no bank swap between two readbacks a set apart");
    tone_snapshot[bank] = words;
  endtask

  // Words of the enabled tones against the model, and the disabled tones' words as they were
  task automatic check_tone_mask(int ctrl, string what);
    int words[$];
    int bank;
    int word_i;
    int word_q;
    int at;
    read_tone_bank(ctrl, words, bank);
    for (int lane = 0; lane < 6; lane++)
      for (int tone = 0; tone < TONES; tone++) begin
        at = 32 * lane + 2 * tone;
        if (ctrl[16 + tone]) begin
          expected_words(lane, tone, 5, corr_delta, word_i, word_q);
          if (words[at] != word_i || words[at + 1] != word_q)
            fail($sformatf("%s: lane %0d tone %0d reads I %0d Q %0d, model I %0d Q %0d", what, lane, tone,
                           words[at], words[at + 1], word_i, word_q));
        end else if (words[at] != tone_snapshot[bank][at] || words[at + 1] != tone_snapshot[bank][at + 1])
          fail($sformatf("%s: disabled tone %0d of lane %0d changed in bank %0d", what, tone, lane, bank));
      end
  endtask

  task automatic run_corr();
    int sets;
    int status;
    int drop_sets;
    int before_sets;
    int before_status;
    int words[$];
    int header_accept;
    int stored[$];
    watchdog_cycles = 30000;
    kept_valid[0] = 0;
    kept_valid[1] = 0;
    for (int lane = 0; lane < 6; lane++) begin
      noise_amplitude[lane] = 0;
      lane_unique[lane] = 0;
      tone_amplitude[lane][2] = 0.0;
      lane_step[lane] = lane[0] ? 32'h5000_0000 : 32'h3000_0000;
      if (lane[0]) begin
        set_adc_tone(lane, 0, 4, 32, 25.0 + 3 * lane, 0.1 * lane);
        set_adc_tone(lane, 1, 2, 32, 20.0, 0.5);
      end else begin
        set_adc_tone(lane, 0, 12, 32, 30.0 + 4 * lane, 0.2 * lane);
        set_adc_tone(lane, 1, 10, 32, 20.0, 1.5);
      end
    end
    bring_up(4'b0111, 0, 0);
    write_tones(2, 0.25, -0.03125);
    cfg_write(CORR_CTRL, 32'h0003_0751);
    wait_sets(3, 4000, 0);
    check_bank(3'b111, 2'b11, 5, 2, "steady bank");
    check_kept("steady bank");
    wait_sets(1, 2000, 0);
    check_kept("next bank");

    // Channel 1 invalid for two settling times, so its window repeats and channel 2 is measured after
    corr_sets(drop_sets, status);
    write_align(2, lane_align[2]);
    wait_cycles(150);
    write_align(2, lane_align[2]);
    while (cycle < settle_from[1] - 24)
      wait_cycles(1);
    corr_sets(sets, status);
    if (sets > drop_sets + 1)
      fail($sformatf("%0d sets completed while channel 1 was not valid", sets - drop_sets));
    scale_tones(3'b100, 0.5);
    wait_valid(1);
    wait_sets(1, 2000, 0);
    check_bank(3'b111, 2'b11, 5, 2, "bank after discarded windows");

    // A readback packet across a window end and a bank swap sees one bank
    wait_sets(2, 3000, 0);
    check_bank(3'b111, 2'b11, 5, 2, "bank before the readback");
    for (int lane = 0; lane < 6; lane++) begin
      read_bank(lane, 2, words);
      foreach (words[k])
        stored.push_back(words[k]);
    end
    cfg_write(CORR_CTRL, 32'h0003_0750);
    scale_tones(3'b111, 0.75);
    wait_cycles(300);
    corr_sets(before_sets, before_status);
    cfg_write(CORR_CTRL, 32'h0003_0751);
    out_throttle = 1;
    throttle_percent = 15;
    cfg_read_words(CORR_RAM, 6 * 32, words, header_accept);
    out_throttle = 0;
    corr_sets(sets, status);
    if (cycle - header_accept < 600)
      fail("the readback packet was too short to cover a set");
    for (int lane = 0; lane < 6; lane++)
      for (int k = 0; k < 4; k++)
        if (words[32 * lane + k] !== stored[4 * lane + k])
          fail($sformatf("readback across a swap: word %0d reads %0d, the complete bank holds %0d", 32 * lane + k,
                         words[32 * lane + k], stored[4 * lane + k]));
    if (sets != before_sets + 1 || status[16] == before_status[16] || status[17] != 1'b1)
      fail($sformatf("CORR_STATUS 0x%08h after the readback, 0x%08h before: one swap expected", status,
                     before_status));
    check_bank(3'b111, 2'b11, 5, 2, "bank after the readback");
    check_kept("bank after the readback");

    // Tone masks with gaps, the first from tone 2 and the second its complement: every set visits
    // each enabled tone once and only those
    write_upper_tones(2);
    snapshot_banks(32'h0003_0751);
    cfg_write(CORR_CTRL, 32'h8a54_0751);
    wait_sets(2, 4000, 0);
    check_tone_mask(32'h8a54_0751, "tones 2, 4, 6, 9, 11 and 15");
    scale_tones(3'b111, 1.25);
    wait_cycles(200);
    wait_sets(2, 4000, 0);
    check_tone_mask(32'h8a54_0751, "tones 2, 4, 6, 9, 11 and 15, new amplitudes");
    snapshot_banks(32'h8a54_0751);
    cfg_write(CORR_CTRL, 32'h75ab_0751);
    wait_sets(2, 6000, 0);
    check_tone_mask(32'h75ab_0751, "tones 0, 1, 3, 5, 7, 8, 10 and 12 to 14");
    note("tone masks checked");
    expect_checked(0, 1500, "correlator");
  endtask

  // Bench state at the start of a test
  function automatic void clear_bench();
    tracking = 0;
    measuring = 0;
    latency_known = 0;
    latency_delta = 0;
    corr_delta_known = 0;
    corr_delta = 0;
    horizon = 0;
    loop_channels = 0;
    last_accept = 0;
    last_header_accept = 0;
    throttle_percent = 100;
    reads_outstanding = 0;
    out_throttle = 0;
    throttle_state = 32'h2545_f491;
    core_quiet_from = 0;
    core_quiet_until = 0;
    headers_expected = 0;
    edge_logging = 0;
    edge_valid.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model[lane] = null;
      reset_lane(lane);
    end
  endfunction

  // A later test of a combined run starts as from power-on, with every lane back in ADC reset and the
  // bench state cleared. The ADC clocks keep running, so their phases and word counts carry over.
  task automatic restart_bench();
    int phases [LANES];
    monitor_live = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      adc_held[lane] = 0;
      adc_reset(lane);
    end
    clear_bench();
    phases = adc_phase_ps;
    default_lanes(half_ps);
    adc_phase_ps = phases;
    watchdog_cycles = cycle + 20000;
    power_on();
  endtask

  // Set loads, correlator windows at out_valid edges and trim loop passes in one run, so the bench stays
  // within the sign-off's twelve runs. Each part can still be run alone under its own name.
  task automatic run_pass_load_window();
    note("part 1 of 3: align_in_load");
    run_align_in_load();
    restart_bench();
    note("part 2 of 3: corr_valid");
    run_corr_valid();
    restart_bench();
    note("part 3 of 3: loop_pass");
    run_loop_pass();
  endtask

  // Main

  initial begin
    failures = 0;
    cycle = 0;
    monitor_live = 0;
    clear_bench();
    watchdog_cycles = 20000;
    init_tables();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    for (int lane = 0; lane < LANES; lane++) begin
      adc_words[lane] = 0;
      adc_written[lane] = 0;
      adc_reset_request[lane] = 0;
      adc_release_request[lane] = 0;
      adc_held[lane] = 0;
      adc_shift_ps[lane] = 0;
    end
    half_ps = 0;
    default_lanes(int'(period_ns * 500.0 + 0.5));
    half_ps = int'(period_ns * 500.0 + 0.5);
    power_on();
    case (test_name)
      "workload": run_workload();
      "regs": run_regs();
      "core_reset": run_core_reset();
      "scan_gates": run_scan_gates();
      "adc_reset": run_adc_reset();
      "align": run_align();
      "spectral": run_spectral();
      "sync_edge": run_sync_edge();
      "loops": run_loops();
      "corr": run_corr();
      "status_clear": run_status_clear();
      "loop_pass": run_loop_pass();
      "first_load": run_first_load();
      "align_in_load": run_align_in_load();
      "corr_valid": run_corr_valid();
      "pass_load_window": run_pass_load_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
