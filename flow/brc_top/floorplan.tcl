# Top floorplan with the lane array in the west and the macro arm above the
# southeast notch

source flow/brc_top/setup.tcl
source flow/common/setup.tcl
source flow/common/scan_swap.tcl
source flow/common/checks.tcl

# Bit 15 of each lane's gain is tied low, since the gain's range never sets
# it. The timer warns of the tied pins of the lane's model, as expected.
suppress_message STA 3793

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lanes and macros stand on multiples of these steps, which keep their
# pins on the M4 and M5 tracks and their edges on sites and rows.
set x_step 0.432
set y_step 2.16
proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}
proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}
proc snap_down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}
proc place_block {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Sizes by query
set lane_master [$db findMaster brc_lane]
if {$lane_master eq "NULL"} {
  error "floorplan: no brc_lane view"
}
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lanes {}
for {set index 0} {$index < 8} {incr index} {
  set lane [$block findInst u_lane$index]
  if {$lane eq "NULL" || [[$lane getMaster] getName] ne "brc_lane"} {
    error "floorplan: no lane u_lane$index"
  }
  lappend lanes $lane
}

set margin 2.16
set halo 2.16
set utilization 0.52

# Lane pitches, with plain channels of at most 12 um between the lanes
set widest_channel 12.0
set column_pitch [snap_down [expr {$lane_width + $widest_channel}] $x_step]
set row_pitch [snap_down [expr {$lane_height + $widest_channel}] $y_step]
set column_channel [expr {$column_pitch - $lane_width}]
set row_channel [expr {$row_pitch - $lane_height}]

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "brc_lane"} {
    continue
  }
  lappend macros $inst
  set width [expr {[microns [$master getWidth]] + 2 * $halo}]
  set height [expr {[microns [$master getHeight]] + 2 * $halo}]
  set macro_area [expr {$macro_area + $width * $height}]
}
set cell_area [scan_cell_area]

# Outline
# Lanes in two columns of four rows with a channel above each row. The arm
# of width X above the notch keeps the macros and the top's own cells at
# the target utilization, and the notch of height Y under it is a quarter
# of the bounding box, so that
#   X * (H - Y - 2 * margin) = macro_area + cell_area / utilization
#   X * Y = (notch_x + X) * H / 4
# which gives
#   X = (macro_area + cell_area / utilization + notch_x * H / 4) / (3 * H / 4 - 2 * margin)
set array_width [expr {2 * $halo + $column_pitch + $lane_width}]
set array_height [expr {3 * $row_pitch + $lane_height + $row_channel + $halo}]
set die_height [snap_up [expr {$array_height + 2 * $margin}] $y_step]
set notch_x [snap_up [expr {$array_width + 2 * $margin}] $x_step]
set free_area [expr {$cell_area / $utilization}]
set arm_width [expr {($macro_area + $free_area + $notch_x * $die_height / 4) / (0.75 * $die_height - 2 * $margin)}]
set arm_width [snap_up $arm_width $x_step]

# The outline was frozen with the RTL, so the arm keeps the width that the
# utilization target gave then. The cells of a later change must fit in it,
# which the utilization printed below shows.
set frozen_arm_width 155.52
puts [format "floorplan: the target utilization asks for an arm of %.3f um, frozen at %.3f um" \
  $arm_width $frozen_arm_width]
set arm_width $frozen_arm_width
set die_width [expr {$notch_x + $arm_width}]
set notch_y [snap [expr {$die_width * $die_height / (4 * $arm_width)}] $y_step]

set notch_share [expr {$arm_width * $notch_y / ($die_width * $die_height)}]
set arm_area [expr {$arm_width * ($die_height - $notch_y - 2 * $margin)}]
puts [format "floorplan: lane %.3f x %.3f um, channels %.3f um between columns and %.3f um between rows" \
  $lane_width $lane_height $column_channel $row_channel]
puts [format "floorplan: macros with halos %.0f um2, own cells with scan flops %.0f um2" $macro_area $cell_area]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um (%.1f%% of the box), arm %.0f um2" \
  $die_width $die_height $arm_width $notch_y [expr {100 * $notch_share}] $arm_area]
puts [format "floorplan: the arm's free area %.0f um2 holds the own cells at %.1f%%" \
  [expr {$arm_area - $macro_area}] [expr {100 * $cell_area / ($arm_area - $macro_area)}]]

set die [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y + $margin}]
set core [list $core_left $core_bottom $core_notch_x $core_bottom $core_notch_x $core_notch_y \
  $core_right $core_notch_y $core_right $core_top $core_left $core_top]
