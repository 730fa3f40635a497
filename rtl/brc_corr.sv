// Pilot correlator. Windows of 2^W cycles run through the enabled channels and tones in order, and each
// cycle of a window weighs the aligned pairs of the channel's lanes with the tone's sine tables and adds
// them into four accumulators. A window in which the channel is invalid, or which a load into either lane
// may still reach, is repeated. The sums of a kept window are rounded on their way from a holding register
// to the filling bank, and a complete set swaps the banks once no readback or trim loop is using them.
module brc_corr (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [3:0]        window,
  input  logic [3:0]        channels,
  input  logic [15:0]       tones,
  input  logic              restart,
  input  logic [15:0][31:0] tone_step,
  input  logic [3:0][31:0]  low_aligned,
  input  logic [3:0][31:0]  high_aligned,
  input  logic [3:0]        out_valid,
  input  logic [7:0]        lane_load,
  input  logic              read_hold,
  input  logic              trim_busy,
  input  logic              host_read,
  input  logic [7:0]        host_address,
  output logic              host_grant,
  input  logic              trim_read,
  input  logic [7:0]        trim_address,
  output logic [31:0]       read_data,
  output logic [17:0]       status,
  output logic              swapped
);

  // A load reaches the accumulators within 150 cycles through the lane, the register delay, the skew
  // buffer and the correlator's own stages
  localparam logic [7:0] CHANGE_CYCLES = 8'd192;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  logic [15:0][31:1]        tone_phase;
  logic [3:0][7:0]          since_load;
  state_t                   state;
  logic [1:0]               channel;
  logic [3:0]               tone;
  logic [11:0]              issue_count;
  logic                     issue_first;
  logic                     issue_last;
  logic                     first_channel_found;
  logic [1:0]               first_channel;
  logic [3:0]               first_tone;
  logic                     next_channel_found;
  logic [1:0]               next_channel;
  logic                     next_tone_found;
  logic [3:0]               next_tone;
  logic                     windows_exist;
  logic                     last_window;
  logic [9:0]               phase_even;
  logic [9:0]               phase_odd;
  logic [2:0]               sample_tag;
  logic [2:0]               product_tag;
  logic [2:0]               accumulate_tag;
  logic                     decide;
  logic signed [11:0]       cosine_even;
  logic signed [11:0]       sine_even;
  logic signed [11:0]       cosine_odd;
  logic signed [11:0]       sine_odd;
  logic [1:0][31:0]         sample;
  logic signed [27:0]       product [8];
  logic signed [40:0]       round_half;
  logic signed [40:0]       accumulator [4];
  logic                     pair_valid;
  logic                     pair_quiet;
  logic                     spoiled;
  logic                     keep;
  logic                     holding_clk;
  logic signed [40:0]       holding [4];
  logic [31:0]              bank_word;
  logic [1:0]               holding_channel;
  logic [3:0]               holding_tone;
  logic                     completes_set;
  logic                     writing;
  logic [1:0]               write_count;
  logic                     swap_pending;
  logic                     swap;
  logic                     complete_bank;
  logic                     bank_exists;
  logic [15:0]              sets;
  logic [1:0]               filling;
  logic [1:0]               bank_enable;
  logic [1:0][7:0]          bank_address;
  logic [1:0][31:0]         bank_data;

  // Tone phases, from zero at reset. They advance by twice the step, so bit 0 stays 0 and is not kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      tone_phase <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        tone_phase[k] <= tone_phase[k] + tone_step[k][30:0];
      end
    end
  end

  // Cycles since the last load into either lane of a channel
  for (genvar c = 0; c < 4; c++) begin : g_quiet
    always_ff @(posedge clk) begin
      if (reset || lane_load[2*c] || lane_load[2*c + 1]) begin
        since_load[c] <= '0;
      end else if (since_load[c] != CHANGE_CYCLES) begin
        since_load[c] <= since_load[c] + 8'd1;
      end
    end
  end

  // Window order
  always_comb begin
    first_channel_found = 1'b0;
    first_channel       = '0;
    next_channel_found  = 1'b0;
    next_channel        = '0;
    for (int c = 3; c >= 0; c--) begin
      if (channels[c]) begin
        first_channel_found = 1'b1;
        first_channel       = 2'(c);
        if (2'(c) > channel) begin
          next_channel_found = 1'b1;
          next_channel       = 2'(c);
        end
      end
    end
  end

  always_comb begin
    first_tone      = '0;
    next_tone_found = 1'b0;
    next_tone       = '0;
    for (int k = 15; k >= 0; k--) begin
      if (tones[k]) begin
        first_tone = 4'(k);
        if (4'(k) > tone) begin
          next_tone_found = 1'b1;
          next_tone       = 4'(k);
        end
      end
    end
  end

  assign windows_exist = enable && first_channel_found && tones != '0;
  assign last_window   = !next_tone_found && !next_channel_found;

  // Window sequence
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      state       <= IDLE;
      channel     <= '0;
      tone        <= '0;
      issue_count <= '0;
      issue_first <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (windows_exist) begin
            channel     <= first_channel;
            tone        <= first_tone;
            issue_count <= 12'((1 << window) - 1);
            issue_first <= 1'b1;
            state       <= RUN;
          end
        end
        RUN: begin
          issue_count <= issue_count - 12'd1;
          issue_first <= 1'b0;
          if (issue_last) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (decide) begin
            if (keep) begin
              channel <= next_tone_found ? channel : next_channel_found ? next_channel : first_channel;
              tone    <= next_tone_found ? next_tone : first_tone;
            end
            issue_count <= 12'((1 << window) - 1);
            issue_first <= 1'b1;
            state       <= RUN;
          end
        end
      endcase
    end
  end

  assign issue_last = issue_count == '0;

  // Phases of the two samples of a cycle
  always_ff @(posedge clk) begin
    phase_even <= tone_phase[tone][31:22];
    phase_odd  <= 10'(({tone_phase[tone], 1'b0} + tone_step[tone]) >> 22);
  end

  brc_sincos u_sincos_even (
    .clk    (clk),
    .phase  (phase_even),
    .cosine (cosine_even),
    .sine   (sine_even)
  );

  brc_sincos u_sincos_odd (
    .clk    (clk),
    .phase  (phase_odd),
    .cosine (cosine_odd),
    .sine   (sine_odd)
  );

  // Stage tags of valid, first and last cycle of the window
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      sample_tag     <= '0;
      product_tag    <= '0;
      accumulate_tag <= '0;
      decide         <= 1'b0;
    end else begin
      sample_tag     <= {state == RUN, issue_first, issue_last};
      product_tag    <= sample_tag;
      accumulate_tag <= product_tag;
      decide         <= accumulate_tag[2] && accumulate_tag[0];
    end
  end

  // Aligned pairs, taken in the cycle after their phases
  always_ff @(posedge clk) begin
    sample[0] <= low_aligned[channel];
    sample[1] <= high_aligned[channel];
  end

  // Products of each lane's even and odd sample by cosine and by sine
  for (genvar lane = 0; lane < 2; lane++) begin : g_product
    always_ff @(posedge clk) begin
      product[4*lane + 0] <= signed'(sample[lane][15:0]) * cosine_even;
      product[4*lane + 1] <= signed'(sample[lane][31:16]) * cosine_odd;
      product[4*lane + 2] <= signed'(sample[lane][15:0]) * sine_even;
      product[4*lane + 3] <= signed'(sample[lane][31:16]) * sine_odd;
    end
  end

  // Accumulators I and Q of each lane. They start at 2^(W-1), so that the shift by W rounds.
  assign round_half = 41'sd1 <<< (window - 4'd1);

  for (genvar sum = 0; sum < 4; sum++) begin : g_accumulate
    logic signed [40:0] pair_sum;

    assign pair_sum = 41'(product[2*sum]) + 41'(product[2*sum + 1]);

    always_ff @(posedge clk) begin
      if (accumulate_tag[2]) begin
        accumulator[sum] <= (accumulate_tag[1] ? round_half : accumulator[sum]) + pair_sum;
      end
    end
  end

  // Discard. A pair sits in the channel's output register in the product stage, so its valid flag and
  // load distance are taken there, one cycle ahead of the sum that they judge.
  always_ff @(posedge clk) begin
    pair_valid <= out_valid[channel];
    pair_quiet <= since_load[channel] == CHANGE_CYCLES;
  end

  always_ff @(posedge clk) begin
    if (accumulate_tag[2]) begin
      spoiled <= (spoiled && !accumulate_tag[1]) || !pair_valid || !pair_quiet;
    end
  end

  assign keep = decide && !spoiled && !swap_pending;

  // Holding register and bank writes
  brc_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    for (int sum = 0; sum < 4; sum++) begin
      holding[sum] <= accumulator[sum];
    end
    holding_channel <= channel;
    holding_tone    <= tone;
  end

  assign bank_word = 32'(holding[write_count] >>> window);

  always_ff @(posedge clk) begin
    if (reset) begin
      writing       <= 1'b0;
      write_count   <= '0;
      completes_set <= 1'b0;
    end else begin
      if (restart) begin
        writing       <= 1'b0;
        write_count   <= '0;
        completes_set <= 1'b0;
      end else begin
        if (keep) begin
          writing       <= 1'b1;
          completes_set <= last_window;
        end else if (write_count == 2'd3) begin
          writing <= 1'b0;
        end
        if (writing) begin
          write_count <= write_count + 2'd1;
        end
      end
    end
  end

  // Bank swap
  assign swap = swap_pending && !writing && !read_hold && !trim_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_pending  <= 1'b0;
      complete_bank <= 1'b0;
      bank_exists   <= 1'b0;
      sets          <= '0;
      swapped       <= 1'b0;
    end else begin
      if (restart) begin
        swap_pending <= 1'b0;
      end else if (writing && write_count == 2'd3 && completes_set) begin
        swap_pending <= 1'b1;
      end else if (swap) begin
        swap_pending <= 1'b0;
      end
      if (swap && !restart) begin
        complete_bank <= !complete_bank;
        bank_exists   <= 1'b1;
        sets          <= sets + 16'd1;
      end
      swapped <= swap && !restart;
    end
  end

  assign status = {bank_exists, complete_bank, sets};

  // The filling bank takes the writes, and the complete one serves the trim loop before the host
  assign host_grant = host_read && !trim_read;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign filling[bank]      = complete_bank != 1'(bank);
    assign bank_enable[bank]  = filling[bank] ? writing : trim_read || host_read;
    assign bank_address[bank] = !filling[bank] ? (trim_read ? trim_address : host_address) :
                                {holding_channel, write_count[1], holding_tone, write_count[0]};
  end

  brc_corr_ram u_corr_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[0]),
    .write_enable (filling[0] && writing),
    .address      (bank_address[0]),
    .write_data   (bank_word),
    .read_data    (bank_data[0])
  );

  brc_corr_ram u_corr_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank_enable[1]),
    .write_enable (filling[1] && writing),
    .address      (bank_address[1]),
    .write_data   (bank_word),
    .read_data    (bank_data[1])
  );

  assign read_data = bank_data[complete_bank];

endmodule
