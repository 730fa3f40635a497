// Top of Wetaskiwin-BRC with the eight band lanes, the alignment and sum of each channel, the
// configuration port, the set loader, the pilot correlator and the trim loop. Every lane output is
// registered on entry and every lane control bus is driven from a register, because the lanes sit far
// from the top's logic.
module brc_top (
  input  logic        adc_clk0,
  input  logic        adc_clk1,
  input  logic        adc_clk2,
  input  logic        adc_clk3,
  input  logic        adc_clk4,
  input  logic        adc_clk5,
  input  logic        adc_clk6,
  input  logic        adc_clk7,
  input  logic        adc_rst_n0,
  input  logic        adc_rst_n1,
  input  logic        adc_rst_n2,
  input  logic        adc_rst_n3,
  input  logic        adc_rst_n4,
  input  logic        adc_rst_n5,
  input  logic        adc_rst_n6,
  input  logic        adc_rst_n7,
  input  logic [15:0] adc_data0,
  input  logic [15:0] adc_data1,
  input  logic [15:0] adc_data2,
  input  logic [15:0] adc_data3,
  input  logic [15:0] adc_data4,
  input  logic [15:0] adc_data5,
  input  logic [15:0] adc_data6,
  input  logic [15:0] adc_data7,
  output logic [23:0] out_data0,
  output logic [23:0] out_data1,
  output logic [23:0] out_data2,
  output logic [23:0] out_data3,
  output logic        out_valid0,
  output logic        out_valid1,
  output logic        out_valid2,
  output logic        out_valid3,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

  logic                     core_clock;
  logic [7:0]               adc_clock_in;
  logic [7:0]               adc_clock;
  logic [7:0]               adc_reset_n;
  logic [7:0][15:0]         adc_sample;
  logic                     reset;
  logic [7:0][31:0]         smp_data;
  logic [7:0]               smp_valid;
  logic [7:0]               sts_running;
  logic [7:0]               sts_underflow;
  logic [7:0]               sts_overflow;
  logic [7:0][31:0]         lane_pair;
  logic [7:0]               lane_valid;
  logic [7:0]               lane_running;
  logic [7:0]               lane_underflow;
  logic [7:0]               lane_overflow;
  logic [11:0]              coef_taps_low;
  logic [11:0]              coef_taps_high;
  logic [3:0]               coef_index;
  logic [7:0]               coef_write;
  logic [7:0]               coef_load;
  logic [7:0]               trim_load;
  logic [7:0][15:0]         trim_gain;
  logic [31:0]              time_now;
  logic [3:0][5:0]          channel_set;
  logic [3:0][1:0]          channel_loop;
  logic [3:0][31:0]         channel_reference;
  logic [3:0]               set_request;
  logic [3:0]               gain_request;
  logic [7:0][7:0]          lane_align;
  logic [7:0][31:0]         lane_nco_step;
  logic [7:0][31:0]         lane_nco_phase;
  logic [7:0][15:0]         lane_correction;
  logic [7:0]               lane_clear;
  logic [7:0]               align_write;
  logic [7:0]               step_write;
  logic [7:0]               phase_write;
  logic [7:0]               align_written;
  logic [7:0]               phase_written;
  logic [7:0][31:0]         lane_start;
  logic [3:0]               out_valid;
  logic [3:0]               loader_busy;
  logic [3:0]               set_loaded;
  logic                     update_valid;
  logic [1:0]               update_channel;
  logic                     update_gain;
  logic [1:0][17:0]         update_step;
  logic                     update_set;
  logic                     update_set_up;
  logic                     corr_enable;
  logic [3:0]               corr_window;
  logic [3:0]               corr_channels;
  logic [15:0]              corr_tones;
  logic                     corr_restart;
  logic [15:0]              loop_gain;
  logic [31:0]              loop_threshold;
  logic [15:0][31:0]        tone_step;
  logic [17:0]              corr_status;
  logic                     corr_read_request;
  logic [7:0]               corr_read_address;
  logic                     corr_read_grant;
  logic [31:0]              corr_read_data;
  logic                     read_hold;
  logic                     trim_read;
  logic [7:0]               trim_address;
  logic                     trim_busy;
  logic                     swapped;
  logic [3:0]               coef_read;
  logic [3:0]               coef_read_next;
  logic [5:0]               coef_read_address;
  logic [3:0][255:0]        coef_read_data;
  logic [3:0]               coef_ram_write;
  logic [5:0]               coef_write_address;
  logic [255:0]             coef_write_data;
  logic [3:0][23:0]         channel_out;
  logic [3:0][31:0]         low_aligned;
  logic [3:0][31:0]         high_aligned;

  assign adc_clock_in = {adc_clk7, adc_clk6, adc_clk5, adc_clk4, adc_clk3, adc_clk2, adc_clk1, adc_clk0};
  assign adc_reset_n  = {adc_rst_n7, adc_rst_n6, adc_rst_n5, adc_rst_n4,
                          adc_rst_n3, adc_rst_n2, adc_rst_n1, adc_rst_n0};
  assign adc_sample   = {adc_data7, adc_data6, adc_data5, adc_data4,
                          adc_data3, adc_data2, adc_data1, adc_data0};

  // Clocks and reset
  brc_clock_mux u_core_clock_mux (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  brc_clock_mux u_adc_clock_mux0 (
    .clk_in    (adc_clock_in[0]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clock[0])
  );

  brc_clock_mux u_adc_clock_mux1 (
    .clk_in    (adc_clock_in[1]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clock[1])
  );

  brc_clock_mux u_adc_clock_mux2 (
    .clk_in    (adc_clock_in[2]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clock[2])
  );

  brc_clock_mux u_adc_clock_mux3 (
    .clk_in    (adc_clock_in[3]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clock[3])
  );

  brc_clock_mux u_adc_clock_mux4 (
    .clk_in    (adc_clock_in[4]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clock[4])
  );

  brc_clock_mux u_adc_clock_mux5 (
    .clk_in    (adc_clock_in[5]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clock[5])
  );

  brc_clock_mux u_adc_clock_mux6 (
    .clk_in    (adc_clock_in[6]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clock[6])
  );

  brc_clock_mux u_adc_clock_mux7 (
    .clk_in    (adc_clock_in[7]),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clock[7])
  );

  brc_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset      (reset)
  );

  // Lanes
  brc_lane u_lane0 (
    .adc_clk       (adc_clock[0]),
    .adc_rst_n     (adc_reset_n[0]),
    .adc_data      (adc_sample[0]),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .smp_data      (smp_data[0]),
    .smp_valid     (smp_valid[0]),
    .coef_taps     (coef_taps_low),
    .coef_index    (coef_index),
    .coef_write    (coef_write[0]),
    .coef_load     (coef_load[0]),
    .trim_gain     (trim_gain[0]),
    .trim_load     (trim_load[0]),
    .ctl_nco_step  (lane_nco_step[0]),
    .ctl_nco_phase (lane_nco_phase[0]),
    .ctl_clear     (lane_clear[0]),
    .sts_running   (sts_running[0]),
    .sts_underflow (sts_underflow[0]),
    .sts_overflow  (sts_overflow[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  brc_lane u_lane1 (
    .adc_clk       (adc_clock[1]),
    .adc_rst_n     (adc_reset_n[1]),
    .adc_data      (adc_sample[1]),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .smp_data      (smp_data[1]),
    .smp_valid     (smp_valid[1]),
    .coef_taps     (coef_taps_high),
    .coef_index    (coef_index),
    .coef_write    (coef_write[1]),
    .coef_load     (coef_load[1]),
    .trim_gain     (trim_gain[1]),
    .trim_load     (trim_load[1]),
    .ctl_nco_step  (lane_nco_step[1]),
    .ctl_nco_phase (lane_nco_phase[1]),
    .ctl_clear     (lane_clear[1]),
    .sts_running   (sts_running[1]),
    .sts_underflow (sts_underflow[1]),
    .sts_overflow  (sts_overflow[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  brc_lane u_lane2 (
    .adc_clk       (adc_clock[2]),
    .adc_rst_n     (adc_reset_n[2]),
    .adc_data      (adc_sample[2]),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .smp_data      (smp_data[2]),
    .smp_valid     (smp_valid[2]),
    .coef_taps     (coef_taps_low),
    .coef_index    (coef_index),
    .coef_write    (coef_write[2]),
    .coef_load     (coef_load[2]),
    .trim_gain     (trim_gain[2]),
    .trim_load     (trim_load[2]),
    .ctl_nco_step  (lane_nco_step[2]),
    .ctl_nco_phase (lane_nco_phase[2]),
    .ctl_clear     (lane_clear[2]),
    .sts_running   (sts_running[2]),
    .sts_underflow (sts_underflow[2]),
    .sts_overflow  (sts_overflow[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  brc_lane u_lane3 (
    .adc_clk       (adc_clock[3]),
    .adc_rst_n     (adc_reset_n[3]),
    .adc_data      (adc_sample[3]),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .smp_data      (smp_data[3]),
    .smp_valid     (smp_valid[3]),
    .coef_taps     (coef_taps_high),
    .coef_index    (coef_index),
    .coef_write    (coef_write[3]),
    .coef_load     (coef_load[3]),
    .trim_gain     (trim_gain[3]),
    .trim_load     (trim_load[3]),
    .ctl_nco_step  (lane_nco_step[3]),
    .ctl_nco_phase (lane_nco_phase[3]),
    .ctl_clear     (lane_clear[3]),
    .sts_running   (sts_running[3]),
    .sts_underflow (sts_underflow[3]),
    .sts_overflow  (sts_overflow[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  brc_lane u_lane4 (
    .adc_clk       (adc_clock[4]),
    .adc_rst_n     (adc_reset_n[4]),
    .adc_data      (adc_sample[4]),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .smp_data      (smp_data[4]),
    .smp_valid     (smp_valid[4]),
    .coef_taps     (coef_taps_low),
    .coef_index    (coef_index),
    .coef_write    (coef_write[4]),
    .coef_load     (coef_load[4]),
    .trim_gain     (trim_gain[4]),
    .trim_load     (trim_load[4]),
    .ctl_nco_step  (lane_nco_step[4]),
    .ctl_nco_phase (lane_nco_phase[4]),
    .ctl_clear     (lane_clear[4]),
    .sts_running   (sts_running[4]),
    .sts_underflow (sts_underflow[4]),
    .sts_overflow  (sts_overflow[4]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  brc_lane u_lane5 (
    .adc_clk       (adc_clock[5]),
    .adc_rst_n     (adc_reset_n[5]),
    .adc_data      (adc_sample[5]),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .smp_data      (smp_data[5]),
    .smp_valid     (smp_valid[5]),
    .coef_taps     (coef_taps_high),
    .coef_index    (coef_index),
    .coef_write    (coef_write[5]),
    .coef_load     (coef_load[5]),
    .trim_gain     (trim_gain[5]),
    .trim_load     (trim_load[5]),
    .ctl_nco_step  (lane_nco_step[5]),
    .ctl_nco_phase (lane_nco_phase[5]),
    .ctl_clear     (lane_clear[5]),
    .sts_running   (sts_running[5]),
    .sts_underflow (sts_underflow[5]),
    .sts_overflow  (sts_overflow[5]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  brc_lane u_lane6 (
    .adc_clk       (adc_clock[6]),
    .adc_rst_n     (adc_reset_n[6]),
    .adc_data      (adc_sample[6]),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .smp_data      (smp_data[6]),
    .smp_valid     (smp_valid[6]),
    .coef_taps     (coef_taps_low),
    .coef_index    (coef_index),
    .coef_write    (coef_write[6]),
    .coef_load     (coef_load[6]),
    .trim_gain     (trim_gain[6]),
    .trim_load     (trim_load[6]),
    .ctl_nco_step  (lane_nco_step[6]),
    .ctl_nco_phase (lane_nco_phase[6]),
    .ctl_clear     (lane_clear[6]),
    .sts_running   (sts_running[6]),
    .sts_underflow (sts_underflow[6]),
    .sts_overflow  (sts_overflow[6]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48])
  );

  brc_lane u_lane7 (
    .adc_clk       (adc_clock[7]),
    .adc_rst_n     (adc_reset_n[7]),
    .adc_data      (adc_sample[7]),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .smp_data      (smp_data[7]),
    .smp_valid     (smp_valid[7]),
    .coef_taps     (coef_taps_high),
    .coef_index    (coef_index),
    .coef_write    (coef_write[7]),
    .coef_load     (coef_load[7]),
    .trim_gain     (trim_gain[7]),
    .trim_load     (trim_load[7]),
    .ctl_nco_step  (lane_nco_step[7]),
    .ctl_nco_phase (lane_nco_phase[7]),
    .ctl_clear     (lane_clear[7]),
    .sts_running   (sts_running[7]),
    .sts_underflow (sts_underflow[7]),
    .sts_overflow  (sts_overflow[7]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56])
  );

  // The top's own chains are stitched after placement
  assign scan_out[71:64] = '0;

  // Lane outputs, registered on entry
  always_ff @(posedge core_clock) begin
    lane_pair <= smp_data;
  end

  always_ff @(posedge core_clock) begin
    if (reset) begin
      lane_valid     <= '0;
      lane_running   <= '0;
      lane_underflow <= '0;
      lane_overflow  <= '0;
    end else begin
      lane_valid     <= smp_valid;
      lane_running   <= sts_running;
      lane_underflow <= sts_underflow;
      lane_overflow  <= sts_overflow;
    end
  end

  // Configuration and status
  brc_cfg u_cfg (
    .clk                (core_clock),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .time_now           (time_now),
    .channel_set        (channel_set),
    .channel_loop       (channel_loop),
    .channel_reference  (channel_reference),
    .set_request        (set_request),
    .gain_request       (gain_request),
    .lane_align         (lane_align),
    .lane_nco_step      (lane_nco_step),
    .lane_nco_phase     (lane_nco_phase),
    .lane_correction    (lane_correction),
    .lane_clear         (lane_clear),
    .align_write        (align_write),
    .step_write         (step_write),
    .phase_write        (phase_write),
    .lane_gain          (trim_gain),
    .lane_running       (lane_running),
    .lane_underflow     (lane_underflow),
    .lane_overflow      (lane_overflow),
    .align_written      (align_written),
    .phase_written      (phase_written),
    .lane_start         (lane_start),
    .out_valid          (out_valid),
    .loader_busy        (loader_busy),
    .update_valid       (update_valid),
    .update_channel     (update_channel),
    .update_gain        (update_gain),
    .update_step        (update_step),
    .update_set         (update_set),
    .update_set_up      (update_set_up),
    .corr_enable        (corr_enable),
    .corr_window        (corr_window),
    .corr_channels      (corr_channels),
    .corr_tones         (corr_tones),
    .corr_restart       (corr_restart),
    .loop_gain          (loop_gain),
    .loop_threshold     (loop_threshold),
    .tone_step          (tone_step),
    .corr_status        (corr_status),
    .corr_read_request  (corr_read_request),
    .corr_read_address  (corr_read_address),
    .corr_read_grant    (corr_read_grant),
    .corr_read_data     (corr_read_data),
    .read_hold          (read_hold),
    .coef_read          (coef_read),
    .coef_read_next     (coef_read_next),
    .coef_write         (coef_ram_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data)
  );

  brc_status u_status (
    .clk           (core_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .time_now      (time_now),
    .running       (lane_running),
    .sample_valid  (lane_valid),
    .align_write   (align_write),
    .step_write    (step_write),
    .phase_write   (phase_write),
    .set_loaded    (set_loaded),
    .align_written (align_written),
    .phase_written (phase_written),
    .start_time    (lane_start),
    .out_valid     (out_valid)
  );

  // Coefficient sets
  brc_coef_loader u_coef_loader (
    .clk             (core_clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .set_request     (set_request),
    .gain_request    (gain_request),
    .channel_set     (channel_set),
    .lane_correction (lane_correction),
    .lane_align      (lane_align),
    .ram_read        (coef_read),
    .ram_read_next   (coef_read_next),
    .ram_address     (coef_read_address),
    .ram_data        (coef_read_data),
    .coef_taps_low   (coef_taps_low),
    .coef_taps_high  (coef_taps_high),
    .coef_index      (coef_index),
    .coef_write      (coef_write),
    .coef_load       (coef_load),
    .trim_load       (trim_load),
    .trim_gain       (trim_gain),
    .busy            (loader_busy),
    .loaded          (set_loaded)
  );

  brc_coef_ram u_coef_ram0 (
    .clk           (core_clock),
    .scan_en       (scan_en),
    .read_enable   (coef_read[0]),
    .read_address  (coef_read_address),
    .write_enable  (coef_ram_write[0]),
    .write_address (coef_write_address),
    .write_data    (coef_write_data),
    .read_data     (coef_read_data[0])
  );

  brc_coef_ram u_coef_ram1 (
    .clk           (core_clock),
    .scan_en       (scan_en),
    .read_enable   (coef_read[1]),
    .read_address  (coef_read_address),
    .write_enable  (coef_ram_write[1]),
    .write_address (coef_write_address),
    .write_data    (coef_write_data),
    .read_data     (coef_read_data[1])
  );

  brc_coef_ram u_coef_ram2 (
    .clk           (core_clock),
    .scan_en       (scan_en),
    .read_enable   (coef_read[2]),
    .read_address  (coef_read_address),
    .write_enable  (coef_ram_write[2]),
    .write_address (coef_write_address),
    .write_data    (coef_write_data),
    .read_data     (coef_read_data[2])
  );

  brc_coef_ram u_coef_ram3 (
    .clk           (core_clock),
    .scan_en       (scan_en),
    .read_enable   (coef_read[3]),
    .read_address  (coef_read_address),
    .write_enable  (coef_ram_write[3]),
    .write_address (coef_write_address),
    .write_data    (coef_write_data),
    .read_data     (coef_read_data[3])
  );

  // Alignment and sum
  brc_align u_align0 (
    .clk          (core_clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .low_pair     (lane_pair[0]),
    .high_pair    (lane_pair[1]),
    .low_align    (lane_align[0]),
    .high_align   (lane_align[1]),
    .out_data     (channel_out[0]),
    .low_aligned  (low_aligned[0]),
    .high_aligned (high_aligned[0])
  );

  brc_align u_align1 (
    .clk          (core_clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .low_pair     (lane_pair[2]),
    .high_pair    (lane_pair[3]),
    .low_align    (lane_align[2]),
    .high_align   (lane_align[3]),
    .out_data     (channel_out[1]),
    .low_aligned  (low_aligned[1]),
    .high_aligned (high_aligned[1])
  );

  brc_align u_align2 (
    .clk          (core_clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .low_pair     (lane_pair[4]),
    .high_pair    (lane_pair[5]),
    .low_align    (lane_align[4]),
    .high_align   (lane_align[5]),
    .out_data     (channel_out[2]),
    .low_aligned  (low_aligned[2]),
    .high_aligned (high_aligned[2])
  );

  brc_align u_align3 (
    .clk          (core_clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .low_pair     (lane_pair[6]),
    .high_pair    (lane_pair[7]),
    .low_align    (lane_align[6]),
    .high_align   (lane_align[7]),
    .out_data     (channel_out[3]),
    .low_aligned  (low_aligned[3]),
    .high_aligned (high_aligned[3])
  );

  assign out_data0  = channel_out[0];
  assign out_data1  = channel_out[1];
  assign out_data2  = channel_out[2];
  assign out_data3  = channel_out[3];
  assign out_valid0 = out_valid[0];
  assign out_valid1 = out_valid[1];
  assign out_valid2 = out_valid[2];
  assign out_valid3 = out_valid[3];

  // Pilot correlator and trim loop
  brc_corr u_corr (
    .clk          (core_clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (corr_enable),
    .window       (corr_window),
    .channels     (corr_channels),
    .tones        (corr_tones),
    .restart      (corr_restart),
    .tone_step    (tone_step),
    .low_aligned  (low_aligned),
    .high_aligned (high_aligned),
    .out_valid    (out_valid),
    .lane_load    (coef_load | trim_load),
    .read_hold    (read_hold),
    .trim_busy    (trim_busy),
    .host_read    (corr_read_request),
    .host_address (corr_read_address),
    .host_grant   (corr_read_grant),
    .trim_read    (trim_read),
    .trim_address (trim_address),
    .read_data    (corr_read_data),
    .status       (corr_status),
    .swapped      (swapped)
  );

  brc_trim_loop u_trim_loop (
    .clk               (core_clock),
    .reset             (reset),
    .start             (swapped),
    .channels          (corr_channels),
    .tones             (corr_tones),
    .channel_loop      (channel_loop),
    .channel_reference (channel_reference),
    .loop_gain         (loop_gain),
    .loop_threshold    (loop_threshold),
    .read_request      (trim_read),
    .read_address      (trim_address),
    .read_data         (corr_read_data),
    .busy              (trim_busy),
    .update_valid      (update_valid),
    .update_channel    (update_channel),
    .update_gain       (update_gain),
    .update_step       (update_step),
    .update_set        (update_set),
    .update_set_up     (update_set_up)
  );

endmodule
