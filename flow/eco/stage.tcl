# ECO stage on a routed database, by a change list. The level's eco.tcl
# reads the list, loads the database in the repairs' mode at the corners
# that their checks bind at, and sets the routing layers first.

puts "eco: $::env(CHANGE_LIST), $kind, [llength $statements] statements"

set stage_dir $::env(STAGE_DIR)
set violation_report $stage_dir/eco.violations.txt
set congestion_report $stage_dir/eco.congestion.txt
file delete $violation_report $congestion_report

set block [ord::get_db_block]

# Extraction ahead of a repair
# The timer sees the extracted wires only once they are written and read
# back as SPEF, as in the final stage. Without that it timed every path with
# no wires at all and read hold misses that the routed wires do not have.
# The constraints are read again so that the port budgets count from the
# mean clock arrival on these wires.
if {$repair_mode ne ""} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $stage_dir/eco.spef
  read_spef $stage_dir/eco.spef
  delete_clock [all_clocks]
  read_constraints $sdc_file
}

# Cells before the change, to find what it adds and resizes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Nets whose pins change lose their wires further on
set touched_nets [dict create]
proc touch_net {net} {
  global touched_nets
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched_nets [$net getName] $net
  }
}

# A pin joins a net or, with NULL, leaves its own. Spare cells and their
# tie nets are dont_touch, which odb enforces on their pins too (ODB-0370,
# ODB-0372), so the marks are lifted for the change alone.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set net_changed [expr {$net eq "NULL" ? [$iterm getNet] : $net}]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net_changed isDoNotTouch]
  $inst setDoNotTouch 0
  $net_changed setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $inst_held
  $net_changed setDoNotTouch $net_held
}

# Fill cells give way to new cells, and come back once they stand
if {$kind eq "functional"} {
  remove_fillers
}
global_route -start_incremental

# Netlist changes
foreach statement $statements {
  set arguments [lassign $statement where command]
  switch $command {
    expect {
      lassign $arguments inst_name pin_name net_name
      set net [[find_iterm $where $inst_name $pin_name] getNet]
      set found [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {$found ne $net_name} {
        error "change list: $where: $inst_name/$pin_name is on net '$found', not '$net_name', so the list does not fit\
          this database"
      }
    }
    add {
      lassign $arguments name master_name - reference_name
      if {[$block findInst $name] ne "NULL"} {
        error "change list: $where: instance $name exists already"
      }
      set reference [find_inst $where $reference_name]
      set inst [odb::dbInst_create $block [find_master $where $master_name] $name]
      $inst setOrient [$reference getOrient]
      $inst setLocation {*}[$reference getLocation]
      $inst setPlacementStatus PLACED
    }
    remove {
      set inst [find_inst $where [lindex $arguments 0]]
      foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    resize {
      lassign $arguments name master_name
      set inst [find_inst $where $name]
      if {![$inst swapMaster [find_master $where $master_name]]} {
        error "change list: $where: $master_name does not fit the pins of $name"
      }
    }
    net {
      set name [lindex $arguments 0]
      if {[$block findNet $name] ne "NULL"} {
        error "change list: $where: net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    connect {
      lassign $arguments inst_name pin_name net_name
      set iterm [find_iterm $where $inst_name $pin_name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "change list: $where: no net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "change list: $where: $inst_name/$pin_name is on [[$iterm getNet] getName], disconnect it first"
      }
      move_pin $iterm $net
      touch_net $net
    }
    disconnect {
      lassign $arguments inst_name pin_name
      set iterm [find_iterm $where $inst_name $pin_name]
      if {[$iterm getNet] eq "NULL"} {
        error "change list: $where: $inst_name/$pin_name is on no net"
      }
      touch_net [$iterm getNet]
      move_pin $iterm NULL
    }
    repair {
      # A repair places its new cells itself, and may shift their
      # neighbours by a site or two to make room. The comparison of cells
      # after the stage counts those moves.
      lassign $arguments check - - margin
      puts "eco: $where: $check repair in mode $repair_mode to $margin ps"

      # The ports' nets are held while the repair runs. Left free, a setup
      # repair can take a load off a port's buffer and hang it on the port
      # itself, which leaves the port with no buffer in front of its logic.
      set held_nets {}
      foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend held_nets $net
        }
      }
      if {$check eq "hold"} {
        repair_timing -hold -hold_margin $margin
      } else {
        repair_timing -setup -setup_margin $margin
      }
      foreach net $held_nets {
        $net setDoNotTouch 0
      }
    }
  }
}

# New and resized cells, whether the list or a repair made them
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set stream [open $stage_dir/eco.summary.txt w]
puts $stream "kind $kind"
puts "eco: [llength $changed] cells added or resized"
puts $stream "eco_cells [llength $changed]"

# Legalization moves only the new and resized cells
if {$kind eq "functional"} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The nets of the changed cells and the rewired nets lose their wires and
# are routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched_nets] nets routed again"
set nets_stream [open $stage_dir/eco.nets.txt w]
puts $nets_stream [join [lsort [dict keys $touched_nets]] \n]
close $nets_stream
puts $stream "eco_nets [dict size $touched_nets]"

if {$kind eq "functional"} {
  set fillers {}
  foreach vt $vts {
    lappend fillers DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [check_global_routes $congestion_report]
detailed_route -output_drc $violation_report -verbose 1
puts $stream "global_route_overflow $overflow"
puts $stream "detailed_route_violations [count_route_reports $violation_report]"
close $stream
check_detailed_routes $violation_report

write_db $stage_dir/eco.odb
