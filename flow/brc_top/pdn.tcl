# Power grid of the top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 to M7 and a mesh on M8 and M9 over the
# whole die, whose M9 straps take the bumps. The M6 and M7 straps also
# cross the lanes, where M5 is theirs. The mesh straps are as wide as the
# deck allows (2 um) at its wide-metal spacing (1 um), because the mesh
# carried over half of the drop to the skew buffers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts of the default via arrays stand too close above M6, so these vias
# get the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Adder gap
# The rows between the two columns of skew buffers draw on the core's straps
# alone, one M5 pair every 5.4 um and one M7 pair in 14 um, and their west
# ends held the top's worst drop on VDD. The grid generator refuses a macro
# grid whose halo reaches the rows, so the core grid takes two more pairs of
# each there, limited to the gap by their count.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set gap_x [expr {[[[$block findInst u_align0.u_skew_ram_low.u_macro] getBBox] xMax] / double($dbu) + $halo}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$gap_x + 0.3 - $core_x}] \
  -number_of_straps 2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 6.0 -offset [expr {$gap_x + 0.45 - $core_x}] \
  -number_of_straps 2

# Macro grids end closer to their blocks than the rows do, so that the
# rails next to a block still run under the core's straps.
set grid_halo [expr {$halo / 2}]

# Lanes, whose M5 supply pins meet the M6 straps
define_pdn_grid -name lanes -macro -cells {^brc_lane$} -halo $grid_halo -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs, with M5 straps across the M4 supply pins of each
define_pdn_grid -name srams -macro -cells {^fakeram7_.*} -halo $grid_halo -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Skew buffers
# Each draws about 12 mA from a macro 8.4 um wide, so it gets M6 and M7
# straps at four times the core's density, stacked down to its M5 straps.
# The M5 straps keep the other SRAMs' pitch, since wider ones moved the
# macros' clock pins off their schedule.
define_pdn_grid -name skew_buffers -macro -cells {^fakeregfile_.*} -halo $grid_halo -voltage_domains CORE
add_pdn_stripe -grid skew_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid skew_buffers -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid skew_buffers -layer M7 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid skew_buffers -layers {M4 M5}
add_pdn_connect -grid skew_buffers -layers {M5 M6}
add_pdn_connect -grid skew_buffers -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid skew_buffers -layers {M7 M8}

pdngen

# Duplicate V6 arrays
# Where a skew buffer's M7 strap reaches over a core M6 strap in the gap
# between two skew buffers, the grid generator puts a second, 48 nm high via
# array at each edge of the strap beside the full one, 8 nm from its cuts.
# The full array stays.
set duplicates 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [string match via6_7_*_48_* [$via getName]]} {
        odb::dbSBox_destroy $box
        incr duplicates
      }
    }
  }
}
puts "pdn: $duplicates duplicate V6 arrays removed"
