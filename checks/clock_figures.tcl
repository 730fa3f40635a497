# Clock insertion, skew and scheduled offsets of a level at one corner, with every block flat

set check_name "clock figures"
source checks/timing_setup.tcl

if {$::env(CLOCKS) ne "propagated"} {
  unreadable "the clocks are ideal at this stage, so there is no tree to measure"
}

# Limits in ps. Insertion is judged at the slow corner with the late derate,
# skew and offsets at both corners.
set core_clock core_clk
set block_module $::env(BLOCK_MODULE)
set top_insertion_limit 600
set block_insertion_limit 350
set other_insertion_limit 350
set block_skew_limit 80
set hierarchy_skew_limit 100
set offset_tolerance 20
set offset_reach 150
set late_derate_limit 1.05

# The slow corner takes late arrivals and the fast corner early ones
set arrival [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]

proc picoseconds {value} {
  return [format "%.1f" $value]
}

# Sinks
# Every register clock pin and every clock pin of a macro is kept with the
# part that holds it, which is the level's own logic ("") or one block
# instance.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *_ASAP7_75t_* $master]} {
    lappend sinks [list $pin [expr {[string match ICG* $master] ? "gate" : "register"}]]
  }
}
foreach macro [get_cells -hierarchical *] {
  set master [get_property $macro ref_name]
  if {[string match *_ASAP7_75t_* $master] || $master eq $block_module} {
    continue
  }
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin clocks] ne ""} {
      lappend sinks [list $pin macro]
    }
  }
}

set by_clock [dict create]
set instances [lmap copy [instances_of $block_module] { get_full_name $copy }]
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] == 0 && [spare_register [get_cells -of_objects $pin]]} {
    continue
  }
  if {[llength $clocks] != 1} {
    unreadable "$name has [llength $clocks] clocks in this mode, not one"
  }
  set part [part_of $name]
  set time [get_property $pin $arrival]
  if {abs($time) > 1e20} {
    unreadable "$name has no clock arrival"
  }
  set local [expr {$part eq "" ? $name : [string range $name [string length $part/] end]}]
  dict lappend by_clock [lindex $clocks 0] [list $part $local $time $kind]
}
if {![dict exists $by_clock $core_clock]} {
  unreadable "no sink of $core_clock"
}

# Schedules
source checks/schedules.tcl
set entries [read_schedules $::env(SCHEDULES) $design $instances]

proc scheduled {part sink} {
  foreach item $::entries {
    lassign $item module entry_part entry
    if {$entry_part eq $part && [names_sink $entry $sink]} {
      return 1
    }
  }
  return 0
}

proc spread {times} {
  set sorted [lsort -real $times]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc mean {times} {
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set failures {}
proc judge {failed text} {
  if {$failed} {
    lappend ::failures $text
  }
}

# Clock pins
# The level's pins are its ports, and a block's pin is the pin of the block
# instance that carries the clock.
proc source_arrival {clock} {
  set ports [get_property [get_clocks $clock] sources]
  if {[llength $ports] != 1} {
    unreadable "$clock has [llength $ports] sources"
  }
  return [list [get_full_name [lindex $ports 0]] [get_property [lindex $ports 0] $::arrival]]
}

proc block_pin_arrival {instance clock} {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input" && $clock in [lmap one [get_property $pin clocks] { get_name $one }]} {
      return [list [get_full_name $pin] [get_property $pin $::arrival]]
    }
  }
  unreadable "no pin of $instance carries $clock"
}

# Insertion from each clock's port
# Insertion is the late arrival at the slow corner, so the constraints must
# carry the late derate that the limits assume.
write_sdc $::env(WORK_DIR)/$mode.$corner.constraints.sdc
set stream [open $::env(WORK_DIR)/$mode.$corner.constraints.sdc]
set written [read $stream]
close $stream
if {![regexp -line {^set_timing_derate -late ([0-9.]+)$} $written -> late_derate]} {
  unreadable "the constraints set no late derate on the whole design"
}
if {$corner eq "slow" && abs($late_derate - $late_derate_limit) > 1e-6} {
  unreadable "the late derate is $late_derate, not the $late_derate_limit that the insertion limits assume"
}

# Each kind of sink of the core clock is shown with its latest sink, so
# that the memories, the late offsets and the blocks' registers are seen
# against the limit one by one.
proc sink_kind {item} {
  lassign $item part local time kind
  if {$part ne ""} {
    return "registers in $::block_module copies"
  }
  if {$kind eq "macro"} {
    return "macro clock pins"
  }
  if {$kind eq "gate"} {
    return "clock gates"
  }
  if {[scheduled "" $local]} {
    return "scheduled registers"
  }
  return "unscheduled registers"
}

