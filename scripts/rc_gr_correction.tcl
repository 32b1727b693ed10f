# set-up layer values times the length factors of TABLE, or the set-up values alone without TABLE
# The critical kind takes the signal factors times the table's critical factor, and its capacitance also
# the table's critical capacitance factor.
proc estimate_layer_values {{table {}} {kind signal}} {
  if {$kind ni {signal clock critical}} {
    error "estimate_layer_values: unknown kind $kind"
  }
  set critical 1.0
  set per_um 1.0
  if {$kind eq "critical"} {
    foreach row {critical critical_per_um} {
      if {$table eq {} || [critical_row $table $row] eq {}} {
        error "estimate_layer_values: no $row row in [expr {$table eq {} ? {the set-up} : $table}]"
      }
    }
    set critical [lindex [critical_row $table] 1]
    set per_um [lindex [critical_row $table critical_per_um] 1]
  }
  set suffix [expr {$kind eq "clock" ? "_clock" : ""}]
  set values [file join [file dirname $::env(TECH)] rc.csv]
  foreach file [concat $table [list $values]] {
    if {![file exists $file]} {
      error "no $file for the global-route length correction"
    }
  }
  set rc {}
  set rows {}
  set channel [open $values]
  foreach line [split [read $channel] \n] {
    set fields [split $line ,]
    if {[lindex $fields 3] eq ""} {
      continue
    }
    if {[lindex $fields 1] eq "routing"} {
      dict set rc [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 3] 1.0]
    } elseif {[lindex $fields 1] eq "clock"} {
      dict set rows [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 3]]
    }
  }
  close $channel

  # clock rows replace the signal rows of their layers, where they exist
  if {$kind eq "clock"} {
    if {[dict size $rows] == 0} {
      error "no clock rows in $values"
    }
    dict for {name row} $rows {
      set layer [string range $name 0 end-[string length $suffix]]
      if {![dict exists $rc $layer] || ![string is double -strict [lindex $row 0]]
          || ![string is double -strict [lindex $row 1]]} {
        error "unreadable clock row $name in $values"
      }
      dict set rc $layer [concat $row 1.0]
    }
  }

  if {$table ne {}} {
    set channel [open $table]
    set lines [split [read $channel] \n]
    close $channel
    set found 0
    foreach line $lines {
      if {$line eq "" || [string index $line 0] eq "#" || [string match layer,* $line]} {
        continue
      }
      lassign [split $line ,] name - - factor
      if {$name in {critical critical_per_um}} {
        continue
      }
      set clock_row [string match *_clock $name]
      if {$clock_row != ($kind eq "clock")} {
        continue
      }
      set layer [string range $name 0 end-[string length $suffix]]
      if {![dict exists $rc $layer] || ![string is double -strict $factor] || $factor <= 0} {
        error "unreadable line in $table: $line"
      }
      dict set rc $layer [lreplace [dict get $rc $layer] 2 2 $factor]
      incr found
    }
    if {$found == 0} {
      error "no $kind layer in $table"
    }
  }

  # rc.csv gives ohm/um, set_layer_rc takes kohm/um
  set applied {}
  dict for {layer row} $rc {
    lassign $row resistance capacitance factor
    set factor [expr {$factor * $critical}]
    set_layer_rc -layer $layer -resistance [expr {$resistance * $factor / 1000.0}] \
      -capacitance [expr {$capacitance * $factor * $per_um}]
    lappend applied [format "%s %.3f" $layer $factor]
  }
  puts "estimate: $kind layer values of the set-up times [join $applied {, }][expr {$kind eq "critical" ? [format ", capacitance also times %.4f" $per_um] : ""}]"
}

# critical_row gives the endpoint count and the factor of TABLE's row NAME, critical or critical_per_um,
# or nothing
proc critical_row {table {row critical}} {
  set channel [open $table]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    lassign [split $line ,] name endpoints - factor
    if {$name eq $row} {
      if {![string is integer -strict $endpoints] || $endpoints <= 0 || ![string is double -strict $factor]
          || $factor <= 0} {
        error "unreadable line in $table: $line"
      }
      return [list $endpoints $factor]
    }
  }
  return {}
}

# worst_path_nets gives the data nets on the worst path to each of the COUNT worst endpoints
proc worst_path_nets {count} {
  set clocks [clock_nets]
  set paths [find_timing_paths -path_delay max -corner [lindex $::route(corners) 0] \
    -group_path_count [expr {4 * $count}] -endpoint_path_count 1 -sort_by_slack]
  set ends {}
  set names {}
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends $end] || [dict size $ends] >= $count} {
      continue
    }
    dict set ends $end 1
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net] == 1 && ![dict exists $clocks [get_full_name $net]]} {
        dict set names [get_full_name $net] 1
      }
    }
  }
  if {[dict size $ends] < $count} {
    error "worst_path_nets: [dict size $ends] constrained endpoints, $count wanted"
  }
  return $names
}

# clock_nets gives the names of the nets that the clock rows price, as the layer fit takes them
proc clock_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      dict set names [$net getName] 1
    }
  }
  return $names
}

