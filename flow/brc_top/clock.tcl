# Clock trees of the top: the own registers' tree, the trunk to the lanes,
# the memories' taps and the scheduled offsets, then repair at the slow and
# the fast corner

source flow/brc_top/setup.tcl
source flow/brc_top/corners.tcl
source flow/brc_top/clocks.tcl
source flow/common/reports.tcl
source $::env(SKEW_FILE)

set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc pin_location {pin} {
  lassign [split $pin /] inst_name pin_name
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc add_buffer {load_pins cell location name} {
  set inst [insert_buffer -load_pins [get_pins $load_pins] -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  return [get_full_name $inst]
}

estimate_parasitics -placement

# Macro clock pins off the net
# The builder would put the lanes on one macro tree of their own, clocked
# apart from the registers, so they come back on the trunk. Each memory port
# is clocked through a clock gate of its own, which the builder would take
# for a register. The gates come off the net too and are tapped later where
# the schedule puts their memory pins.
set core_mux [$block findInst u_core_clock_mux.u_cell]
if {$core_mux eq "NULL"} {
  error "clock: no core clock multiplexer u_core_clock_mux.u_cell"
}
set core_net [[$core_mux findITerm Y] getNet]
set lane_iterms {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] eq "brc_lane"} {
    lappend lane_iterms $iterm
  }
}
set memory_iterms {}
set gate_iterms {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "brc_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]
        || [[[$gate findITerm CLK] getNet] getName] ne [$core_net getName]} {
      error "clock: [$inst getName]/[[$iterm getMTerm] getName] is not clocked by a gate on the core clock"
    }
    lappend memory_iterms $iterm
    lappend gate_iterms [$gate findITerm CLK]
  }
}
if {[llength $lane_iterms] != 8 || [llength $memory_iterms] != 22} {
  error "clock: found [llength $lane_iterms] lane and [llength $memory_iterms] memory clock pins, not 8 and 22"
}
foreach iterm [concat $lane_iterms $gate_iterms] {
  $iterm disconnect
}

# Register tree and scan clock
# LVT buffers give the tree about a fifth less insertion than RVT ones. The
# slew aim of 45 ps at the slow corner keeps the typical corner under its
# 60 ps limit. The ADC clocks, from their ports to the lanes' pins, are left
# to the next step.
set adc_nets {}
for {set index 0} {$index < 8} {incr index} {
  set mux [$block findInst u_adc_clock_mux$index.u_cell]
  if {$mux eq "NULL"} {
    error "clock: no ADC clock multiplexer u_adc_clock_mux$index.u_cell"
  }
  lappend adc_nets [[[$mux findITerm Y] getNet] getName]
}
set_cts_config -skip_nets [concat $adc_nets [lmap index {0 1 2 3 4 5 6 7} {string cat adc_clk $index}]]
clock_tree_synthesis -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -max_skew 30 -max_slew 45 -apply_ndr none
estimate_parasitics -placement

# Scan clock at the core multiplexer
# The builder balances the multiplexers' scan inputs, so the core one, a few
# microns from the port, gets the scan clock through the whole west branch.
# Where the settings ask for it, the core multiplexer takes the scan clock
# from the port's root buffer instead. Shift mode then has about the core
# clock's insertion at the top's own registers, and the derates take less
# from the port paths, whose launch shares no clock path with the capture.
if {[info exists scan_clock_direct] && $scan_clock_direct} {
  set scan_root [$block findInst clkbuf_0_scan_clk]
  set scan_input [$core_mux findITerm B1]
  if {$scan_root eq "NULL" || [[$scan_input getNet] getName] eq "scan_clk"} {
    error "clock: no scan clock tree ahead of the core multiplexer"
  }
  set branch [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$scan_root findITerm Y] getNet]
  # The branch's buffers that now drive nothing
  while {[llength [$branch getITerms]] == 1} {
    set driver [[lindex [$branch getITerms] 0] getInst]
    set upper [[$driver findITerm A] getNet]
    puts "clock: scan branch buffer [$driver getName] removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $branch
    set branch $upper
  }
  estimate_parasitics -placement
}

