`timescale 1ns/1ps

// Checks of internal states that the ports of brc_top cannot show, bound into the RTL for the
// simulator's runs of the bench. The sign-off command runs the bench without them, because its
// gate-level runs have no such hierarchy.

// FIFO reader
module brc_fifo_assertions (
  input logic core_clk,
  input logic core_reset,
  input logic reader_run,
  input logic sample_valid,
  input logic high_byte,
  input logic empty
);

  int reading_cycles = 0;

  // While high_byte is 1 the read register holds the earlier sample of a word whose later sample
  // is still due, so that word is in the FIFO and the FIFO cannot be empty
  always @(posedge core_clk) begin
    if (!core_reset && reader_run && sample_valid) begin
      reading_cycles++;
      fifo_never_empty_mid_word: assert (!(high_byte && empty))
        else $error("%m: the reader found the FIFO empty while it held the first byte of a word");
    end
  end

  final $display("ASSERTIONS %m: no empty FIFO mid-word in %0d reading cycles", reading_cycles);

endmodule

// Lane output
module brc_lane_assertions (
  input logic core_clk,
  input logic core_reset,
  input logic sample_valid,
  input logic smp_valid
);

  longint cycle = 0;
  longint start = -1;
  bit reading = 0;
  int valid_pairs = 0;

  // x[n] is in the read register in cycle t0 + n and pair u in smp_data in cycle t0 + u + 12. Pair u
  // uses x[u - 32] to x[u], so only pairs from 33 on are free of x[0].
  always @(posedge core_clk) begin
    if (core_reset) begin
      start = -1;
      reading = 0;
    end else begin
      if (sample_valid && !reading)
        start = cycle;
      reading = sample_valid;
      if (smp_valid) begin
        valid_pairs++;
        valid_from_pair_48: assert (start >= 0 && cycle - start - 12 >= 48)
          else $error("%m: smp_valid on pair %0d, before pair 48", cycle - start - 12);
        no_valid_pair_uses_x0: assert (start >= 0 && cycle - start - 12 - 32 > 0)
          else $error("%m: a valid pair (pair %0d) uses x[0]", cycle - start - 12);
      end
    end
    cycle++;
  end

  final $display("ASSERTIONS %m: %0d valid pairs, none before pair 48", valid_pairs);

endmodule

// Configuration port
module brc_cfg_assertions (
  input logic             clk,
  input logic             reset,
  input logic [31:0]      in_data,
  input logic [7:0]       correction_write,
  input logic             update_valid,
  input logic             update_gain,
  input logic [1:0]       update_channel,
  input logic [7:0][15:0] lane_correction
);

  int collisions = 0;
  logic [7:0] met;
  logic [15:0] host_value;

  // A host write of LN_CORR in the cycle of the gain loop's update for its lane keeps the host's value
  always @(posedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < 8; lane++)
        if (met[lane])
          host_value_kept: assert (lane_correction[lane] == host_value)
            else $error("%m: LN_CORR of lane %0d is 0x%04h after a host write of 0x%04h met the gain loop's update",
                        lane, lane_correction[lane], host_value);
      for (int lane = 0; lane < 8; lane++)
        met[lane] = correction_write[lane] && update_valid && update_gain && update_channel == 2'(lane / 2);
      if (met != '0)
        collisions++;
      host_value = in_data[15:0];
    end else
      met = '0;
  end

  // The loops run steers host writes onto the gain loop's updates, and must meet at least one
  final begin
    $display("ASSERTIONS %m: %0d host writes of LN_CORR met a gain loop update", collisions);
    if ($test$plusargs("test=loops") && collisions == 0)
      $error("%m: no host write of LN_CORR met a gain loop update in the loops run");
  end

endmodule

// Skew buffer words
module brc_align_assertions (
  input logic             clk,
  input logic             reset,
  input logic             write_phase,
  input logic [1:0][31:0] staged,
  input logic [1:0][31:0] assembled
);

  int words = 0;
  bit staged_known = 0;
  logic [1:0][31:0] staged_before;

  // A word is written at an edge where write_phase is 1, as {staged, assembled}, and the ports see the
  // assembly register only through these words. It must then hold the pair staged in the cycle before,
  // whatever it holds in the cycles between writes.
  always @(posedge clk) begin
    if (reset)
      staged_known = 0;
    else begin
      if (write_phase && staged_known) begin
        words++;
        skew_word_holds_both_pairs: assert (assembled === staged_before)
          else $error("%m: a skew buffer word was written with first pairs 0x%08h and 0x%08h, staged as 0x%08h and 0x%08h",
                      assembled[0], assembled[1], staged_before[0], staged_before[1]);
      end
      staged_known = 1;
    end
    staged_before = staged;
  end

  final $display("ASSERTIONS %m: %0d skew buffer writes, each with the two pairs staged for it", words);

endmodule

bind brc_adc_fifo brc_fifo_assertions u_fifo_assertions (
  .core_clk     (core_clk),
  .core_reset   (core_reset),
  .reader_run   (reader_run),
  .sample_valid (sample_valid),
  .high_byte    (high_byte),
  .empty        (empty)
);

bind brc_lane brc_lane_assertions u_lane_assertions (
  .core_clk     (core_clk),
  .core_reset   (core_reset),
  .sample_valid (sample_valid),
  .smp_valid    (smp_valid)
);

bind brc_cfg brc_cfg_assertions u_cfg_assertions (
  .clk              (clk),
  .reset            (reset),
  .in_data          (in_data),
  .correction_write (correction_write),
  .update_valid     (update_valid),
  .update_gain      (update_gain),
  .update_channel   (update_channel),
  .lane_correction  (lane_correction)
);

bind brc_align brc_align_assertions u_align_assertions (
  .clk         (clk),
  .reset       (reset),
  .write_phase (write_phase),
  .staged      (staged),
  .assembled   (assembled)
);
