`timescale 1ns/1ps

// Four-state run of brc_top that fails on an unknown control output from the eighth cycle of the
// core reset on, through the start of every lane, a register read and a few writes.
module reset_outputs_tb;

  localparam int LANES = 8;
  localparam int CHANNELS = 4;
  localparam real CORE_HALF_NS = 0.47059;
  localparam real ADC_HALF_NS = 0.941175;
  localparam int RESET_CYCLES = 24;
  localparam int CHECK_FROM = 8;
  localparam int RUN_CYCLES = 3000;
  localparam int WATCHDOG_CYCLES = RUN_CYCLES + 1000;
  localparam logic [23:0] BLOCK_ID = 24'h42_5243;
  localparam int DROPPED_HEADERS = 2;

  logic core_clk;
  logic core_rst_n;
  logic adc_clk [LANES];
  logic adc_rst_n [LANES];
  logic [15:0] adc_data [LANES];
  wire [23:0] out_data [CHANNELS];
  wire out_valid [CHANNELS];
  logic [31:0] cfg_in_data;
  logic cfg_in_valid;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  logic cfg_out_ready;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [71:0] scan_in;
  wire [71:0] scan_out;

  brc_top dut (
    .adc_clk0(adc_clk[0]), .adc_clk1(adc_clk[1]), .adc_clk2(adc_clk[2]), .adc_clk3(adc_clk[3]),
    .adc_clk4(adc_clk[4]), .adc_clk5(adc_clk[5]), .adc_clk6(adc_clk[6]), .adc_clk7(adc_clk[7]),
    .adc_rst_n0(adc_rst_n[0]), .adc_rst_n1(adc_rst_n[1]), .adc_rst_n2(adc_rst_n[2]), .adc_rst_n3(adc_rst_n[3]),
    .adc_rst_n4(adc_rst_n[4]), .adc_rst_n5(adc_rst_n[5]), .adc_rst_n6(adc_rst_n[6]), .adc_rst_n7(adc_rst_n[7]),
    .adc_data0(adc_data[0]), .adc_data1(adc_data[1]), .adc_data2(adc_data[2]), .adc_data3(adc_data[3]),
    .adc_data4(adc_data[4]), .adc_data5(adc_data[5]), .adc_data6(adc_data[6]), .adc_data7(adc_data[7]),
    .out_data0(out_data[0]), .out_data1(out_data[1]), .out_data2(out_data[2]), .out_data3(out_data[3]),
    .out_valid0(out_valid[0]), .out_valid1(out_valid[1]), .out_valid2(out_valid[2]), .out_valid3(out_valid[3]),
    .cfg_in_data(cfg_in_data), .cfg_in_valid(cfg_in_valid), .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data), .cfg_out_valid(cfg_out_valid), .cfg_out_ready(cfg_out_ready),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Clocks
  // Each ADC clock starts at its own phase, so the lanes leave reset on different core cycles.

  int cycle;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_adc
    initial begin
      adc_clk[lane] = 1'b0;
      #(0.137 + 0.613 * lane);
      forever #(ADC_HALF_NS) adc_clk[lane] = ~adc_clk[lane];
    end

    always @(posedge adc_clk[lane])
      adc_data[lane] <= 16'($urandom);
  end

  // Control outputs
  // They are sampled at the falling core edge, after every register has settled.

  int checked;
  int unknown;

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic expect_known(string name, logic value);
    if (!known(value)) begin
      unknown++;
      if (unknown <= 20)
        $error("cycle %0d: %s is %b", cycle, name, value);
    end
  endtask

  bit check_scan_out;

  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        expect_known($sformatf("out_valid%0d", channel), out_valid[channel]);
      expect_known("cfg_in_ready", cfg_in_ready);
      expect_known("cfg_out_valid", cfg_out_valid);
      if (check_scan_out)
        for (int bit_index = 0; bit_index < 72; bit_index++)
          expect_known($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
      checked++;
    end
  end

  // A stream that stops taking words ends the run here
  always @(posedge core_clk)
    if (cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: the sequence did not end within %0d cycles", WATCHDOG_CYCLES);
      $display("reset outputs: FAIL, %0d unknown values in %0d cycles checked, and the sequence did not end",
               unknown, checked);
      $finish;
    end

  // Configuration stream

  task automatic send(logic [31:0] word);
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    do
      @(posedge core_clk);
    while (cfg_in_ready !== 1'b1);
    #0.001;
    cfg_in_valid = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    send({4'h1, 12'd0, address});
    send(value);
  endtask

  logic [31:0] answers [$];

  always @(posedge core_clk)
    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1)
      answers.push_back(cfg_out_data);

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    int earlier;
    earlier = answers.size();
    send({4'h2, 12'd0, address});
    while (answers.size() == earlier) @(posedge core_clk);
    value = answers[earlier];
  endtask

  // Sequence
  // The core and ADC resets are held for RESET_CYCLES, as the bench does. ID is read, two headers
  // with an unknown op are dropped and counted, STATUS is written with bit 0 set, and then every
  // lane starts.

  int revision;
  logic [31:0] id_value;
  logic [31:0] identifier;
  logic [31:0] status;
  logic [7:0] counted;
  logic [7:0] after_clear;
  logic [7:0] expected_after_clear;
  int idle_lanes;
  int register_errors;

  initial begin
    // The release's revision, which ID gives in bits 7:0. From revision 2 on, a STATUS write with
    // bit 0 set clears the count of dropped headers. A netlist's chains end on data registers,
    // which no reset clears, so its run leaves scan_out out (+no_scan_out).
    if (!$value$plusargs("revision=%d", revision) || revision < 1 || revision > 255) begin
      $display("reset outputs: FAIL, no revision was given (+revision=N, 1 to 255)");
      $finish;
    end
    id_value = {BLOCK_ID, 8'(revision)};
    expected_after_clear = revision >= 2 ? 8'd0 : 8'(DROPPED_HEADERS);
    check_scan_out = !$test$plusargs("no_scan_out");
    core_rst_n = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++)
      adc_rst_n[lane] = 1'b0;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      adc_rst_n[lane] = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.1;

    read_register(16'h0000, identifier);
    for (int header = 0; header < DROPPED_HEADERS; header++)
      send(32'h0000_0000);
    read_register(16'h0001, status);
    counted = status[7:0];
    write_register(16'h0001, 32'h0000_0001);
    read_register(16'h0001, status);
    after_clear = status[7:0];
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(16'h0200 + 16'(16 * lane), 32'(3 * lane));
      write_register(16'h0202 + 16'(16 * lane), 32'h1000_0000 * lane);
    end
    write_register(16'h0100, 32'd3);

    while (cycle < RUN_CYCLES - 100) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(16'h0205 + 16'(16 * lane), status);
      if (status[0] !== 1'b1) begin
        idle_lanes++;
        $error("lane %0d is not running at the end, LN_STATUS %h", lane, status);
      end
    end
    while (cycle < RUN_CYCLES) @(posedge core_clk);

    if (identifier !== id_value) begin
      register_errors++;
      $error("the read of ID returned %h, not %h", identifier, id_value);
    end
    if (counted !== 8'(DROPPED_HEADERS)) begin
      register_errors++;
      $error("STATUS counted %h dropped headers, not %0d", counted, DROPPED_HEADERS);
    end
    if (after_clear !== expected_after_clear) begin
      register_errors++;
      $error("STATUS counted %h dropped headers after a write of 1, not %0d at revision %0d", after_clear,
             expected_after_clear, revision);
    end
    if (unknown == 0 && idle_lanes == 0 && register_errors == 0)
      $display("reset outputs: PASS, %0d cycles checked, every lane running, no unknown control output%s, ID %h, %0d dropped headers %s by a write of STATUS",
               checked, check_scan_out ? "" : " (scan_out not checked)", identifier, counted,
               revision >= 2 ? "cleared" : "kept");
    else
      $display("reset outputs: FAIL, %0d unknown values in %0d cycles checked, %0d lanes not running, %0d register reads wrong",
               unknown, checked, idle_lanes, register_errors);
    $finish;
  end

endmodule