# ADC clocks
# Each lane's ADC clock has 350 ps from its pin to the FIFO's write
# registers, of which the lane's own tree takes about 250 ps. A strong
# multiplexer and one buffer beside it drive the lane's pin.
for {set index 0} {$index < 8} {incr index} {
  set mux [$block findInst u_adc_clock_mux$index.u_cell]
  replace_cell [get_cells [$mux getName]] AO22x2_ASAP7_75t_L
  lassign [$mux getLocation] x y
  set adc_buffer [insert_buffer -net [get_nets [lindex $adc_nets $index]] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [microns $x] [microns $y]] -buffer_name clock_adc -net_name clock_adc]
  set_dont_touch $adc_buffer
}
estimate_parasitics -placement

set roots {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $roots] != 1} {
  error "clock: the register tree has [llength $roots] roots, not one"
}
set tree_root [lindex $roots 0]
foreach iterm $lane_iterms {
  $iterm connect $core_net
}
estimate_parasitics -placement

# Trunk
# Each row of lanes has a buffer in the channel above it, between the two
# lanes' clock pins. A spine buffer in the second channel drives the four
# rows over the west column of lanes, where only M6 and M7 are free, and a
# root buffer at the multiplexer drives the spine.
set lane_pins [lane_clock_pins]
set spine_x [expr {[microns [[[$block findInst u_lane0] getBBox] xMax]] - 6.0}]
set row_buffers {}
for {set row 0} {$row < 4} {incr row} {
  set pins [list u_lane[expr {2 * $row}]/core_clk u_lane[expr {2 * $row + 1}]/core_clk]
  lassign [pin_location [lindex $pins 0]] -> y
  lappend row_buffers [add_buffer $pins BUFx12f_ASAP7_75t_L [list $spine_x [expr {$y + 2.7}]] clock_trunk_row$row]
}
lassign [pin_location [lindex $row_buffers 1]/A] -> spine_y
set spine [add_buffer [lmap buffer $row_buffers {string cat $buffer /A}] BUFx24_ASAP7_75t_L \
  [list $spine_x $spine_y] clock_trunk_spine]
lassign [$core_mux getLocation] mux_x mux_y
set mux_location [list [microns $mux_x] [microns $mux_y]]
set trunk_root [add_buffer $spine/A BUFx16f_ASAP7_75t_L $mux_location clock_trunk_root]

# Balance
# The lanes' registers lie the lane's own tree behind their pins. The trunk
# reaches the lane pins at 250 ps or later, and the top's registers are
# balanced to the lanes' registers, whichever of the two branches waits.
set lane_latency [lane_view_latency $::env(LANE_LIBERTY_SLOW) [lane_clock_slew]]
set own_pins [own_register_clock_pins]
set lane_arrival [clock_mean $lane_pins slow]
set own_arrival [clock_mean $own_pins slow]
set lane_target [expr {max(250.0, $lane_arrival, $own_arrival - $lane_latency)}]
set own_target [expr {$lane_target + $lane_latency}]
puts [format "clock: lane view latency %.1f ps, lane pins at %.1f ps, own registers at %.1f ps, targets %.1f and %.1f ps" \
  $lane_latency $lane_arrival $own_arrival $lane_target $own_target]

