# Picture of the nets that an ECO rewired, from the top's DEF
#
# Highlights and display controls work only in the GUI, so this script runs
# with -gui, kept off the screen by QT_QPA_PLATFORM=offscreen.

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

# Nets of the change, one name a line
set file [open $::env(PICTURE_NETS)]
set names {}
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name ne "" && [string index $name 0] ne "#"} {
    lappend names $name
  }
}
close $file
if {$names eq {}} {
  error "eco picture: $::env(PICTURE_NETS) names no net"
}

# Bounding box of their pins and wires
proc extend {bounds box} {
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$bounds eq {}} {
    return $corners
  }
  lassign $bounds x0 y0 x1 y1
  lassign $corners a0 b0 a1 b1
  return [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}

set block [ord::get_db_block]
set bounds {}
set cells {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco picture: no net $name in $::env(PICTURE_DEF)"
  }
  foreach iterm [$net getITerms] {
    set bounds [extend $bounds [$iterm getBBox]]
    lappend cells [[$iterm getInst] getName]
  }
  foreach bterm [$net getBTerms] {
    set bounds [extend $bounds [$bterm getBBox]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set bounds [extend $bounds [[$shape cget -shape] getBox]]
      }
    }
  }
}
if {$bounds eq {}} {
  error "eco picture: the nets have no pins and no wires"
}

# A margin of 2 um shows seven rows around the change
set margin 2.0
set units [$block getDbUnitsPerMicron]
lassign $bounds x0 y0 x1 y1
set area [list [expr {$x0 / double($units) - $margin}] [expr {$y0 / double($units) - $margin}] \
  [expr {$x1 / double($units) + $margin}] [expr {$y1 / double($units) + $margin}]]

# Every layer dimmed to grey, the supply grid hidden and the nets in yellow.
# Their cells are left unmarked, since a highlighted cell covers the wires
# over it.
gui::set_display_controls "Layers/*" color "#404040"
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach name $names {
  gui::highlight_net $name 1
}

file delete -force $::env(PICTURE)
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "eco picture: no picture was written to $::env(PICTURE)"
}
puts [format "eco picture: %d nets and %d cells in (%.2f %.2f) to (%.2f %.2f) um, %s" [llength $names] \
  [llength [lsort -unique $cells]] {*}$area $::env(PICTURE)]
