# Scan chains stitched by location, one clock tree to a chain

# The clock port or net that drives a register's clock pin, through clock
# gates and single-input cells.
proc scan_clock_root {iterm roots} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[lsearch -exact $roots [$net getName]] >= 0} {
      return [$net getName]
    }
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $roots [$bterm getName]] >= 0} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        error "scan stitch: clock of [[$iterm getInst] getName] passes [$inst getName], which has no single clock input"
      }
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  error "scan stitch: clock of [[$iterm getInst] getName] reaches none of $roots"
}

# A synchronizer's first stage is a flop under the pattern whose output
# reaches the data pin of a flop of the same instance through at most three
# gates, such as the gate of a synchronous reset.
proc scan_first_stage {inst pattern} {
  set name [$inst getName]
  if {![string match $pattern $name]} {
    return 0
  }
  set prefix [string range $name 0 [string last . $name]]
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level <= 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $inst || ![$load isInputSignal]} {
          continue
        }
        if {[[$other getMaster] isSequential]} {
          if {[[$load getMTerm] getName] eq "D" && [string first $prefix [$other getName]] == 0} {
            return 1
          }
          continue
        }
        foreach output [$other getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# A scan port's net, made if the port has none
proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The argument chains pairs each clock port or net with the numbers of its
# chains. Chain k runs from in_port[k] to out_port[k] with at most
# max_length flops. The chains of one clock take vertical strips from west
# to east and snake through their rows from north to south.
proc scan_stitch {chains in_port out_port max_length synchronizers report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(4 * 0.27 * $dbu)}]

  set roots [dict keys $chains]
  set flops {}
  foreach root $roots {
    dict set flops $root {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [spare_clock_pin "[$inst getName]/CLK"]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK] $roots]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops $root [list $inst $x $y]
  }

  foreach root $roots {
    set count [llength [dict get $flops $root]]
    set strips [llength [dict get $chains $root]]
    if {$count > $strips * $max_length} {
      error "scan stitch: $count flops on $root do not fit $strips chains of $max_length"
    }
  }

  set stream [open $report w]
  foreach root $roots {
    set numbers [dict get $chains $root]
    set members [lsort -integer -index 1 [dict get $flops $root]]
    set count [llength $members]
    set strips [llength $numbers]

    for {set strip 0} {$strip < $strips} {incr strip} {
      set chain [lindex $numbers $strip]
      set first [expr {$strip * $count / $strips}]
      set last [expr {($strip + 1) * $count / $strips - 1}]
      if {$last < $first} {
        error "scan stitch: chain $chain on $root would be empty"
      }

      # Snake order by bands of four rows from the north
      set keyed {}
      foreach member [lrange $members $first $last] {
        lassign $member inst x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? $x : -$x}]
        lappend keyed [list $inst $row $key]
      }
      set keyed [lsort -real -index 2 $keyed]
      set keyed [lsort -integer -decreasing -index 1 $keyed]
      set order {}
      foreach entry $keyed {
        lappend order [lindex $entry 0]
      }

      # No chain ends on a synchronizer's first stage
      set end [expr {[llength $order] - 1}]
      set swap $end
      while {$swap >= 0 && [scan_first_stage [lindex $order $swap] $synchronizers]} {
        incr swap -1
      }
      if {$swap < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
      }
      if {$swap != $end} {
        set moved [lindex $order $swap]
        set order [lreplace $order $swap $swap]
        lappend order $moved
      }

      # Scan input to the first flop, each flop to the next
      set source_net [scan_port_net $block "$in_port\[$chain\]"]
      set index 0
      foreach inst $order {
        [$inst findITerm SI] connect $source_net
        set output [$inst findITerm QN]
        set source_net [$output getNet]
        if {$source_net eq "NULL"} {
          set source_net [odb::dbNet_create $block "scan_chain${chain}_$index"]
          $output connect $source_net
        }
        incr index
      }

      # Last flop to the scan output, in place of its tie cell
      set out_name "$out_port\[$chain\]"
      set out_bterm [$block findBTerm $out_name]
      if {$out_bterm eq "NULL"} {
        error "scan stitch: no port $out_name"
      }
      set out_net [$out_bterm getNet]
      set driver "NULL"
      if {$out_net ne "NULL"} {
        foreach candidate [$out_net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
      }
      set tie_net "NULL"
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input connect $source_net
      } else {
        set tie_net $out_net
        if {$out_net ne "NULL"} {
          $out_bterm disconnect
        }
        $out_bterm connect $source_net
      }
      if {$tie_net ne "NULL"} {
        foreach candidate [$tie_net getITerms] {
          set tie [$candidate getInst]
          if {[$candidate isOutputSignal] && ![string match TIE* [[$tie getMaster] getName]]} {
            error "scan stitch: $out_name was driven by [$tie getName], not by a tie cell"
          }
        }
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
          odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
        }
      }

      puts $stream "chain $chain $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
      puts "scan stitch: chain $chain on $root, [llength $order] flops"
    }
  }
  close $stream
}
