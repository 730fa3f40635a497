# LEF abstract or one corner's timing model of the routed lane, for the top

# A driving cell on the clock pins would count into every arc of the view,
# so the constraints leave the drivers out while views are written.
set ::writing_views 1
set ::clock_tree_built 1
source flow/brc_lane/setup.tcl
source flow/common/setup.tcl

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/brc_lane.lef
} else {
  read_spef $::env(SPEF_FILE)
  write_timing_model -library_name brc_lane_$corner -cell_name brc_lane $view_dir/brc_lane_$corner.lib
}
