# Picture of a layout from its DEF

source flow/common/kit.tcl

read_lef $tech_lef
foreach file [kit_cell_lefs $::env(VTS)] {
  read_lef $file
}
read_def $::env(DEF_FILE)

save_image -resolution 0.05 $::env(IMAGE_FILE)
