# Final top layout, netlist and timing on extracted wires

set ::clock_tree_built 1
source flow/brc_top/setup.tcl
source flow/brc_top/corners.tcl
source flow/brc_top/clocks.tcl
source flow/common/closing.tcl
source flow/common/reports.tcl
source $::env(SKEW_FILE)

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Checks
global_connect
check_placed

# Layout
# Extraction drops the router's patches, so the layout is written first.
write_db $final_dir/brc_top.odb
write_def $final_dir/brc_top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/brc_top.v

# Timing on extracted wires
# The constraints are read again once the wires are extracted, so that the
# port budgets count from the mean arrival on these wires.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $final_dir/brc_top.spef
read_spef $final_dir/brc_top.spef
delete_clock [all_clocks]
read_constraints $sdc_file

# Reports
report_clock_plan $final_dir/brc_top.tree.txt $clock_offsets $::env(LANE_LIBERTY_SLOW)
report_memory_slack $final_dir/brc_top.memories.txt
report_hold_share 10 $final_dir/brc_top.hold_buffers.txt
report_corner_timing $final_dir/brc_top
report_cells $final_dir/brc_top.cells.txt
report_scan_enable $final_dir/brc_top.scan_enable.txt
