# Top hold ECO on the routed database, in the scan shift mode at the fast
# corner
#
# The flow's constraints leave scan_en free and time the ports against the
# core clock, so the shift mode's port budgets against the scan clock are
# met only by the margin that the routing stage keeps. On extracted wires
# that margin came to +4.4 ps at the top alone, and flat timing across the
# lanes reads 4 to 6 ps less, since the mean clock arrival that the port
# budgets count from then takes in the lanes' registers too. This stage
# reads the shift mode's sign-off constraints (SDC_FILE) on the routed
# wires and repairs hold to the ECO margin of the top's settings, then
# legalizes the new and resized cells with every other cell held, and
# routes the changed nets again.

# In shift mode the scan clock reaches both clock pins of each lane, and the
# timer warns that the lane's view cannot time between them (STA-3792). The
# lane's own sign-off times its shift paths.
suppress_message STA 3792

set ::clock_tree_built 1
source flow/brc_top/setup.tcl
source flow/brc_top/corners.tcl
source flow/brc_top/clocks.tcl
source flow/common/closing.tcl

set stage_dir $::env(STAGE_DIR)
set hold_margin $eco_hold_margin
set violation_report $stage_dir/eco.violations.txt
set congestion_report $stage_dir/eco.congestion.txt
file delete $violation_report $congestion_report

set block [ord::get_db_block]

# Worst hold slack at each corner, written with a label
proc hold_summary {label stream} {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      error "eco: no hold path at the $corner corner"
    }
    set slack [get_property $path slack]
    puts $stream [format "%s %s hold_wns_ps %.1f" $label $corner $slack]
    puts [format "eco: %s %s hold %.1f ps, endpoint %s" $label $corner $slack \
            [get_full_name [get_property $path endpoint]]]
  }
}

# Timing on the routed wires
# The constraints are read again once the wires are extracted, so that the
# port budgets count from the mean arrival on these wires.
set_routing_layers -signal $signal_layers -clock $clock_layers
proc extract_and_constrain {} {
  global platform_dir sdc_file
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  delete_clock [all_clocks]
  read_constraints $sdc_file
}
extract_and_constrain
set stream [open $stage_dir/eco.summary.txt w]
hold_summary before $stream

# Cells before the repair, to find what it adds and resizes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Fill cells give way, and come back once the new cells stand.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
puts $stream "eco_cells [llength $changed]"

# Legalization moves only the new and resized cells
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The nets of the changed cells lose their wires and are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets routed again"
puts $stream "eco_nets [dict size $nets]"

set fillers {}
foreach vt $vts {
  lappend fillers DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [check_global_routes $congestion_report]
detailed_route -output_drc $violation_report -verbose 1
puts $stream "global_route_overflow $overflow"
puts $stream "detailed_route_violations [count_route_reports $violation_report]"
check_detailed_routes $violation_report

# Timing after the ECO, on wires extracted again
extract_and_constrain
hold_summary after $stream
close $stream

write_db $stage_dir/eco.odb
