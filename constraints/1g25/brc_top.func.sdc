# Top sign-off constraints, functional mode, 1.25 GHz grade

# Test inputs
# Scan is off in functional mode, so both test inputs are held at 0 and the
# clock multiplexers pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] brc_top.sdc]

# Scan ports
# The chains are stitched after placement. Before that scan_in reaches no
# register and scan_out is tied off, so nothing below would apply.
set stitched [llength [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]]
if {$stitched} {
  # Bits 8i to 8i+7 serve lane i, whose chain 7 holds its ADC clock's
  # registers. Bits 64 to 71 serve the top's own chains on the core clock.
  for {set bit 0} {$bit < 72} {incr bit} {
    set clock core_clk
    if {$bit < 64 && $bit % 8 == 7} {
      set clock adc_clk[expr {$bit / 8}]
    }
    set_input_delay 0 -clock $clock [get_ports "scan_in\[$bit\]"]
    set_output_delay 0 -clock $clock [get_ports "scan_out\[$bit\]"]
  }

  # With scan_en at 0 no register takes scan_in, as the equivalence proof
  # with scan_en held at 0 shows, and scan_out carries no functional data.
  # So neither is timed in this mode.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
