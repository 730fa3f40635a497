# Picture of a routed block from its DEF, without the supply grid

source flow/common/kit.tcl

read_lef $tech_lef
foreach file [kit_cell_lefs $::env(VTS)] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
