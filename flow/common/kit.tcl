# ASAP7 views by corner and threshold voltage

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

set site_name asap7sc7p5t
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]

# Liberty tag of each corner
set corner_tags {slow SS typical TT fast FF}

# Cell name suffix and Liberty tag of each threshold voltage
set vt_tags {R RVT L LVT SL SLVT}

proc kit_cell_lefs {vts} {
  global lef_dir
  set files {}
  foreach vt $vts {
    lappend files [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  return $files
}

proc kit_liberty {corner vts} {
  global lib_dir corner_tags vt_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vts {
    set v [dict get $vt_tags $vt]
    lappend files [file join $lib_dir asap7sc7p5t_AO_${v}_${tag}_nldm_211120.lib.gz]
    lappend files [file join $lib_dir asap7sc7p5t_INVBUF_${v}_${tag}_nldm_220122.lib.gz]
    lappend files [file join $lib_dir asap7sc7p5t_OA_${v}_${tag}_nldm_211120.lib.gz]
    lappend files [file join $lib_dir asap7sc7p5t_SEQ_${v}_${tag}_nldm_220123.lib]
    lappend files [file join $lib_dir asap7sc7p5t_SIMPLE_${v}_${tag}_nldm_211120.lib.gz]
  }
  return $files
}

proc kit_macro_lef {name} {
  global lef_dir
  return [file join $lef_dir $name.lef]
}

proc kit_macro_liberty {name} {
  global lib_dir
  return [file join $lib_dir $name.lib]
}
