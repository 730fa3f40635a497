# Libraries, design, constraints and wire estimate of one stage, from the
# block's settings that the stage has sourced

source flow/common/kit.tcl
source flow/common/checks.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)

# The kit's Liberty times one cell from an output port (STA-1212), which is
# harmless.
suppress_message STA 1212

# Libraries
foreach file [kit_liberty $corner $vts] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty [kit_macro_liberty $macro]
}
foreach file $::env(EXTRA_LIBERTY) {
  read_liberty $file
}

# Design
if {$::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  foreach file [kit_cell_lefs $vts] {
    read_lef $file
  }
  foreach macro $macros {
    read_lef [kit_macro_lef $macro]
  }
  foreach file $::env(EXTRA_LEF) {
    read_lef $file
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

# Constraints
read_constraints $::env(SDC_FILE)

set_dont_use $dont_use

# Wire estimate
source [file join $platform_dir setRC.tcl]
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers
