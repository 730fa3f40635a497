# Checks that stop a stage

# A warning while the SDC is read means a name that matches nothing or a
# command that was dropped, so the stage stops on it.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    error "constraints: $line"
  }
}

# A spare flop's clock pin, held at a tie cell
proc spare_clock_pin {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || ![string match spare_* [[$iterm getInst] getName]] || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Every endpoint timed, every clock defined, no loop. Registers with several
# clocks are allowed, since the flow's scan clock shares the functional clock
# pins.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
    -loops -generated_clocks -clock_gating
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "constraints: $messages"
  }

  # Unclocked registers
  # The spare flops' clock pins sit on tie cells and are left out. Any
  # other unclocked pin stops the stage.
  utl::teeStringBegin
  check_setup -verbose -no_clock
  set messages [string trim [utl::teeStringEnd]]
  set unclocked {}
  foreach line [lrange [split $messages \n] 1 end] {
    set name [string trim $line]
    if {$name ne "" && ![spare_clock_pin $name]} {
      lappend unclocked $name
    }
  }
  if {[llength $unclocked] > 0 || ($messages ne "" && ![string match "*unclocked register*" $messages])} {
    error "constraints: unclocked register pins [lrange $unclocked 0 9]: $messages"
  }
}

# Every supply pin on its net, and each supply net one connected grid
proc check_supplies {stage} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "supplies: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {$stage eq "floorplan"} {
      check_power_grid -net [$net getName] -floorplanning
    } else {
      check_power_grid -net [$net getName]
    }
  }
}

# Macros placed on the manufacturing grid, inside the core and clear of each
# other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      error "macros: $name is not placed"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      error "macros: $name lies off the manufacturing grid"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "checks: [llength $macros] macros placed"
}

proc check_placed {} {
  check_constraints
  check_supplies placed
  check_macros
  check_placement -verbose
}
