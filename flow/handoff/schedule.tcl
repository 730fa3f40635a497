# Rows of a skew schedule: sinks, slow and fast offset, reason

source [lindex $argv 0]
if {![info exists clock_offsets] || [llength $clock_offsets] == 0} {
  puts stderr "schedule: [lindex $argv 0] sets no clock_offsets"
  exit 1
}
foreach entry $clock_offsets {
  set reason [regsub -all {\s+} [dict get $entry reason] " "]
  puts [join [list [join [dict get $entry sinks]] [dict get $entry slow] [dict get $entry fast] $reason] \t]
}
