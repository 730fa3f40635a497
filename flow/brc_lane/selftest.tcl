# The stage checks pass on the placed lane and fail on each bad copy of it

source flow/brc_lane/setup.tcl
source flow/common/setup.tcl
source flow/common/scan_stitch.tcl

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

# The placed lane passes
estimate_parasitics -placement
check_placed

# A supply pin on no net
set inst [lindex [$block getInsts] 0]
set supply [$inst findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_failure supplies "supply pins on no net" {check_supplies placed}
$supply connect $supply_net

# A short M4 supply wire in the middle of the core that joins nothing
set vdd_net [$block findNet VDD]
set loose_wire [odb::dbSWire_create $vdd_net ROUTED]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2 + 135}]
odb::dbSBox_create $loose_wire [[[ord::get_db] getTech] findLayer M4] \
  $middle_x [expr {$middle_y - 12}] [expr {$middle_x + 500}] [expr {$middle_y + 12}] STRIPE
expect_failure supply_grid PSM-0069 {check_supplies placed}
odb::dbSWire_destroy $loose_wire

# Two cells on one site
set cells {}
foreach candidate [$block getInsts] {
  if {[[$candidate getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
    lappend cells $candidate
  }
}
set moved [lindex $cells 0]
lassign [$moved getLocation] x y
lassign [[lindex $cells 1] getLocation] other_x other_y
$moved setLocation $other_x $other_y
expect_failure placement DPL-0033 {check_placement -verbose}
$moved setLocation $x $y

# A macro outside the core, then two on one place
read_lef [kit_macro_lef fakeram7_256x32]
set ram_master [[ord::get_db] findMaster fakeram7_256x32]
set ram [odb::dbInst_create $block $ram_master selftest_ram]
$ram setLocation 0 0
$ram setPlacementStatus PLACED
expect_failure macros_outside "outside the core" {check_macros}
set core [$block getCoreArea]
$ram setLocation [$core xMin] [$core yMin]
set second_ram [odb::dbInst_create $block $ram_master selftest_second_ram]
$second_ram setLocation [$core xMin] [$core yMin]
$second_ram setPlacementStatus PLACED
expect_failure macros_overlap overlaps {check_macros}
odb::dbInst_destroy $second_ram
odb::dbInst_destroy $ram

# More flops than the chains hold
expect_failure scan_length "do not fit" {
  scan_stitch {core_clk {0 1 2 3 4 5 6} adc_clk {7}} scan_in scan_out 10 {*_sync.*} $stage_dir/selftest.chains.txt
}

# Synchronizers' first stages are known as such, and their second stages not
set first_stage [$block findInst {u_fifo.u_write_pointer_sync.stage\[0\]$_DFF_P_}]
set second_stage [$block findInst {u_fifo.u_write_pointer_sync.sync_out\[0\]$_DFF_P_}]
if {$first_stage eq "NULL" || ![scan_first_stage $first_stage {*_sync.*}]} {
  puts "selftest: the write pointer synchronizer's first stage is not recognized"
  incr missed
}
if {$second_stage eq "NULL" || [scan_first_stage $second_stage {*_sync.*}]} {
  puts "selftest: the write pointer synchronizer's second stage is taken for a first stage"
  incr missed
}
set first_stages {}
foreach candidate [$block getInsts] {
  if {[string match SDF* [[$candidate getMaster] getName]] && [scan_first_stage $candidate {*_sync.*}]} {
    lappend first_stages [$candidate getName]
  }
}
puts "selftest: [llength $first_stages] synchronizer first stages: $first_stages"

# A flop held like a spare, but not named as one
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] selftest_tie]
set tie_net [odb::dbNet_create $block selftest_low]
[$tie findITerm L] connect $tie_net
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] selftest_flop]
foreach pin {CLK D SI SE} {
  [$flop findITerm $pin] connect $tie_net
}
expect_failure unclocked "unclocked register" {check_constraints}
odb::dbInst_destroy $flop
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# An output without a delay
unset_output_delay -clock core_clk [get_ports smp_valid]
expect_failure unconstrained "missing set_output_delay" {check_constraints}

# A constraint that names nothing
set bad_sdc $stage_dir/selftest.sdc
set stream [open $bad_sdc w]
puts $stream {set_false_path -from [get_ports no_such_port]}
close $stream
expect_failure sdc_names "not found" {read_constraints $bad_sdc}

if {$missed > 0} {
  error "selftest: $missed checks passed a bad input"
}
puts "selftest: every check failed on its bad input"
