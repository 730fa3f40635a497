# One mode and corner of a level, read for timing with its blocks flat

source flow/common/kit.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)

# The kit's Liberty times one cell from an output port (STA-1212), which is
# harmless.
suppress_message STA 1212

# A design that can't be read whole is never judged
proc unreadable {message} {
  puts "$::check_name: FAIL, $message"
  exit 2
}

proc required_file {path} {
  if {![file readable $path]} {
    unreadable "cannot read $path"
  }
}

# Runs a script and returns what the tools printed. An error ends the check.
proc captured {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} error]
  set messages [utl::teeStringEnd]
  if {$failed} {
    unreadable $error
  }
  return $messages
}

proc warnings {messages} {
  return [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) .*$} $messages]
}

proc instances_of {module} {
  return [get_cells -quiet -hierarchical -filter "ref_name == $module"]
}

# A spare flop for metal-only changes has every input on a tie cell and its
# outputs on no load, so no clock reaches it. The checks pass it by.
proc spare_register {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      set net ""
    }
    if {[get_property $pin direction] eq "input"} {
      set drivers {}
      if {$net ne ""} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
      }
      if {[llength $drivers] != 1 || ![string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        return 0
      }
    } elseif {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      return 0
    }
  }
  return 1
}

# Libraries
foreach file [concat [kit_liberty $corner $::env(VTS)] [lmap macro $::env(MACROS) { kit_macro_liberty $macro }]] {
  required_file $file
  captured { read_liberty $file }
}

# Block views
# A block may be timed by its Liberty view instead of flat, as the top's
# sign-off times the lanes. BLOCK_VIEWS pairs each such module with its view.
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}]
foreach {module file} $block_views {
  required_file $file
  captured { read_liberty $file }
}

# Netlists
# Every cell must come from a library or a netlist, so that no block is
# left empty.
foreach file $::env(NETLISTS) {
  required_file $file
  captured { read_verilog $file }
}
captured { set linked [link_design -no_black_boxes $design] }
if {!$linked} {
  unreadable "some cells of $design are in no library and no netlist"
}

# Parasitics
# The top's file, then each block's file at every instance of the block. A
# name that the netlist lacks stops the check.
proc read_parasitics {file args} {
  required_file $file
  set messages [warnings [captured { read_spef {*}$args $file }]]
  if {[llength $messages] > 0} {
    unreadable "[llength $messages] problems reading $file, first: [lindex $messages 0]"
  }
}

read_parasitics $::env(SPEF)
foreach {module file} $::env(BLOCK_SPEFS) {
  set copies [instances_of $module]
  if {[llength $copies] == 0} {
    unreadable "no instance of $module for $file"
  }
  foreach copy $copies {
    read_parasitics $file -path [get_full_name $copy]
  }
}

# Drivers without parasitics are allowed only on tie cells and on nets that
# reach no load.
report_parasitic_annotation -report_unannotated > $::env(WORK_DIR)/$mode.$corner.unannotated.txt
set stream [open $::env(WORK_DIR)/$mode.$corner.unannotated.txt]
set report [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  unreadable "no count in the report of unannotated drivers"
}
set loaded_without {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    unreadable "cannot read the unannotated driver $name"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
  if {[llength $loads] > 0} {
    lappend loaded_without $name
  }
}
if {[llength $loaded_without] > 0} {
  unreadable "[llength $loaded_without] driven nets with loads have no parasitics, such as [lindex $loaded_without 0]"
}

# Constraints
# A bound that the top sets on a block's pin has no endpoint when the
# block is flat, and the paths through that pin are timed to the block's
# registers instead. A block timed by its view cannot tell that two of its
# pins switch together or that a tied pin holds gates inside it, and the
# timer says so for the view's pins in the notes that TIMING_VIEW_NOTES
# names, which flat timing covers. Any other warning stops the check.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
required_file $::env(SDC_FILE)
set block_modules [dict keys [concat $::env(BLOCK_SPEFS) $::env(BLOCK_CONSTRAINTS) $block_views]]

