# Clock arrivals, the clock report, timing by corner and the scan enable's
# tree of the top

# Late arrival of a rising clock at a pin, in ps
proc clock_late {pin corner {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "clocks: no rising $clock at $pin at the $corner corner"
  }
  return $late
}

proc clock_mean {pins corner} {
  if {[llength $pins] == 0} {
    error "clocks: no pins to average"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_late $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the top's own registers, clock gates and spare flops left
# out
proc own_register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]
        || [spare_clock_pin "[$inst getName]/CLK"]} {
      continue
    }
    lappend pins "[$inst getName]/CLK"
  }
  return $pins
}

proc lane_clock_pins {} {
  set pins {}
  for {set index 0} {$index < 8} {incr index} {
    lappend pins u_lane$index/core_clk
  }
  return $pins
}

# Clock tree delay inside the lane from a clock pin to its registers, as
# its timing view gives it for a clock edge of the given slew at the pin
proc lane_view_latency {liberty_file slew {pin_name core_clk}} {
  set stream [open $liberty_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "clocks: no $pin_name pin in $liberty_file"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set group [string range $text $start $end]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} \
      $group -> template values]} {
    error "clocks: no max_clock_tree_path on $pin_name in $liberty_file"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "clocks: no template $template in $liberty_file"
  }
  set index [split $index ,]
  if {[llength $index] != [llength $values]} {
    error "clocks: template $template does not fit the clock tree path in $liberty_file"
  }
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Slowest rising edge at the lanes' clock pins, in ps
proc lane_clock_slew {{pin_name core_clk}} {
  set slew 0.0
  for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_lane$index/$pin_name]
    set slew [expr {max($slew, [get_property -object_type pin $pin slew_max_rise])}]
  }
  return $slew
}

# Sinks of one scheduled offset. A name with a pin stands for a macro's
# pin, a name without one for all bits of a register.
proc offset_sinks {entry} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern [dict get $entry sinks] {
    set matched 0
    if {[string first / $pattern] >= 0} {
      lassign [split $pattern /] inst_pattern pin_name
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $inst_pattern [$inst getName]]} {
          lappend found "[$inst getName]/$pin_name"
          incr matched
        }
      }
    } else {
      set plain [string map {* .*} [string map {. \\. [ \\[ ] \\]} $pattern]]
      foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && [regexp "^$plain\(\\\[|\\\$|$\)" $name]} {
          lappend found "[$inst getName]/CLK"
          incr matched
        }
      }
    }
    if {$matched == 0} {
      error "clocks: the schedule's sink $pattern matches nothing"
    }
  }
  return $found
}

