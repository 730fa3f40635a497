# Lane ECO stage on the routed database, by the change list CHANGE_LIST

source flow/eco/change_list.tcl
lassign [read_change_list $::env(CHANGE_LIST)] kind repair_mode statements

# A repair times the routed database in its mode's sign-off constraints
if {$repair_mode ne ""} {
  set ::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] brc_lane.$repair_mode.sdc]
}

set ::clock_tree_built 1
source flow/brc_lane/setup.tcl
source flow/common/corners.tcl
source flow/common/closing.tcl

set_routing_layers -signal M2-M5 -clock M4-M5

source flow/eco/stage.tcl
