# The checks after placement pass on the routed lane and fail on each bad
# copy of it

set ::clock_tree_built 1
source flow/brc_lane/setup.tcl
source flow/common/corners.tcl
source flow/common/clock_trees.tcl
source flow/common/closing.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set missed 0

# The check must stop with a message that holds the pattern
proc expect_failure {name pattern script} {
  global missed
  if {![catch {uplevel 1 $script} message]} {
    puts "selftest: $name passed a bad input"
    incr missed
  } elseif {![string match *$pattern* $message]} {
    puts "selftest: $name failed for another reason: [lindex [split $message \n] 0]"
    incr missed
  } else {
    puts "selftest: $name fails as it should: [lindex [split $message \n] 0]"
  }
}

# The routed lane passes
read_spef $::env(SPEF_FILE)
source $::env(SKEW_SCHEDULE)
report_clock_trees {core_clk adc_clk} slow 350 80 $stage_dir/trees.txt
report_clock_offsets core_clk $clock_offsets 20 $stage_dir/offsets.txt
report_hold_share 8 $stage_dir/hold_buffers.txt
drt::check_drc -output_file $stage_dir/violations.txt
check_detailed_routes $stage_dir/violations.txt

# A register clocked straight from the pin, ahead of the tree
set register [$block findInst {u_fir.late_odd\[24\]$_DFF_P_}]
set clock_pin [$register findITerm CLK]
set leaf_net [$clock_pin getNet]
$clock_pin connect [[$block findBTerm core_clk] getNet]
expect_failure clock_skew "skew" {report_clock_trees {core_clk adc_clk} slow 350 80 $stage_dir/bad_trees.txt}
$clock_pin connect $leaf_net

# The accumulator back on an ordinary leaf of the tree
set ordinary_net [[[$block findInst {u_mixer.step\[0\]$_DFF_P_}] findITerm CLK] getNet]
set moved {}
foreach inst [$block getInsts] {
  if {[string match {u_mixer.accumulator\\\[*} [$inst getName]]} {
    set pin [$inst findITerm CLK]
    lappend moved $pin [$pin getNet]
    unset_dont_touch [get_nets [[$pin getNet] getName]]
    $pin connect $ordinary_net
  }
}
expect_failure clock_offsets "u_mixer.accumulator" {
  report_clock_offsets core_clk $clock_offsets 20 $stage_dir/bad_offsets.txt
}
foreach {pin net} $moved {
  $pin connect $net
}

# Every third logic cell taken for a hold buffer
set renamed {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isFiller] && [incr index] % 3 == 0} {
    lappend renamed $inst [$inst getName]
    $inst rename hold[expr {900000 + $index}]
  }
}
expect_failure hold_share "hold buffers" {report_hold_share 8 $stage_dir/bad_hold_buffers.txt}
foreach {inst name} $renamed {
  $inst rename $name
}

# A short between two nets
set short_net [odb::dbNet_create $block selftest_short]
set short_wire [odb::dbSWire_create $short_net ROUTED]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbSBox_create $short_wire [[[ord::get_db] getTech] findLayer M3] \
  $middle_x [expr {$middle_y - 2000}] [expr {$middle_x + 36}] [expr {$middle_y + 2000}] STRIPE
drt::check_drc -output_file $stage_dir/bad_violations.txt
expect_failure detailed_routes "violations" {check_detailed_routes $stage_dir/bad_violations.txt}
odb::dbNet_destroy $short_net

# Global routes with nine tenths of each layer's tracks taken away, on the
# lane without its detailed routes
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 0.9
file delete $stage_dir/bad_congestion.txt
global_route -congestion_report_file $stage_dir/bad_congestion.txt -allow_congestion
expect_failure global_routes "over their capacity" {check_global_routes $stage_dir/bad_congestion.txt}

# Ten buffers more at the clock pin
build_clock_insertion core_clk core_clk 1000 BUFx4f_ASAP7_75t_L slow
expect_failure clock_insertion "insertion" {
  report_clock_trees {core_clk adc_clk} slow 350 80 $stage_dir/bad_trees.txt
}

if {$missed > 0} {
  error "selftest: $missed checks passed a bad input"
}
puts "selftest: every check failed on its bad input"
