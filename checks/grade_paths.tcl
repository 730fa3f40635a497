# Worst paths of one mode and corner by class of path, setup at the slow
# corner and hold at the fast one, with the worst path of each class and of
# each port taken apart

set check_name "grade paths"
source checks/timing_setup.tcl

set side [expr {$corner eq "fast" ? "hold" : "setup"}]
set path_delay [expr {$side eq "hold" ? "min" : "max"}]
set reported_above [expr {$side eq "hold" ? 100 : 200}]
set run $::env(RUN_NAME)

# Class table
# Classes sort every endpoint by its worst path. Selections name paths by
# their ends, such as those into and out of a register, which an endpoint's
# worst path can hide.
set classes {}
proc path_class {name start end} {
  lappend ::classes [list $name $start $end]
}
set selections {}
proc path_selection {name from to} {
  lappend ::selections [list $name $from $to]
}
required_file $::env(PATH_CLASSES)
source $::env(PATH_CLASSES)
if {[llength $classes] == 0} {
  unreadable "$::env(PATH_CLASSES) defines no class"
}
set class_names {}
foreach class $classes {
  if {[lindex $class 0] ni $class_names} {
    lappend class_names [lindex $class 0]
  }
}

# Names of path ends
# PART KIND NAME, as the class table describes them
set own_part [expr {$design eq $::env(BLOCK_MODULE) ? "lane" : "top"}]

proc end_name {object} {
  set name [get_full_name $object]
  if {[string first / $name] < 0 && [get_ports -quiet $name] ne ""} {
    return "$::own_part port $name"
  }
  set cell [get_cells -of_objects $object]
  set master [get_property $cell ref_name]
  set pin [get_property $object lib_pin_name]
  if {$master eq $::env(BLOCK_MODULE)} {
    return "lane pin $pin"
  }
  set part $::own_part
  set local [get_full_name $cell]
  if {[part_of $name] ne ""} {
    set part lane
    set local [string range $local [string length [part_of $name]/] end]
  }
  if {[string match ICG* $master]} {
    return "$part gate $local/$pin"
  }
  if {![string match *_ASAP7_75t_* $master]} {
    return "$part macro $local/[regsub {\[\d+\]$} $pin {}]"
  }
  return "$part reg [regsub {\$_[A-Z0-9_]+$} $local {}]/$pin"
}

proc class_of {start end} {
  foreach class $::classes {
    lassign $class name start_pattern end_pattern
    if {($start_pattern eq "" || [regexp -- $start_pattern $start])
        && ($end_pattern eq "" || [regexp -- $end_pattern $end])} {
      return $name
    }
  }
  return ""
}

proc picoseconds {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format "%.1f" $value]
}

proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -path_delay $::path_delay -group_path_count 1 -endpoint_path_count 1] 0]
}

# A path taken apart
# Launch is the arrival at the startpoint, which for a port is its budget
# from the mean clock arrival. Each cell's delay runs from its input to its
# output, each wire's from a driver to the next input. Hold repair names
# each buffer that it inserts hold<N>. Capture is the clock's arrival at the
# endpoint's clock pin, early for setup and late for hold, and an output
# port has none. A path is lost at the next timing query, so it is read
# whole before anything else is asked. Gives the figures, the options that
# find the same path again and the cells of the path.
proc taken_apart {selection} {
  set path [worst_path {*}$selection]
  set timeline {}
  foreach point [get_property $path points] {
    lappend timeline [get_property $point pin] [get_property $point arrival]
  }
  set slack [get_property $path slack]
  set startpoint [get_property $path startpoint]
  set endpoint [get_property $path endpoint]
  set clock_pin [get_property $path endpoint_clock_pin]
  set start [end_name $startpoint]
  set end [end_name $endpoint]

  set launch [lindex $timeline 1]
  set cells 0.0
  set wires 0.0
  set stages 0
  set hold_buffers 0
  set hold_delay 0.0
  set path_cells {}
  set previous ""
  foreach {pin arrival} $timeline {
    # A port's pin belongs to no cell
    set instance ""
    if {[string first / [get_full_name $pin]] >= 0} {
      set instance [get_full_name [get_cells -of_objects $pin]]
    }
    if {$instance ne "" && $instance ni $path_cells} {
      lappend path_cells $instance
    }
    if {$previous ne ""} {
      lassign $previous previous_instance previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      if {$instance ne "" && $instance eq $previous_instance} {
        set cells [expr {$cells + $delay}]
        incr stages
        if {[regexp {(^|/)hold\d+$} $previous_instance]} {
          incr hold_buffers
          set hold_delay [expr {$hold_delay + $delay}]
        }
      } else {
        set wires [expr {$wires + $delay}]
      }
    }
    set previous [list $instance $arrival]
  }

  set capture ""
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set capture [get_property $clock_pin [expr {$::side eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]]
  }
  # The same path again, for the SLVT trial
  set again [list [expr {[string first / [get_full_name $startpoint]] < 0 ? "-from" : "-through"}] $startpoint \
    -to $endpoint]
  return [list [list [picoseconds $slack] $start $end [picoseconds $launch] [picoseconds $cells] \
    [picoseconds $wires] $stages $hold_buffers [picoseconds $hold_delay] [picoseconds $capture]] $again $path_cells]
}

