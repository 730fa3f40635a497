# Clock tree measures, limits, insertion and scheduled offsets

# Register clock pins of a clock, each with its early and late arrival of
# the rising edge at one corner. Clock gates count as no register.
proc clock_sink_arrivals {clock scene} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set arrivals [get_full_name $pin] [list $early $late]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "clock trees: no register of $clock has an arrival at the $scene corner"
  }
  return $arrivals
}

# Mean of the middle of early and late arrival, the balanced arrival that
# the port budgets count from
proc clock_mean_arrival {arrivals} {
  set sum 0.0
  dict for {pin times} $arrivals {
    lassign $times early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [dict size $arrivals]}]
}

# Insertion delay and skew of each clock at one corner, written to a file.
# Insertion is the latest late arrival. Skew is the spread of the late
# arrivals, so that the derates do not count into it.
proc report_clock_trees {clocks scene max_insertion max_skew file} {
  set stream [open $file w]
  set faults {}
  foreach clock $clocks {
    set arrivals [clock_sink_arrivals $clock $scene]
    set lates {}
    dict for {pin times} $arrivals {
      lappend lates [lindex $times 1]
    }
    set lates [lsort -real $lates]
    set insertion [lindex $lates end]
    set skew [expr {$insertion - [lindex $lates 0]}]
    puts $stream [format "%s_sinks %d" $clock [dict size $arrivals]]
    puts $stream [format "%s_insertion_ps %.1f" $clock $insertion]
    puts $stream [format "%s_mean_arrival_ps %.1f" $clock [clock_mean_arrival $arrivals]]
    puts $stream [format "%s_skew_ps %.1f" $clock $skew]
    if {$insertion > $max_insertion} {
      lappend faults [format "%s insertion %.1f ps over %s" $clock $insertion $max_insertion]
    }
    if {$skew > $max_skew} {
      lappend faults [format "%s skew %.1f ps over %s" $clock $skew $max_skew]
    }
  }
  close $stream
  if {[llength $faults] > 0} {
    error "clock trees: [join $faults {, }]"
  }
}

# Mean of the late arrivals of a clock's registers at one corner
proc clock_mean_late_arrival {clock scene} {
  set sum 0.0
  set arrivals [clock_sink_arrivals $clock $scene]
  dict for {pin times} $arrivals {
    set sum [expr {$sum + [lindex $times 1]}]
  }
  return [expr {$sum / [dict size $arrivals]}]
}

# Buffers between a clock port and its tree, one at a time, while each
# brings the mean late arrival at the corner nearer the target. They delay
# every register alike, and later repair keeps them.
proc build_clock_insertion {clock port target cell scene} {
  set block [ord::get_db_block]
  set index 0
  set buffers {}
  set arrival [clock_mean_late_arrival $clock $scene]
  while {1} {
    set port_net [[$block findBTerm $port] getNet]
    set buffer [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $cell \
      -buffer_name ${port}_insertion_$index -net_name ${port}_insertion_$index]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
    set next [clock_mean_late_arrival $clock $scene]
    if {abs($next - $target) >= abs($arrival - $target)} {
      set tree_net [[$buffer_inst findITerm Y] getNet]
      foreach iterm [$tree_net getITerms] {
        if {[$iterm getInst] ne $buffer_inst} {
          $iterm connect $port_net
        }
      }
      odb::dbInst_destroy $buffer_inst
      odb::dbNet_destroy $tree_net
      estimate_parasitics -placement
      break
    }
    lappend buffers [$buffer_inst getName]
    set arrival $next
    incr index
  }
  foreach name $buffers {
    set_dont_touch [get_cells $name]
  }
  puts [format "clock trees: %s mean late arrival %.1f ps at the %s corner with %d buffers at the port" \
    $clock $arrival $scene $index]
}

# A clock port that drives several register clock pins directly gets a
# buffer, since the tree builder may leave a small clock without a tree.
proc buffer_clock_ports {ports cell} {
  set block [ord::get_db_block]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] && [$iterm isInputSignal]} {
        incr registers
      }
    }
    if {$registers > 1} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name ${port}_root \
        -net_name ${port}_root
      puts "clock trees: $port drove $registers registers and has a buffer now"
    }
  }
}

# Registers of a schedule entry. A register's name stands for all its bits,
# and * is the only wildcard.
proc schedule_sink_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set expression [string map {* .* . \\. \[ \\\[ \] \\\] $ \\$} $pattern]
    foreach cell [get_cells -quiet $pattern*] {
      if {[regexp "^$expression\(\\\[\[0-9\]+\\\]\)*\\$" [get_full_name $cell]]} {
        lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
      }
    }
  }
  return $pins
}