set design_is_block [expr {$design eq $block_module}]
dict for {clock items} $by_clock {
  lassign [source_arrival $clock] port start
  set latest [tcl::mathfunc::max {*}[lmap item $items { lindex $item 2 }]]
  if {$clock ne $core_clock} {
    set limit $other_insertion_limit
  } elseif {$design_is_block} {
    set limit $block_insertion_limit
  } else {
    set limit $top_insertion_limit
  }
  set insertion [expr {$latest - $start}]
  puts "    $clock: insertion from $port up to [picoseconds $insertion] ps over [llength $items] sinks\
    (limit $limit ps at the slow corner, late derate [format %.2f $late_derate])"
  if {$clock ne $core_clock} {
    judge [expr {$corner eq "slow" && $insertion > $limit}] \
      "$clock: insertion from $port is [picoseconds $insertion] ps, over $limit ps"
    continue
  }
  set kinds [dict create]
  foreach item $items {
    dict lappend kinds [sink_kind $item] $item
  }
  foreach kind [lsort [dict keys $kinds]] {
    set worst [lindex [lsort -real -decreasing -index 2 [dict get $kinds $kind]] 0]
    lassign $worst part local time
    set name [expr {$part eq "" ? $local : "$part/$local"}]
    set kind_insertion [expr {$time - $start}]
    puts "        $kind: [llength [dict get $kinds $kind]] sinks, latest [picoseconds $kind_insertion] ps at $name"
    judge [expr {$corner eq "slow" && $kind_insertion > $limit}] \
      "$clock: $kind reach [picoseconds $kind_insertion] ps from $port at $name, over $limit ps"
  }
}

# Insertion and skew of each block instance
foreach instance $instances {
  dict for {clock items} $by_clock {
    set own [lsearch -all -inline -index 0 -exact $items $instance]
    if {[llength $own] == 0} {
      continue
    }
    lassign [block_pin_arrival $instance $clock] pin start
    set balanced [lmap item $own { if {[scheduled $instance [lindex $item 1]]} continue; lindex $item 2 }]
    lassign [spread [lmap item $own { lindex $item 2 }]] earliest latest
    lassign [spread $balanced] first last
    set insertion [expr {$latest - $start}]
    set skew [expr {$last - $first}]
    puts "    $instance $clock: insertion from its pin up to [picoseconds $insertion] ps, skew [picoseconds $skew] ps\
      over [llength $balanced] unscheduled sinks"
    judge [expr {$corner eq "slow" && $insertion > $block_insertion_limit}] \
      "$instance $clock: insertion from $pin is [picoseconds $insertion] ps, over $block_insertion_limit ps"
    judge [expr {$skew > $block_skew_limit}] \
      "$instance $clock: skew is [picoseconds $skew] ps, over $block_skew_limit ps"
  }
}

# Skew of the level's own sinks, and across the hierarchy on the core clock
dict for {clock items} $by_clock {
  set own [lsearch -all -inline -index 0 -exact $items ""]
  set balanced [lmap item $own { if {[scheduled "" [lindex $item 1]]} continue; lindex $item 2 }]
  if {[llength $balanced] == 0} {
    continue
  }
  lassign [spread $balanced] first last
  set skew [expr {$last - $first}]
  set limit [expr {$design_is_block ? $block_skew_limit : $hierarchy_skew_limit}]
  puts "    $design $clock: skew [picoseconds $skew] ps over [llength $balanced] unscheduled sinks of its own"
  judge [expr {$skew > $limit}] "$design $clock: skew of its own sinks is [picoseconds $skew] ps, over $limit ps"
}
if {!$design_is_block} {
  set balanced [lmap item [dict get $by_clock $core_clock] {
    if {[scheduled [lindex $item 0] [lindex $item 1]]} continue
    lindex $item 2
  }]
  lassign [spread $balanced] first last
  set skew [expr {$last - $first}]
  puts "    $core_clock across the hierarchy: skew [picoseconds $skew] ps over [llength $balanced] unscheduled sinks"
  judge [expr {$skew > $hierarchy_skew_limit}] \
    "$core_clock across the hierarchy: skew is [picoseconds $skew] ps, over $hierarchy_skew_limit ps"
}

# Scheduled offsets
# Each is measured from the mean arrival of the unscheduled sinks of its
# clock in the same part, and must land within the tolerance of its value
# at this corner.
foreach item $entries {
  lassign $item module part entry
  set wanted [dict get $entry $corner]
  set label "[expr {$part eq {} ? $design : $part}]: [dict get $entry sinks]"
  judge [expr {abs([dict get $entry slow]) > $offset_reach || abs([dict get $entry fast]) > $offset_reach}] \
    "$label: scheduled beyond $offset_reach ps of the balanced arrival"
  set matched {}
  dict for {clock items} $by_clock {
    foreach sink [lsearch -all -inline -index 0 -exact $items $part] {
      if {[names_sink $entry [lindex $sink 1]]} {
        lappend matched [list $clock [lindex $sink 2] [lindex $sink 1]]
      }
    }
  }
  if {[llength $matched] == 0} {
    judge 1 "$label: matches no sink"
    continue
  }
  set clocks [lsort -unique [lmap one $matched { lindex $one 0 }]]
  if {[llength $clocks] != 1} {
    judge 1 "$label: its sinks are on several clocks, $clocks"
    continue
  }
  set reference [lmap sink [lsearch -all -inline -index 0 -exact [dict get $by_clock $clocks] $part] {
    if {[scheduled $part [lindex $sink 1]]} continue
    lindex $sink 2
  }]
  if {[llength $reference] == 0} {
    judge 1 "$label: no unscheduled sink of $clocks to measure from"
    continue
  }
  set balanced [mean $reference]
  set offsets [lmap one $matched { expr {[lindex $one 1] - $balanced} }]
  lassign [spread $offsets] low high
  puts "    $label: [llength $matched] sinks at [picoseconds $low] to [picoseconds $high] ps\
    from the balanced arrival, scheduled $wanted ps"
  judge [expr {$low < $wanted - $offset_tolerance || $high > $wanted + $offset_tolerance}] \
    "$label: [picoseconds $low] to [picoseconds $high] ps, not within $offset_tolerance ps of $wanted ps"
}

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
