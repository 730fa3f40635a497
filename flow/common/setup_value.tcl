# One value of a block's setup file, printed for make

lassign $argv setup_file name
source $setup_file
puts [set $name]
