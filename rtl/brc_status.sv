// Lane status and channel settling. A lane's alignment and NCO phase flags are set by writes while the
// lane runs and cleared while it does not, and its start time is taken when its running flag rises. A
// channel's output is valid once both lanes run with both flags set, a set has been loaded and 192 cycles
// have passed since the last event that moves the timing or phase of either lane.
module brc_status (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [31:0]      time_now,
  input  logic [7:0]       running,
  input  logic [7:0]       sample_valid,
  input  logic [7:0]       align_write,
  input  logic [7:0]       step_write,
  input  logic [7:0]       phase_write,
  input  logic [3:0]       set_loaded,
  output logic [7:0]       align_written,
  output logic [7:0]       phase_written,
  output logic [7:0][31:0] start_time,
  output logic [3:0]       out_valid
);

  // The count is 0 in the cycle after the event and the valid flag is registered, so the flag
  // rises 192 cycles after the event
  localparam logic [7:0] SETTLED_COUNT = 8'd190;

  logic [7:0]      running_last;
  logic [7:0]      started;
  logic [7:0]      lane_event;
  logic [3:0]      loaded_last;
  logic [3:0]      channel_event;
  logic [3:0][7:0] settle_count;
  logic [31:0]     first_sample_time;

  // Running is registered on entry, so it rises two cycles after the first sample's read
  assign started           = running & ~running_last;
  assign first_sample_time = time_now - 32'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      running_last  <= '0;
      align_written <= '0;
      phase_written <= '0;
    end else begin
      running_last  <= running;
      align_written <= running & (align_written | align_write);
      phase_written <= running & (phase_written | phase_write);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        start_clk;
    logic [31:0] start;

    brc_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (started[lane] || reset),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      start <= reset ? '0 : first_sample_time;
    end

    assign start_time[lane] = start;
  end

  // Settling. The first set load counts as an event too, because the taps before it are unknown.
  assign lane_event = align_write | step_write | phase_write | started;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded_last <= '0;
    end else begin
      loaded_last <= set_loaded;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign channel_event[channel] = lane_event[2*channel] || lane_event[2*channel + 1] ||
                                    (set_loaded[channel] && !loaded_last[channel]);

    always_ff @(posedge clk) begin
      if (reset || channel_event[channel]) begin
        settle_count[channel] <= '0;
      end else if (settle_count[channel] != SETTLED_COUNT) begin
        settle_count[channel] <= settle_count[channel] + 8'd1;
      end
    end

    // The count still reads settled in the cycle of an event, so the event holds the flag low itself.
    // Otherwise the first set load after a core reset lets the flag through for one cycle.
    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid[channel] <= 1'b0;
      end else begin
        out_valid[channel] <= !channel_event[channel] &&
                              (&running[2*channel +: 2]) && (&sample_valid[2*channel +: 2]) &&
                              (&align_written[2*channel +: 2]) && (&phase_written[2*channel +: 2]) &&
                              set_loaded[channel] && settle_count[channel] == SETTLED_COUNT;
      end
    end
  end

endmodule
