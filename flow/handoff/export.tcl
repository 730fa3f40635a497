# Parasitics of one corner, or the netlist with supply pins, of one routed level

source flow/common/kit.tcl

set output $::env(OUTPUT)
file mkdir [file dirname $output]

read_db $::env(INPUT_DB)

if {$::env(EXPORT) eq "spef"} {
  # The kit has one set of extraction rules, so every corner's session
  # extracts with the same file.
  foreach file [kit_liberty $::env(CORNER) $::env(VTS)] {
    read_liberty $file
  }
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $output
} elseif {$::env(EXPORT) eq "supply_netlist"} {
  # Taps, decap and fill stay in, since they join the supplies.
  write_verilog -include_pwr_gnd $output
} else {
  error "export: unknown view $::env(EXPORT)"
}
