# Static IR drop of the top's grid, fed at the bumps

source flow/brc_top/setup.tcl
source flow/common/setup.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set prefix $::env(IR_PREFIX)

# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[string match *_routed $prefix]} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

# Activity of the top's cells
# Inputs and the outputs of lanes and SRAMs toggle in one cycle of ten,
# scan and resets are still.
set_power_activity -input -activity 0.1 -duty 0.5
foreach port {scan_en scan_mode scan_in* core_rst_n adc_rst_n*} {
  set_power_activity -input_ports [get_ports $port] -activity 0 -duty 0
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
set_power_activity -pins [get_pins -filter "direction == output" -of_objects [get_cells $blocks]] -activity 0.1 -duty 0.5

# The power analysis takes the core clock multiplexer for logic and would
# give its output the probability of its inputs, but it carries the clock.
# Before the tree that one cell would draw the switching of the whole clock
# net, which the tree's buffers will share out over the arm, so it draws
# nothing here.
set clock_driver ""
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set clock_net [get_nets [[[$inst findITerm CLK] getNet] getName]]
    set clock_driver [get_pins -of_objects $clock_net -filter "direction == output"]
  }
}
if {[llength $clock_driver] != 1} {
  error "ir: no single driver of the core clock"
}
set_power_activity -pins $clock_driver -activity 2 -duty 0.5
set_pdnsim_inst_power -inst [get_full_name [get_cells -of_objects $clock_driver]] -power 0

# Macro and lane powers, in watts
# Each lane draws what its own placed netlist draws, or what the lane's own
# sign-off run measured. The SRAMs draw the specification's figure on top of
# their own model's power (MACRO_LOADS added, as the sign-off loads them), or
# the specification's figure alone (MACRO_LOADS specification).
set stream [open $::env(LANE_POWER_FILE)]
set text [read $stream]
close $stream
if {[regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> lane_mw]} {
  set lane_power [expr {$lane_mw / 1000.0}]
} elseif {![regexp {lane_power_w\s+(\S+)} $text -> lane_power]} {
  error "ir: no lane power in $::env(LANE_POWER_FILE)"
}
set block_power [dict create fakeram7_64x256 5e-3 fakeregfile_64x64 3e-3 fakeram7_256x32 2e-3 brc_lane $lane_power]
set macro_loads $::env(MACRO_LOADS)
if {$macro_loads ni {added specification}} {
  error "ir: MACRO_LOADS is $macro_loads, not added or specification"
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_power $master]} {
    set power [dict get $block_power $master]
    if {$macro_loads eq "added" && $master ne "brc_lane"} {
      set power [expr {$power + [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_total [expr {$macro_total + $power}]
  }
}

# Sources at the sign-off's feed points along the strap under each bump, at
# the corner's supply
set supply [dict get {slow 0.63 typical 0.7 fast 0.77} $corner]
set stream [open $::env(BUMPS)]
set feed_points [read $stream]
close $stream

set summary [open $stage_dir/$prefix.summary.txt w]
puts $summary [format "corner %s supply_v %.3f" $corner $supply]
puts $summary [format "lane_power_mw %.3f" [expr {1000 * $lane_power}]]
puts $summary [format "macro_loads %s" $macro_loads]
puts $summary [format "macro_and_lane_power_mw %.3f" [expr {1000 * $macro_total}]]
set worst_pct 0.0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set start [string first "sources.$net = \[" $feed_points]
  set end [string first "\n\]" $feed_points $start]
  if {$start < 0 || $end < 0} {
    error "ir: no feed points of $net in $::env(BUMPS)"
  }
  set points [string range $feed_points $start $end]
  set vsrc_file $stage_dir/$prefix.$net.vsrc
  set vsrc [open $vsrc_file w]
  set count 0
  foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y 2.0 $volts]
    incr count
  }
  close $vsrc
  if {$count == 0} {
    error "ir: no feed point on $net"
  }

  analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $stage_dir/$prefix.$net.voltage.csv \
    -error_file $stage_dir/$prefix.$net.errors.txt

  # Worst drop from the pin voltages, over all pins and at each lane's pins
  set stream [open $stage_dir/$prefix.$net.voltage.csv]
  gets $stream
  set worst 0.0
  set pins 0
  set lane_worst [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    set instance [lindex $fields 0]
    if {[regexp {^u_lane\d+$} $instance]} {
      if {![dict exists $lane_worst $instance] || $drop > [dict get $lane_worst $instance]} {
        dict set lane_worst $instance $drop
      }
    }
    incr pins
  }
  close $stream
  if {$pins == 0} {
    error "ir: no pin voltage on $net"
  }
  if {[dict size $lane_worst] != 8} {
    error "ir: pin voltages of [dict size $lane_worst] lanes on $net, not 8"
  }
  foreach lane [lsort -dictionary [dict keys $lane_worst]] {
    set drop [dict get $lane_worst $lane]
    puts $summary [format "%s lane %s worst_drop_mv %.2f worst_drop_pct %.3f" $net $lane \
      [expr {1000 * $drop}] [expr {100.0 * $drop / $supply}]]
  }
  set pct [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts $summary [format "%s feed_points %d worst_drop_mv %.2f worst_drop_pct %.3f" $net $count [expr {1000 * $worst}] $pct]
}
puts $summary [format "ir_drop_pct %.3f" $worst_pct]
close $summary
puts "ir: worst drop [format %.3f $worst_pct]% of $supply V at the $corner corner"
