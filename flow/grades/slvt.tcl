# SLVT stage of a faster grade: the kit's SLVT cells go in on the paths that
# need them, up to a share of the level's cells
#
# The stage starts from a placed database and times it with the grade's
# constraints at the slow corner. Each round takes the endpoints whose setup
# slack is below the margin and within a window of the worst, and swaps
# every cell on their worst paths to its SLVT twin, which has the same footprint, so nothing
# moves. It ends when no endpoint is below the margin, when a round swaps
# nothing, or at the share's ceiling. The stock repair after it never picks
# an SLVT cell, since the grade's settings bar them.
#
# The level's settings give slvt_limit_pct (the ceiling), slvt_margin (ps),
# slvt_window (ps: each round takes the endpoints within it of the worst)
# and slvt_rounds. LEVEL_SETUP and LEVEL_CORNERS name the level's settings
# and the script that loads its libraries and design at the slow and the
# fast corner.

source $::env(LEVEL_SETUP)
source $::env(LEVEL_CORNERS)
source flow/common/reports.tcl

set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# The SLVT cells' layouts, which the placed database does not hold yet
if {[$db findMaster NAND2xp5_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library [kit_cell_lefs SL]
}

# Logic cells: every cell but taps, fill and hardened blocks and macros
proc logic_instances {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend result $inst
  }
  return $result
}

proc slvt_count {} {
  set count 0
  foreach inst [logic_instances] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The SLVT twin of a kit cell, or "" where there is none
proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
    return ""
  }
  set twin ${stem}SL
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

set logic_total [llength [logic_instances]]
set ceiling [expr {int(floor($slvt_limit_pct / 100.0 * $logic_total))}]
set log [open $stage_dir/slvt.rounds.txt w]
puts $log [format "logic_cells %d ceiling %d (%.1f%%) margin_ps %s" $logic_total $ceiling $slvt_limit_pct $slvt_margin]

estimate_parasitics -placement
set swapped [slvt_count]
set stop "rounds"
for {set round 1} {$round <= $slvt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slvt_margin]
  set worst [expr {[llength $ends] ? 1e12 * [[lindex $ends 0] slack] : "none"}]
  if {[llength $ends] == 0} {
    set stop "no endpoint below the margin"
    puts $log "round $round: no endpoint below the margin"
    break
  }
  # Only the endpoints within the window of the worst, so that each round
  # spends its cells where they are needed most
  set changed 0
  foreach end $ends {
    if {1e12 * [$end slack] > $worst + $slvt_window} {
      break
    }
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isFixed]} {
        continue
      }
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} {
        continue
      }
      if {$swapped >= $ceiling} {
        break
      }
      replace_cell $cell $twin
      incr swapped
      incr changed
    }
    if {$swapped >= $ceiling} {
      break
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
  estimate_parasitics -placement
}
estimate_parasitics -placement
set worst [sta::worst_slack -max -scene slow]
puts $log [format "end: %s; %d SLVT of %d logic cells (%.1f%%), slow setup %.1f ps" $stop $swapped \
  $logic_total [expr {100.0 * $swapped / $logic_total}] $worst]
close $log
puts "slvt: [exec tail -1 $stage_dir/slvt.rounds.txt]"

report_timing $stage_dir/slvt
write_db $stage_dir/slvt.odb
