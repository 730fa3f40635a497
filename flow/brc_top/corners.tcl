# Libraries, design, constraints and wire estimate of the top at the slow
# and the fast corner, or at those that TIMING_CORNERS names

source flow/common/kit.tcl
source flow/common/checks.tcl

set design $::env(DESIGN)
set sdc_file $::env(SDC_FILE)

# The kit's Liberty times one cell from an output port (STA-1212), which is
# harmless. The fast corner's XOR and XNOR cells have an unconditional arc
# beside the conditional ones of the slow corner, and the timer passes it by
# (STA-1122). Bit 15 of each lane's gain is tied low, since the gain's range
# never sets it, and the timer warns of the tied pins of the lane's model
# (STA-3793). Each memory's one view is read for both corners under the same
# library name (STA-1140).
suppress_message STA 1212
suppress_message STA 1122
suppress_message STA 3793
suppress_message STA 1140

# Libraries
# The memories have a typical view only, which both corners take. The lane
# enters as its own view of each corner.
set timing_corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {slow fast}}]
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach file [kit_liberty $corner $vts] {
    read_liberty -corner $corner $file
  }
  foreach macro $macros {
    read_liberty -corner $corner [kit_macro_liberty $macro]
  }
  read_liberty -corner $corner $::env(LANE_LIBERTY_[string toupper $corner])
}

# Design
read_db $::env(INPUT_DB)

# Constraints
read_constraints $sdc_file

set_dont_use $dont_use

# Wire estimate
source [file join $platform_dir setRC.tcl]
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $tree_wire_layers
