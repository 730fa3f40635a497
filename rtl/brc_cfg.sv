// Configuration port with the packet parser, the register file and the readback. A word is decoded in the
// cycle after it is accepted, so cfg_in_ready is decided a cycle ahead. It is low from a read header until
// the last word of the read has left, and for one cycle where a coefficient RAM write would meet the
// loader's read. A read takes a snapshot of the time and status fields when its header is decoded.
module brc_cfg (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [31:0]       cfg_in_data,
  input  logic              cfg_in_valid,
  output logic              cfg_in_ready,
  output logic [31:0]       cfg_out_data,
  output logic              cfg_out_valid,
  input  logic              cfg_out_ready,
  output logic [31:0]       time_now,
  output logic [3:0][5:0]   channel_set,
  output logic [3:0][1:0]   channel_loop,
  output logic [3:0][31:0]  channel_reference,
  output logic [3:0]        set_request,
  output logic [3:0]        gain_request,
  output logic [7:0][7:0]   lane_align,
  output logic [7:0][31:0]  lane_nco_step,
  output logic [7:0][31:0]  lane_nco_phase,
  output logic [7:0][15:0]  lane_correction,
  output logic [7:0]        lane_clear,
  output logic [7:0]        align_write,
  output logic [7:0]        step_write,
  output logic [7:0]        phase_write,
  input  logic [7:0][15:0]  lane_gain,
  input  logic [7:0]        lane_running,
  input  logic [7:0]        lane_underflow,
  input  logic [7:0]        lane_overflow,
  input  logic [7:0]        align_written,
  input  logic [7:0]        phase_written,
  input  logic [7:0][31:0]  lane_start,
  input  logic [3:0]        out_valid,
  input  logic [3:0]        loader_busy,
  input  logic              update_valid,
  input  logic [1:0]        update_channel,
  input  logic              update_gain,
  input  logic [1:0][17:0]  update_step,
  input  logic              update_set,
  input  logic              update_set_up,
  output logic              corr_enable,
  output logic [3:0]        corr_window,
  output logic [3:0]        corr_channels,
  output logic [15:0]       corr_tones,
  output logic              corr_restart,
  output logic [15:0]       loop_gain,
  output logic [31:0]       loop_threshold,
  output logic [15:0][31:0] tone_step,
  input  logic [17:0]       corr_status,
  output logic              corr_read_request,
  output logic [7:0]        corr_read_address,
  input  logic              corr_read_grant,
  input  logic [31:0]       corr_read_data,
  output logic              read_hold,
  input  logic [3:0]        coef_read,
  input  logic [3:0]        coef_read_next,
  output logic [3:0]        coef_write,
  output logic [5:0]        coef_write_address,
  output logic [255:0]      coef_write_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4252_4303;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  logic [31:0]       in_data;
  logic              in_valid;
  logic              write_packet;
  logic [15:0]       write_address;
  logic [11:0]       write_left;
  logic              coef_stall;
  logic              take;
  logic              header;
  logic              data_word;
  logic              start_write;
  logic              start_read;
  logic              next_write;
  logic [15:0]       next_address;
  logic              accept;
  logic              read_busy;
  logic              ready_next;
  logic [7:0]        bad_headers;
  logic              headers_clear;
  logic              channel_page;
  logic              lane_page;
  logic              block_page;
  logic              coef_page;
  logic [1:0]        write_channel;
  logic [2:0]        write_lane;
  logic [3:0]        write_register;
  logic [3:0]        set_write;
  logic [3:0]        loop_write;
  logic [3:0]        reference_write;
  logic [7:0]        correction_write;
  logic [7:0]        status_write;
  logic [6:0]        slice_write;
  logic [6:0][31:0]  slice;
  logic              reading;
  logic [15:0]       read_address;
  logic [11:0]       read_left;
  logic              corr_wait;
  logic              fetch;
  logic              corr_space;
  logic              advance;
  logic [31:0]       register_value;
  logic [31:0]       word;
  logic              word_valid;
  logic              move;
  logic              threshold_clk;
  logic              snapshot_clk;
  logic [31:0]       time_snapshot;
  logic [7:0]        status_snapshot;
  logic [7:0][4:0]   lane_snapshot;
  logic [17:0]       corr_snapshot;
  logic [1:0]        read_channel;
  logic [2:0]        read_lane;

  // Input register, loaded while ready so that a stalled word stays
  assign accept = cfg_in_valid && cfg_in_ready;

  always_ff @(posedge clk) begin
    if (cfg_in_ready) begin
      in_data <= cfg_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_in_ready ? cfg_in_valid : in_valid && !take;
    end
  end

  // Packet parser
  assign coef_stall  = in_valid && write_packet && write_address[15:11] == 5'b00010 &&
                       write_address[2:0] == 3'd7 && coef_read[write_address[10:9]];
  assign take        = in_valid && !coef_stall;
  assign header      = take && !write_packet;
  assign data_word   = take && write_packet;
  assign start_write = header && in_data[31:28] == OP_WRITE;
  assign start_read  = header && in_data[31:28] == OP_READ;

  // A STATUS write with bit 0 set clears the count of dropped headers. One word is decoded a cycle, so
  // a clear and a count never meet.
  assign headers_clear = data_word && write_address == 16'h0001 && in_data[0];

  always_comb begin
    next_write   = write_packet;
    next_address = write_address;
    if (start_write) begin
      next_write   = 1'b1;
      next_address = in_data[15:0];
    end else if (data_word) begin
      next_write   = write_left != '0;
      next_address = write_address + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_packet      <= 1'b0;
      write_address <= '0;
      write_left    <= '0;
      bad_headers   <= '0;
    end else begin
      write_packet      <= next_write;
      write_address <= next_address;
      if (start_write) begin
        write_left <= in_data[27:16];
      end else if (data_word) begin
        write_left <= write_left - 12'd1;
      end
      if (headers_clear) begin
        bad_headers <= '0;
      end else if (header && !start_write && !start_read && bad_headers != 8'hff) begin
        bad_headers <= bad_headers + 8'd1;
      end
    end
  end

  // Ready for the next cycle
  assign read_busy  = reading || corr_wait || word_valid || cfg_out_valid;
  assign ready_next = !(read_busy || start_read ||
                        (accept && !next_write && cfg_in_data[31:28] == OP_READ) ||
                        (accept && next_write && next_address[15:11] == 5'b00010 &&
                         next_address[2:0] == 3'd7 && coef_read_next[next_address[10:9]]));

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= ready_next;
    end
  end

  // Write decode
  assign channel_page   = data_word && write_address[15:6] == 10'h004;
  assign lane_page      = data_word && write_address[15:7] == 9'h004;
  assign block_page     = data_word && write_address[15:8] == 8'h03;
  assign coef_page      = data_word && write_address[15:11] == 5'b00010;
  assign write_channel  = write_address[5:4];
  assign write_lane     = write_address[6:4];
  assign write_register = write_address[3:0];

  always_comb begin
    set_write                      = '0;
    loop_write                     = '0;
    reference_write                = '0;
    align_write                    = '0;
    step_write                     = '0;
    phase_write                    = '0;
    correction_write               = '0;
    status_write                   = '0;
    set_write[write_channel]       = channel_page && write_register == 4'h0;
    loop_write[write_channel]      = channel_page && write_register == 4'h1;
    reference_write[write_channel] = channel_page && write_register == 4'h2;
    align_write[write_lane]        = lane_page && write_register == 4'h0;
    step_write[write_lane]         = lane_page && write_register == 4'h1;
    phase_write[write_lane]        = lane_page && write_register == 4'h2;
    correction_write[write_lane]   = lane_page && write_register == 4'h3;
    status_write[write_lane]       = lane_page && write_register == 4'h5;
  end

  // Time
  always_ff @(posedge clk) begin
    if (reset) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 32'd1;
    end
  end

  // Channel registers. The phase loop's step applies to CH_SET as it stands, so a host write before it
  // is stepped and one in the same cycle wins.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        reference_clk;
    logic [31:0] reference;
    logic        loop_set;
    logic        set_room;
    logic [5:0]  set_stepped;

    assign set_room    = update_set_up ? channel_set[c] != 6'd63 : channel_set[c] != 6'd0;
    assign set_stepped = update_set_up ? channel_set[c] + 6'd1 : channel_set[c] - 6'd1;
    assign loop_set    = update_valid && update_set && update_channel == 2'(c) && set_room;

    always_ff @(posedge clk) begin
      if (reset) begin
        channel_set[c]  <= '0;
        channel_loop[c] <= '0;
      end else begin
        if (set_write[c]) begin
          channel_set[c] <= in_data[5:0];
        end else if (loop_set) begin
          channel_set[c] <= set_stepped;
        end
        if (loop_write[c]) begin
          channel_loop[c] <= in_data[1:0];
        end
      end
    end

    brc_clock_gate u_reference_gate (
      .clk         (clk),
      .enable      (reference_write[c] || reset),
      .test_enable (scan_en),
      .gated_clk   (reference_clk)
    );

    always_ff @(posedge reference_clk) begin
      reference <= reset ? '0 : in_data;
    end

    assign channel_reference[c] = reference;

    assign set_request[c]  = set_write[c] || loop_set;
    assign gain_request[c] = correction_write[2*c] || correction_write[2*c + 1] ||
                             (update_valid && update_gain && update_channel == 2'(c));
  end

  // Lane registers. The gain loop's step applies to LN_CORR as it stands, so a host write before it is
  // stepped and one in the same cycle wins.
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic               step_clk;
    logic               phase_clk;
    logic [31:0]        step;
    logic [31:0]        phase;
    logic signed [18:0] correction_sum;
    logic [15:0]        correction_stepped;

    assign correction_sum     = 19'(signed'(lane_correction[i])) + 19'(signed'(update_step[i % 2]));
    assign correction_stepped = (correction_sum > 19'sd32767) ? 16'h7fff :
                                (correction_sum < -19'sd32768) ? 16'h8000 : correction_sum[15:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_align[i]      <= '0;
        lane_correction[i] <= '0;
        lane_clear[i]      <= 1'b0;
      end else begin
        if (align_write[i]) begin
          lane_align[i] <= (in_data[7:0] > 8'd128) ? 8'd128 : in_data[7:0];
        end
        if (correction_write[i]) begin
          lane_correction[i] <= in_data[15:0];
        end else if (update_valid && update_gain && update_channel == 2'(i / 2)) begin
          lane_correction[i] <= correction_stepped;
        end
        lane_clear[i] <= status_write[i] && (in_data[1] || in_data[2]);
      end
    end

    brc_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (step_write[i] || reset),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step <= reset ? '0 : in_data;
    end

    assign lane_nco_step[i] = step;

    brc_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (phase_write[i] || reset),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      phase <= reset ? '0 : in_data;
    end

    assign lane_nco_phase[i] = phase;
  end

  // Correlator and loop registers
  assign corr_restart = block_page && write_address[7:0] == 8'h00;

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_enable   <= 1'b0;
      corr_window   <= '0;
      corr_channels <= '0;
      corr_tones    <= '0;
      loop_gain     <= '0;
    end else begin
      if (corr_restart) begin
        corr_enable   <= in_data[0];
        corr_window   <= (in_data[7:4] < 4'd4) ? 4'd4 : (in_data[7:4] > 4'd12) ? 4'd12 : in_data[7:4];
        corr_channels <= in_data[11:8];
        corr_tones    <= in_data[31:16];
      end
      if (block_page && write_address[7:0] == 8'h02) begin
        loop_gain <= in_data[15:0];
      end
    end
  end

  brc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((block_page && write_address[7:0] == 8'h03) || reset),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    loop_threshold <= reset ? '0 : in_data;
  end

  for (genvar k = 0; k < 16; k++) begin : g_tone
    logic        tone_clk;
    logic [31:0] step;

    brc_clock_gate u_tone_gate (
      .clk         (clk),
      .enable      ((block_page && write_address[7:0] == 8'h10 + 8'(k)) || reset),
      .test_enable (scan_en),
      .gated_clk   (tone_clk)
    );

    always_ff @(posedge tone_clk) begin
      step <= reset ? '0 : in_data;
    end

    assign tone_step[k] = step;
  end

  // Coefficient slices 0 to 6 wait in the holding register, and slice 7 writes the set word
  for (genvar j = 0; j < 7; j++) begin : g_slice
    logic        slice_clk;
    logic [31:0] held;

    assign slice_write[j] = coef_page && write_address[2:0] == 3'(j);

    brc_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_write[j]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      held <= in_data;
    end

    assign slice[j] = held;
  end

  assign coef_write         = (coef_page && write_address[2:0] == 3'd7) ? 4'(1 << write_address[10:9]) : 4'b0;
  assign coef_write_address = write_address[8:3];
  assign coef_write_data    = {in_data, slice};

  // Readback. A word goes out only from an empty output register, so cfg_out_ready, which arrives
  // late, drives the valid flag alone.
  assign corr_space        = read_address[15:8] == 8'h20;
  assign fetch             = reading && !word_valid && !corr_wait;
  assign corr_read_request = fetch && corr_space;
  assign corr_read_address = read_address[7:0];
  assign advance           = fetch && (!corr_space || corr_read_grant);
  assign read_hold         = reading || corr_wait;
  assign move              = word_valid && !cfg_out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading       <= 1'b0;
      read_address  <= '0;
      read_left     <= '0;
      corr_wait     <= 1'b0;
      word_valid    <= 1'b0;
      cfg_out_valid <= 1'b0;
    end else begin
      if (start_read) begin
        reading      <= 1'b1;
        read_address <= in_data[15:0];
        read_left    <= in_data[27:16];
      end else if (advance) begin
        reading      <= read_left != '0;
        read_address <= read_address + 16'd1;
        read_left    <= read_left - 12'd1;
      end
      corr_wait     <= advance && corr_space;
      word_valid    <= (fetch && !corr_space) || corr_wait || (word_valid && !move);
      cfg_out_valid <= move || (cfg_out_valid && !cfg_out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch && !corr_space) begin
      word <= register_value;
    end else if (corr_wait) begin
      word <= corr_read_data;
    end
    if (move) begin
      cfg_out_data <= word;
    end
  end

  // Snapshot of the fields that change on their own, taken in the cycle after the header is accepted
  brc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (start_read),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    time_snapshot   <= time_now;
    status_snapshot <= {loader_busy, out_valid};
    corr_snapshot   <= corr_status;
    for (int i = 0; i < 8; i++) begin
      lane_snapshot[i] <= {phase_written[i], align_written[i], lane_overflow[i], lane_underflow[i],
                           lane_running[i]};
    end
  end

  // Register readback
  assign read_channel = read_address[5:4];
  assign read_lane    = read_address[6:4];

  always_comb begin
    register_value = '0;
    case (read_address[15:8])
      8'h00: begin
        case (read_address[7:0])
          8'h00:   register_value = BLOCK_ID;
          8'h01:   register_value = {16'b0, status_snapshot, bad_headers};
          8'h02:   register_value = time_snapshot;
          default: register_value = '0;
        endcase
      end
      8'h01: begin
        if (read_address[7:6] == 2'b00) begin
          case (read_address[3:0])
            4'h0:    register_value = 32'(channel_set[read_channel]);
            4'h1:    register_value = 32'(channel_loop[read_channel]);
            4'h2:    register_value = channel_reference[read_channel];
            default: register_value = '0;
          endcase
        end
      end
      8'h02: begin
        if (!read_address[7]) begin
          case (read_address[3:0])
            4'h0:    register_value = 32'(lane_align[read_lane]);
            4'h1:    register_value = lane_nco_step[read_lane];
            4'h2:    register_value = lane_nco_phase[read_lane];
            4'h3:    register_value = 32'(lane_correction[read_lane]);
            4'h4:    register_value = 32'(lane_gain[read_lane]);
            4'h5:    register_value = 32'(lane_snapshot[read_lane]);
            4'h6:    register_value = lane_start[read_lane];
            default: register_value = '0;
          endcase
        end
      end
      8'h03: begin
        if (read_address[7:4] == 4'h1) begin
          register_value = tone_step[read_address[3:0]];
        end else begin
          case (read_address[7:0])
            8'h00:   register_value = {corr_tones, 4'b0, corr_channels, corr_window, 3'b0, corr_enable};
            8'h01:   register_value = 32'(corr_snapshot);
            8'h02:   register_value = 32'(loop_gain);
            8'h03:   register_value = loop_threshold;
            default: register_value = '0;
          endcase
        end
      end
      default: register_value = '0;
    endcase
  end

endmodule