proc view_pins {names} {
  foreach name [split $names ,] {
    if {![regexp {^\s*([^/\s]+)/\S+$} $name -> instance] || [get_cells -quiet $instance] eq ""
        || [get_property [get_cells $instance] ref_name] ni [dict keys $::block_views]} {
      return 0
    }
  }
  return 1
}

set view_note_codes [expr {[info exists ::env(TIMING_VIEW_NOTES)] ? $::env(TIMING_VIEW_NOTES) : {}}]
set block_pin_bounds 0
set view_notes 0
foreach line [warnings [captured { read_sdc $::env(SDC_FILE) }]] {
  if {[regexp {STA-3440.*no path can end at '([^'/]+)/[^'/]+'} $line -> instance]
      && [get_cells -quiet $instance] ne "" && [get_property [get_cells $instance] ref_name] in $block_modules} {
    incr block_pin_bounds
    continue
  }
  if {[regexp {\[WARNING (\S+)\][^:]*: (.*?)(?: and \d+ more)?\.$} $line -> code names]
      && $code in $view_note_codes && [view_pins $names]} {
    incr view_notes
    continue
  }
  unreadable "constraints: $line"
}

# Block exceptions
# Each block's own path exceptions on its cells and pins are applied at
# every instance with the instance's name ahead of each pattern. Those on
# its ports are left to the top's constraints.
proc block_cells {instance patterns} {
  return [get_cells [lmap pattern $patterns { string cat $instance / $pattern }]]
}

proc block_pins {instance patterns} {
  return [get_pins [lmap pattern $patterns { string cat $instance / $pattern }]]
}

set crossings {}
set block_exceptions 0
set block_port_lines 0
foreach {module file} $::env(BLOCK_CONSTRAINTS) {
  required_file $file
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set commands {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} {
      continue
    }
    if {[string match {*get_ports*} $line]} {
      incr block_port_lines
      continue
    }
    lappend commands [string map {{[get_cells } {[block_cells $instance } {[get_pins } {[block_pins $instance }} $line]
  }
  if {[llength $commands] == 0} {
    unreadable "no path exception on cells or pins in $file"
  }
  foreach instance [lmap copy [instances_of $module] { get_full_name $copy }] {
    foreach command $commands {
      set messages [warnings [captured { eval $command }]]
      if {[llength $messages] > 0} {
        unreadable "$file at $instance: [lindex $messages 0]"
      }
      incr block_exceptions

      # Each bound of a crossing, kept with the patterns that name it
      if {[regexp {^\s*set_max_delay\s.*-from (\[block_\w+ \$instance ([^]]*)\]).*-to (\[block_\w+ \$instance ([^]]*)\])} \
             $command -> from from_pattern to to_pattern]} {
        lappend crossings [list "[string trim $from_pattern {{}}] to [string trim $to_pattern {{}}]" \
          [subst $from] [subst $to]]
      }
    }
  }
}

# Parts
# A pin belongs to the block instance that its name starts with, or to the
# level's own logic.
set block_instances {}
foreach module $block_modules {
  lappend block_instances {*}[lmap copy [instances_of $module] { get_full_name $copy }]
}

proc part_of {name} {
  if {[regexp {^([^/]+)/.+/} $name -> instance] && $instance in $::block_instances} {
    return $instance
  }
  return ""
}

# The first timing update tells what it made of the parasitics
set spef_notes [warnings [captured { sta::worst_slack -max }]]

puts [format "%s %s, mode %s, corner %s, clocks %s" $::check_name $design $mode $corner $::env(CLOCKS)]
puts "    parasitics: $::env(PARASITICS_SOURCE)"
foreach note [lsort -unique $spef_notes] {
  puts "    parasitics note: $note"
}
puts "    constraints: [file tail $::env(SDC_FILE)], $block_exceptions block exceptions applied,\
  $block_pin_bounds bounds on block pins and $block_port_lines on block ports left to the top"
if {$view_notes > 0} {
  puts "    constraints: $view_notes notes on pins of the blocks' views, which the views cannot model"
}
