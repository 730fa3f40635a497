# Power of one placed lane at the typical corner

source flow/brc_lane/setup.tcl
source flow/common/setup.tcl

estimate_parasitics -placement

# Activity
# Data and control inputs toggle in one cycle of ten, scan and resets are
# still, and the registers carry on what their inputs give them.
set_power_activity -input -activity 0.1 -duty 0.5
foreach port {scan_en scan_mode scan_in* core_rst_n adc_rst_n} {
  set_power_activity -input_ports [get_ports $port] -activity 0 -duty 0
}

report_power > $::env(POWER_REPORT)
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set stream [open $::env(POWER_FILE) w]
puts $stream [format "lane_power_w %.6g" $total]
close $stream
puts [format "lane power: %.3f mW at the typical corner" [expr {1000 * $total}]]
