# Setup and hold of one mode at one corner on extracted wires, before or
# after an ECO. Each corner has a session of its own, since with both loaded
# a generated clock's latency mixes the two.

# In shift mode the scan clock reaches both clock pins of each lane, and the
# timer warns that the lane's view cannot time between them (STA-3792), or
# of the lane's tied pins (STA-3793). The memories' one view serves every
# corner (STA-1140). None of these arise at the lane.
suppress_message STA 3792
suppress_message STA 3793
suppress_message STA 1140

set ::clock_tree_built 1
source flow/$::env(DESIGN)/setup.tcl
source flow/common/setup.tcl

# The constraints are read again once the wires are extracted, so that the
# port budgets count from the mean arrival on these wires.
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
delete_clock [all_clocks]
read_constraints $::env(SDC_FILE)

set stream [open $::env(TIMING_FILE) w]
puts $stream [format "%s %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $::env(TIMING_LABEL) $::env(MODE) $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $stream
