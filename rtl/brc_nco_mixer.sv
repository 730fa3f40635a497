// Complex NCO mixer of a band lane, keeping the real part. The phase accumulator counts pairs, u S, and
// is held at zero until the lane's start, so that the phase of output sample m is P + m S from it.
// The phases of both samples of a pair are registered, and the table's registered values meet the
// baseband pair at the products.
module brc_nco_mixer (
  input  logic               clk,
  input  logic               advance,
  input  logic [31:0]        ctl_nco_step,
  input  logic [31:0]        ctl_nco_phase,
  input  logic signed [10:0] baseband_i_even,
  input  logic signed [10:0] baseband_q_even,
  input  logic signed [11:0] baseband_i_odd,
  input  logic signed [11:0] baseband_q_odd,
  output logic signed [12:0] mixed_even,
  output logic signed [12:0] mixed_odd
);

  logic [31:0]        step;
  logic [31:0]        offset;
  logic [30:0]        accumulator;
  logic [9:0]         phase_even;
  logic [9:0]         phase_odd;
  logic signed [11:0] cosine_even;
  logic signed [11:0] sine_even;
  logic signed [11:0] cosine_odd;
  logic signed [11:0] sine_odd;
  logic signed [21:0] product_i_even;
  logic signed [21:0] product_q_even;
  logic signed [22:0] product_i_odd;
  logic signed [22:0] product_q_odd;
  logic signed [23:0] difference_even;
  logic signed [23:0] difference_odd;

  // Phase
  always_ff @(posedge clk) begin
    step   <= ctl_nco_step;
    offset <= ctl_nco_phase;
    if (advance) begin
      accumulator <= accumulator + step[30:0];
    end else begin
      accumulator <= '0;
    end
  end

  always_ff @(posedge clk) begin
    phase_even <= 10'((offset + {accumulator, 1'b0}) >> 22);
    phase_odd  <= 10'((offset + step + {accumulator, 1'b0}) >> 22);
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

  // Products, in 23 bits as the table stops at 2047
  always_ff @(posedge clk) begin
    product_i_even <= baseband_i_even * cosine_even;
    product_q_even <= baseband_q_even * sine_even;
    product_i_odd  <= baseband_i_odd * cosine_odd;
    product_q_odd  <= baseband_q_odd * sine_odd;
  end

  // Real part and round
  assign difference_even = 24'sd1024 + 24'(product_i_even) - 24'(product_q_even);
  assign difference_odd  = 24'sd1024 + 24'(product_i_odd) - 24'(product_q_odd);

  always_ff @(posedge clk) begin
    mixed_even <= 13'(difference_even >>> 11);
    mixed_odd  <= 13'(difference_odd >>> 11);
  end

endmodule