# Insertion delays, skew, the lanes' share and the built offsets against
# the schedule, at both corners
proc report_clock_plan {file clock_offsets lane_liberty} {
  set lane_latency [lane_view_latency $lane_liberty [lane_clock_slew]]
  set own [own_register_clock_pins]
  set lanes [lane_clock_pins]
  set stream [open $file w]
  foreach corner {slow fast} {
    set own_times {}
    foreach pin $own {
      lappend own_times [clock_late $pin $corner]
    }
    set own_times [lsort -real $own_times]
    set own_mean [expr {[tcl::mathop::+ {*}$own_times] / [llength $own_times]}]
    set lane_times {}
    foreach pin $lanes {
      set time [clock_late $pin $corner]
      lappend lane_times $time
      puts $stream [format "%s lane_pin %s arrival_ps %.1f" $corner $pin $time]
    }
    set lane_times [lsort -real $lane_times]
    set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times]}]
    puts $stream [format "%s own_registers %d mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" $corner \
      [llength $own] $own_mean [lindex $own_times 0] [lindex $own_times end] \
      [expr {[lindex $own_times end] - [lindex $own_times 0]}]]
    puts $stream [format "%s lane_pins mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" $corner \
      $lane_mean [lindex $lane_times 0] [lindex $lane_times end] \
      [expr {[lindex $lane_times end] - [lindex $lane_times 0]}]]
    if {$corner eq "slow"} {
      puts $stream [format "slow lane_view_latency_ps %.1f lane_registers_ps %.1f hierarchy_skew_ps %.1f" \
        $lane_latency [expr {$lane_mean + $lane_latency}] [expr {$own_mean - $lane_mean - $lane_latency}]]
      set adc_latency [lane_view_latency $lane_liberty [lane_clock_slew adc_clk] adc_clk]
      for {set index 0} {$index < 8} {incr index} {
        set top [clock_late u_lane$index/adc_clk slow adc_clk$index]
        puts $stream [format "slow adc_clk%d top_ps %.1f lane_view_ps %.1f total_ps %.1f" $index $top $adc_latency \
          [expr {$top + $adc_latency}]]
      }
    }
    foreach entry $clock_offsets {
      set scheduled [dict get $entry $corner]
      set errors {}
      foreach pin [offset_sinks $entry] {
        set offset [expr {[clock_late $pin $corner] - $own_mean}]
        set error [expr {$offset - $scheduled}]
        lappend errors $error
        if {[string first / [lindex [dict get $entry sinks] 0]] >= 0} {
          puts $stream [format "%s offset %s scheduled_ps %.1f built_ps %.1f error_ps %.1f" $corner $pin \
            $scheduled $offset $error]
        }
      }
      set errors [lsort -real $errors]
      puts $stream [format "%s offsets %s sinks %d scheduled_ps %.1f error_min_ps %.1f error_max_ps %.1f" $corner \
        [join [dict get $entry sinks]] [llength $errors] $scheduled [lindex $errors 0] [lindex $errors end]]
    }
  }
  close $stream
}

# Setup and hold at each corner, with the worst paths in full
proc report_corner_timing {prefix} {
  set stream [open $prefix.summary.txt w]
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {fanout capacitance slew input_pin} -digits 1 > $prefix.$corner.setup.txt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {fanout input_pin} -digits 1 > $prefix.$corner.hold.txt
    set scene [sta::find_scene $corner]
    puts $stream [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::worst_slack -min -scene $corner] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $stream
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
}

# Worst setup and hold slack through each memory's inputs and outputs, at
# the corner where each binds
proc report_memory_slack {file} {
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "brc_lane"} {
      continue
    }
    set worst [dict create input_setup 1e9 input_hold 1e9 output_setup 1e9 output_hold 1e9]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_clock]} {
        continue
      }
      set side [expr {[$iterm isInputSignal] ? "input" : "output"}]
      foreach {kind property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < [dict get $worst ${side}_$kind]} {
          dict set worst ${side}_$kind $slack
        }
      }
    }
    puts $stream [format "%s %s input_setup_ps %.1f input_hold_ps %.1f output_setup_ps %.1f output_hold_ps %.1f" \
      [$inst getName] [$master getName] [dict get $worst input_setup] [dict get $worst input_hold] \
      [dict get $worst output_setup] [dict get $worst output_hold]]
  }
  close $stream
}

# Buffer tree of the scan enable from its port to the scan flops and the
# lanes' pins. A port net that drives more than a leaf's share of them has
# no tree.
proc report_scan_enable {file} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan enable: no net on the port scan_en"
  }
  set nets [list [$bterm getNet]]
  set buffers 0
  set largest 0
  set sinks 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          incr buffers
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      set largest [expr {max($largest, $loads)}]
    }
    set nets $next
  }
  set stream [open $file w]
  puts $stream [format "scan_en port_loads %d buffers %d largest_fanout %d sinks %d" \
    [llength [[$bterm getNet] getITerms]] $buffers $largest $sinks]
  close $stream
  if {[llength [[$bterm getNet] getITerms]] > 64 || $buffers == 0} {
    error "scan enable: the port drives [llength [[$bterm getNet] getITerms]] pins over $buffers buffers, no tree"
  }
}
