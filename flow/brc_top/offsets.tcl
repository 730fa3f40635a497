# Memory clock offsets on the routed wires, and the changes that bring each
# back to its schedule, written as the ECO stage's change list

set ::clock_tree_built 1
source flow/brc_top/setup.tcl
source flow/brc_top/corners.tcl
source flow/brc_top/clocks.tcl
source flow/common/closing.tcl
source $::env(SKEW_FILE)

set stage_dir $::env(STAGE_DIR)
set list_file $::env(OFFSET_LIST)
set block [ord::get_db_block]

# The clock stage aims each memory's taps on estimated wires, and the routed
# tree comes out up to 20 ps off them. A memory further off its schedule
# than this takes a change, if the change brings it nearer. A delay stage
# came out at about 18 ps at the slow corner on the routed top of run 38, so
# a memory within 12 ps is left as it is. A grade's settings may give
# another tolerance.
set aim [expr {[info exists offset_aim] ? $offset_aim : 12.0}]

# Timing on extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $stage_dir/offsets.spef
read_spef $stage_dir/offsets.spef
delete_clock [all_clocks]
read_constraints $sdc_file

set own_pins [own_register_clock_pins]
set own_mean [dict create slow [clock_mean $own_pins slow] fast [clock_mean $own_pins fast]]

# Memory pins of the schedule, by memory
set memories [dict create]
foreach entry $clock_offsets {
  foreach pin [offset_sinks $entry] {
    if {[string first / [lindex [dict get $entry sinks] 0]] < 0} {
      continue
    }
    lassign [split $pin /] name
    dict lappend memories $name [list $pin [dict get $entry slow] [dict get $entry fast]]
  }
}
if {[dict size $memories] != 14} {
  error "offsets: the schedule names [dict size $memories] memories, not 14"
}

# The net that feeds a pin, and the cell that drives it
proc input_net {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "offsets: $inst_name/$pin_name is on no net"
  }
  return [$iterm getNet]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "offsets: net [$net getName] has no driving cell"
}

# Each memory pin is driven by its port's clock gate, and the gates of a
# memory share one tap net. Delay stages may stand between the tap net and
# the tree.
proc memory_tap {pins} {
  set tap ""
  set gates {}
  foreach pin $pins {
    lassign [split $pin /] inst_name pin_name
    set gate [net_driver [input_net $inst_name $pin_name]]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "offsets: $pin is not clocked through a clock gate"
    }
    set net [input_net [$gate getName] CLK]
    if {$tap ne "" && $net ne $tap} {
      error "offsets: the clock gates of [lindex [split $pin /] 0] are on two nets"
    }
    set tap $net
    lappend gates [$gate getName]
  }
  return [list $tap $gates]
}

# Statements that put a chain of delay stages between a net and the gates
proc delay_chain {count upper gates tap index} {
  set change {}
  set input $upper
  for {set stage 0} {$stage < $count} {incr stage} {
    set name clock_offset_memory${index}_$stage
    lappend change [list add $name BUFx4f_ASAP7_75t_L near [lindex $gates 0]]
    lappend change [list net ${name}_clk]
    lappend change [list connect $name A $input]
    lappend change [list connect $name Y ${name}_clk]
    set input ${name}_clk
  }
  foreach gate $gates {
    lappend change [list expect $gate CLK $tap]
    lappend change [list disconnect $gate CLK]
    lappend change [list connect $gate CLK $input]
  }
  return $change
}

# A delay stage takes about 15 ps at the slow corner and 0.55 times that at
# the fast one, unless the level's settings give other figures. A change is
# made if it brings the worse of the two corners nearer the schedule.
set stage_delays {15.0 8.3}
if {[info exists offset_stage_delays]} {
  set stage_delays $offset_stage_delays
}

# The settings may also name memories whose clocks the sign-off's extraction
# reads later than this stage's, with the slow and the fast corner's
# difference in ps, which is added to their errors here.
set late_memories {}
if {[info exists offset_late_memories]} {
  set late_memories $offset_late_memories
}
proc extraction_difference {name} {
  foreach {pattern difference} $::late_memories {
    if {[string match $pattern $name]} {
      return $difference
    }
  }
  return {0.0 0.0}
}
proc worse {slow fast} {
  return [expr {max(abs($slow), abs($fast))}]
}

