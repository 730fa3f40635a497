# Change lists of the ECO stage

# Each statement as it is written. The first names the kind of change, and
# a metal-only list may only rewire.
set statement_forms {
  kind {kind functional|metal}
  expect {expect INSTANCE PIN NET}
  add {add INSTANCE MASTER near INSTANCE}
  remove {remove INSTANCE}
  resize {resize INSTANCE MASTER}
  net {net NET}
  connect {connect INSTANCE PIN NET}
  disconnect {disconnect INSTANCE PIN}
  repair {repair hold|setup MODE margin PS}
}
set metal_statements {expect net connect disconnect}

proc read_change_list {path} {
  global statement_forms metal_statements
  set stream [open $path r]
  set lines [split [read $stream] \n]
  close $stream
  set kind ""
  set mode ""
  set statements {}
  set number 0
  foreach line $lines {
    incr number
    set where "$path:$number"
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] == 0} {
      continue
    }
    set command [lindex $words 0]
    if {![dict exists $statement_forms $command]} {
      error "change list: $where: unknown statement '$command'"
    }
    set form [dict get $statement_forms $command]
    if {[llength $words] != [llength $form]} {
      error "change list: $where: write '$form'"
    }
    if {$command eq "kind"} {
      if {$kind ne "" || [llength $statements] > 0} {
        error "change list: $where: 'kind' must come once, before every change"
      }
      set kind [lindex $words 1]
      if {$kind ni {functional metal}} {
        error "change list: $where: the kind is functional or metal, not '$kind'"
      }
      continue
    }
    if {$kind eq ""} {
      error "change list: $where: the list must begin with 'kind functional' or 'kind metal'"
    }
    if {$kind eq "metal" && $command ni $metal_statements} {
      error "change list: $where: a metal-only change list moves and adds no cell, so '$command' is refused"
    }
    if {$command eq "add" && [lindex $words 3] ne "near"} {
      error "change list: $where: write '$form'"
    }
    if {$command eq "repair"} {
      lassign $words - check repair_mode keyword margin
      if {$check ni {hold setup} || $keyword ne "margin" || ![string is double -strict $margin]} {
        error "change list: $where: write '$form'"
      }
      if {$mode ne "" && $repair_mode ne $mode} {
        error "change list: $where: every repair of a list is in one mode, here $mode"
      }
      set mode $repair_mode
    }
    lappend statements [list $where {*}$words]
  }
  if {$kind eq ""} {
    error "change list: $path holds no statement"
  }
  return [list $kind $mode $statements]
}

proc find_inst {where name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change list: $where: no instance $name"
  }
  return $inst
}

proc find_master {where name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "change list: $where: no cell $name"
  }
  return $master
}

proc find_iterm {where inst_name pin_name} {
  set iterm [[find_inst $where $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "change list: $where: $inst_name has no pin $pin_name"
  }
  return $iterm
}
