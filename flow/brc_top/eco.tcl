# Top ECO stage on the routed database, by the change list CHANGE_LIST

# In shift mode the scan clock reaches both clock pins of each lane, and the
# timer warns that the lane's view cannot time between them (STA-3792). The
# lane's own sign-off times its shift paths.
suppress_message STA 3792

source flow/eco/change_list.tcl
lassign [read_change_list $::env(CHANGE_LIST)] kind repair_mode statements

# A repair times the routed database in its mode's sign-off constraints
if {$repair_mode ne ""} {
  set ::env(SDC_FILE) constraints/brc_top.$repair_mode.sdc
}

set ::clock_tree_built 1
source flow/brc_top/setup.tcl
source flow/brc_top/corners.tcl
source flow/brc_top/clocks.tcl
source flow/common/closing.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

source flow/eco/stage.tcl
