# Slack around each scheduled clock offset at one mode and corner, with every
# block flat, as built and with the offset's sinks clocked at the balanced
# arrival

set check_name "offset slack"
source checks/timing_setup.tcl
source checks/schedules.tcl

if {$::env(CLOCKS) ne "propagated"} {
  unreadable "the clocks are ideal at this stage, so no offset is built"
}

# Limits in ps, judged on the core clock in every mode that clocks the sinks
# with it
set core_clock core_clk
set offset_tolerance 20
set offset_reach 150

set block_module $::env(BLOCK_MODULE)
set instances [lmap copy [instances_of $block_module] { get_full_name $copy }]
set entries [read_schedules $::env(SCHEDULES) $design $instances]

proc picoseconds {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format "%.1f" $value]
}

proc lower {current value} {
  if {$current eq "" || $value < $current} {
    return $value
  }
  return $current
}

# Sinks
# Register clock pins of the kit's cells, clock gates aside, and the clock
# pins of the macros, each with its part, clock, early and late arrival
set sinks {}
proc add_sink {pin kind} {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] == 0} {
    return
  }
  if {[llength $clocks] != 1} {
    unreadable "$name has [llength $clocks] clocks in this mode, not one"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    unreadable "$name has no clock arrival"
  }
  set part [part_of $name]
  set local [expr {$part eq "" ? $name : [string range $name [string length $part/] end]}]
  lappend ::sinks [dict create pin $pin name $name local $local part $part kind $kind clock [lindex $clocks 0] \
    early $early late $late]
}

foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *_ASAP7_75t_* $master] && ![string match ICG* $master]} {
    add_sink $pin register
  }
}
foreach macro [get_cells -hierarchical *] {
  set master [get_property $macro ref_name]
  if {[string match *_ASAP7_75t_* $master] || $master eq $block_module} {
    continue
  }
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin clocks] ne ""} {
      add_sink $pin macro
    }
  }
}

proc scheduled {part local} {
  foreach item $::entries {
    lassign $item module entry_part entry
    if {$entry_part eq $part && [names_sink $entry $local]} {
      return 1
    }
  }
  return 0
}

# Balanced arrival
# The mean early and late arrival of the registers that no entry names, on
# the same clock and in the same part. In a block they must also hang on the
# same clock pin of the block, since in shift mode one clock reaches both of
# a lane's clock pins along wires of different length. An offset is a
# sink's late arrival less the mean late arrival, as in the flow's clock
# report.
set root [dict create]
foreach instance $instances {
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    if {[get_property $pin clocks] eq ""} {
      continue
    }
    foreach reached [get_fanout -from $pin -flat] {
      dict set root [get_full_name $reached] [get_full_name $pin]
    }
  }
}

proc sink_key {sink} {
  set name [dict get $sink name]
  set pin [expr {[dict exists $::root $name] ? [dict get $::root $name] : ""}]
  return [list [dict get $sink part] $pin [dict get $sink clock]]
}

set sums [dict create]
foreach sink $sinks {
  if {[dict get $sink kind] ne "register" || [scheduled [dict get $sink part] [dict get $sink local]]} {
    continue
  }
  set key [sink_key $sink]
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0}
  }
  lassign [dict get $sums $key] count early late
  dict set sums $key [list [incr count] [expr {$early + [dict get $sink early]}] [expr {$late + [dict get $sink late]}]]
}

proc balanced {key} {
  if {![dict exists $::sums $key]} {
    return ""
  }
  lassign [dict get $::sums $key] count early late
  return [list [expr {$early / $count}] [expr {$late / $count}]]
}

# Slack around one entry
# Paths in start outside the entry and end on a data pin that one of its
# sinks clocks. Paths out start at one of its sinks and end outside it.
# Paths between two of its sinks move at both ends and are left out. The
# balanced slack adds back the sink's own offset on the side that the check
# uses (early clock for setup capture and hold launch, late for the others),
# as if it were taken out below the last clock buffer that the two clock
# paths share.
proc entry_slack {matched offsets} {
  set clock_pins [lmap sink $matched { dict get $sink pin }]
  set names [lmap sink $matched { dict get $sink name }]
  set cells [lsort -unique [lmap pin $clock_pins { get_full_name [get_cells -of_objects $pin] }]]
  set data_pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
      if {[get_property $pin clocks] eq "" && ![get_property $pin is_clock]} {
        lappend data_pins $pin
      }
    }
  }
  set internal [lmap pin $data_pins { get_full_name $pin }]
  set result [dict create]
  foreach key {setup_in hold_in setup_out hold_out} {
    dict set result $key {"" ""}
  }

  # Paths in
  set starts {}
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[get_full_name $start] ni $names} {
      lappend starts $start
    }
  }
  if {[llength $starts] > 0 && [llength $data_pins] > 0} {
    foreach {side check} {max setup_in min hold_in} {
      lassign [dict get $result $check] built balanced
      foreach path [find_timing_paths -from $starts -to $data_pins -path_delay $side \
                      -group_path_count [llength $data_pins] -endpoint_path_count 1] {
        set capture [get_full_name [get_property $path endpoint_clock_pin]]
        if {$capture ni $names} {
          continue
        }
        lassign [dict get $offsets $capture] early late
        set slack [get_property $path slack]
        set built [lower $built $slack]
        set balanced [lower $balanced [expr {$side eq "max" ? $slack - $early : $slack + $late}]]
      }
      dict set result $check [list $built $balanced]
    }
  }

  # Paths out
  foreach pin $clock_pins name $names {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set ends {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_full_name $end] ni $internal} {
        lappend ends $end
      }
    }
    if {[llength $ends] == 0} {
      continue
    }
    lassign [dict get $offsets $name] early late
    foreach {side check} {max setup_out min hold_out} {
      lassign [dict get $result $check] built balanced
      foreach path [find_timing_paths -from $pin -to $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set built [lower $built $slack]
        set balanced [lower $balanced [expr {$side eq "max" ? $slack + $late : $slack - $early}]]
      }
      dict set result $check [list $built $balanced]
    }
  }
  return $result
}

