// Set and gain loader of the four channels, which it serves one at a time, lowest waiting channel first.
// A set load reads the channel's set word, writes the shadow taps of both lanes in parallel over TAPS
// cycles, keeps the two trim words and computes both gains. A gain load computes the gains again from the
// kept trim words. Then the lane with the larger alignment gets its loads first and the other lane the
// difference of the alignments later, so that both switch on the same output pair. The wait follows the
// alignment registers as they stand, because an alignment write can land while the later lane waits.
module brc_coef_loader #(
  parameter int TAPS = brc_pkg::TAPS
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [3:0]        set_request,
  input  logic [3:0]        gain_request,
  input  logic [3:0][5:0]   channel_set,
  input  logic [7:0][15:0]  lane_correction,
  input  logic [7:0][7:0]   lane_align,
  output logic [3:0]        ram_read,
  output logic [3:0]        ram_read_next,
  output logic [5:0]        ram_address,
  input  logic [3:0][255:0] ram_data,
  output logic [11:0]       coef_taps_low,
  output logic [11:0]       coef_taps_high,
  output logic [3:0]        coef_index,
  output logic [7:0]        coef_write,
  output logic [7:0]        coef_load,
  output logic [7:0]        trim_load,
  output logic [7:0][15:0]  trim_gain,
  output logic [3:0]        busy,
  output logic [3:0]        loaded
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    READ,
    CAPTURE,
    WRITE_TAPS,
    GAIN,
    LOAD,
    WAIT
  } state_t;

  state_t                       state;
  logic [3:0]                   set_pending;
  logic [3:0]                   gain_pending;
  logic [3:0]                   waiting;
  logic [1:0]                   lowest;
  logic [1:0]                   channel;
  logic                         set_load;
  logic [3:0]                   tap;
  logic                         word_clk;
  logic [1:0][12*TAPS-1:0]      word;
  logic [15:0][11:0]            tap_low;
  logic [15:0][11:0]            tap_high;
  logic [7:0][7:0]              trim_word;
  logic [1:0]                   gain_step;
  logic [2:0]                   gain_lane;
  logic [9:0]                   trim_factor;
  logic [16:0]                  correction_factor;
  logic [14:0]                  product;
  logic [1:0][14:0]             gain;
  logic [7:0][14:0]             loaded_gain;
  logic                         first_high;
  logic [8:0]                   gap;
  logic [7:0]                   elapsed;
  logic                         second_due;
  logic [2:0]                   first_lane;
  logic [2:0]                   second_lane;

  // Requests
  assign waiting = set_pending | gain_pending;

  always_comb begin
    lowest = 2'd3;
    for (int c = 3; c >= 0; c--) begin
      if (waiting[c]) begin
        lowest = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      set_pending  <= '0;
      gain_pending <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (state == IDLE && waiting != '0 && lowest == 2'(c)) begin
          set_pending[c]  <= set_request[c];
          gain_pending[c] <= gain_request[c];
        end else begin
          set_pending[c]  <= set_pending[c] || set_request[c];
          gain_pending[c] <= gain_pending[c] || gain_request[c];
        end
      end
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      channel   <= '0;
      set_load  <= 1'b0;
      tap       <= '0;
      gain_step <= '0;
      elapsed   <= '0;
      loaded    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (waiting != '0) begin
            channel  <= lowest;
            set_load <= set_pending[lowest];
            state    <= SELECT;
          end
        end
        SELECT: begin
          gain_step <= '0;
          state     <= set_load ? READ : GAIN;
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          tap   <= '0;
          state <= WRITE_TAPS;
        end
        WRITE_TAPS: begin
          tap <= tap + 4'd1;
          if (tap == 4'(TAPS - 1)) begin
            state <= GAIN;
          end
        end
        GAIN: begin
          gain_step <= gain_step + 2'd1;
          elapsed   <= '0;
          if (gain_step == 2'd3) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          elapsed <= elapsed + 8'd1;
          if (second_due) begin
            loaded[channel] <= loaded[channel] || set_load;
            state           <= IDLE;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          elapsed <= elapsed + 8'd1;
          if (second_due) begin
            loaded[channel] <= loaded[channel] || set_load;
            state           <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = waiting | ((state != IDLE) ? 4'(1 << channel) : 4'b0);

  // Set word read, known to the RAM's writer a cycle ahead
  assign ram_read      = (state == READ) ? 4'(1 << channel) : 4'b0;
  assign ram_read_next = (state == SELECT && set_load) ? 4'(1 << channel) : 4'b0;
  assign ram_address   = channel_set[channel];

  brc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (state == CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word[0] <= ram_data[channel][12*TAPS-1:0];
    word[1] <= ram_data[channel][128 +: 12*TAPS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      trim_word <= '0;
    end else if (state == CAPTURE) begin
      trim_word[2*channel]     <= ram_data[channel][127:120];
      trim_word[2*channel + 1] <= ram_data[channel][255:248];
    end
  end

  // Shadow taps of both lanes
  for (genvar k = 0; k < 16; k++) begin : g_tap
    if (k < TAPS) begin : g_used
      assign tap_low[k]  = word[0][12*k +: 12];
      assign tap_high[k] = word[1][12*k +: 12];
    end else begin : g_unused
      assign tap_low[k]  = '0;
      assign tap_high[k] = '0;
    end
  end

  always_ff @(posedge clk) begin
    coef_taps_low  <= tap_low[tap];
    coef_taps_high <= tap_high[tap];
    coef_index     <= tap;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_write <= '0;
    end else begin
      coef_write <= (state == WRITE_TAPS) ? 8'b11 << (2*channel) : 8'b0;
    end
  end

  // Gains of the low lane and then the high lane, G = rnd((512 + t) * (65536 + v), 11), below 2^15
  assign gain_lane = {channel, gain_step[0]};

  always_ff @(posedge clk) begin
    trim_factor       <= 10'd512 + 10'(signed'(trim_word[gain_lane]));
    correction_factor <= 17'h10000 + 17'(signed'(lane_correction[gain_lane]));
    product           <= 15'((27'(trim_factor) * 27'(correction_factor) + 27'd1024) >> 11);
    if (state == GAIN && gain_step == 2'd2) begin
      gain[0] <= product;
    end
    if (state == GAIN && gain_step == 2'd3) begin
      gain[1] <= product;
    end
  end

  // Order of the two lanes, and the gap between their loads
  always_ff @(posedge clk) begin
    if (state == GAIN) begin
      first_high <= lane_align[2*channel + 1] > lane_align[2*channel];
      gap        <= (lane_align[2*channel + 1] > lane_align[2*channel]) ?
                    9'(lane_align[2*channel + 1] - lane_align[2*channel]) :
                    9'(lane_align[2*channel] - lane_align[2*channel + 1]);
    end else begin
      gap <= 9'(lane_align[first_lane]) - 9'(lane_align[second_lane]);
    end
  end

  assign first_lane  = {channel, first_high};
  assign second_lane = {channel, !first_high};

  // The gap is taken afresh every cycle while the later lane waits, a cycle late. An alignment write that
  // turns the order or leaves less than the time already waited loads the later lane at once. Its own
  // settling count then covers the pairs that mix the two sets.
  assign second_due = gap[8] || elapsed >= gap[7:0];

  // Loads
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_load   <= '0;
      trim_load   <= '0;
      loaded_gain <= '0;
    end else begin
      coef_load <= '0;
      trim_load <= '0;
      if (state == LOAD) begin
        coef_load[first_lane]   <= set_load;
        trim_load[first_lane]   <= 1'b1;
        loaded_gain[first_lane] <= gain[first_high];
      end
      if ((state == LOAD || state == WAIT) && second_due) begin
        coef_load[second_lane]   <= set_load;
        trim_load[second_lane]   <= 1'b1;
        loaded_gain[second_lane] <= gain[!first_high];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_gain
    assign trim_gain[i] = {1'b0, loaded_gain[i]};
  end

endmodule