# SLVT on a path
# Every cell of the path whose SLVT twin is loaded takes the twin, as the
# grade's SLVT stage does, for one timing of the same path, and then its
# own master again. Hold buffers keep theirs, since the stage runs before
# hold repair and the repair may not use SLVT. Gives the cells swapped and
# the slack with them, or none where no twin is loaded. A path read after a
# cell was swapped back can come out broken, so every path is read before
# the first trial.
proc slvt_trial {selection path_cells} {
  if {[llength $selection] == 0} {
    return {"" ""}
  }
  set swapped {}
  foreach name $path_cells {
    if {[regexp {(^|/)hold\d+$} $name]} {
      continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [get_lib_cells -quiet */${stem}SL] eq ""} {
      continue
    }
    lappend swapped [list $name $master]
    replace_cell $cell ${stem}SL
  }
  if {[llength $swapped] == 0} {
    return {0 -}
  }
  set slack [get_property [worst_path {*}$selection] slack]
  foreach item $swapped {
    replace_cell [get_cells [lindex $item 0]] [lindex $item 1]
  }
  return [list [llength $swapped] [picoseconds $slack]]
}

set path_columns {slack_ps start end launch_ps cells_ps wires_ps stages hold_buffers hold_buffer_ps capture_ps \
  slvt_cells slvt_slack_ps}

# Endpoints
# Each endpoint counts once, with its worst path, down to the bound above
# which a class is reported as clear
set paths [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $reported_above]
if {[llength $paths] == 0 && [worst_path] eq ""} {
  unreadable "no $side path at all"
}

set endpoints [open $::env(WORK_DIR)/$run.endpoints.tsv w]
puts $endpoints [join {slack_ps class start end} \t]
set worst [dict create]
set counts [dict create]
set unclassified {}
foreach path $paths {
  set start [end_name [get_property $path startpoint]]
  set end [end_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [class_of $start $end]
  puts $endpoints [join [list [picoseconds $slack] $class $start $end] \t]
  if {$class eq ""} {
    lappend unclassified "$start to $end"
    continue
  }
  lassign [expr {[dict exists $counts $class] ? [dict get $counts $class] : {0 0}}] count failing
  dict set counts $class [list [incr count] [expr {$failing + ($slack < 0)}]]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_property $path endpoint]]
  }
}
close $endpoints

# Classes
# The worst endpoint of each class, with its path taken apart and reported
set report $::env(WORK_DIR)/$run.class_paths.txt
close [open $report w]
set class_rows {}
puts "    $side paths down to $reported_above ps: [llength $paths] endpoints"
foreach name $class_names {
  if {![dict exists $worst $name]} {
    puts [format "    %-44s clear (none below %d ps)" $name $reported_above]
    continue
  }
  lassign [dict get $worst $name] slack endpoint
  lassign [dict get $counts $name] count failing
  lassign [taken_apart [list -to $endpoint]] parts again path_cells
  puts [format "    %-44s %8s ps, %5d endpoints, %5d failing, %s to %s" $name [lindex $parts 0] $count $failing \
    [lindex $parts 1] [lindex $parts 2]]
  lappend class_rows [list [list $run $side $name $count $failing {*}$parts] $again $path_cells]
  set stream [open $report a]
  puts $stream "Class: $name, $side, worst [lindex $parts 0] ps\n"
  close $stream
  report_checks -to $endpoint -path_delay $path_delay -format full_clock_expanded -fields {net fanout} -digits 1 \
    >> $report
}

# Selections
# Each end is a regular expression for cells or, with a slash, for pins, at
# any level of the hierarchy, or outside, which stands for any end but the
# other's cells. The paths into a cell end on its inputs that are no clock.
proc matched {pattern} {
  if {[string first / $pattern] >= 0} {
    return [list pins [get_pins -quiet -hierarchical -regexp $pattern]]
  }
  return [list cells [get_cells -quiet -hierarchical -regexp $pattern]]
}

