# Top routing: global routes with repair, fill and detailed routes

set ::clock_tree_built 1
source flow/brc_top/setup.tcl
source flow/brc_top/corners.tcl
source flow/brc_top/clocks.tcl
source flow/common/closing.tcl

set stage_dir $::env(STAGE_DIR)
set congestion_report $stage_dir/route.congestion.txt
set violation_report $stage_dir/route.violations.txt
file delete $congestion_report $violation_report

# Global routes
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $congestion_report
check_global_routes $congestion_report

# Repair on global routes
estimate_parasitics -global_routing
report_corner_timing $stage_dir/route_global
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [check_global_routes $congestion_report]

estimate_parasitics -global_routing
report_corner_timing $stage_dir/route_repaired

# Fill
# Decap and filler cells take every free site ahead of detailed routing, so
# that the router sees the decap cells' M1 and keeps its spacing.
set fillers {}
foreach vt $vts {
  lappend fillers DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Detailed routes
detailed_route -output_drc $violation_report -verbose 1
set stream [open $stage_dir/route.summary.txt w]
puts $stream "global_route_overflow $overflow"
puts $stream "detailed_route_violations [count_route_reports $violation_report]"
close $stream
check_detailed_routes $violation_report

write_db $stage_dir/route.odb
