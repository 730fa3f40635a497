# Reference registers of the port budgets in a hand-off timing session

namespace eval handoff {
  variable level
  variable mode
  variable corner
  variable file
  variable gap_limit
  variable named {}
  variable taken {}
}

# The registers that the reference file names for this level, mode and
# corner, by clock. A line holds level, mode, clock, corner and the
# register's clock pin, separated by tabs, and # starts a comment. With no
# file, the session takes the register nearest the mean, as the constraints
# would, and lists it for a new file.
proc handoff::read_references {file level mode corner gap_limit} {
  variable named
  set handoff::file $file
  set handoff::level $level
  set handoff::mode $mode
  set handoff::corner $corner
  set handoff::gap_limit $gap_limit
  if {$file eq ""} {
    return
  }
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "references: $file line $number holds [llength $fields] fields, not 5"
    }
    lassign $fields row_level row_mode clock row_corner pin
    if {$row_level ne $level || $row_mode ne $mode || $row_corner ne $corner} {
      continue
    }
    if {[dict exists $named $clock]} {
      error "references: $file names two registers for $clock of $level in mode $mode at the $corner corner"
    }
    dict set named $clock $pin
  }
}

# Midway between the early and the late arrival of the clock's rising edge
# at a register's clock pin, as the sign-off's at_mean_arrival measures it
proc handoff::arrival {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "references: $clock does not reach [get_full_name $pin]"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [expr {($early + $late) / 2.0 - $edge}]
}

# The budget's reference for a clock: the register that the file names, if
# it lies within the limit of the mean arrival at this corner
proc handoff::at_mean_arrival {clock} {
  variable named
  variable taken
  variable file
  set nearest [::handoff::nearest_register $clock]
  if {[llength $nearest] < 4} {
    # No register of this level is on the clock, and the budget counts from
    # the clock's edge at the port.
    return $nearest
  }
  set nearest_name [get_full_name [lindex $nearest 3]]
  if {$file eq ""} {
    set name $nearest_name
  } elseif {[dict exists $named $clock]} {
    set name [dict get $named $clock]
  } else {
    error "references: $file names no register for $clock of $handoff::level in mode $handoff::mode at the\
      $handoff::corner corner; make handoff-references would take $nearest_name"
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "references: $file names $name for $clock, which is no pin of $handoff::level"
  }
  set mean [mean_clock_arrival $clock]
  set gap [expr {[handoff::arrival $pins $clock] - $mean}]
  set nearest_gap [expr {[handoff::arrival [get_pins $nearest_name] $clock] - $mean}]
  puts [format "reference: %s %s %s %s, %+.4f ps from the mean %.4f ps; the nearest register is %s, %+.4f ps" \
    $clock $handoff::mode $handoff::corner $name $gap $mean $nearest_name $nearest_gap]
  if {abs($gap) > $handoff::gap_limit} {
    error [format "references: %s lies %+.3f ps from the mean arrival of %s at the %s corner, over %.3f ps;\
      make handoff-references takes the registers afresh" $name $gap $clock $handoff::corner $handoff::gap_limit]
  }
  dict set taken $clock [list $name $gap $nearest_name $nearest_gap]
  return [list -clock $clock -reference_pin $pins]
}

# The constraints source the sign-off's procedures, which define at_mean_arrival
# again each time it is read. A trace on source puts the session's own in its
# place after every file, and keeps the sign-off's under another name.
proc handoff::take_over {args} {
  if {[info procs ::at_mean_arrival] eq ""} {
    return
  }
  catch {rename ::handoff::nearest_register {}}
  rename ::at_mean_arrival ::handoff::nearest_register
  interp alias {} ::at_mean_arrival {} ::handoff::at_mean_arrival
}

proc handoff::read_constraints {file} {
  trace add execution source leave ::handoff::take_over
  set failed [catch {::read_constraints $file} message options]
  trace remove execution source leave ::handoff::take_over
  if {$failed} {
    return -options $options $message
  }

  # Every register that the file names for this session is used
  variable named
  variable taken
  foreach clock [dict keys $named] {
    if {![dict exists $taken $clock]} {
      error "references: $handoff::file names a register for $clock, on which the constraints count no budget\
        from a register of $handoff::level in mode $handoff::mode"
    }
  }
}

# One row a clock: level, mode, clock, corner, the register taken, its gap
# from the mean, and the nearest register with its gap
proc handoff::write_references {output} {
  variable taken
  file mkdir [file dirname $output]
  set stream [open $output w]
  dict for {clock row} $taken {
    lassign $row name gap nearest_name nearest_gap
    puts $stream [join [list $handoff::level $handoff::mode $clock $handoff::corner $name [format %.4f $gap] \
      $nearest_name [format %.4f $nearest_gap]] \t]
  }
  close $stream
}
