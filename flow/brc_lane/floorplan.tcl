# Lane floorplan with core, rows, taps, grid, pins and scan flops

source flow/brc_lane/setup.tcl
source flow/common/setup.tcl
source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
# The core holds the cells with their scan flops at 58%. Width over height
# is 1 to 0.8, so that two columns of four lanes make the top's array. A
# grade whose settings give the core's size keeps the standard grade's
# outline.
set utilization 0.58
set aspect 0.8
set site_width 0.054
set row_height 0.27
set margin 1.08

set cell_area [scan_cell_area]
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {$cell_area / $utilization}]
  set sites [expr {round(sqrt($core_area / $aspect) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set rows [expr {round($core_area / $core_width / $row_height)}]
  set core_height [expr {$rows * $row_height}]
}
puts [format "floorplan: cells with scan flops %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps
# The kit's step of 25 um keeps every cell well within 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Power grid
# Rails on M1 and M2 and straps on M5, which are also the supply pins. M6 and
# M7 above the lane belong to the top's signals.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

# Pins
# Samples flow from west to east. The ADC's pins lie on the west edge and
# those of the top's registers on the east edge, and clocks, resets and scan
# come from the north.
set west [get_ports {adc_clk adc_rst_n adc_data*}]
set east [get_ports {smp_* coef_* trim_* ctl_* sts_*}]
set north [get_ports {core_clk core_rst_n scan_*}]
set sides [list left $west right $east top $north]
set placed 0
foreach {side ports} $sides {
  set names {}
  foreach port $ports {
    lappend names [get_name $port]
  }
  set_io_pin_constraint -pin_names $names -region $side:*
  incr placed [llength $names]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "floorplan: [expr {$signal_ports - $placed}] ports have no side"
}
place_pins -hor_layers M4 -ver_layers M5

# The scan inputs stay open until the chains are stitched, so the
# constraints are checked before the swap.
check_constraints

# Scan flops
scan_swap scan_en
global_connect
check_supplies floorplan
check_macros

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