# Entries
set failures {}
proc judge {failed text} {
  if {$failed} {
    lappend ::failures $text
  }
}

set checks {setup_in setup_out hold_in hold_out}
set rows [dict create]
foreach item $entries {
  lassign $item module part entry
  set label "[expr {$part eq {} ? $design : $part}]: [dict get $entry sinks]"
  set matched {}
  foreach sink $sinks {
    if {[dict get $sink part] eq $part && [names_sink $entry [dict get $sink local]]} {
      lappend matched $sink
    }
  }
  if {[llength $matched] == 0} {
    judge 1 "$label: matches no sink"
    continue
  }
  set keys [lsort -unique [lmap sink $matched { sink_key $sink }]]
  if {[llength $keys] != 1} {
    judge 1 "$label: its sinks hang on several clocks or clock pins, [lmap key $keys { lrange $key 1 end }]"
    continue
  }
  set clock [lindex $keys 0 2]
  set mean [balanced [lindex $keys 0]]
  if {$mean eq ""} {
    judge 1 "$label: no unscheduled register of $clock to measure from"
    continue
  }
  lassign $mean mean_early mean_late

  set offsets [dict create]
  set built_offsets {}
  foreach sink $matched {
    set early [expr {[dict get $sink early] - $mean_early}]
    set late [expr {[dict get $sink late] - $mean_late}]
    dict set offsets [dict get $sink name] [list $early $late]
    lappend built_offsets $late
  }
  set built_offsets [lsort -real $built_offsets]
  set low [lindex $built_offsets 0]
  set high [lindex $built_offsets end]
  set wanted [dict get $entry $corner]

  if {$clock eq $core_clock} {
    judge [expr {abs([dict get $entry slow]) > $offset_reach || abs([dict get $entry fast]) > $offset_reach}] \
      "$label: scheduled beyond $offset_reach ps of the balanced arrival"
    judge [expr {abs($low) > $offset_reach || abs($high) > $offset_reach}] \
      "$label: built at [picoseconds $low] to [picoseconds $high] ps, beyond $offset_reach ps of the balanced arrival"
    judge [expr {$low < $wanted - $offset_tolerance || $high > $wanted + $offset_tolerance}] \
      "$label: [picoseconds $low] to [picoseconds $high] ps, not within $offset_tolerance ps of $wanted ps"
  }

  set slack [entry_slack $matched $offsets]
  set line "    $label: [llength $matched] sinks on $clock at [picoseconds $low] to [picoseconds $high] ps,\
    scheduled $wanted ps"
  foreach check $checks {
    lassign [dict get $slack $check] built balanced
    append line ", $check [picoseconds $built] ([picoseconds $balanced] balanced)"
  }
  puts $line

  # A block's entry makes one row over all its instances
  set key [list $module [dict get $entry sinks]]
  if {![dict exists $rows $key]} {
    dict set rows $key [dict create reason [dict get $entry reason] scheduled $wanted count 0 low $low high $high]
    foreach check $checks {
      dict set rows $key $check {"" ""}
    }
  }
  set row [dict get $rows $key]
  dict incr row count [llength $matched]
  dict set row low [expr {min([dict get $row low], $low)}]
  dict set row high [expr {max([dict get $row high], $high)}]
  foreach check $checks {
    lassign [dict get $row $check] built balanced
    lassign [dict get $slack $check] entry_built entry_balanced
    if {$entry_built ne ""} {
      set built [lower $built $entry_built]
      set balanced [lower $balanced $entry_balanced]
    }
    dict set row $check [list $built $balanced]
  }
  dict set rows $key $row
}

# Table of this mode and corner
proc csv_field {value} {
  if {[regexp {[",\n]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

proc csv_number {value} {
  return [expr {$value eq "" ? "" : [format "%.1f" $value]}]
}

set table $::env(WORK_DIR)/$mode.$corner.csv
set stream [open $table w]
set header {module sinks reason sink_count scheduled_ps built_min_ps built_max_ps}
foreach check $checks {
  lappend header ${check}_built_ps ${check}_balanced_ps
}
puts $stream [join $header ,]
dict for {key row} $rows {
  lassign $key module sink_list
  set fields [list $module [join $sink_list " "] [dict get $row reason] [dict get $row count] [dict get $row scheduled] \
    [csv_number [dict get $row low]] [csv_number [dict get $row high]]]
  foreach check $checks {
    lassign [dict get $row $check] built balanced
    lappend fields [csv_number $built] [csv_number $balanced]
  }
  puts $stream [join [lmap field $fields { csv_field $field }] ,]
}
close $stream
puts "    table: $table"

# Verdict
foreach failure $failures {
  puts "    $failure"
}
if {[llength $failures] > 0} {
  puts "$check_name: FAIL, [llength $failures] limits missed"
  exit 1
}
puts "$check_name: PASS"
exit 0
