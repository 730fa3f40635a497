# Setup and hold of one mode and corner across the hierarchy, with every block flat

set check_name "flat timing"
source checks/timing_setup.tcl

proc picoseconds {value} {
  if {abs($value) > 1e20} {
    return "none"
  }
  return [format "%.1f" $value]
}

# Registers without a clock
# Spare flops are left out.
check_setup -verbose -no_clock > $::env(WORK_DIR)/$mode.$corner.unclocked.txt
set stream [open $::env(WORK_DIR)/$mode.$corner.unclocked.txt]
set unclocked {}
set spares 0
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    unreadable "cannot read the unclocked pin [string trim $line]"
  }
  if {[spare_register [get_cells -of_objects $pin]]} {
    incr spares
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
close $stream

# Totals
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# Endpoints by part
# Each register input and output port counts for the part that holds it,
# which is the level's own logic or one block instance.
set worst [dict create]
set failing [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [get_full_name $pin]
  set part [part_of $name]
  if {$part eq ""} {
    set part "$design's own"
  }
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![dict exists $worst $part $side] || $slack < [dict get $worst $part $side]} {
      dict set worst $part $side $slack
    }
    if {$slack < 0} {
      dict lappend failing $side $name
    }
  }
}

puts [format "    setup: WNS %s ps, TNS %s ps" [picoseconds $setup_wns] [picoseconds $setup_tns]]
puts [format "    hold:  WNS %s ps, TNS %s ps" [picoseconds $hold_wns] [picoseconds $hold_tns]]
if {$spares > 0} {
  puts "    $spares spare flops without a clock left out"
}
foreach part [lsort [dict keys $worst]] {
  puts [format "    %-10s worst setup %8s ps, worst hold %8s ps" $part \
    [picoseconds [dict get $worst $part setup]] [picoseconds [dict get $worst $part hold]]]
}

# Registers behind clock gates
# With scan_en held at 1 in shift mode a gate passes every edge, and its
# registers are timed through it. Their worst slack is shown in each mode.
proc gated_registers {} {
  set found [dict create]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*"] {
    set frontier [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $frontier] > 0} {
      set next {}
      foreach pin $frontier {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set master [get_property $cell ref_name]
          if {[regexp {^(BUFx|HB\dxp|INVx|CKINVDCx)} $master]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
            dict set found [get_full_name $cell] $cell
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
}

set gated [gated_registers]
set gated_setup 1e30
set gated_hold 1e30
foreach cell $gated {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[lsearch -exact {D SI} [get_property $pin lib_pin_name]] < 0} {
      continue
    }
    set gated_setup [expr {min($gated_setup, [get_property $pin slack_max])}]
    set gated_hold [expr {min($gated_hold, [get_property $pin slack_min])}]
  }
}
puts [format "    %d registers behind %d clock gates: worst setup %s ps, worst hold %s ps" [llength $gated] \
  [llength [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*"]] [picoseconds $gated_setup] [picoseconds $gated_hold]]

# Block crossings
# Each bound that a block sets on a crossing, such as a FIFO's pointers into
# their synchronizers, is shown over every instance of the block with its
# worst slack and with the number of instances where a hold check remains.
set labels {}
foreach crossing $crossings {
  lassign $crossing label from to
  if {$label ni $labels} {
    lappend labels $label
    dict set bound_worst $label 1e30
    dict set hold_paths $label 0
  }
  foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
    dict set bound_worst $label [expr {min([dict get $bound_worst $label], 1e12 * [$end slack])}]
  }
  dict incr hold_paths $label [llength [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1]]
}
foreach label $labels {
  puts [format "    crossing %s: worst slack %s ps against its bound, %s" $label \
    [picoseconds [dict get $bound_worst $label]] \
    [expr {[dict get $hold_paths $label] ? "checked for hold in [dict get $hold_paths $label] instances" : "no hold check"}]]
}

# The worst paths, with their nets, so that a change can be looked for on them
set paths_file $::env(WORK_DIR)/$mode.$corner.paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {net} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {net} -digits 1 >> $paths_file

# Verdict
set failures {}
if {[llength $unclocked] > 0} {
  lappend failures "registers without a clock: [llength $unclocked], such as [lindex $unclocked 0]"
}
foreach {side wns} [list setup $setup_wns hold $hold_wns] {
  if {$wns < 0} {
    set ends [expr {[dict exists $failing $side] ? [dict get $failing $side] : {"a clock gate or a macro"}}]
    lappend failures "$side fails at [llength $ends] endpoints, worst [picoseconds $wns] ps, such as [lindex $ends 0]"
  }
}
foreach failure $failures {
  puts "    $failure"
}
if {[llength $failures] > 0} {
  puts "$check_name: FAIL, worst paths in $paths_file"
  exit 1
}
puts "$check_name: PASS"
exit 0
