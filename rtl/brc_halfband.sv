// Quarter-rate conversion, complex half-band low-pass h1 and half-band interpolator h2 of a band lane.
// The conversion puts I on the even and Q on the odd input samples, so one real stream d carries both.
// Besides the centre tap only the even taps of h1 meet nonzero samples, so in each cycle one symmetric
// sum over d gives one of zI and zQ, and the centre tap alone gives the other, the two swapping each cycle.
// That sum is at most 476 * 2 * 128 / 2^7 = 952 and the centre term 4 * 128, so z needs 11 bits.
module brc_halfband (
  input  logic               clk,
  input  logic signed [7:0]  sample,
  input  logic [1:0]         quarter,
  output logic signed [10:0] baseband_i_even,
  output logic signed [10:0] baseband_q_even,
  output logic signed [11:0] baseband_i_odd,
  output logic signed [11:0] baseband_q_odd
);

  logic signed [8:0]  rotated [23];
  logic               odd_rotated;
  logic signed [9:0]  pair_sum [6];
  logic signed [11:0] product_offset1;
  logic signed [13:0] product_offset3;
  logic signed [11:0] product_offset5;
  logic signed [13:0] product_offset7;
  logic signed [10:0] product_offset9;
  logic signed [9:0]  product_offset11;
  logic               odd_product;
  logic signed [17:0] side_sum;
  logic signed [10:0] side;
  logic signed [10:0] centre_scaled;
  logic signed [10:0] decimated_i [5];
  logic signed [10:0] decimated_q [5];
  logic signed [18:0] centre_i;
  logic signed [16:0] inner_i;
  logic signed [13:0] outer_i;
  logic signed [18:0] centre_q;
  logic signed [16:0] inner_q;
  logic signed [13:0] outer_q;
  logic signed [19:0] odd_sum_i;
  logic signed [19:0] odd_sum_q;

  // Quarter-rate conversion, signs +, -, -, + for n mod 4 = 0 to 3
  always_ff @(posedge clk) begin
    if (quarter[1] ^ quarter[0]) begin
      rotated[0] <= -9'(sample);
    end else begin
      rotated[0] <= 9'(sample);
    end
    for (int k = 1; k < 23; k++) begin
      rotated[k] <= rotated[k-1];
    end
    odd_rotated <= quarter[0];
  end

  // h1 products, symmetric pairs added first and powers of two left to the sum
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      pair_sum[j] = 10'(rotated[10-2*j]) + 10'(rotated[12+2*j]);
    end
  end

  always_ff @(posedge clk) begin
    product_offset1  <= 12'(pair_sum[0]) * 12'sd5;
    product_offset3  <= 14'(pair_sum[1]) * -14'sd23;
    product_offset5  <= 12'(pair_sum[2]) * 12'sd5;
    product_offset7  <= 14'(pair_sum[3]) * -14'sd17;
    product_offset9  <= 11'(pair_sum[4]) * 11'sd3;
    product_offset11 <= -pair_sum[5];
    odd_product      <= odd_rotated;
  end

  // h1 sum and round, with the centre tap of 512 over 2^7 scaling d[u-11] by 4
  assign side_sum = 18'sd64
                  + (18'(product_offset1) <<< 6)
                  + (18'(product_offset3) <<< 2)
                  + (18'(product_offset5) <<< 3)
                  + 18'(product_offset7)
                  + (18'(product_offset9) <<< 1)
                  + 18'(product_offset11);
  assign side = 11'(side_sum >>> 7);
  assign centre_scaled = 11'(rotated[12]) <<< 2;

  always_ff @(posedge clk) begin
    if (odd_product) begin
      decimated_i[0] <= centre_scaled;
      decimated_q[0] <= side;
    end else begin
      decimated_i[0] <= side;
      decimated_q[0] <= centre_scaled;
    end
    for (int k = 1; k < 5; k++) begin
      decimated_i[k] <= decimated_i[k-1];
      decimated_q[k] <= decimated_q[k-1];
    end
  end

  // h2 products of the odd phase, with 150 as 75 * 2 and z[u-5] taken from the even output register
  always_ff @(posedge clk) begin
    centre_i <= (19'(decimated_i[3]) + 19'(decimated_i[2])) * 19'sd75;
    inner_i  <= (17'(decimated_i[4]) + 17'(decimated_i[1])) * 17'sd25;
    outer_i  <= (14'(baseband_i_even) + 14'(decimated_i[0])) * 14'sd3;
    centre_q <= (19'(decimated_q[3]) + 19'(decimated_q[2])) * 19'sd75;
    inner_q  <= (17'(decimated_q[4]) + 17'(decimated_q[1])) * 17'sd25;
    outer_q  <= (14'(baseband_q_even) + 14'(decimated_q[0])) * 14'sd3;
  end

  // h2 sum and round, with the even phase z[u-3] one place further down the line by now
  assign odd_sum_i = 20'sd128 + (20'(centre_i) <<< 1) - 20'(inner_i) + 20'(outer_i);
  assign odd_sum_q = 20'sd128 + (20'(centre_q) <<< 1) - 20'(inner_q) + 20'(outer_q);

  always_ff @(posedge clk) begin
    baseband_i_even <= decimated_i[4];
    baseband_q_even <= decimated_q[4];
    baseband_i_odd  <= 12'(odd_sum_i >>> 8);
    baseband_q_odd  <= 12'(odd_sum_q >>> 8);
  end

endmodule
