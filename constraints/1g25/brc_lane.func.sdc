# Lane sign-off constraints, functional mode, 1.25 GHz grade

# Test inputs
# Scan is off in functional mode, so both test inputs are held at 0.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] brc_lane.sdc]

# Scan ports
# The chains are stitched after placement. Before that scan_in reaches no
# register and scan_out is tied off, so nothing below would apply.
set stitched [llength [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]]
if {$stitched} {
  # Chain 7 holds the ADC clock's registers and chains 0 to 6 the core clock's
  set core_chain_inputs {}
  set core_chain_outputs {}
  foreach chain {0 1 2 3 4 5 6} {
    lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay 0 -clock core_clk $core_chain_inputs
  set_input_delay 0 -clock adc_clk [get_ports {scan_in[7]}]
  set_output_delay 0 -clock core_clk $core_chain_outputs
  set_output_delay 0 -clock adc_clk [get_ports {scan_out[7]}]

  # With scan_en at 0 no register takes scan_in, as the equivalence proof
  # with scan_en held at 0 shows, and scan_out carries no functional data.
  # So neither is timed in this mode.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
