# Lane clock trees with timing repair at the slow and the fast corner

source flow/brc_lane/setup.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/clock_trees.tcl
source flow/common/closing.tcl

set stage_dir $::env(STAGE_DIR)

estimate_parasitics -placement

# Clock trees
# Every register at a port has to arrive near the clock's mean, so the
# tree builder gets a bound on skew and spends none of it on timing.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_skew 40
buffer_clock_ports {core_clk adc_clk} BUFx12_ASAP7_75t_L

# Insertion
# The top balances its own registers against the lanes' at the settings'
# insertion from the lane's pin, at the slow corner with the late derate.
# Buffers at the ports bring both trees there, and delay every register
# alike.
build_clock_insertion core_clk core_clk $clock_insertion BUFx4f_ASAP7_75t_L slow
build_clock_insertion adc_clk adc_clk $clock_insertion BUFx4f_ASAP7_75t_L slow

# Port budgets follow the tree
# The clocks go before the constraints are read again. Else core_clk and
# adc_clk, made anew on the pins that scan_clk shares, drop scan_clk with a
# warning.
set ::clock_tree_built 1
estimate_parasitics -placement
delete_clock [all_clocks]
read_constraints $sdc_file
estimate_parasitics -placement

# Port buffers
# Every port meets a buffer, so that the top's wire sees one known load and
# drive.
buffer_ports -inputs -outputs

# Scheduled offsets
source $::env(SKEW_SCHEDULE)
apply_clock_offsets core_clk $clock_offsets \
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
detailed_placement
check_placed

# Reports
estimate_parasitics -placement
report_clock_trees {core_clk adc_clk} slow 350 80 $stage_dir/clock.trees.txt
report_clock_offsets core_clk $clock_offsets 20 $stage_dir/clock.offsets.txt
report_hold_share 8 $stage_dir/clock.hold_buffers.txt
report_corner_slacks $stage_dir/clock.corners.txt
report_cells $stage_dir/clock.cells.txt
report_timing $stage_dir/clock

write_db $stage_dir/clock.odb
