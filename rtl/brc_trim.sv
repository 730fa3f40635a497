// Gain trim of a band lane. trim_load and trim_gain pass a delay line as long as the path from the FIR's
// input register to this multiplier, so that a gain loaded with new taps meets the first pair filtered
// with them.
module brc_trim (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic [15:0]        trim_gain,
  input  logic               trim_load,
  input  logic signed [15:0] filtered_even,
  input  logic signed [15:0] filtered_odd,
  output logic [31:0]        trimmed
);

  // Cycles from the FIR's input register to the products below
  localparam int LOAD_DELAY = 4;

  logic [LOAD_DELAY-1:0] load_delay;
  logic [15:0]           gain_delay [LOAD_DELAY];
  logic                  gain_clk;
  logic [15:0]           gain;
  logic signed [18:0]    product_even;
  logic signed [18:0]    product_odd;

  function automatic logic [15:0] round_saturate(input logic signed [18:0] product);
    logic signed [17:0] rounded;
    rounded = 18'((product + 19'sd1) >>> 1);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return 16'(rounded);
  endfunction

  // Load delay
  always_ff @(posedge clk) begin
    if (reset) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[LOAD_DELAY-2:0], trim_load};
    end
  end

  always_ff @(posedge clk) begin
    gain_delay[0] <= trim_gain;
    for (int k = 1; k < LOAD_DELAY; k++) begin
      gain_delay[k] <= gain_delay[k-1];
    end
  end

  // Gain register
  brc_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (load_delay[LOAD_DELAY-1]),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= gain_delay[LOAD_DELAY-1];
  end

  // Products from 2^13 up, the only bits that reach the rounded result
  always_ff @(posedge clk) begin
    product_even <= 19'((32'(filtered_even) * 32'(signed'({1'b0, gain}))) >>> 13);
    product_odd  <= 19'((32'(filtered_odd) * 32'(signed'({1'b0, gain}))) >>> 13);
  end

  // Round and saturate
  always_ff @(posedge clk) begin
    trimmed <= {round_saturate(product_odd), round_saturate(product_even)};
  end

endmodule
