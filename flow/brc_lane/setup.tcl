# Band lane settings of every stage
#
# The file holds plain Tcl values alone, since make reads it with tclsh for
# synthesis and the checks. Each layout stage sources it ahead of its own
# commands.

# Libraries
set vts {R L}
set macros {}

# Cells that no step may use, for want of a scan twin (DFFHQx4) or for
# crowded pins. Synthesis maps plain flops only, and the floorplan brings
# the scan flops.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synth_dont_use [concat $dont_use {SDF*_ASAP7* DFFASRHQN*_ASAP7*}]

# Routing layers
# Signals stay on M2 to M5 and reach the cells' M1 pins through vias, since
# M6 and M7 above the lane carry the top's wires.
set signal_layers M2-M5
set clock_layers M4-M5

# Wire estimate
# The platform's own clock wire has about three times the resistance of M5,
# so clock wires take the layers that they will be routed on: M4 and M5
# until the tree is built, M5 after it.
set signal_wire_layers {M2 M3 M4 M5}
set clock_wire_layers {M4 M5}
set tree_wire_layers {M5}

# Floorplan
# The core's size in um, frozen with the die outline of 75.492 x 60.750 um,
# so that a change of the netlist leaves the lane's outline and the top's
# array as they are
set core_size {73.332 58.590}

# Placement
set placement_density 0.68
set spare_share 0.01

# Clock insertion in ps from each clock pin to the mean register, at the
# slow corner with the late derate
set clock_insertion 250

# Repair margins in ps
# Hold is repaired 10 ps past its check after the clock tree, since the
# lane's hold reads 4 to 6 ps worse in the top's flat timing, and 20 ps past
# it on global routes, since detailed routes took up to 8 ps more.
set setup_margin 10
set clock_hold_margin 10
set route_hold_margin 20

# Speed grade
# A grade other than the standard one reads its own values after these, from
# the file that the environment's GRADE names.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/brc_lane/grade_$::env(GRADE).tcl
}
