// Band lane: brings one ADC's samples into the core clock, converts the real IF to complex baseband,
// interpolates by two, moves the band with a complex NCO and filters and trims it. Pair u of the output
// is in smp_data 12 cycles after x[u] is in the FIFO's read register. Conversion and h1 take 3 stages,
// h2 2, the mixer 2, the FIR 3 and the trim 2.
module brc_lane #(
  parameter int TAPS = brc_pkg::TAPS
) (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [15:0] adc_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] smp_data,
  output logic        smp_valid,
  input  logic [11:0] coef_taps,
  input  logic [3:0]  coef_index,
  input  logic        coef_write,
  input  logic        coef_load,
  input  logic [15:0] trim_gain,
  input  logic        trim_load,
  input  logic [31:0] ctl_nco_step,
  input  logic [31:0] ctl_nco_phase,
  input  logic        ctl_clear,
  output logic        sts_running,
  output logic        sts_underflow,
  output logic        sts_overflow,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic               core_reset;
  logic               adc_reset;
  logic signed [7:0]  sample;
  logic               sample_valid;
  logic [1:0]         quarter;
  logic [3:0]         sample_count;
  logic               nco_advance;
  logic signed [10:0] baseband_i_even;
  logic signed [10:0] baseband_q_even;
  logic signed [11:0] baseband_i_odd;
  logic signed [11:0] baseband_q_odd;
  logic signed [12:0] mixed_even;
  logic signed [12:0] mixed_odd;
  logic signed [15:0] filtered_even;
  logic signed [15:0] filtered_odd;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  brc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  brc_reset_sync u_adc_reset_sync (
    .clk        (adc_clk),
    .reset_n_in (adc_rst_n),
    .scan_mode  (scan_mode),
    .reset      (adc_reset)
  );

  // FIFO
  brc_adc_fifo u_fifo (
    .adc_clk       (adc_clk),
    .adc_reset     (adc_reset),
    .adc_data      (adc_data),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .ctl_clear     (ctl_clear),
    .sample        (sample),
    .sample_valid  (sample_valid),
    .sts_running   (sts_running),
    .sts_underflow (sts_underflow),
    .sts_overflow  (sts_overflow)
  );

  // Samples since the start, n mod 4 in the low bits and the high bits stopping at 15
  always_ff @(posedge core_clk) begin
    if (!sample_valid) begin
      quarter      <= '0;
      sample_count <= '0;
    end else begin
      quarter <= quarter + 2'd1;
      if (quarter == 2'd3 && sample_count != 4'd15) begin
        sample_count <= sample_count + 4'd1;
      end
    end
  end

  // Pair 48 reaches smp_data in the cycle after x[59] is in the read register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= sample_valid && (sample_count == 4'd15 || (sample_count == 4'd14 && quarter == 2'd3));
    end
  end

  // The accumulator holds zero while x[u] with u < 3 is read, so that it holds u S beside z[u]
  assign nco_advance = sample_valid && (sample_count != '0 || quarter == 2'd3);

  // Datapath
  brc_halfband u_halfband (
    .clk             (core_clk),
    .sample          (sample),
    .quarter         (quarter),
    .baseband_i_even (baseband_i_even),
    .baseband_q_even (baseband_q_even),
    .baseband_i_odd  (baseband_i_odd),
    .baseband_q_odd  (baseband_q_odd)
  );

  brc_nco_mixer u_mixer (
    .clk             (core_clk),
    .advance         (nco_advance),
    .ctl_nco_step    (ctl_nco_step),
    .ctl_nco_phase   (ctl_nco_phase),
    .baseband_i_even (baseband_i_even),
    .baseband_q_even (baseband_q_even),
    .baseband_i_odd  (baseband_i_odd),
    .baseband_q_odd  (baseband_q_odd),
    .mixed_even      (mixed_even),
    .mixed_odd       (mixed_odd)
  );

  brc_xover_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .coef_taps     (coef_taps),
    .coef_index    (coef_index),
    .coef_write    (coef_write),
    .coef_load     (coef_load),
    .sample_even   (mixed_even),
    .sample_odd    (mixed_odd),
    .filtered_even (filtered_even),
    .filtered_odd  (filtered_odd)
  );

  brc_trim u_trim (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .trim_gain     (trim_gain),
    .trim_load     (trim_load),
    .filtered_even (filtered_even),
    .filtered_odd  (filtered_odd),
    .trimmed       (smp_data)
  );

endmodule
