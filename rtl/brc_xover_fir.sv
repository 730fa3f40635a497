// Crossover FIR of a band lane, two samples per cycle. The products of both output samples are
// registered, the two halves of each sum are added in the next stage, and the halves are joined and
// rounded in the third. coef_write fills one shadow tap, and coef_load copies the whole shadow bank
// into the active bank one cycle later, so that the pair in the input register in the cycle after the
// load is the first one filtered with the new taps.
module brc_xover_fir #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic [11:0]        coef_taps,
  input  logic [3:0]         coef_index,
  input  logic               coef_write,
  input  logic               coef_load,
  input  logic signed [12:0] sample_even,
  input  logic signed [12:0] sample_odd,
  output logic signed [15:0] filtered_even,
  output logic signed [15:0] filtered_odd
);

  // |r| <= 1440 and |a| <= 2048, so a sum of up to 10 products fits 26 bits and the result 16
  localparam int SUM_WIDTH = 26;
  localparam int HALF = TAPS / 2;

  logic signed [11:0]          shadow_taps [TAPS];
  logic signed [11:0]          active_taps [TAPS];
  logic                        load_pending;
  logic                        active_clk;
  logic signed [12:0]          history [TAPS-1];
  logic signed [12:0]          window [TAPS+1];
  logic signed [23:0]          products_even [TAPS];
  logic signed [23:0]          products_odd [TAPS];
  logic signed [SUM_WIDTH-1:0] early_even_next;
  logic signed [SUM_WIDTH-1:0] early_odd_next;
  logic signed [SUM_WIDTH-1:0] late_even_next;
  logic signed [SUM_WIDTH-1:0] late_odd_next;
  logic signed [SUM_WIDTH-1:0] early_even;
  logic signed [SUM_WIDTH-1:0] early_odd;
  logic signed [SUM_WIDTH-1:0] late_even;
  logic signed [SUM_WIDTH-1:0] late_odd;
  logic signed [SUM_WIDTH-1:0] sum_even;
  logic signed [SUM_WIDTH-1:0] sum_odd;

  // Shadow bank
  for (genvar k = 0; k < TAPS; k++) begin : g_shadow
    logic               shadow_clk;
    logic signed [11:0] tap;

    brc_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (coef_write && coef_index == 4'(k)),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      tap <= coef_taps;
    end

    assign shadow_taps[k] = tap;
  end

  // Active bank
  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= coef_load;
    end
  end

  brc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_pending),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_taps <= shadow_taps;
  end

  // Sample window, newest first
  always_ff @(posedge clk) begin
    history[0] <= sample_odd;
    history[1] <= sample_even;
    for (int j = 2; j < TAPS - 1; j++) begin
      history[j] <= history[j-2];
    end
  end

  always_comb begin
    window[0] = sample_odd;
    window[1] = sample_even;
    for (int j = 0; j < TAPS - 1; j++) begin
      window[j+2] = history[j];
    end
  end

  // Products
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      products_odd[k]  <= active_taps[k] * window[k];
      products_even[k] <= active_taps[k] * window[k+1];
    end
  end

  // Half sums, rounding constant in the early half
  always_comb begin
    early_even_next = SUM_WIDTH'(512);
    early_odd_next  = SUM_WIDTH'(512);
    late_even_next  = '0;
    late_odd_next   = '0;
    for (int k = 0; k < HALF; k++) begin
      early_even_next += SUM_WIDTH'(products_even[k]);
      early_odd_next  += SUM_WIDTH'(products_odd[k]);
    end
    for (int k = HALF; k < TAPS; k++) begin
      late_even_next += SUM_WIDTH'(products_even[k]);
      late_odd_next  += SUM_WIDTH'(products_odd[k]);
    end
  end

  always_ff @(posedge clk) begin
    early_even <= early_even_next;
    early_odd  <= early_odd_next;
    late_even  <= late_even_next;
    late_odd   <= late_odd_next;
  end

  // Join and round
  assign sum_even = early_even + late_even;
  assign sum_odd  = early_odd + late_odd;

  always_ff @(posedge clk) begin
    filtered_even <= 16'(sum_even >>> 10);
    filtered_odd  <= 16'(sum_odd >>> 10);
  end

endmodule
