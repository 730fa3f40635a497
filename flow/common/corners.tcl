# Libraries, design, constraints and wire estimate at the slow and the fast
# corner, from the block's settings that the stage has sourced

source flow/common/kit.tcl
source flow/common/checks.tcl

set design $::env(DESIGN)
set sdc_file $::env(SDC_FILE)

# The kit's Liberty times one cell from an output port (STA-1212), which is
# harmless. The fast corner's XOR and XNOR cells have an unconditional arc
# beside the conditional ones of the slow corner, and the timer passes it by
# (STA-1122). The conditional arcs are alike at both corners.
suppress_message STA 1212
suppress_message STA 1122

# Libraries
# Setup is repaired at the slow corner and hold at both, so the two are
# loaded together.
define_corners slow fast
foreach corner {slow fast} {
  foreach file [kit_liberty $corner $vts] {
    read_liberty -corner $corner $file
  }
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