set statements {}
set report [open $stage_dir/offsets.txt w]
set index 0
dict for {name entries} $memories {
  set pins [lmap entry $entries {lindex $entry 0}]
  lassign [lindex $entries 0] - slow_offset fast_offset
  set errors {}
  foreach corner {slow fast} offset [list $slow_offset $fast_offset] difference [extraction_difference $name] {
    lappend errors [expr {[clock_mean $pins $corner] - [dict get $own_mean $corner] - $offset + $difference}]
  }
  lassign $errors slow_error fast_error
  lassign [memory_tap $pins] tap gates
  set driver [net_driver $tap]
  set driver_name [$driver getName]
  set driver_delays {}
  foreach corner {slow fast} {
    lappend driver_delays [expr {[clock_late $driver_name/Y $corner] - [clock_late $driver_name/A $corner]}]
  }
  set upper [input_net $driver_name A]
  set action keep
  set expected $errors
  set change {}
  set late [expr {$slow_error > $aim || $fast_error > $aim}]
  set early [expr {$slow_error < -$aim || $fast_error < -$aim}]

  if {$late && [string match clock_memory_delay* $driver_name]} {
    # Late behind a delay stage: the stage next to the gates goes
    set trial [lmap error $errors delay $driver_delays {expr {$error - $delay}}]
    if {[worse {*}$trial] < [worse {*}$errors]} {
      set action "remove $driver_name"
      set expected $trial
      foreach gate $gates {
        lappend change [list expect $gate CLK [$tap getName]]
        lappend change [list disconnect $gate CLK]
        lappend change [list connect $gate CLK [$upper getName]]
      }
      lappend change [list remove $driver_name]
    }
  } elseif {$late && [string match clkbuf_* $driver_name]} {
    # Late on the register tree: the gates move a level up, behind as many
    # delay stages as bring them back to the schedule
    set best ""
    for {set count 0} {$count <= 4} {incr count} {
      set trial [lmap error $errors delay $driver_delays step $stage_delays {expr {$error - $delay + $count * $step}}]
      if {$best eq "" || [worse {*}$trial] < [worse {*}[lindex $best 1]]} {
        set best [list $count $trial]
      }
    }
    lassign $best count trial
    if {[worse {*}$trial] < [worse {*}$errors]} {
      set action "up from $driver_name with $count delay stages"
      set expected $trial
      set change [delay_chain $count [$upper getName] $gates [$tap getName] $index]
    }
  } elseif {$early} {
    # Early: delay stages in front of the gates
    set best ""
    for {set count 1} {$count <= 4} {incr count} {
      set trial [lmap error $errors step $stage_delays {expr {$error + $count * $step}}]
      if {$best eq "" || [worse {*}$trial] < [worse {*}[lindex $best 1]]} {
        set best [list $count $trial]
      }
    }
    lassign $best count trial
    if {[worse {*}$trial] < [worse {*}$errors]} {
      set action "$count delay stages"
      set expected $trial
      set change [delay_chain $count [$tap getName] $gates [$tap getName] $index]
    }
  }
  puts $report [format "%s error_ps slow %.1f fast %.1f, tap %s from %s, %s, expected_ps slow %.1f fast %.1f" \
    $name $slow_error $fast_error [$tap getName] $driver_name $action {*}$expected]
  if {[llength $change] > 0} {
    lappend statements "" [format "# %s: %.1f and %.1f ps off its schedule at the slow and the fast corner, %s" \
      $name $slow_error $fast_error $action]
    foreach line $change {
      lappend statements [join $line]
    }
  }
  incr index
}
close $report

# The change list, with the closing list's own statements after these
set stream [open $list_file w]
puts $stream "# Generated by flow/brc_top/offsets.tcl from the routed top and the skew schedule,"
puts $stream "# followed by the statements of $::env(CLOSING_LIST)"
puts $stream ""
puts $stream "kind functional"
foreach line $statements {
  puts $stream $line
}
set closing [open $::env(CLOSING_LIST)]
foreach line [split [read $closing] \n] {
  if {![regexp {^\s*kind\s} $line]} {
    puts $stream $line
  }
}
close $closing
close $stream
puts "offsets: [llength [lsearch -all $statements {# *}]] memories changed, list in $list_file"
