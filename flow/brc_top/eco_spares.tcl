# Spares that an ECO used, with their wires and the slack through them, at
# one corner in one mode on extracted wires

# In shift mode the scan clock reaches both clock pins of each lane
# (STA-3792), and the lane's tied pins warn too (STA-3793). The memories'
# one view serves every corner (STA-1140).
suppress_message STA 3792
suppress_message STA 3793
suppress_message STA 1140

set ::clock_tree_built 1
source flow/$::env(DESIGN)/setup.tcl
source flow/common/setup.tcl

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
delete_clock [all_clocks]
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc wire_um {net} {
  global units
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {double([$wire getLength]) / $units}]
}

proc pin_slack {inst_name pin_name check} {
  set pin [get_pins $inst_name/$pin_name]
  set slack [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || $slack > 1e20} {
    return "untimed"
  }
  return [format %.1f $slack]
}

# A logic spare is used when its output drives a net, and a tie cell when its
# net reaches a cell outside the spares
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set stream [open $::env(SPARES_FILE) w]
puts $stream [format "# %s mode, %s corner, %s slack in ps through the output pin" $::env(MODE) $corner $check]
puts $stream [format "%-20s %-22s %9s %9s %-22s %8s %8s" instance cell x_um y_um output_net wire_um slack_ps]
set used 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set net [$output getNet]
  set outside 0
  foreach load [$net getITerms] {
    if {![string match spare_* [[$load getInst] getName]]} {
      set outside 1
    }
  }
  set master [[$inst getMaster] getName]
  set is_tie [string match TIE* $master]
  if {$is_tie && !$outside} {
    continue
  }
  lassign [$inst getLocation] x y
  set pin_name [[$output getMTerm] getName]
  set slack [expr {$is_tie ? "constant" : [pin_slack $name $pin_name $check]}]
  puts $stream [format "%-20s %-22s %9.3f %9.3f %-22s %8.2f %8s" $name $master \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$net getName] [wire_um $net] $slack]
  incr used
}

# Every net that the change list made or rewired
puts $stream ""
puts $stream [format "%-22s %8s %6s" net wire_um pins]
set total 0.0
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco spares: no net $name"
  }
  set length [wire_um $net]
  set total [expr {$total + $length}]
  puts $stream [format "%-22s %8.2f %6d" $name $length [llength [$net getITerms]]]
}
puts $stream [format "%-22s %8.2f" total $total]
close $stream
puts "eco spares: $used spares used, [format %.1f $total] um of wire on the nets that the change touched"
