# Stage reports

# Logic cells, their area and their share by threshold voltage. Taps, fill
# and decap are left out.
proc report_cells {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  set flops 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [string match TAPCELL* $name]
        || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set stream [open $file w]
  puts $stream [format "cells %d" $cells]
  puts $stream [format "sequential %d" $flops]
  puts $stream [format "cell_area_um2 %.2f" $area]
  puts $stream [format "core_area_um2 %.2f" $core_area]
  puts $stream [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $stream [format "utilization_pct %.2f" [expr {100.0 * $area / $core_area}]]
  foreach vt {R L SL} {
    puts $stream [format "vt_%s %d %.2f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
  }
  close $stream
}

# Setup and hold at the loaded corner, with the worst paths in full
proc report_timing {prefix} {
  report_checks -path_delay max -group_path_count 30 -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $prefix.setup.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout input_pin} -digits 1 > $prefix.hold.txt
  report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end > $prefix.endpoints.txt
  report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 10 -sort_by_slack \
    -format end > $prefix.inputs.txt
  report_checks -path_delay max -to [all_outputs] -group_path_count 10 -sort_by_slack \
    -format end > $prefix.outputs.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt

  set stream [open $prefix.summary.txt w]
  puts $stream [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $stream [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $stream [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  close $stream
}
