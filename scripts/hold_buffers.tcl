set lefs [open [file join [file dirname $::env(TECH)] lef.txt]]
foreach line [split [read $lefs] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    read_lef $line
  }
}
close $lefs
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

# start of the chain of repeaters that holds a cell: a port, or the pin of the first other cell
proc chain_start {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[signal_input $inst] getNet]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      set kind [expr {[[$inst getMaster] isSequential] ? "register" : ([[$inst getMaster] isBlock] ? "memory" : "logic")}]
      return [list $kind [$inst getName]]
    }
  }
  return [list none {}]
}

# ends behind a cell through repeaters: ports and the pins of other cells
proc chain_ends {inst} {
  set ends {}
  set nets [list [[signal_output $inst] getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName] {}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[repeater $load]} {
        lappend nets [[signal_output $load] getNet]
        continue
      }
      set master [$load getMaster]
      set kind [expr {[$master isSequential] ? "register" : ([$master isBlock] ? "memory" : "logic")}]
      lappend ends [list $kind [$load getName] [[$iterm getMTerm] getName]]
    }
  }
  return $ends
}

proc fenced {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst getGroup] eq "NULL"} {
    return {}
  }
  return [[$inst getGroup] getName]
}

set counts {}
set areas {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(hold|eco_hold|port_hold)} [$inst getName]]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set total_area [expr {$total_area + $area}]
  lassign [chain_start $inst] start_kind start_name
  set ends [chain_ends $inst]
  set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  set end_pins [lsort -unique [lmap end $ends {lindex $end 2}]]
  if {$start_kind eq "port" && [string match bus_in* $start_name]} {
    set class "through-bus in"
  } elseif {$start_kind eq "port"} {
    set class "input port, [lindex [split $start_name _\[] 0]"
  } elseif {$end_kinds eq "port" && [string match bus_out* [lindex $ends 0 1]]} {
    set class "through-bus out"
  } elseif {$end_kinds eq "port"} {
    set class "output port"
  } elseif {[fenced $start_name] eq "bus_stage_west"} {
    set class "through-bus middle"
  } elseif {$end_pins eq "SI" || $end_pins eq "SE"} {
    set class "scan input"
  } elseif {$end_kinds eq "memory"} {
    set class "into a memory"
  } elseif {$start_kind eq "memory"} {
    set class "from a memory"
  } else {
    set class "register to register"
  }
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
}
puts [format "hold_buffers: %d delay cells of repair, %.1f um2, in %s" $total $total_area $::env(HOLD_DEF)]
foreach class [lsort [dict keys $counts]] {
  puts [format "hold_buffers: %-28s %5d %8.1f um2" $class [dict get $counts $class] [dict get $areas $class]]
}

# bound on the input-port rows, each beside the reference layout's count
if {[info exists ::env(HOLD_BOUND)]} {
  set reference $::env(HOLD_REFERENCE)
  set ports 0
  foreach class [lsort [dict keys $counts]] {
    if {![string match "input port,*" $class] && $class ne "through-bus in"} {
      continue
    }
    set count [dict get $counts $class]
    incr ports $count
    puts [format "port_hold_cells: %-20s %5d, %s on %s" $class $count \
      [expr {[dict exists $reference $class] ? [dict get $reference $class] : "none"}] $::env(HOLD_REFERENCE_RUN)]
  }
  if {$ports == 0} {
    puts "port_hold_cells: FAIL, no delay cell on any input-port row of $::env(HOLD_DEF), so the rows were not read"
    exit 1
  }
  set verdict [expr {$ports < $::env(HOLD_BOUND) ? "PASS" : "FAIL"}]
  puts [format "port_hold_cells: %s, %d delay cells on the input-port rows, bound below %d (%s)" $verdict $ports \
    $::env(HOLD_BOUND) $::env(HOLD_REFERENCE_RUN)]
  if {$verdict ne "PASS"} {
    exit 1
  }
}
