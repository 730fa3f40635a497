# Picture of a stage of the top, from its DEF

source flow/common/kit.tcl

read_lef $tech_lef
foreach file [kit_cell_lefs $::env(VTS)] {
  read_lef $file
}
foreach macro $::env(MACROS) {
  read_lef [kit_macro_lef $macro]
}
foreach file $::env(EXTRA_LEF) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

set options {}
if {!$::env(PICTURE_GRID)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
