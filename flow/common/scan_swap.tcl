# Scan flops in place of plain flops

# The kit's scan flop of each plain flop, or an empty string. ASAP7 has
# scan twins only for the QN flops, which is why synthesis bars DFFHQx4.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Area of the design's cells once every flop has its scan twin, in um2
proc scan_cell_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Swaps every plain flop for its twin and ties the scan enable to the port
# enable_port. The scan inputs stay open until the chains are stitched.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable_net
  }

  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "scan swap: no master $twin"
    }
    # The twin has more pins than swapMaster accepts, so the flop is made
    # anew under its name, with its nets.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }

  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]
        && ![string match ICG* [$master getName]]} {
      lappend left [$inst getName]
    }
  }
  if {[llength $left] > 0} {
    error "scan swap: flops without a scan twin: [lrange $left 0 9]"
  }
  puts "scan swap: $count flops"
  return $count
}
