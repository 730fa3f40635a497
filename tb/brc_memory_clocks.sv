`timescale 1ns/1ps

// Clock of each SRAM port against its enable, checked at the macro's own pins and bound into the macro
// models for the simulator's runs of the bench. The sign-off command runs the bench without it, because
// its bench may not reach inside the design.

module brc_memory_clock_assertions (
  input logic clock,
  input logic enable
);

  // The bench's clock, scan control and reset, which the macros do not see
  wire core_clk = brc_tb.core_clk;
  wire core_rst_n = brc_tb.core_rst_n;
  wire scan_en = brc_tb.scan_en;
  wire scan_mode = brc_tb.scan_mode;

  bit armed = 0;
  bit scan_cycle = 0;
  int edges = 0;
  int functional_edges = 0;
  int stray_edges = 0;
  int idle_cycles = 0;
  int scan_cycles = 0;
  int opened_cycles = 0;

  // Nothing is judged before the first reset has acted, since the enables are unknown until then
  always @(posedge core_rst_n)
    armed = 1;

  // The port is enabled when its enable pin is 1 at the clock's rising edge, where the macro samples it.
  // In a functional cycle (scan_en 0) an edge with the enable at 0 is one that the gate should have held.
  always @(posedge clock) begin
    edges++;
    if (armed && scan_en === 1'b0) begin
      functional_edges++;
      gated_clock_follows_enable: assert (enable === 1'b1)
        else begin
          stray_edges++;
          $error("%m: the SRAM clock rose in a functional cycle with the port's enable at %b", enable);
        end
    end
    if (armed && scan_en === 1'b1 && enable === 1'b0)
      opened_cycles++;
  end

  // A cycle runs from one falling edge of core_clk to the next and holds one rising edge, where the
  // gated clock may rise. The bench changes scan_en on falling edges only, so its value at the rising
  // edge holds for the whole cycle.
  always @(posedge core_clk)
    scan_cycle = scan_en === 1'b1;

  always @(negedge core_clk) begin
    if (armed) begin
      checked_against_core_clk: assert (scan_mode === 1'b0)
        else $error("%m: scan_mode is %b, but the SRAM clocks are checked against core_clk", scan_mode);
      gated_clock_open_in_scan: assert (!scan_cycle || edges > 0)
        else $error("%m: no SRAM clock edge in a cycle with scan_en at 1");
      one_edge_a_cycle: assert (edges <= 1)
        else $error("%m: %0d SRAM clock edges in one core_clk cycle", edges);
      if (scan_cycle)
        scan_cycles++;
      else if (edges == 0)
        idle_cycles++;
    end
    edges = 0;
  end

  // In the scan_gates run each port must have been clocked at least once by scan_en alone
  final begin
    $display("ASSERTIONS %m: %0d edges in functional cycles, %0d of them with the enable at 0, %0d idle cycles, %0d cycles with scan_en at 1, %0d of them with the enable at 0",
             functional_edges, stray_edges, idle_cycles, scan_cycles, opened_cycles);
    if ($test$plusargs("test=scan_gates") && opened_cycles == 0)
      $error("%m: the scan_gates run never clocked this port with scan_en at 1 and its enable at 0");
  end

endmodule

bind fakeregfile_64x64 brc_memory_clock_assertions u_write_clock_assertions (
  .clock  (wclk),
  .enable (wen_in)
);

bind fakeregfile_64x64 brc_memory_clock_assertions u_read_clock_assertions (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeram7_64x256 brc_memory_clock_assertions u_clock_assertions (
  .clock  (clk),
  .enable (ce_in)
);

bind fakeram7_256x32 brc_memory_clock_assertions u_clock_assertions (
  .clock  (clk),
  .enable (ce_in)
);