# Delay stages in front of the spine and of the tree's root, each added
# where the last one leaves the branch more than half a stage short
set delay_cell BUFx4f_ASAP7_75t_L
set trunk_delays {}
set own_delays {}
foreach branch {lane own} {
  if {$branch eq "lane"} {
    set head $spine/A
    set measured $lane_pins
    set target $lane_target
  } else {
    set head $tree_root
    set measured [list $tree_root]
    set target [expr {[clock_late $tree_root slow] + $own_target - $own_arrival}]
  }
  set location [pin_location $head]
  set arrival [clock_mean $measured slow]
  set step 15.0
  while {$arrival < $target - $step / 2} {
    if {[llength $trunk_delays] >= 40} {
      error "clock: the $branch branch is still [format %.1f [expr {$target - $arrival}]] ps short after 40 stages"
    }
    set stage [add_buffer $head $delay_cell $location clock_trunk_delay]
    lappend trunk_delays $stage
    if {$branch eq "own"} {
      lappend own_delays $stage
    }
    set last $arrival
    set arrival [clock_mean $measured slow]
    set step [expr {max(1.0, $arrival - $last)}]
  }
}

# Trunk nets
# The trunk's nets get twice the spacing on every layer, at the least width.
# Twice the least width is barred on M4 to M7, whose wires may not be an
# even multiple of it, and the width table's next width on M6 and M7, five
# times the least, left the routed trunk 70 ps faster than the estimate that
# balanced it.
set trunk_insts [concat $row_buffers [list $spine $trunk_root] $trunk_delays]
set trunk_nets [list [$core_net getName]]
foreach name $trunk_insts {
  lappend trunk_nets [[[[$block findInst $name] findITerm Y] getNet] getName]
}
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch [get_cells $trunk_insts]
set_dont_touch [get_nets $trunk_nets]
detailed_placement
estimate_parasitics -placement

# Memory taps
# Each memory clock pin, 25 fF, has its clock gate beside it. The RTL's gate
# gave the pin an edge of 390 ps at the slow corner, and the kit's strongest
# gate drives it about as fast as a buffer would. The gates' clock pins join
# the tree net nearest the memory that reaches the memory pin before the
# scheduled arrival at both corners, latest first, among the tree's buffers
# within 150 um. Delay stages in front of the gates then bring the pin to
# the slow corner's schedule within half a stage.
set memory_gate_cell ICGx8DC_ASAP7_75t_L
set scheduled [dict create]
foreach entry $clock_offsets {
  foreach sink [offset_sinks $entry] {
    dict set scheduled $sink [list [dict get $entry slow] [dict get $entry fast]]
  }
}
# Only the tree behind the core clock multiplexer carries the scan clock in
# shift mode. The port's own root buffer stands ahead of it, and a memory
# tapped there would shift on the core clock.
set tree_drivers {}
set nets [list [[$core_mux findITerm Y] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"
        || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match clkbuf_* [$inst getName]]} {
      lappend tree_drivers $inst
    }
    lappend nets [$output getNet]
  }
}
set tree_drivers [lmap inst $tree_drivers {expr {[catch {clock_late [$inst getName]/Y slow}] ? [continue] : $inst}}]

# A tree buffer and the buffers above it, up to the multiplexer
proc tree_ancestors {driver tree_drivers} {
  set chain {}
  while {[lsearch -exact $tree_drivers $driver] >= 0} {
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  return $chain
}

set memories [dict create]
foreach iterm $memory_iterms gate_iterm $gate_iterms {
  dict lappend memories [[$iterm getInst] getName] [list $iterm $gate_iterm]
}

# Gates beside the pins, on the side of the macro edge that the pins are
# on, which a flipped macro turns east
set memory_gates {}
dict for {name ports} $memories {
  set macro_box [[$block findInst $name] getBBox]
  set macro_middle [microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]]
  foreach port $ports {
    lassign $port iterm gate_iterm
    lassign [pin_location "$name/[[$iterm getMTerm] getName]"] x y
    set gate [$gate_iterm getInst]
    replace_cell [get_cells [$gate getName]] $memory_gate_cell
    set width [microns [[$gate getMaster] getWidth]]
    set gate_x [expr {$x > $macro_middle ? $x + 1.0 : $x - 1.0 - $width}]
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend memory_gates [$gate getName]
  }
}