# The cell that holds a pin, or nothing for a port
proc owner {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc data_pins {kind objects} {
  if {$kind eq "pins" || [llength $objects] == 0} {
    return $objects
  }
  return [get_pins -quiet -of_objects $objects -filter "direction == input && is_clock == 0"]
}

proc selection_of {from to} {
  if {$from eq "outside"} {
    set ends [data_pins {*}[matched $to]]
    if {[llength $ends] == 0} {
      return ""
    }
    set inside [lsort -unique [lmap end $ends { owner $end }]]
    set starts {}
    foreach start [get_fanin -to $ends -startpoints_only -flat] {
      if {[owner $start] ni $inside} {
        lappend starts $start
      }
    }
    return [expr {[llength $starts] ? [list -from $starts -to $ends] : ""}]
  }
  lassign [matched $from] kind starts
  if {[llength $starts] == 0} {
    return ""
  }
  if {$to ne "outside"} {
    set ends [data_pins {*}[matched $to]]
    return [expr {[llength $ends] ? [list -from $starts -to $ends] : ""}]
  }
  set cells [expr {$kind eq "pins" ? [get_cells -of_objects $starts] : $starts}]
  set inside [lsort -unique [lmap cell $cells { get_full_name $cell }]]
  set ends {}
  foreach end [get_fanout -from [get_pins -quiet -of_objects $cells -filter "direction == output"] -endpoints_only -flat] {
    if {[owner $end] ni $inside} {
      lappend ends $end
    }
  }
  return [expr {[llength $ends] ? [list -from $starts -to $ends] : ""}]
}

set selection_rows {}
foreach item $selections {
  lassign $item name from to
  set selection [selection_of $from $to]
  if {$selection eq "" || [worst_path {*}$selection] eq ""} {
    lappend selection_rows [list [concat [list $run $side $name] [lrepeat [expr {[llength $path_columns] - 2}] ""]] \
      {} {}]
    continue
  }
  lassign [taken_apart $selection] parts again path_cells
  puts [format "    %-44s %8s ps, %s to %s" $name [lindex $parts 0] [lindex $parts 1] [lindex $parts 2]]
  lappend selection_rows [list [list $run $side $name {*}$parts] $again $path_cells]
}

# Ports
# The worst path through each port that is not a clock's source, for the
# windows of the port budgets, which set each port's setup at the slow
# corner against its hold at the fast one
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set port_rows {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_sources} {
    continue
  }
  set selection [list [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port]
  if {[worst_path {*}$selection] eq ""} {
    continue
  }
  lassign [taken_apart $selection] parts again path_cells
  lappend port_rows [list [list $run $side $name [class_of [lindex $parts 1] [lindex $parts 2]] {*}$parts] \
    $again $path_cells]
}

# Tables, each row with its SLVT trial
proc write_table {file header rows} {
  set stream [open $file w]
  puts $stream [join $header \t]
  foreach row $rows {
    lassign $row fields selection path_cells
    puts $stream [join [concat $fields [slvt_trial $selection $path_cells]] \t]
  }
  close $stream
}

set table_rows {}
foreach name $class_names {
  set found ""
  foreach row $class_rows {
    if {[lindex $row 0 2] eq $name} {
      set found $row
    }
  }
  if {$found eq ""} {
    set found [list [concat [list $run $side $name 0 0] [lrepeat [expr {[llength $path_columns] - 2}] ""]] {} {}]
  }
  lappend table_rows $found
}
write_table $::env(WORK_DIR)/$run.classes.tsv [concat {run side class endpoints failing} $path_columns] $table_rows
write_table $::env(WORK_DIR)/$run.selections.tsv [concat {run side selection} $path_columns] $selection_rows
write_table $::env(WORK_DIR)/$run.ports.tsv [concat {run side port class} $path_columns] $port_rows
puts "    ports timed: [llength $port_rows], table in $::env(WORK_DIR)/$run.ports.tsv"

# Verdict
# Every endpoint down to the bound must fall into a class, so that no path
# is left out of the tables.
if {[llength $unclassified] > 0} {
  puts "    [llength $unclassified] endpoints in no class, such as [lindex $unclassified 0]"
  puts "$check_name: FAIL, endpoints in no class in $::env(WORK_DIR)/$run.endpoints.tsv"
  exit 1
}
puts "$check_name: PASS, every endpoint down to $reported_above ps in a class, tables in $::env(WORK_DIR)/$run.classes.tsv"
exit 0
