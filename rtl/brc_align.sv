// Alignment and sum of one channel. Each band passes a register delay of 0 to 2 cycles and then its skew
// buffer, which takes a word of two pairs every second cycle and is read every second cycle. The word
// read stays on the macro's output for two cycles, and the half-word select hands on its first pair and
// then its second, so both pairs of a word are delayed alike. The two selected pairs are added and
// saturated into the output register in the cycle after the read.
module brc_align (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [31:0] low_pair,
  input  logic [31:0] high_pair,
  input  logic [7:0]  low_align,
  input  logic [7:0]  high_align,
  output logic [23:0] out_data,
  output logic [31:0] low_aligned,
  output logic [31:0] high_aligned
);

  logic [1:0][31:0] pair;
  logic [1:0][7:0]  align;
  logic [1:0][1:0]  delay;
  logic [1:0][6:0]  ram_delay;
  logic [1:0][31:0] delayed_once;
  logic [1:0][31:0] delayed_twice;
  logic [1:0][31:0] staged;
  logic [1:0][31:0] assembled;
  logic             write_phase;
  logic [5:0]       write_address;
  logic [1:0]       read_enable;
  logic [1:0][5:0]  read_address;
  logic [1:0][63:0] read_word;
  logic [1:0][31:0] aligned;

  assign pair  = {high_pair, low_pair};
  assign align = {high_align, low_align};

  // Word writes, every second cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase   <= 1'b0;
      write_address <= '0;
    end else begin
      write_phase   <= !write_phase;
      write_address <= write_address + 6'(write_phase);
    end
  end

  for (genvar band = 0; band < 2; band++) begin : g_band

    // Registers delay by 1 for 127 and by 2 for 128, and the skew buffer by up to 126
    always_ff @(posedge clk) begin
      if (reset) begin
        delay[band]     <= '0;
        ram_delay[band] <= '0;
      end else begin
        delay[band]     <= (align[band] == 8'd128) ? 2'd2 : (align[band] == 8'd127) ? 2'd1 : 2'd0;
        ram_delay[band] <= (align[band] > 8'd126) ? 7'd126 : align[band][6:0];
      end
    end

    // Register delay and word assembly
    always_ff @(posedge clk) begin
      delayed_once[band]  <= pair[band];
      delayed_twice[band] <= delayed_once[band];
      case (delay[band])
        2'd0:    staged[band] <= pair[band];
        2'd1:    staged[band] <= delayed_once[band];
        default: staged[band] <= delayed_twice[band];
      endcase
      if (!write_phase) begin
        assembled[band] <= staged[band];
      end
    end

    // A word written in cycle s is read in cycle s + 1 + ram_delay, which takes the pointer back by
    // 1 + ram_delay / 2 words, and its halves are selected in the two cycles after the read
    assign read_enable[band]  = write_phase == ram_delay[band][0];
    assign read_address[band] = write_address + ~ram_delay[band][6:1];
    assign aligned[band]      = read_enable[band] ? read_word[band][63:32] : read_word[band][31:0];

  end

  brc_skew_ram u_skew_ram_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_phase),
    .write_address (write_address),
    .write_data    ({staged[0], assembled[0]}),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_word[0])
  );

  brc_skew_ram u_skew_ram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_phase),
    .write_address (write_address),
    .write_data    ({staged[1], assembled[1]}),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_word[1])
  );

  assign low_aligned  = aligned[0];
  assign high_aligned = aligned[1];

  // Two-band sum
  for (genvar sample = 0; sample < 2; sample++) begin : g_sum
    logic signed [16:0] sum;

    assign sum = 17'(signed'(aligned[0][16*sample +: 16])) + 17'(signed'(aligned[1][16*sample +: 16]));

    always_ff @(posedge clk) begin
      if (sum > 17'sd2047) begin
        out_data[12*sample +: 12] <= 12'h7ff;
      end else if (sum < -17'sd2048) begin
        out_data[12*sample +: 12] <= 12'h800;
      end else begin
        out_data[12*sample +: 12] <= sum[11:0];
      end
    end
  end

endmodule
