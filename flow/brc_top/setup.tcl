# Top level settings of every stage
#
# The file holds plain Tcl values alone, since make reads it with tclsh for
# synthesis and the checks. Each layout stage sources it ahead of its own
# commands.

# Libraries
# The lanes enter as their own views, which the build makes.
set vts {R L}
set macros {fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32}

# Cells that no step may use, for want of a scan twin (DFFHQx4) or for
# crowded pins. Synthesis maps plain flops only, and the floorplan brings
# the scan flops.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synth_dont_use [concat $dont_use {SDF*_ASAP7* DFFASRHQN*_ASAP7*}]

# Routing layers
# Signals and clocks route on M2 to M7 and reach the cells' M1 pins through
# vias. M8 and M9 hold the supply mesh alone.
set signal_layers M2-M7
set clock_layers M2-M7

# Wire estimate
# The top's signals route on M2 to M7, its long wires on the upper pair.
# Clock wires take the layers that they will be routed on.
set signal_wire_layers {M2 M3 M4 M5 M6 M7}
set clock_wire_layers {M4 M5}
set tree_wire_layers {M4 M5}

# Placement
set placement_density 0.6
set spare_share 0.01

# Repair margins in ps
# Hold is repaired 10 ps past its check after the clock tree, and 20 ps past
# it on global routes. Detailed routes take some of it, and flat timing
# across the lanes takes 4 to 6 ps more. The flow's constraints carry the
# shift mode's port budgets against the scan clock beside the functional
# ones, so both repairs see them.
set setup_margin 10
set clock_hold_margin 10
set route_hold_margin 20

# Memory clock offsets on the routed tree
# The offsets stage times the routed top on the flow's own extraction. On
# the routed top of run 39 the sign-off's extraction read each skew buffer's
# memory clock 13 to 16 ps later against the balanced arrival than that
# extraction did at the slow corner and 13 to 14 ps later at the fast one,
# beside what the delay stages in front of its gates added, and each stage
# came to about 18 ps at the slow corner and 10 ps at the fast one. The
# coefficient and correlator memories read within 4 ps of it. The stage
# counts on both figures.
set offset_stage_delays {18.0 10.0}
set offset_late_memories {u_align*.u_skew_ram_* {14.0 14.0}}

# Speed grade
# A grade other than the standard one reads its own values after these, from
# the file that the environment's GRADE names.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/brc_top/grade_$::env(GRADE).tcl
}