initialize_floorplan -die_area $die -core_area $core -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Lanes
# Row r from the north holds channel r, with the low band in the west
# column and the high band in the east one.
set west_x [snap_up [expr {$core_left + $halo}] $x_step]
set south_y [snap_up [expr {$core_bottom + $halo}] $y_step]
for {set index 0} {$index < 8} {incr index} {
  set lane [lindex $lanes $index]
  set x [expr {$west_x + ($index % 2) * $column_pitch}]
  set y [expr {$south_y + (3 - $index / 2) * $row_pitch}]
  place_block $lane $x $y R0
}
set column_gap_left [expr {$west_x + $lane_width}]
set column_gap_right [expr {$west_x + $column_pitch}]

# Macros
# Each macro has its pins on its west edge, and the orientation turns them
# to the logic of its critical path.
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
proc macros_of {macros master pattern} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lsort -index 0 $found]
}

set arm_left [expr {$core_notch_x + $halo}]
set arm_right [expr {$core_right - $halo}]
set arm_bottom [expr {$core_notch_y + $halo}]
set arm_top [expr {$core_top - $halo}]

# Macros by the instance names of their wrappers
set coef [macros_of $macros fakeram7_64x256 {coef_ram(\d)}]
set skew_low [macros_of $macros fakeregfile_64x64 {align(\d).*low}]
set skew_high [macros_of $macros fakeregfile_64x64 {align(\d).*high}]
set corr [macros_of $macros fakeram7_256x32 {corr_ram(\d)}]
if {[llength $coef] != 4 || [llength $skew_low] != 4 || [llength $skew_high] != 4 || [llength $corr] != 2} {
  error "floorplan: macros not found as 4 coefficient RAMs, 4 + 4 skew buffers and 2 correlation banks"
}

# Coefficient RAMs
# Two columns face the loader between them, at the west side of the arm
# next to the lanes.
lassign [macro_size [lindex $coef 0 1]] coef_width coef_height
set loader_gap 14.0
set coef_west [snap $arm_left $x_step]
set coef_east [snap [expr {$arm_left + $coef_width + $loader_gap}] $x_step]
foreach entry $coef {
  lassign $entry index inst
  set y [snap_up [expr {$arm_bottom + ($index / 2) * ($coef_height + 2 * $halo)}] $y_step]
  if {$index % 2 == 0} {
    place_block $inst $coef_west $y MY
  } else {
    place_block $inst $coef_east $y R0
  }
}

# Skew buffers
# The two bands of a channel face its adder between them. The channels stand
# one under the other along the east edge, channel 0 at the north, with no
# row between them.
lassign [macro_size [lindex $skew_low 0 1]] skew_width skew_height
set adder_gap 14.0
set skew_east [snap_down [expr {$arm_right - $skew_width}] $x_step]
set skew_west [snap_down [expr {$arm_right - 2 * $skew_width - $adder_gap}] $x_step]
foreach low $skew_low high $skew_high {
  set channel_index [lindex $low 0]
  set y [snap_down [expr {$arm_top - ($channel_index + 1) * $skew_height - $channel_index * 2 * $halo}] $y_step]
  place_block [lindex $low 1] $skew_west $y MY
  place_block [lindex $high 1] $skew_east $y R0
}

# Correlation banks
# One stands above the other at the north edge, back to back with the
# coefficient RAMs, with the pins to the east where the correlator and the
# configuration logic sit. The memories' obstructions on M1 to M4 reach
# their edges, so the two columns stand a halo apart to keep the metal
# spacing.
lassign [macro_size [lindex $corr 0 1]] corr_width corr_height
set corr_x [snap_up [expr {$coef_east + $coef_width + $halo}] $x_step]
foreach entry $corr {
  lassign $entry index inst
  set y [snap_down [expr {$arm_top - ($index + 1) * $corr_height - $index * 2 * $halo}] $y_step]
  place_block $inst $corr_x $y MY
}
check_macros
foreach inst [concat $lanes $macros] {
  set box [$inst getBBox]
  if {[microns [$box xMax]] > $core_notch_x && [microns [$box yMin]] < $core_notch_y} {
    error "floorplan: [$inst getName] reaches into the notch"
  }
}

