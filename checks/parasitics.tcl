# Parasitics of a level from its own database, extracted where it is routed
# and estimated from placement before that

source flow/common/kit.tcl

foreach file [kit_liberty slow $::env(VTS)] {
  read_liberty $file
}
foreach macro $::env(MACROS) {
  read_liberty [kit_macro_liberty $macro]
}
foreach file $::env(EXTRA_LIBERTY) {
  read_liberty $file
}
read_db $::env(INPUT_DB)

source [file join $platform_dir setRC.tcl]
file mkdir [file dirname $::env(OUTPUT_SPEF)]
if {[design_is_routed]} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $::env(OUTPUT_SPEF)
  set source "extracted from the routed database with the kit's rules"
} else {
  estimate_parasitics -placement -spef_file $::env(OUTPUT_SPEF)
  set source "estimated from placement"
}

set stream [open $::env(OUTPUT_SPEF).source w]
puts $stream "$source ([file tail $::env(INPUT_DB)])"
close $stream
puts "parasitics: $source, [file tail $::env(INPUT_DB)] to $::env(OUTPUT_SPEF)"
