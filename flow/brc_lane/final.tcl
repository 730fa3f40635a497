# Final lane layout with its checks, and timing on extracted wires

set ::clock_tree_built 1
source flow/brc_lane/setup.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/clock_trees.tcl
source flow/common/closing.tcl

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Checks
global_connect
check_placed

# Layout
# Extraction drops the router's patches, so the layout is written first.
write_db $final_dir/brc_lane.odb
write_def $final_dir/brc_lane.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/brc_lane.v

# Timing on extracted wires
# The constraints are read again once the wires are extracted, so that the
# port budgets count from the mean arrival on these wires.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $final_dir/brc_lane.spef
read_spef $final_dir/brc_lane.spef
delete_clock [all_clocks]
read_constraints $sdc_file

# Reports
report_clock_trees {core_clk adc_clk} slow 350 80 $final_dir/brc_lane.trees.txt
source $::env(SKEW_SCHEDULE)
report_clock_offsets core_clk $clock_offsets 20 $final_dir/brc_lane.offsets.txt
report_hold_share 8 $final_dir/brc_lane.hold_buffers.txt
report_corner_slacks $final_dir/brc_lane.corners.txt
report_cells $final_dir/brc_lane.cells.txt
report_timing $final_dir/brc_lane
