# Timing of one routed level in one mode at one corner, for the hand-off

source flow/common/kit.tcl
source flow/common/checks.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)

# As in the flow's sessions: the kit's output-port arc (STA-1212), the tied
# gain bit of the lane's model (STA-3793). In shift mode scan_clk reaches
# both clock pins of every lane, which the lane's model times apart
# (STA-3792). The project's flat timing check covers the lanes' shift paths.
suppress_message STA 1212
suppress_message STA 3792
suppress_message STA 3793

# Libraries
# The memories have a typical view only, which every corner takes.
foreach file [kit_liberty $corner $::env(VTS)] {
  read_liberty $file
}
foreach macro $::env(MACROS) {
  read_liberty [kit_macro_liberty $macro]
}
foreach file $::env(EXTRA_LIBERTY) {
  read_liberty $file
}

# Design and parasitics
# The SPEF is read again after the constraints, because the timer takes a
# load set after the parasitics wrongly until they are read once more.
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

# Constraints with fixed reference registers
# The constraints count each port budget from the register that the
# sign-off's at_mean_arrival finds nearest the mean clock arrival. Several
# registers lie within a few fs of the mean, and their clock paths part from
# those of the ports' registers at different buffers. A change that moves the
# mean by a few fs can then move the pessimism removed from every port path
# by a few ps. The hand-off takes the registers that the reference file
# names instead, and stops if one lies more than REFERENCE_GAP_PS from the
# mean.
source flow/handoff/references.tcl
handoff::read_references $::env(REFERENCE_FILE) $design $mode $corner $::env(REFERENCE_GAP_PS)
handoff::read_constraints $::env(SDC_FILE)
handoff::write_references $::env(REFERENCE_OUTPUT)
read_spef $::env(SPEF_FILE)

if {$::env(TABLE) eq ""} {
  puts "timing: $design $mode $corner, reference registers only"
  exit
}
write_sdc -digits 4 $::env(SDC_OUTPUT)

# Worst slack, total negative slack and failing endpoints of a set of path
# ends, one end per endpoint
proc endpoint_summary {ends} {
  set worst {}
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  if {[dict size $worst] == 0} {
    return [list - 0.0 0 0]
  }
  set wns [tcl::mathfunc::min {*}[dict values $worst]]
  set tns 0.0
  set failing 0
  foreach slack [dict values $worst] {
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  return [list [format %.1f $wns] [format %.1f $tns] $failing [dict size $worst]]
}

set table [open $::env(TABLE) w]
puts $table [join {level mode corner kind group check wns_ps tns_ps failing endpoints} \t]
set checks {setup max hold min}

# Clock groups, by the clock that captures
foreach {check side} $checks {
  set by_clock {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    dict lappend by_clock $name $end
  }
  if {[dict size $by_clock] == 0} {
    error "timing: no $check path in mode $mode at the $corner corner"
  }
  foreach name [lsort [dict keys $by_clock]] {
    puts $table [join [list $design $mode $corner clock $name $check {*}[endpoint_summary [dict get $by_clock $name]]] \t]
  }
}

# Port budgets of the sign-off configuration for this mode
set stream [open $::env(PORT_GROUPS)]
set rows [split [string trim [read $stream]] \n]
close $stream
foreach row $rows {
  lassign [split $row \t] row_mode direction label patterns
  if {$row_mode ne $mode} {
    continue
  }
  set candidates [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  # A pattern names a bus by its base name, as in the sign-off's configuration
  set ports {}
  foreach port $candidates {
    set name [get_name $port]
    set bus [regsub {\[\d+\]$} $name ""]
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern $bus]} {
        lappend ports $port
        break
      }
    }
  }
  if {[llength $ports] == 0} {
    error "timing: the $direction budget $label names no port of $design"
  }
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check side} $checks {
    set ends [find_timing_paths $option $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    puts $table [join [list $design $mode $corner $direction $label $check {*}[endpoint_summary $ends]] \t]
  }
}
close $table
puts "timing: $design $mode $corner written"
