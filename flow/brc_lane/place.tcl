# Lane placement with repair and scan chains

source flow/brc_lane/setup.tcl
source flow/common/setup.tcl
source flow/common/scan_stitch.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl

set stage_dir $::env(STAGE_DIR)

# Global placement
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design

# Scan chains
# Chain 7 holds the ADC clock's flops, chains 0 to 6 the core clock's, so
# that no chain changes clock trees and none needs a lockup latch.
scan_stitch {core_clk {0 1 2 3 4 5 6} adc_clk {7}} scan_in scan_out 1000 {*_sync.*} \
  $stage_dir/scan_chains.txt

global_placement -timing_driven -incremental -density $placement_density

# Spare cells
# They go in after the last global placement, which would otherwise pull
# each cluster in onto its tie cells.
insert_spares $spare_share

# Legal placement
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
