# Reports and checks of the stages after placement

# Setup and hold at each loaded corner
proc report_corner_slacks {file} {
  set stream [open $file w]
  foreach scene {slow fast} {
    puts $stream [format "%s_setup_wns_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $stream [format "%s_setup_tns_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $stream [format "%s_hold_wns_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    puts $stream [format "%s_hold_tns_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
  }
  close $stream
}

# Area of the hold buffers against all logic cells, written to a file.
# Hold repair names its buffers hold followed by a number.
proc report_hold_share {limit_pct file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set hold_count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [string match TAPCELL* $name]
        || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set share [expr {100.0 * $hold_area / $area}]
  set stream [open $file w]
  puts $stream [format "hold_buffers %d" $hold_count]
  puts $stream [format "hold_area_um2 %.2f" $hold_area]
  puts $stream [format "hold_area_pct %.2f" $share]
  close $stream
  if {$share > $limit_pct} {
    error [format "hold buffers: %.2f%% of the cell area, over %s%%" $share $limit_pct]
  }
}


# Entries of a router's report of congestion or violations, none if the
# router wrote no report
proc count_route_reports {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report r]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# Global routes within the tracks. The router writes its report of
# congestion only where some gcell edge is short of tracks.
proc check_global_routes {report} {
  set count [count_route_reports $report]
  if {$count > 0} {
    error "global routes: $count gcell edges over their capacity, listed in $report"
  }
  return $count
}

# Detailed routes without a violation of the design rules
proc check_detailed_routes {report} {
  set count [count_route_reports $report]
  if {$count > 0} {
    error "detailed routes: $count violations, listed in $report"
  }
  return $count
}