# Skew buffer branch
# The skew buffers stand in two columns at the east edge, and below the
# tree's root every level reaches them later than their schedule. A buffer
# in the channel between each pair of columns drives eight gates, and a
# strong buffer beside the root drives the long wire to the two. It is fed
# three of the register tree's delay stages ahead of the root, so that every
# skew buffer takes delay stages of its own to land on its schedule. Those
# are set once the tree's delay stages are balanced again.
set root_buffer [$block findInst [lindex [split $tree_root /] 0]]
set root_net [[$root_buffer findITerm Y] getNet]
set root_input [[$root_buffer findITerm A] getNet]
set memory_branches {}
foreach {side channels} {north {0 1} south {2 3}} {
  set branch_pins {}
  set branch_x 0.0
  set branch_y 0.0
  foreach channel $channels {
    foreach band {low high} {
      foreach port [dict get $memories u_align$channel.u_skew_ram_$band.u_macro] {
        lassign $port iterm gate_iterm
        $gate_iterm connect $root_net
        set pin "[[$gate_iterm getInst] getName]/CLK"
        lappend branch_pins $pin
        lassign [pin_location $pin] x y
        set branch_x [expr {$branch_x + $x}]
        set branch_y [expr {$branch_y + $y}]
      }
    }
  }
  set count [llength $branch_pins]
  set branch [add_buffer $branch_pins BUFx16f_ASAP7_75t_L [list [expr {$branch_x / $count}] [expr {$branch_y / $count}]] \
    clock_memory_branch]
  set branch_input [[$block findInst $branch] findITerm A]
  $branch_input disconnect
  $root_input setDoNotTouch 0
  $branch_input connect $root_input
  lappend memory_branches $branch
}
set branch_pins [lmap branch $memory_branches {string cat $branch /A}]
unset_dont_touch [get_nets [$root_input getName]]
set branch_driver [add_buffer $branch_pins BUFx24_ASAP7_75t_L [pin_location $tree_root] clock_memory_branch]
set_dont_touch [get_nets [$root_input getName]]
lappend memory_branches $branch_driver
set branch_net $root_input
for {set level 0} {$level < 3} {incr level} {
  set stage ""
  foreach iterm [$branch_net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $own_delays [[$iterm getInst] getName]] >= 0} {
      set stage [$iterm getInst]
    }
  }
  if {$stage eq ""} {
    break
  }
  set branch_net [[$stage findITerm A] getNet]
}
set driver_input [[$block findInst $branch_driver] findITerm A]
$root_input setDoNotTouch 0
$driver_input disconnect
$root_input setDoNotTouch 1
set held [$branch_net isDoNotTouch]
$branch_net setDoNotTouch 0
$driver_input connect $branch_net
$branch_net setDoNotTouch $held
estimate_parasitics -placement

# The other memories' gates join the tree buffer nearest the pin, or the
# level above it, whichever is the latest that comes before the targets at
# both corners, and otherwise the earliest below the root.
set memory_targets [dict create]
dict for {name ports} $memories {
  set pins {}
  set gate_pins {}
  set gate_iterms {}
  foreach port $ports {
    lassign $port iterm gate_iterm
    lappend pins "$name/[[$iterm getMTerm] getName]"
    lappend gate_pins "[[$gate_iterm getInst] getName]/CLK"
    lappend gate_iterms $gate_iterm
  }
  lassign {0.0 0.0} slow_offset fast_offset
  foreach pin $pins {
    if {[dict exists $scheduled $pin]} {
      lassign [dict get $scheduled $pin] slow_offset fast_offset
    }
  }
  dict set memory_targets $name [list $pins $gate_pins $slow_offset]
  if {[string match u_align*.u_skew_ram_* $name]} {
    continue
  }
  set own_mean [dict create slow [clock_mean $own_pins slow] fast [clock_mean $own_pins fast]]
  set slow_target [expr {[dict get $own_mean slow] + $slow_offset}]
  set fast_target [expr {[dict get $own_mean fast] + $fast_offset}]
  lassign [pin_location [lindex $pins 0]] pin_x pin_y
  set nearest ""
  foreach driver $tree_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs([microns $x] - $pin_x) + abs([microns $y] - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $driver $distance]
    }
  }
  set best ""
  foreach driver [lrange [tree_ancestors [lindex $nearest 0] $tree_drivers] 0 end-1] {
    foreach gate_iterm $gate_iterms {
      if {[$gate_iterm getNet] ne "NULL"} {
        $gate_iterm disconnect
      }
      $gate_iterm connect [[$driver findITerm Y] getNet]
    }
    estimate_parasitics -placement
    set slow [clock_mean $pins slow]
    set fast [clock_mean $pins fast]
    set early [expr {$slow <= $slow_target && $fast <= $fast_target}]
    if {$best eq "" || $early || $slow < [lindex $best 1]} {
      set best [list $driver $slow $fast]
    }
    if {$early} {
      break
    }
  }
  if {$best eq ""} {
    error "clock: no tree buffer below the root reaches $name"
  }
  lassign $best driver slow fast
  foreach gate_iterm $gate_iterms {
    $gate_iterm disconnect
    $gate_iterm connect [[$driver findITerm Y] getNet]
  }
  puts [format "clock: %s tapped at %s, %.1f and %.1f ps against %.1f and %.1f ps" $name [$driver getName] $slow \
    $fast $slow_target $fast_target]
}
estimate_parasitics -placement