# Pins
# ADC buses go on the west edge in lane order from the north, channel
# outputs on the east edge of the arm, and configuration, clocks, resets
# and scan on the north edge. No pin lies on the notch's edges.
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
proc on_track {value layer} {
  global track_offset track_pitch
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}
proc pin_at {name layer side position} {
  global die_width die_height
  switch $side {
    west {set location [list 0 [on_track $position $layer]]}
    east {set location [list $die_width [on_track $position $layer]]}
    north {set location [list [on_track $position $layer] $die_height]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}
# Ports in bit order, a bus from its highest bit as a chip's pin list reads
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary -decreasing $names]
}
proc pin_row {names layer side first last} {
  set count [llength $names]
  if {$count == 0} {
    error "floorplan: no ports for a pin row at $side $first"
  }
  set step [expr {($last - $first) / max(1, $count - 1)}]
  foreach name $names {
    pin_at $name $layer $side $first
    set first [expr {$first + $step}]
  }
}
# The lane's pin that a top port drives, through the clock multiplexer for
# the ADC clock
proc lane_pin_y {lane port_name} {
  regsub {^(adc_clk|adc_rst_n|adc_data)\d+} $port_name {\1} pin_name
  set iterm [$lane findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "floorplan: [$lane getName] has no pin $pin_name"
  }
  set box [$iterm getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The low band's bus runs straight to its lane on M4. The high band's bus
# crosses the low band's lane on M6, in a group just south of the other.
set adc_pitch 0.384
for {set low_index 0} {$low_index < 8} {incr low_index 2} {
  set high_index [expr {$low_index + 1}]
  set low [lindex $lanes $low_index]
  set high [lindex $lanes $high_index]
  set bottom $die_height
  foreach name [port_names "adc_clk$low_index adc_rst_n$low_index adc_data$low_index*"] {
    set y [lane_pin_y $low $name]
    pin_at $name M4 west $y
    set bottom [expr {min($bottom, $y)}]
  }
  set high_names {}
  foreach name [port_names "adc_clk$high_index adc_rst_n$high_index adc_data$high_index*"] {
    lappend high_names [list $name [lane_pin_y $high $name]]
  }
  set y [expr {$bottom - 2 * $adc_pitch}]
  foreach entry [lsort -real -decreasing -index 1 $high_names] {
    pin_at [lindex $entry 0] M6 west $y
    set y [expr {$y - $adc_pitch}]
  }
}

# Channel outputs beside each channel's adder
foreach low $skew_low {
  lassign $low channel_index inst
  set box [$inst getBBox]
  set first [expr {[microns [$box yMax]] - 1.0}]
  set last [expr {[microns [$box yMin]] + 1.0}]
  pin_row [port_names "out_valid$channel_index out_data$channel_index*"] M6 east $first $last
}

# North edge
# The lanes' scan chains stand above their columns, the clocks at the joint
# of the array and the arm, the top's own chains and the configuration
# streams above the arm.
set joint $notch_x
foreach column {0 1} {
  set names {}
  for {set index $column} {$index < 8} {incr index 2} {
    set low_bit [expr {8 * $index}]
    set high_bit [expr {8 * $index + 7}]
    for {set bit $high_bit} {$bit >= $low_bit} {incr bit -1} {
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set box [[lindex $lanes $column] getBBox]
  pin_row $names M7 north [expr {[microns [$box xMin]] + 4.0}] [expr {[microns [$box xMax]] - 4.0}]
}
pin_row {scan_mode scan_en scan_clk} M5 north [expr {$joint - 6.0}] [expr {$joint - 2.0}]
pin_at core_clk M5 north $joint
# The core reset reaches all eight lanes within its bound from above the
# middle of the array.
pin_at core_rst_n M7 north [expr {($column_gap_left + $column_gap_right) / 2}]
set names {}
for {set bit 71} {$bit >= 64} {incr bit -1} {
  lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
pin_row $names M5 north [expr {$joint + 2.0}] [expr {$joint + 12.0}]
set cfg_names [concat [port_names cfg_in*] [port_names cfg_out*]]
pin_row $cfg_names M5 north [expr {$joint + 16.0}] [expr {$die_width - 16.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

# Channels
# The channel between the lane columns keeps no rows. The channels between
# the rows and above the array keep theirs under soft blockages, so that
# global placement keeps the top's logic in the arm while the clock
# multiplexers, the clock tree and repeaters may still stand there.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMin]] >= $column_gap_left && [microns [$box xMax]] <= $column_gap_right} {
    odb::dbRow_destroy $row
  }
}
for {set row 0} {$row < 4} {incr row} {
  set lane [lindex $lanes [expr {2 * $row}]]
  set lane_top [microns [[$lane getBBox] yMax]]
  if {$row == 0} {
    set above $core_top
  } else {
    set above [microns [[[lindex $lanes [expr {2 * $row - 2}]] getBBox] yMin]]
  }
  create_blockage -region [list $core_left $lane_top $core_notch_x $above] -soft
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $halo

# Power grid
source flow/brc_top/pdn.tcl
check_supplies floorplan
source flow/brc_top/bumps.tcl

# The scan inputs stay open until the chains are stitched, so the
# constraints are checked before the swap.
check_constraints

# Scan flops
scan_swap scan_en
global_connect
check_supplies floorplan

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
