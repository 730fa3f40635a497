# Supply bumps on the M9 straps, for the IR runs and the sign-off

set bump_pitch 34.56
set bump_pad 16.0
set pad_points {-6.0 -3.0 0.0 3.0 6.0}

proc m9_straps {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [microns [$wire xMin]] [microns [$wire xMax]] [microns [$wire yMin]] [microns [$wire yMax]]]
    }
  }
  if {[llength $straps] == 0} {
    error "bumps: no M9 strap on $net_name"
  }
  return $straps
}

# A point of the die outside the notch, with room for a pad around it
proc on_die {x y} {
  global die_width die_height notch_x notch_y bump_pad
  set half [expr {$bump_pad / 2}]
  if {$x < $half || $y < $half || $x > $die_width - $half || $y > $die_height - $half} {
    return 0
  }
  if {$x > $notch_x - $half && $y < $notch_y + $half} {
    return 0
  }
  return 1
}

# Bump array
# VDD and VSS alternate in a checkerboard, each bump on the nearest strap of
# its net. The array is coarser than the straps, so only some straps take a
# bump. The skew buffers along the east edge draw the densest current of the
# die, so the array is anchored there: its east column stands as far east as
# a pad fits, and its north row crosses the middle of the north skew buffers.
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set bumps [dict create VDD {} VSS {}]
set block [ord::get_db_block]
set north_skew_buffer ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    if {$north_skew_buffer eq "" || $middle > $north_skew_buffer} {
      set north_skew_buffer $middle
    }
  }
}
if {$north_skew_buffer eq ""} {
  error "bumps: no skew buffer to anchor the array on"
}
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set x0 [expr {$die_width - $bump_pad / 2 - ($columns - 1) * $bump_pitch}]
set y0 [expr {$north_skew_buffer - ($rows - 1) * $bump_pitch}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    if {![on_die $x $y]} {
      continue
    }
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set best ""
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      if {$y < $bottom + $bump_pad / 2 || $y > $top - $bump_pad / 2} {
        continue
      }
      set distance [expr {abs(($left + $right) / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [expr {($left + $right) / 2}]]
      }
    }
    if {$best eq "" || [lindex $best 0] > $bump_pad / 2} {
      error "bumps: no $net strap under the bump at $x $y"
    }
    dict lappend bumps $net [list [format %.3f [lindex $best 1]] [format %.3f $y]]
  }
}

# Bumps by net, and the sign-off's feed points along the strap under each pad
set stream [open [file join $::env(STAGE_DIR) bumps.txt] w]
foreach net {VDD VSS} {
  foreach bump [dict get $bumps $net] {
    puts $stream "$net $bump"
  }
  puts "bumps: [llength [dict get $bumps $net]] on $net at a pitch of $bump_pitch um"
}
close $stream

set stream [open [file join $::env(STAGE_DIR) bumps.toml] w]
puts $stream "# Feed points of the supply bumps, for the sign-off's \[power\] table"
foreach net {VDD VSS} {
  set points {}
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    foreach offset $pad_points {
      lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
    }
  }
  puts $stream "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $stream
