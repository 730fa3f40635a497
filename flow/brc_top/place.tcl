# Top placement around the fixed lanes and macros, with the top's scan
# chains

source flow/brc_top/setup.tcl
source flow/common/setup.tcl
source flow/common/scan_stitch.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl

# Bit 15 of each lane's gain is tied low, since the gain's range never sets
# it. The timer warns of the tied pins of the lane's model, as expected.
suppress_message STA 3793

set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# Global placement
global_placement -timing_driven -density $placement_density

# Scan chains
# The top's own flops hang on the core clock multiplexer, whose output
# clocks the core reset synchronizer too, and form chains 64 to 71. The
# lanes' chains pass through on the other bits.
set clock_root ""
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set clock_root [[[$inst findITerm CLK] getNet] getName]
  }
}
if {$clock_root eq ""} {
  error "place: no clock net at the core reset synchronizer"
}
scan_stitch [list $clock_root {64 65 66 67 68 69 70 71}] scan_in scan_out 1000 {*_sync.*} \
  $stage_dir/scan_chains.txt

# Port buffers
# Every input and output port meets a buffer before any logic, the scan
# ports too once the chains are stitched. Clock inputs are left to the tree.
buffer_ports -inputs -outputs

# Repair and legal placement
# The chains add loads to the flops' outputs, so the repair follows them.
# The timing repair then works on legal places. It also takes out the
# strings of buffers that the timing-driven placement leaves on the long
# wires to the lower lanes.
global_placement -timing_driven -incremental -density $placement_density

# Spare cells
# They go in after the last global placement, which would otherwise pull
# each cluster in onto its tie cells.
insert_spares $spare_share

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placed

# Timing with placed wires and ideal clocks
estimate_parasitics -placement
report_cells $stage_dir/place.cells.txt
report_spares $stage_dir/place.spares.txt
report_timing $stage_dir/place

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog -remove_cells {TAPCELL*} $stage_dir/place.v
