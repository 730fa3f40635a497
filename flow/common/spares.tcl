# Spare cells for metal-only changes

# Cells of one cluster: name, master and the tie level of its inputs.
# NAND2 inputs sit high and NOR2 inputs low, at the value that does not
# decide the output, so an ECO can use either gate as an inverter by moving
# one input alone. The flop is the scan flop that the scan swap gives a
# DFFHQNx1, with its clock held low.
set spare_kinds {
  nand2_a NAND2x1_ASAP7_75t_R high
  nand2_b NAND2x1_ASAP7_75t_R high
  nor2_a NOR2x1_ASAP7_75t_R low
  nor2_b NOR2x1_ASAP7_75t_R low
  inv_x1 INVx1_ASAP7_75t_R low
  inv_x2 INVx2_ASAP7_75t_R low
  buf_x2 BUFx2_ASAP7_75t_R low
  flop SDFHx1_ASAP7_75t_R low
}
set spare_ties {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc spare_is_logic {master} {
  set name [$master getName]
  return [expr {[$master getType] eq "CORE" && ![string match TAPCELL* $name]
    && ![string match FILLER* $name] && ![string match DECAP* $name]}]
}

# Rectangles where no spare may stand: macros and lanes with their halos,
# and placement blockages. Soft blockages count too, since they keep the
# channels between the lanes clear for the top's wires.
proc spare_keep_outs {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The row that holds the span x0 to x1 at height y whole, clear of every
# keep-out, or NULL
proc spare_row {rows keep_outs x0 x1 y} {
  foreach row $rows {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x0 < [$box xMin] || $x1 > [$box xMax]} {
      continue
    }
    foreach keep_out $keep_outs {
      lassign $keep_out kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $kx0 < $x1 && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
        return NULL
      }
    }
    return $row
  }
  return NULL
}

# Clusters of spares on a regular grid over the core, about share of the
# logic cells in number, each cluster with its own tie cells. The logic
# spares are dont_touch. The flops stay free, since the clock tree builder
# stops on a dont_touch register.
proc insert_spares {share} {
  global spare_kinds spare_ties
  set block [ord::get_db_block]

  set cells 0
  foreach inst [$block getInsts] {
    if {[spare_is_logic [$inst getMaster]]} {
      incr cells
    }
  }
  set per_cluster [expr {[llength $spare_kinds] / 3}]
  set wanted [expr {max(1, round($share * $cells / $per_cluster))}]

  set width 0
  foreach {kind master_name level} $spare_kinds {
    incr width [[spare_master $master_name] getWidth]
  }
  foreach {level master_name} $spare_ties {
    incr width [[spare_master $master_name] getWidth]
  }

  # Grid
  # The pitch shrinks until enough grid points find free rows, and the
  # clusters then take an even share of those points.
  set core [$block getCoreArea]
  set rows [$block getRows]
  set keep_outs [spare_keep_outs $block]
  set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $wanted)}]
  while 1 {
    set columns [expr {max(1, int([$core dx] / $pitch))}]
    set lines [expr {max(1, int([$core dy] / $pitch))}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set row [spare_row $rows $keep_outs [expr {$x - $width / 2}] [expr {$x + $width / 2}] $y]
        if {$row ne "NULL"} {
          lappend points [list $x $row]
        }
      }
    }
    if {[llength $points] >= $wanted} {
      break
    }
    set pitch [expr {$pitch * 0.95}]
    if {$pitch < $width} {
      error "spares: the core has no free rows for $wanted clusters"
    }
  }
  set chosen {}
  for {set index 0} {$index < $wanted} {incr index} {
    lappend chosen [lindex $points [expr {$index * [llength $points] / $wanted}]]
  }

  # Clusters
  # Each cluster's cells stand side by side on sites of its row, and
  # detailed placement then makes room for them.
  set cluster 0
  foreach point $chosen {
    lassign $point x row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {$x - $width / 2}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
    set orient [$row getOrient]

    set tie_nets {}
    foreach {level master_name} $spare_ties {
      set tie [odb::dbInst_create $block [spare_master $master_name] spare_${cluster}_tie_$level]
      set net [odb::dbNet_create $block spare_${cluster}_$level]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      $tie setOrient $orient
      $tie setLocation $left [$box yMin]
      $tie setPlacementStatus PLACED
      incr left [[$tie getMaster] getWidth]
      dict set tie_nets $level $net
    }

    foreach {kind master_name level} $spare_kinds {
      set inst [odb::dbInst_create $block [spare_master $master_name] spare_${cluster}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
          $iterm connect [dict get $tie_nets $level]
        }
      }
      $inst setOrient $orient
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr cluster
  }
  global_connect

  set_dont_touch [get_cells -quiet {spare_*_tie_* spare_*_nand2_* spare_*_nor2_* spare_*_inv_* spare_*_buf_*}]
  set_dont_touch [get_nets spare_*]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spares: %d clusters of %d cells over %d logic cells, %.2f%%" $cluster $per_cluster $cells \
    [expr {100.0 * $cluster * $per_cluster / $cells}]]
  puts [format "spares: %d of %d points of a %d x %d grid at %.1f x %.1f um" $cluster [llength $points] \
    $columns $lines [expr {double([$core dx]) / $columns / $dbu}] [expr {double([$core dy]) / $lines / $dbu}]]
  return $cluster
}

# Every spare by instance, cell and place in um, with a count by cell
proc report_spares {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {}
  set lines {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr counts $master
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %.3f %.3f" [$inst getName] $master [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]]
  }
  set stream [open $file w]
  puts $stream "# instance cell x_um y_um"
  foreach line [lsort -dictionary $lines] {
    puts $stream $line
  }
  foreach master [lsort [dict keys $counts]] {
    puts $stream "# $master [dict get $counts $master]"
  }
  close $stream
}
