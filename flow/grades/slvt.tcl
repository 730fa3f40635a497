# SLVT stage of a faster grade: the kit's SLVT cells go in on the paths that
# need them, up to a share of the level's cells
#
# Each round takes the endpoints whose setup slack at the slow corner is
# below the margin and within a window of the worst, and swaps every cell on
# their worst paths to its SLVT twin. The twin has the same footprint and
# pins, so nothing moves and no wire changes. The stage ends when no
# endpoint is below the margin, when a round swaps nothing, or at the
# share's ceiling. The stock repair never picks an SLVT cell, since the
# grade's settings bar them.
#
# SLVT_WIRES=placement runs on a placed database with ideal clocks, and
# SLVT_WIRES=extracted on a routed one with its trees, timed on extracted
# wires. On routed wires a cell is left alone where the hold slack through
# it, at any corner, is below the guard, since a faster cell takes hold from
# every short path through it.

set wires $::env(SLVT_WIRES)
if {$wires eq "extracted"} {
  set ::clock_tree_built 1
}
source $::env(LEVEL_SETUP)
source $::env(LEVEL_CORNERS)
source flow/common/reports.tcl

set stage_dir $::env(STAGE_DIR)
set name $::env(SLVT_NAME)
set block [ord::get_db_block]
set db [ord::get_db]

# The SLVT cells' layouts, which a database from before this stage lacks
if {[$db findMaster NAND2xp5_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library [kit_cell_lefs SL]
}

# Wires
if {$wires eq "extracted"} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $stage_dir/$name.spef
  read_spef $stage_dir/$name.spef
  delete_clock [all_clocks]
  read_constraints $sdc_file
  set margin $slvt_routed_margin
  set hold_guard $slvt_hold_guard
} else {
  estimate_parasitics -placement
  set margin $slvt_margin
  set hold_guard ""
}

# Logic cells: every cell but taps, fill, blocks and macros
proc logic_instances {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend result $inst
  }
  return $result
}

# The SLVT twin of a kit cell of the same size, or "" where there is none
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [get_lib_cells -quiet */${stem}SL] eq ""
      || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return ${stem}SL
}

# Clock gates and buffers of the trees stay as they are
proc drives_clock {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Least hold slack over the cell's outputs, at every loaded corner
proc hold_slack {cell} {
  set least 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

set logic_total [llength [logic_instances]]
set swapped [llength [lsearch -all [lmap inst [logic_instances] {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
set ceiling [expr {int(floor($slvt_limit_pct / 100.0 * $logic_total))}]
set log [open $stage_dir/$name.rounds.txt w]
puts $log [format "wires %s logic_cells %d slvt_before %d ceiling %d (%.1f%%) margin_ps %s hold_guard_ps %s" \
  $wires $logic_total $swapped $ceiling $slvt_limit_pct $margin $hold_guard]

set stop "rounds"
set guarded {}
for {set round 1} {$round <= $slvt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  if {[llength $ends] == 0} {
    set stop "no endpoint below the margin"
    break
  }
  set worst [expr {1e12 * [[lindex $ends 0] slack]}]

  # Only the endpoints within the window of the worst, so that each round
  # spends its cells where they are needed most
  set changed 0
  foreach end $ends {
    if {1e12 * [$end slack] > $worst + $slvt_window || $swapped >= $ceiling} {
      break
    }
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || $swapped >= $ceiling} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch] || [drives_clock $cell]} {
        continue
      }
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq ""} {
        continue
      }
      if {$hold_guard ne "" && [hold_slack $cell] < $hold_guard} {
        dict set guarded [get_full_name $cell] 1
        continue
      }
      replace_cell $cell $twin
      incr swapped
      incr changed
    }
  }
  puts $log [format "round %d: %d endpoints below the margin, worst %.1f ps, %d cells swapped, %d SLVT in all" \
    $round [llength $ends] $worst $changed $swapped]
  flush $log
  if {$swapped >= $ceiling} {
    set stop "ceiling"
    break
  }
  if {$changed == 0} {
    set stop "nothing left to swap"
    break
  }
  if {$wires ne "extracted"} {
    estimate_parasitics -placement
  }
}
puts $log [format "end: %s; %d SLVT of %d logic cells (%.1f%%), %d cells kept for hold, slow setup %.1f ps, hold %.1f ps" \
  $stop $swapped $logic_total [expr {100.0 * $swapped / $logic_total}] [dict size $guarded] \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min]]
close $log
puts "slvt: [exec tail -1 $stage_dir/$name.rounds.txt]"

report_timing $stage_dir/$name
write_db $stage_dir/$name.odb