# The driver of a net and the net that feeds it, or NULL at a port or a
# clock gate
proc clock_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[$inst findITerm A] eq "NULL"} {
        return NULL
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return NULL
}

# Mean offset of pins against the balanced arrival of their clock
proc clock_offset {clock pins scene} {
  set arrivals [clock_sink_arrivals $clock $scene]
  set sum 0.0
  foreach pin $pins {
    lassign [dict get $arrivals [get_full_name $pin]] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins] - [clock_mean_arrival $arrivals]}]
}

# Each entry's registers are clocked from new buffers, one a leaf net. The
# buffers tap the tree at the level and take the size that come nearest the
# entry's offset at the slow corner, and later repair keeps them.
proc apply_clock_offsets {clock offsets sizes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set index 0
  foreach entry $offsets {
    set pins [schedule_sink_pins [dict get $entry sinks]]
    if {[llength $pins] == 0} {
      error "clock offsets: [dict get $entry sinks] names no register"
    }
    set target [dict get $entry slow]

    # Pins by leaf net
    set leaves [dict create]
    foreach pin $pins {
      set iterm [$block findITerm [get_full_name $pin]]
      dict lappend leaves [[$iterm getNet] getName] [get_full_name $pin]
    }

    # A buffer for each leaf net, fed first from the net above the leaf
    set taps {}
    dict for {leaf names} $leaves {
      set parent [clock_parent_net [$block findNet $leaf]]
      if {$parent eq "NULL"} {
        error "clock offsets: [lindex $names 0] hangs on a net with no buffer above it"
      }
      set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_pins $names] \
        -buffer_name clock_offset_$index -net_name clock_offset_$index]
      incr index
      set buffer_inst [$block findInst [get_full_name $buffer]]
      [$buffer_inst findITerm A] connect $parent
      lappend taps $buffer_inst $parent
    }

    # Each level up the tree with each size
    set best {}
    set best_error {}
    while {1} {
      set earliest {}
      foreach size $sizes {
        foreach {buffer_inst net} $taps {
          $buffer_inst swapMaster [$db findMaster $size]
        }
        estimate_parasitics -placement
        set offset [clock_offset $clock $pins slow]
        if {$best_error eq "" || abs($offset - $target) < $best_error} {
          set best [list $taps $size $offset]
          set best_error [expr {abs($offset - $target)}]
        }
        if {$earliest eq "" || $offset < $earliest} {
          set earliest $offset
        }
      }
      if {$earliest <= $target} {
        break
      }
      set next {}
      foreach {buffer_inst net} $taps {
        set up [clock_parent_net $net]
        if {$up eq "NULL"} {
          set next {}
          break
        }
        lappend next $buffer_inst $up
      }
      if {[llength $next] == 0} {
        break
      }
      foreach {buffer_inst net} $next {
        [$buffer_inst findITerm A] connect $net
      }
      set taps $next
    }

    # The best tap
    lassign $best taps size offset
    foreach {buffer_inst net} $taps {
      [$buffer_inst findITerm A] connect $net
      $buffer_inst swapMaster [$db findMaster $size]
      set_dont_touch [get_cells [$buffer_inst getName]]
      set_dont_touch [get_nets [[[$buffer_inst findITerm Y] getNet] getName]]
    }
    puts [format "clock offsets: %s from %d buffers of %s, %.1f ps at the slow corner" \
      [dict get $entry sinks] [expr {[llength $taps] / 2}] $size $offset]
  }
  estimate_parasitics -placement
}

# Offsets of the schedule's entries at both corners, written to a file. Each
# has to land within the tolerance of its value at its own corner.
proc report_clock_offsets {clock offsets tolerance file} {
  set stream [open $file w]
  set faults {}
  foreach entry $offsets {
    set pins [schedule_sink_pins [dict get $entry sinks]]
    if {[llength $pins] == 0} {
      error "clock offsets: [dict get $entry sinks] names no register"
    }
    foreach scene {slow fast} {
      set offset [clock_offset $clock $pins $scene]
      set target [dict get $entry $scene]
      puts $stream [format "%s %s %.1f ps, target %s" [dict get $entry sinks] $scene $offset $target]
      if {abs($offset - $target) > $tolerance} {
        lappend faults [format "%s %.1f ps at the %s corner against %s" [dict get $entry sinks] $offset $scene $target]
      }
    }
  }
  close $stream
  if {[llength $faults] > 0} {
    error "clock offsets: [join $faults {, }]"
  }
}
