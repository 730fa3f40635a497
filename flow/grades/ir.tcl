# Static IR drop of a faster grade's top, its SRAMs at the grade's figures
#
# flow/brc_top/ir.tcl loads each SRAM with the specification's figure at the
# standard grade's clock. It stays as it is, so that the standard grade's IR
# runs keep their keys, and the grade's figures from GRADE_MACRO_MW (cell and
# mW, in pairs) replace those figures as the script sets them. The summary
# then lists the figures that were loaded.

set grade_macro_mw $::env(GRADE_MACRO_MW)
set grade_figures_loaded 0

proc load_grade_figures {name element operation} {
  upvar #0 block_power figures
  foreach {cell mw} $::grade_macro_mw {
    if {![dict exists $figures $cell]} {
      error "ir: the top's IR run gives $cell no figure to replace"
    }
    dict set figures $cell [expr {$mw / 1000.0}]
  }
  set ::grade_figures_loaded 1
  trace remove variable ::block_power write load_grade_figures
}

if {[llength $grade_macro_mw] == 0 || [llength $grade_macro_mw] % 2} {
  error "ir: GRADE_MACRO_MW holds no cell and figure pairs"
}
trace add variable ::block_power write load_grade_figures
source flow/brc_top/ir.tcl

set summary_file $::env(STAGE_DIR)/$::env(IR_PREFIX).summary.txt
if {!$grade_figures_loaded} {
  file delete $summary_file
  error "ir: the top's IR run set no SRAM figures, so the grade's were not loaded"
}
set summary [open $summary_file a]
foreach {cell mw} $grade_macro_mw {
  puts $summary [format "macro_mw %s %.2f" $cell $mw]
}
close $summary
