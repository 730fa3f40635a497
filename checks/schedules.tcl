# Skew schedules of the levels, read for the clock checks

# A sink stands for a register, all its bits, or for a macro's clock pin.
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+_(/[A-Z]+)$} $name {\1} name
  regsub {(\[\d+\])+(/[A-Z]+)$} $name {\2} name
  return [regsub {/[A-Z]+$} $name ""]
}

proc sink_pattern {sink} {
  return "^[string map {* .*} [regsub -all {[][\\.$^+?(){}|]} $sink {\\&}]]$"
}

proc names_sink {entry name} {
  foreach pattern [dict get $entry sinks] {
    if {[regexp [sink_pattern $pattern] [register_name $name]] || [regexp [sink_pattern $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# Entries of every schedule, each as {module part entry}. A level's own
# entries have the part "", a block's entries one part for each instance.
proc read_schedules {schedules design instances} {
  set entries {}
  foreach {module file} $schedules {
    required_file $file
    set clock_offsets {}
    if {[catch { source $file } error]} {
      unreadable "cannot read $file: $error"
    }
    if {[llength $clock_offsets] == 0} {
      unreadable "$file schedules no offset"
    }
    set parts [expr {$module eq $design ? [list ""] : $instances}]
    foreach entry $clock_offsets {
      foreach key {sinks slow fast reason} {
        if {![dict exists $entry $key]} {
          unreadable "an entry of $file has no $key"
        }
      }
      foreach part $parts {
        lappend entries [list $module $part $entry]
      }
    }
  }
  return $entries
}
