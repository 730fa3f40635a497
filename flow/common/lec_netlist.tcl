# The placed netlist without its scan outputs, for the equivalence check

source flow/common/kit.tcl

foreach file [kit_liberty slow $::env(VTS)] {
  read_liberty $file
}
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "lec netlist: no port $::env(SCAN_OUT_PORT)"
}
file mkdir [file dirname $::env(OUTPUT_NETLIST)]
write_verilog -remove_cells {TAPCELL*} $::env(OUTPUT_NETLIST)

# The libraries that the check reads with the netlist
set stream [open [file join [file dirname $::env(OUTPUT_NETLIST)] liberty.txt] w]
puts $stream [kit_liberty slow $::env(VTS)]
close $stream