# SPEF header, name map and the named nets, with the count and the largest net
proc spef_nets {spef names out} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "no nets in $spef"
  }
  if {![regexp {\*C_UNIT\s+(\S+)\s+(PF|FF)} $text -> unit scale]} {
    error "no capacitance unit in $spef"
  }
  set unit [expr {$unit * ($scale eq "PF" ? 1000.0 : 1.0)}]
  set map {}
  foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text 0 $first]] {
    dict set map $index $name
  }
  set output [open $out w]
  puts -nonewline $output [string range $text 0 $first]
  set count 0
  set largest {{} 0.0}
  set position [expr {$first + 1}]
  while {$position >= 0} {
    set next [string first "\n*D_NET " $text $position]
    set block [string range $text $position [expr {$next < 0 ? "end" : $next}]]
    regexp {^\*D_NET (\S+) (\S+)} $block -> key capacitance
    set name [expr {[string index $key 0] eq "*" && [dict exists $map [string range $key 1 end]] ?
                    [dict get $map [string range $key 1 end]] : $key}]
    if {[dict exists $names $name]} {
      puts -nonewline $output $block
      incr count
      if {$capacitance * $unit > [lindex $largest 1]} {
        set largest [list $name [expr {$capacitance * $unit}]]
      }
    }
    set position [expr {$next < 0 ? -1 : $next + 1}]
  }
  close $output
  return [concat $count $largest]
}

# global-route estimate with clock and signal layer values
# The estimate takes one set of layer values for every net, so the clock nets are estimated alone first
# and read back over the signal estimate as a SPEF.
proc global_route_estimate {table folder} {
  file mkdir $folder
  set corners $::route(corners)
  set stem [file join $folder clock_estimate]
  file delete {*}[glob -nocomplain ${stem}*.spef]
  estimate_layer_values $table clock
  estimate_parasitics -global_routing -spef_file $stem.spef
  set names [clock_nets]
  foreach corner $corners {
    set full ${stem}_$corner.spef
    if {![file exists $full]} {
      error "global_route_estimate: the estimate wrote no $full"
    }
    lassign [spef_nets $full $names ${stem}_clock_$corner.spef] count net capacitance
    file delete $full
    if {$count != [dict size $names]} {
      error "global_route_estimate: [dict size $names] clock nets, $count of them in $full"
    }
  }

  estimate_layer_values $table signal
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_spef -corner $corner ${stem}_clock_$corner.spef
  }

  # the timer must see the clock estimate, not the signal one, on the largest clock net
  check_timed_net $net $capacitance clock
  puts [format "estimate: %d clock nets with the clock rows, %s %.2f fF of wire" $count $net $capacitance]

  # nets of the worst paths with the critical factor
  # The layer factors hold for the average net, and the nets of the worst paths are routed shorter than
  # the length that the estimate prices for them. They are chosen on the estimate above, estimated again
  # with the critical factor on every layer and read back over it, as the clock nets are.
  set ::estimate_critical {}
  set critical [critical_row $table]
  if {$critical eq {}} {
    return
  }
  lassign $critical endpoints factor
  set per_um [lindex [critical_row $table critical_per_um] 1]
  set names [worst_path_nets $endpoints]
  set critical_stem [file join $folder critical_estimate]
  file delete {*}[glob -nocomplain ${critical_stem}*.spef]
  estimate_layer_values $table critical
  estimate_parasitics -global_routing -spef_file $critical_stem.spef
  foreach corner $corners {
    set full ${critical_stem}_$corner.spef
    if {![file exists $full]} {
      error "global_route_estimate: the estimate wrote no $full"
    }
    lassign [spef_nets $full $names ${critical_stem}_nets_$corner.spef] critical_count critical_net critical_capacitance
    file delete $full
    if {$critical_count != [dict size $names]} {
      error "global_route_estimate: [dict size $names] critical nets, $critical_count of them in $full"
    }
  }
  estimate_layer_values $table signal
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_spef -corner $corner ${stem}_clock_$corner.spef
    read_spef -corner $corner ${critical_stem}_nets_$corner.spef
  }
  check_timed_net $net $capacitance clock
  check_timed_net $critical_net $critical_capacitance critical
  set ::estimate_critical [dict create names $names factor $factor per_um $per_um]
  puts [format "estimate: %d nets on the worst paths of %d endpoints with lengths times %.4f and capacitance per um times %.4f, %s %.2f fF of wire" \
    $critical_count $endpoints $factor $per_um $critical_net $critical_capacitance]
}

# the timer must carry the wire capacitance that the KIND estimate gave NET
proc check_timed_net {net capacitance kind} {
  with_output_to_variable report {report_net -corner [lindex $::route(corners) 0] -digits 4 $net}
  if {![regexp {Wire capacitance: ([-0-9.e]+)} $report -> timed] || abs($timed - $capacitance) > 0.01 * $capacitance} {
    error "global_route_estimate: $net carries [expr {[info exists timed] ? $timed : {no}}] fF in the timer, $capacitance fF in the $kind estimate"
  }
}
