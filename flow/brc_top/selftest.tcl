# The top's own layout checks, each seen to fail on a bad copy of the final
# layout

source flow/brc_top/clocks.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Scan enable without its tree
# Every scan enable pin moves onto the port's net, as if no buffer stood
# between them.
set port_net [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $port_net} {
    $iterm disconnect
    $iterm connect $port_net
    incr moved
  }
}
if {$moved == 0} {
  error "selftest: no scan enable pin to move"
}
if {![catch {report_scan_enable $::env(SELFTEST_DIR)/scan_enable.txt} message]} {
  error "selftest: the scan enable check passed a port that drives $moved pins"
}
puts "selftest: the scan enable check fails as it should: $message"
