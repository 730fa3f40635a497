// Trim loop. After each bank swap it reads the complete bank and updates every channel that the
// correlator measures and whose loop bits are set. For each enabled tone it reads the four words of the
// channel, adds their magnitudes per lane and, for the phase loop, the cross products of the bands. Then
// it works out both lanes' gain steps and the set step, and hands them on together, so that one load
// serves them. One shift-and-add multiplier serves every product.
//
// The channel, tone and loop masks are taken once when the pass starts, so a register write during the
// pass never leaves a channel summed over part of its tones. The steps, not the new values, go to the
// register file, which applies them to the registers as they stand at the update and so keeps any host
// write made while the pass ran.
module brc_trim_loop (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [3:0]       channels,
  input  logic [15:0]      tones,
  input  logic [3:0][1:0]  channel_loop,
  input  logic [3:0][31:0] channel_reference,
  input  logic [15:0]      loop_gain,
  input  logic [31:0]      loop_threshold,
  output logic             read_request,
  output logic [7:0]       read_address,
  input  logic [31:0]      read_data,
  output logic             busy,
  output logic             update_valid,
  output logic [1:0]       update_channel,
  output logic             update_gain,
  output logic [1:0][17:0] update_step,
  output logic             update_set,
  output logic             update_set_up
);

  typedef enum logic [3:0] {
    IDLE,
    CHANNEL,
    TONE,
    READ,
    PHASE_FIRST,
    PHASE_SECOND,
    NEXT_TONE,
    GAIN_LOW,
    GAIN_HIGH,
    DECIDE,
    NEXT_CHANNEL
  } state_t;

  state_t             state;
  logic [3:0]         pass_channels;
  logic [15:0]        pass_tones;
  logic [3:0][1:0]    pass_loop;
  logic [1:0]         channel;
  logic [3:0]         tone;
  logic [2:0]         step;
  logic [31:0]        read_magnitude;
  logic [31:0]        magnitude_first;
  logic [31:0]        magnitude_second;
  logic [31:0]        larger;
  logic [31:0]        smaller;
  logic [31:0]        magnitude;
  logic signed [15:0] low_i;
  logic signed [15:0] low_q;
  logic signed [15:0] high_i;
  logic signed [15:0] high_q;
  logic [32:0]        low_sum;
  logic [32:0]        high_sum;
  logic signed [36:0] cross_sum;
  logic [4:0]         multiply_count;
  logic               multiply_load;
  logic               multiply_done;
  logic signed [33:0] multiplicand;
  logic signed [33:0] operand;
  logic signed [16:0] multiplier;
  logic signed [34:0] partial;
  logic [16:0]        partial_low;
  logic signed [34:0] addend;
  logic signed [34:0] partial_sum;
  logic signed [51:0] result;
  logic signed [27:0] correction_step;
  logic [17:0]        step_limited;
  logic               step_up;
  logic               step_down;
  logic               set_step;

  // Magnitudes
  assign read_magnitude = read_data[31] ? 32'(-read_data) : read_data;
  assign larger         = (magnitude_first > magnitude_second) ? magnitude_first : magnitude_second;
  assign smaller        = (magnitude_first > magnitude_second) ? magnitude_second : magnitude_first;

  always_ff @(posedge clk) begin
    magnitude <= larger + (smaller >> 1);
  end

  // Reads of one tone, I and Q of the low lane and then of the high lane
  assign read_request = state == READ && step < 3'd4;
  assign read_address = {channel, step[1], tone, step[0]};

  always_ff @(posedge clk) begin
    if (state == READ) begin
      case (step)
        3'd1: begin
          magnitude_first <= read_magnitude;
          low_i           <= read_data[27:12];
        end
        3'd2: begin
          magnitude_second <= read_magnitude;
          low_q            <= read_data[27:12];
        end
        3'd3: begin
          magnitude_first <= read_magnitude;
          high_i          <= read_data[27:12];
        end
        3'd4: begin
          magnitude_second <= read_magnitude;
          high_q           <= read_data[27:12];
        end
        default: begin
        end
      endcase
    end
  end

  // Shift-and-add multiplier, 17 steps after the load. The sign bit of the multiplier weighs negative.
  assign multiply_load = multiply_count == '0;
  assign multiply_done = multiply_count == 5'd18;
  assign addend        = partial_low[0] ? 35'(operand) : '0;
  assign partial_sum   = (multiply_count == 5'd17) ? partial - addend : partial + addend;
  assign result        = {partial, partial_low};

  always_ff @(posedge clk) begin
    if (multiply_load) begin
      operand     <= multiplicand;
      partial     <= '0;
      partial_low <= multiplier;
    end else begin
      partial     <= partial_sum >>> 1;
      partial_low <= {partial_sum[0], partial_low[16:1]};
    end
  end

  always_comb begin
    multiplicand = 34'(low_i);
    multiplier   = 17'(high_q);
    case (state)
      PHASE_SECOND: begin
        multiplicand = 34'(low_q);
        multiplier   = 17'(high_i);
      end
      GAIN_LOW: begin
        multiplicand = signed'({2'b00, channel_reference[channel]}) - signed'({1'b0, low_sum});
        multiplier   = signed'({1'b0, loop_gain});
      end
      GAIN_HIGH: begin
        multiplicand = signed'({2'b00, channel_reference[channel]}) - signed'({1'b0, high_sum});
        multiplier   = signed'({1'b0, loop_gain});
      end
      default: begin
      end
    endcase
  end

  // Gain loop step ((CH_REF - M) * K) >> 24. Any step beyond +-2^16 saturates a 16-bit correction
  // anyway, so it is limited to 18 bits for the adders in the register file.
  assign correction_step = 28'(result >>> 24);
  assign step_limited    = (correction_step > 28'sd65535) ? 18'h0ffff :
                           (correction_step < -28'sd65536) ? 18'h30000 : correction_step[17:0];

  // Phase loop, one set up or down when the cross sum leaves the threshold. The register file keeps
  // the set within 0 to 63.
  assign step_up   = cross_sum > signed'({5'b0, loop_threshold});
  assign step_down = cross_sum < -signed'({5'b0, loop_threshold});
  assign set_step  = pass_loop[channel][1] && (step_up || step_down);

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      channel        <= '0;
      tone           <= '0;
      step           <= '0;
      multiply_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          channel <= '0;
          if (start) begin
            state <= CHANNEL;
          end
        end
        CHANNEL: begin
          tone <= '0;
          if (pass_channels[channel] && pass_loop[channel] != '0) begin
            state <= TONE;
          end else begin
            state <= NEXT_CHANNEL;
          end
        end
        TONE: begin
          step <= '0;
          state <= pass_tones[tone] ? READ : NEXT_TONE;
        end
        READ: begin
          step <= step + 3'd1;
          if (step == 3'd6) begin
            state <= pass_loop[channel][1] ? PHASE_FIRST : NEXT_TONE;
          end
        end
        PHASE_FIRST, PHASE_SECOND, GAIN_LOW, GAIN_HIGH: begin
          multiply_count <= multiply_done ? '0 : multiply_count + 5'd1;
          if (multiply_done) begin
            case (state)
              PHASE_FIRST: state <= PHASE_SECOND;
              PHASE_SECOND: state <= NEXT_TONE;
              GAIN_LOW: state <= GAIN_HIGH;
              default: state <= DECIDE;
            endcase
          end
        end
        NEXT_TONE: begin
          tone <= tone + 4'd1;
          if (tone == 4'd15) begin
            state <= pass_loop[channel][0] ? GAIN_LOW : DECIDE;
          end else begin
            state <= TONE;
          end
        end
        DECIDE: begin
          state <= NEXT_CHANNEL;
        end
        default: begin
          channel <= channel + 2'd1;
          state   <= (channel == 2'd3) ? IDLE : CHANNEL;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Masks of the pass
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      pass_channels <= channels;
      pass_tones    <= tones;
      pass_loop     <= channel_loop;
    end
  end

  // Sums of one channel
  always_ff @(posedge clk) begin
    if (state == CHANNEL) begin
      low_sum  <= '0;
      high_sum <= '0;
      cross_sum    <= '0;
    end
    if (state == READ && step == 3'd4) begin
      low_sum <= low_sum + 33'(magnitude);
    end
    if (state == READ && step == 3'd6) begin
      high_sum <= high_sum + 33'(magnitude);
    end
    if (state == PHASE_FIRST && multiply_done) begin
      cross_sum <= cross_sum + 37'(result);
    end
    if (state == PHASE_SECOND && multiply_done) begin
      cross_sum <= cross_sum - 37'(result);
    end
  end

  // Results, handed on together
  always_ff @(posedge clk) begin
    if (state == GAIN_LOW && multiply_done) begin
      update_step[0] <= step_limited;
    end
    if (state == GAIN_HIGH && multiply_done) begin
      update_step[1] <= step_limited;
    end
    if (state == DECIDE) begin
      update_channel <= channel;
      update_gain    <= pass_loop[channel][0];
      update_set     <= set_step;
      update_set_up  <= step_up;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= state == DECIDE && (pass_loop[channel][0] || set_step);
    end
  end

endmodule
