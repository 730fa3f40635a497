# Top ECO stage on the routed database, by the change list CHANGE_LIST

# In shift mode the scan clock reaches both clock pins of each lane, and the
# timer warns that the lane's view cannot time between them (STA-3792). The
# lane's own sign-off times its shift paths.
suppress_message STA 3792

source flow/eco/change_list.tcl
lassign [read_change_list $::env(CHANGE_LIST)] kind repair_mode statements

# A repair times the routed database in its mode's sign-off constraints, at
# the corner that its check binds at. With both corners in one session the
# scan clock's latency mixes them, and the hold repair mended misses that
# each corner alone does not have.
if {$repair_mode ne ""} {
  set ::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] brc_top.$repair_mode.sdc]
  set checks {}
  foreach statement $statements {
    set arguments [lassign $statement where command]
    if {$command eq "repair" && [lindex $arguments 0] ni $checks} {
      lappend checks [lindex $arguments 0]
    }
  }
  if {$checks eq "hold"} {
    set ::env(TIMING_CORNERS) fast
  } elseif {$checks eq "setup"} {
    set ::env(TIMING_CORNERS) slow
  }
}

set ::clock_tree_built 1
source flow/brc_top/setup.tcl
source flow/brc_top/corners.tcl
source flow/brc_top/clocks.tcl
source flow/common/closing.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

source flow/eco/stage.tcl