# Late registers
# Delay stages on each leaf net, in front of the scheduled registers alone,
# until their mean arrival is within half a stage of the schedule.
set own_mean [dict create slow [clock_mean $own_pins slow] fast [clock_mean $own_pins fast]]
set offset_delays {}
foreach entry $clock_offsets {
  set first [lindex [dict get $entry sinks] 0]
  if {[string first / $first] >= 0} {
    continue
  }
  if {[dict get $entry slow] <= 0} {
    error "clock: $first is scheduled early, which only memories are built to be"
  }
  set leaves [dict create]
  foreach pin [offset_sinks $entry] {
    lassign [split $pin /] inst_name
    dict lappend leaves [[[$block findInst $inst_name] findITerm CLK] getNet] $pin
  }
  set target [expr {[dict get $own_mean slow] + [dict get $entry slow]}]
  dict for {net pins} $leaves {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [pin_location $pin] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set arrival [clock_mean $pins slow]
    set step 15.0
    while {$arrival < $target - $step / 2} {
      lappend offset_delays [add_buffer $pins BUFx4f_ASAP7_75t_L [list $x $y] clock_offset]
      set last $arrival
      set arrival [clock_mean $pins slow]
      set step [expr {max(1.0, $arrival - $last)}]
    }
  }
}
if {[llength $offset_delays] > 0} {
  set_dont_touch [get_cells $offset_delays]
}
detailed_placement
estimate_parasitics -placement

