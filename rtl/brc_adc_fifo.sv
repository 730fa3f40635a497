// ADC to core clock FIFO of a band lane: eight 16-bit words in flip-flops of the ADC domain, with 4-bit
// Gray pointers that cross through two-flop synchronizers. Each side reports to the other that it runs,
// and neither acts on a pointer that the other side may have just cleared. Once two words are in, the
// reader hands on one sample per core cycle, the low byte of a word first. The writer also reports that
// it has seen the reader stop, since a write pointer that has come round to zero by itself looks like
// a cleared one.
module brc_adc_fifo (
  input  logic              adc_clk,
  input  logic              adc_reset,
  input  logic [15:0]       adc_data,
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              ctl_clear,
  output logic signed [7:0] sample,
  output logic              sample_valid,
  output logic              sts_running,
  output logic              sts_underflow,
  output logic              sts_overflow
);

  // Stopped cycles before the reader may run again, long enough for the writer to see the stop and
  // for its cleared pointer to come back
  localparam logic [3:0] STOP_CYCLES = 4'd15;
  // Stopped cycles after an empty FIFO by which a writer in reset has been seen. Only an empty FIFO
  // with the writer still running counts as underflow.
  localparam logic [3:0] UNDERFLOW_CHECK = 4'd4;

  logic [15:0] captured;
  logic [15:0] words [8];
  logic        writer_alive;
  logic        writer_idle;
  logic [3:0]  write_pointer;
  logic [3:0]  write_count;
  logic        reader_run_seen;
  logic [3:0]  read_pointer_seen;
  logic [3:0]  read_count_seen;
  logic        full;
  logic        overflow_toggle;

  logic        reader_run;
  logic [3:0]  read_pointer;
  logic [3:0]  read_count;
  logic        writer_alive_seen;
  logic        writer_idle_seen;
  logic [3:0]  write_pointer_seen;
  logic [3:0]  write_count_seen;
  logic        empty;
  logic        high_byte;
  logic [3:0]  stop_count;
  logic        stopped_empty;
  logic        overflow_seen;
  logic        overflow_previous;
  logic [15:0] read_word;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Writer
  always_ff @(posedge adc_clk) begin
    captured <= adc_data;
  end

  assign write_count     = gray_to_binary(write_pointer);
  assign read_count_seen = gray_to_binary(read_pointer_seen);
  assign full            = (write_count ^ read_count_seen) == 4'b1000;

  always_ff @(posedge adc_clk) begin
    if (adc_reset) begin
      writer_alive <= 1'b0;
    end else begin
      writer_alive <= 1'b1;
    end
  end

  // Set once the writer has seen the reader stop and holds its pointer at zero, and cleared once it has
  // seen the reader run again. A reader that stops while the ADC clock stands restarts only after
  // the clock runs again, on fresh words.
  always_ff @(posedge adc_clk) begin
    if (adc_reset) begin
      writer_idle <= 1'b0;
    end else begin
      writer_idle <= !reader_run_seen;
    end
  end

  // The writer's own reset holds its pointer, so that a running reader never sees it jump
  always_ff @(posedge adc_clk) begin
    if (!adc_reset) begin
      if (!reader_run_seen) begin
        write_pointer   <= '0;
        overflow_toggle <= 1'b0;
      end else if (full) begin
        overflow_toggle <= !overflow_toggle;
      end else begin
        write_pointer <= binary_to_gray(write_count + 4'd1);
      end
    end
  end

  always_ff @(posedge adc_clk) begin
    if (!adc_reset && reader_run_seen && !full) begin
      words[write_count[2:0]] <= captured;
    end
  end

  brc_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (adc_clk),
    .reset    (adc_reset),
    .async_in (read_pointer),
    .sync_out (read_pointer_seen)
  );

  brc_sync u_reader_run_sync (
    .clk      (adc_clk),
    .reset    (adc_reset),
    .async_in (reader_run),
    .sync_out (reader_run_seen)
  );

  // Reader
  brc_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (write_pointer),
    .sync_out (write_pointer_seen)
  );

  brc_sync u_writer_alive_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (writer_alive),
    .sync_out (writer_alive_seen)
  );

  brc_sync u_writer_idle_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (writer_idle),
    .sync_out (writer_idle_seen)
  );

  brc_sync u_overflow_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (overflow_toggle),
    .sync_out (overflow_seen)
  );

  assign read_count       = gray_to_binary(read_pointer);
  assign write_count_seen = gray_to_binary(write_pointer_seen);
  assign empty            = write_pointer_seen == read_pointer;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reader_run    <= 1'b0;
      sample_valid  <= 1'b0;
      read_pointer  <= '0;
      high_byte     <= 1'b0;
      stop_count    <= '0;
      stopped_empty <= 1'b0;
    end else if (!reader_run) begin
      if (stop_count != STOP_CYCLES) begin
        stop_count <= stop_count + 4'd1;
      end else if (writer_alive_seen && writer_idle_seen && write_pointer_seen == '0) begin
        reader_run <= 1'b1;
      end
    end else if (!writer_alive_seen || (sample_valid && !high_byte && empty)) begin
      reader_run    <= 1'b0;
      sample_valid  <= 1'b0;
      read_pointer  <= '0;
      high_byte     <= 1'b0;
      stop_count    <= '0;
      stopped_empty <= writer_alive_seen;
    end else if (!sample_valid) begin
      if (write_count_seen >= 4'd2) begin
        sample_valid <= 1'b1;
        high_byte    <= 1'b1;
      end
    end else begin
      high_byte <= !high_byte;
      if (high_byte) begin
        read_pointer <= binary_to_gray(read_count + 4'd1);
      end
    end
  end

  // A word is written before the pointer that shows it, so the word is stable here
  assign read_word = words[read_count[2:0]];

  always_ff @(posedge core_clk) begin
    if (high_byte) begin
      sample <= signed'(read_word[15:8]);
    end else begin
      sample <= signed'(read_word[7:0]);
    end
  end

  // Status, running from the cycle after the first sample
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sts_running <= 1'b0;
    end else begin
      sts_running <= sample_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sts_underflow <= 1'b0;
    end else if (!reader_run && stopped_empty && stop_count == UNDERFLOW_CHECK && writer_alive_seen) begin
      sts_underflow <= 1'b1;
    end else if (ctl_clear) begin
      sts_underflow <= 1'b0;
    end
  end

  // The writer clears its toggle while the reader is stopped, so only changes seen while reading count
  always_ff @(posedge core_clk) begin
    overflow_previous <= overflow_seen;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sts_overflow <= 1'b0;
    end else if (sample_valid && overflow_seen != overflow_previous) begin
      sts_overflow <= 1'b1;
    end else if (ctl_clear) begin
      sts_overflow <= 1'b0;
    end
  end

endmodule
