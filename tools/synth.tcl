# Synthesis of one level, driven by the environment that the Makefile sets

source flow/common/kit.tcl

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries
foreach file [kit_liberty slow $::env(VTS)] {
  read_liberty $file
}
foreach macro $::env(MACROS) {
  read_liberty [kit_macro_liberty $macro]
}
foreach file $::env(EXTRA_LIBERTY) {
  read_liberty $file
}
set_dont_use $::env(DONT_USE)

read_lef $tech_lef
read_lef [kit_cell_lefs $::env(VTS)]
foreach macro $::env(MACROS) {
  read_lef [kit_macro_lef $macro]
}
flow_source [file join $platform_dir setRC.tcl]

# Design
set read_options {}
foreach parameter $::env(PARAMETERS) {
  lappend read_options -parameter $parameter
}
foreach box $::env(BLACKBOXES) {
  lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options {*}$::env(RTL_FILES)

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The constraints source the sign-off command's SDC procedures, which lie
# outside the project
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