# Balance again
# The memories' taps and the offset stages load the register tree, which so
# comes later than at the first balance. The tree's own delay stages go
# first, and the lane branch takes stages if the tree is still late, until
# the lanes' registers are within half a stage of the own registers' mean.
proc remove_stage {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  unset_dont_touch [get_cells $name]
  unset_dont_touch [get_nets [list [$input getName] [$output getName]]]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

set own_arrival [clock_mean $own_pins slow]
set arrival [clock_mean $lane_pins slow]
set step 15.0
while {$arrival + $lane_latency < $own_arrival - $step / 2 && [llength $own_delays] > 0} {
  set stage [lindex $own_delays end]
  remove_stage $stage
  set own_delays [lrange $own_delays 0 end-1]
  set trunk_delays [lsearch -all -inline -not -exact $trunk_delays $stage]
  set last $own_arrival
  set own_arrival [clock_mean $own_pins slow]
  set step [expr {max(1.0, $last - $own_arrival)}]
}
set step 15.0
while {$arrival + $lane_latency < $own_arrival - $step / 2} {
  if {[llength $trunk_delays] >= 40} {
    error "clock: the lane branch is still [format %.1f [expr {$own_arrival - $arrival - $lane_latency}]] ps short"
  }
  unset_dont_touch [get_cells $spine]
  unset_dont_touch [get_nets -of_objects [get_pins $spine/A]]
  lappend trunk_delays [add_buffer $spine/A $delay_cell [pin_location $spine/A] clock_trunk_delay]
  set last $arrival
  set arrival [clock_mean $lane_pins slow]
  set step [expr {max(1.0, $arrival - $last)}]
}
set standing {}
foreach net $trunk_nets {
  if {[$block findNet $net] ne "NULL"} {
    lappend standing $net
  }
}
set trunk_nets $standing
foreach name $trunk_delays {
  set net [[[[$block findInst $name] findITerm A] getNet] getName]
  if {[lsearch -exact $trunk_nets $net] < 0} {
    lappend trunk_nets $net
  }
  set net [[[[$block findInst $name] findITerm Y] getNet] getName]
  if {[lsearch -exact $trunk_nets $net] < 0} {
    assign_ndr -ndr clock_trunk -net $net
    lappend trunk_nets $net
  }
}
set_dont_touch [get_cells [concat $trunk_delays $spine]]
set_dont_touch [get_nets $trunk_nets]
estimate_parasitics -placement

# Memory delay stages
set own_mean [dict create slow [clock_mean $own_pins slow] fast [clock_mean $own_pins fast]]
set memory_delays {}
dict for {name target} $memory_targets {
  lassign $target pins gate_pins offset
  set target [expr {[dict get $own_mean slow] + $offset}]
  set location [pin_location [lindex $gate_pins 0]]
  set arrival [clock_mean $pins slow]
  set step 15.0
  while {$arrival < $target - $step / 2} {
    set stage [add_buffer $gate_pins BUFx4f_ASAP7_75t_L $location clock_memory_delay]
    lappend memory_delays $stage
    set gate_pins [list $stage/A]
    set last $arrival
    set arrival [clock_mean $pins slow]
    set step [expr {max(1.0, $arrival - $last)}]
  }
  puts [format "clock: %s at %.1f ps against %.1f ps" $name $arrival $target]
}
set_dont_touch [get_cells [concat $memory_gates $memory_branches $memory_delays]]

detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree
set ::clock_tree_built 1
delete_clock [all_clocks]
read_constraints $sdc_file
estimate_parasitics -placement
report_clock_plan $stage_dir/clock.tree_built.txt $clock_offsets $::env(LANE_LIBERTY_SLOW)
puts [format "clock: %d trunk delay stages, %d memory delay stages, %d offset stages" [llength $trunk_delays] \
  [llength $memory_delays] [llength $offset_delays]]

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
report_memory_slack $stage_dir/clock.memories_built.txt
report_checks -path_delay min -scenes slow -group_path_count 20 -format end > $stage_dir/clock.hold_built.slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $stage_dir/clock.hold_built.fast.txt
set hold_slow [sta::worst_slack -min -scene slow]
set hold_fast [sta::worst_slack -min -scene fast]
repair_timing -hold -hold_margin $clock_hold_margin
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
detailed_placement
check_placed
estimate_parasitics -placement

# Reports
report_cells $stage_dir/clock.cells.txt
set stream [open $stage_dir/clock.cells.txt]
regexp {cell_area_um2 (\S+)} [read $stream] -> own_area
close $stream
set stream [open $stage_dir/clock.hold.txt w]
puts $stream [format "hold_before_repair_ps slow %.1f fast %.1f" $hold_slow $hold_fast]
puts $stream [format "hold_buffers %d area_um2 %.2f share_pct %.2f" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $own_area}]]
close $stream
report_clock_plan $stage_dir/clock.tree.txt $clock_offsets $::env(LANE_LIBERTY_SLOW)
report_memory_slack $stage_dir/clock.memories.txt
report_corner_timing $stage_dir/clock
report_scan_enable $stage_dir/clock.scan_enable.txt

write_db $stage_dir/clock.odb
