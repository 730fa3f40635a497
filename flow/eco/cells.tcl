# Every cell of a database with its master, place and orientation

read_db $::env(INPUT_DB)

set stream [open $::env(CELL_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $stream [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $stream
