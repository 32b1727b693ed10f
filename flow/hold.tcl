# hold delay at input ports, and hold top-ups on the branch of the short path

# Each delay cell's delay at ff and its cost in setup slack at ss are taken from what its insertions gave,
# starting from rough guesses in the order of the set-up's list, so the smallest cell that covers a need
# is chosen, and a larger one only where the path has the setup slack to pay for it.
proc hold_cell_for {need {setup Inf} {floor -Inf}} {
  global hold_delay_seen hold_cost_seen
  set cells [lrange $::tech_hold_buffers 0 3]
  if {![info exists hold_delay_seen]} {
    set guess 10.0
    foreach cell $cells {
      set hold_delay_seen($cell) [list $guess 1]
      set hold_cost_seen($cell) [list [expr {2.5 * $guess}] 1]
      set guess [expr {$guess + 10.0}]
    }
  }
  set chosen {}
  foreach cell $cells {
    lassign $hold_delay_seen($cell) sum count
    lassign $hold_cost_seen($cell) cost_sum cost_count
    if {$setup - $cost_sum / $cost_count < $floor} {
      break
    }
    set chosen $cell
    if {$sum / $count >= $need} {
      break
    }
  }
  return $chosen
}

proc hold_cell_seen {cell delay {cost {}}} {
  global hold_delay_seen hold_cost_seen
  if {$delay > 0} {
    lassign $hold_delay_seen($cell) sum count
    set hold_delay_seen($cell) [list [expr {$sum + $delay}] [expr {$count + 1}]]
  }
  if {$cost ne {} && $cost > 0} {
    lassign $hold_cost_seen($cell) sum count
    set hold_cost_seen($cell) [list [expr {$sum + $cost}] [expr {$count + 1}]]
  }
}

proc hold_cells_seen {} {
  global hold_delay_seen hold_cost_seen
  set seen {}
  foreach cell [lrange $::tech_hold_buffers 0 3] {
    lassign $hold_delay_seen($cell) sum count
    lassign $hold_cost_seen($cell) cost_sum cost_count
    lappend seen [format "%s %.1f ps at ff, %.1f ps of setup at ss" $cell [expr {$sum / $count}] [expr {$cost_sum / $cost_count}]]
  }
  return [join $seen {; }]
}

proc worst_hold_from {port} {
  set paths [find_timing_paths -from $port -path_delay min -corner ff -group_path_count 1]
  return [expr {$paths eq {} ? {} : [get_property [lindex $paths 0] slack]}]
}

proc worst_setup_from {port} {
  set paths [find_timing_paths -from $port -path_delay max -corner ss -group_path_count 1]
  return [expr {$paths eq {} ? {} : [get_property [lindex $paths 0] slack]}]
}

# worst hold slack at ff from a port less the allowance of each path's register, the port's own where the
# register has none
proc hold_beyond_allowance {port allowance registers} {
  if {$registers eq {}} {
    set slack [worst_hold_from $port]
    return [expr {$slack eq {} ? {} : $slack - $allowance}]
  }
  set worst {}
  foreach path [find_timing_paths -from $port -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set own [expr {[dict exists $registers $end] ? [dict get $registers $end] : $allowance}]
    set slack [expr {[get_property $path slack] - $own}]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# pad_input_ports CLASSES ALLOWANCES PORTS REGISTERS TARGET ROOM puts delay cells on each input port's own
# net, between the port and its port buffer, until the port's worst hold slack at ff less its allowance
# reaches TARGET. The allowance is the register's own from REGISTERS, else the port's from PORTS, else its
# class's from ALLOWANCES. A port keeps ROOM ps of setup slack at ss after each cell.
# The allowance is taken off the slack and not put into the hold uncertainty, because a new uncertainty
# for each port would send the timer over every path again.
proc pad_input_ports {classes allowances ports registers target room {limit 6} {prefix port_hold}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set report {}
  dict for {class pattern} $classes {
    if {![dict exists $allowances $class]} {
      error "no hold allowance for the $class ports"
    }
    set padded 0
    set cells 0
    set short 0
    set fallback 0
    foreach port [get_ports -quiet $pattern -filter "direction == input"] {
      set name [get_full_name $port]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [worst_hold_from $port] eq {}} {
        continue
      }
      if {[dict exists $ports $name]} {
        set allowance [dict get $ports $name]
      } else {
        set allowance [dict get $allowances $class]
        incr fallback
      }
      set own [expr {[dict exists $registers $name] ? [dict get $registers $name] : {}}]
      set slack [hold_beyond_allowance $port $allowance $own]
      if {$slack >= $target} {
        continue
      }
      set setup [worst_setup_from $port]
      for {set step 0} {$step < $limit && $slack < $target} {incr step} {
        set cell [hold_cell_for [expr {$target - $slack}] $setup $room]
        if {$setup eq {} || $cell eq {}} {
          break
        }
        # beside the port buffer, which drives the port's loads
        set net [$bterm getNet]
        set location {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
          }
        }
        insert_buffer -net [$net getName] -buffer_cell $cell {*}[expr {$location eq {} ? {} : [list -location $location]}] \
          -buffer_name ${prefix}_$added -net_name ${prefix}_$added
        incr added
        incr cells
        set before $slack
        set before_setup $setup
        set slack [hold_beyond_allowance $port $allowance $own]
        set setup [worst_setup_from $port]
        hold_cell_seen $cell [expr {$slack - $before}] [expr {$before_setup - $setup}]
      }
      incr padded
      if {$slack < $target} {
        incr short
      }
    }
    lappend report [format "%s %d ports, %d cells, %d short, %d without an allowance of their own" $class $padded \
      $cells $short $fallback]
  }
  puts "hold at ports: [join $report {; }]"
  puts "hold at ports: [hold_cells_seen]"
  return $added
}

# The latest pin of a hold path whose worst setup path is not the end's own, with setup slack to spare
# for the delay, so that the delay never lands on a segment that a setup-critical path shares. Without
# one, the end itself, if it has ROOM ps of setup slack.
proc hold_branch_pin {path cost room} {
  set end [get_property $path endpoint]
  set end_setup [get_property $end slack_max]
  foreach point [lreverse [lrange [get_property $path points] 1 end]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slack_max] > $end_setup + $cost} {
      return $pin
    }
  }
  return [expr {$end_setup >= $room ? $end : {}}]
}

# pad_hold_branches MARGIN ROOM pads each end short of MARGIN at ff on the branch of its short path. An
# end whose short path starts at an input port is padded only below PORT_MARGIN, since its own margin is
# met on the port's net after the tree and on extracted wires in the ECO stage. A scan input behind a
# register is its own branch and is left to the router's hold repair.
# Paths are found again after every insertion, because an edit of the netlist retires the old ones.
proc pad_hold_branches {margin room {prefix hold_branch} {limit 4} {port_margin {}}} {
  set ends {}
  set margins {}
  foreach path [find_timing_paths -path_delay min -corner ff -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set from_port [[get_property $path startpoint] is_top_level_port]
    if {!$from_port && ![get_property $end is_port] && [get_property $end lib_pin_name] in {SI SE}} {
      continue
    }
    set own [expr {$from_port && $port_margin ne {} ? $port_margin : $margin}]
    if {[get_property $path slack] < $own} {
      lappend ends [get_property $path endpoint]
      lappend margins $own
    }
  }
  set added 0
  set left 0
  foreach end $ends own $margins {
    for {set step 0} {$step <= $limit} {incr step} {
      set path [lindex [find_timing_paths -to $end -path_delay min -corner ff -group_path_count 1] 0]
      set slack [get_property $path slack]
      if {$step > 0} {
        hold_cell_seen $cell [expr {$slack - $before}]
      }
      if {$slack >= $own || $step == $limit} {
        break
      }
      set need [expr {$own - $slack}]
      set pin [hold_branch_pin $path [expr {2.0 * $need + 5.0}] $room]
      if {$pin eq {}} {
        break
      }
      set cell [hold_cell_for $need]
      insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name ${prefix}_$added -net_name ${prefix}_$added
      incr added
      set before $slack
    }
    if {$slack < $own} {
      incr left
    }
  }
  puts "hold branches: [llength $ends] ends short of $margin ps[expr {$port_margin eq {} ? {} : " or behind input ports of $port_margin ps"}], $added delay cells, $left still short"
  return $added
}

# input ports of the classes, with a net and a hold path
proc hold_input_ports {classes} {
  set block [ord::get_db_block]
  set found {}
  dict for {class pattern} $classes {
    foreach port [get_ports -quiet $pattern -filter "direction == input"] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [worst_hold_from $port] ne {}} {
        dict set found [get_full_name $port] [list $class $port $bterm]
      }
    }
  }
  return $found
}

# the delay cells named PREFIX on a port's own net, from the port towards its port buffer
proc port_delay_chain {bterm prefix} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${prefix}* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend chain $next
    set net NULL
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $chain
}

# delay at ff of each cell of CHAIN on the port's short hold path, by instance name
proc chain_delays {port chain} {
  set names [lmap inst $chain {$inst getName}]
  set delays {}
  set paths [find_timing_paths -from $port -path_delay min -corner ff -group_path_count 1]
  if {$paths eq {}} {
    return $delays
  }
  set input {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_name [get_property $pin instance]]
    if {$cell ni $names} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input [get_property $point arrival]
    } elseif {$input ne {}} {
      dict set delays $cell [expr {[get_property $point arrival] - $input}]
      set input {}
    }
  }
  return $delays
}

# refit_input_ports CLASSES TARGET ROOM fits the delay cells on each input port's own net to the clock tree:
# placement padded each port for an allowance that stands for the tree, and the offset of the tree at a
# port's capture registers differs from build to build by some 20 ps. Each port sheds the cells, or the
# sizes, that its worst hold slack at ff can spare above TARGET, and a port short of TARGET takes a larger
# size before a new cell, keeping ROOM ps of setup slack at ss. A port without cells is padded as at
# placement. REPORT gets each port's slack, its cells and the smallest step that they could still shed.
proc refit_input_ports {classes target room {report {}} {prefix port_hold} {limit 6}} {
  set sizes [lrange $::tech_hold_buffers 0 3]
  set table {}
  set ports [hold_input_ports $classes]

  # the sizes' delays as the tree times them
  hold_cell_for 0
  dict for {name entry} $ports {
    lassign $entry class port bterm
    set chain [port_delay_chain $bterm $prefix]
    dict for {cell delay} [chain_delays $port $chain] {
      hold_cell_seen [[[[ord::get_db_block] findInst $cell] getMaster] getName] $delay
    }
  }
  set seen {}
  foreach size $sizes {
    lassign $::hold_delay_seen($size) sum count
    lassign $::hold_cost_seen($size) cost_sum cost_count
    dict set seen $size [list [expr {$sum / $count}] [expr {$cost_sum / $cost_count}]]
  }

  set removed 0
  set smaller 0
  set larger 0
  set inserted 0
  set over 0
  set short 0
  set index 0
  dict for {name entry} $ports {
    lassign $entry class port bterm
    set slack [worst_hold_from $port]
    set changes [dict create removed 0 smaller 0 larger 0 added 0]

    # shed what the slack spares, the largest cut first
    for {set step 0} {$step < $limit} {incr step} {
      set chain [port_delay_chain $bterm $prefix]
      set delays [chain_delays $port $chain]
      set best {}
      set best_cut 0.0
      foreach inst $chain {
        set master [[$inst getMaster] getName]
        set size [lsearch $sizes $master]
        if {$size < 0 || ![dict exists $delays [$inst getName]]} {
          continue
        }
        set delay [dict get $delays [$inst getName]]
        if {$slack - $delay >= $target && $delay > $best_cut} {
          set best [list remove $inst {}]
          set best_cut $delay
        }
        if {$size > 0} {
          set cut [expr {[lindex [dict get $seen $master] 0] - [lindex [dict get $seen [lindex $sizes $size-1]] 0]}]
          if {$slack - $cut >= $target && $cut > $best_cut} {
            set best [list resize $inst [lindex $sizes $size-1]]
            set best_cut $cut
          }
        }
      }
      if {$best eq {}} {
        break
      }
      lassign $best action inst master
      if {$action eq "remove"} {
        remove_buffers [list [get_cells [$inst getName]]]
        incr removed
        dict incr changes removed
      } else {
        replace_cell [$inst getName] $master
        incr smaller
        dict incr changes smaller
      }
      set slack [worst_hold_from $port]
    }

    # grow a size before adding a cell
    set setup [worst_setup_from $port]
    for {set step 0} {$step < $limit && $slack < $target} {incr step} {
      set need [expr {$target - $slack}]
      set chain [port_delay_chain $bterm $prefix]
      set best {}
      foreach inst $chain {
        set master [[$inst getMaster] getName]
        set size [lsearch $sizes $master]
        if {$size < 0 || $size == [llength $sizes] - 1} {
          continue
        }
        set up [lindex $sizes $size+1]
        set gain [expr {[lindex [dict get $seen $up] 0] - [lindex [dict get $seen $master] 0]}]
        set cost [expr {[lindex [dict get $seen $up] 1] - [lindex [dict get $seen $master] 1]}]
        if {$setup - $cost < $room} {
          continue
        }
        # the smallest gain that covers the need, else the largest
        if {$best eq {} || ($gain >= $need && ([lindex $best 2] < $need || $gain < [lindex $best 2]))
            || ($gain < $need && [lindex $best 2] < $need && $gain > [lindex $best 2])} {
          set best [list $inst $up $gain]
        }
      }
      if {$best ne {}} {
        replace_cell [[lindex $best 0] getName] [lindex $best 1]
        incr larger
        dict incr changes larger
      } else {
        set cell [hold_cell_for $need $setup $room]
        if {$cell eq {}} {
          break
        }
        set net [$bterm getNet]
        set location {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}] \
              [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]]
          }
        }
        insert_buffer -net [$net getName] -buffer_cell $cell {*}[expr {$location eq {} ? {} : [list -location $location]}] \
          -buffer_name ${prefix}_refit_$index -net_name ${prefix}_refit_$index
        incr index
        incr inserted
        dict incr changes added
      }
      set slack [worst_hold_from $port]
      set setup [worst_setup_from $port]
    }
    if {$slack < $target} {
      incr short
    }

    # the smallest step that the port's cells could still shed
    set step_left {}
    set delays [chain_delays $port [port_delay_chain $bterm $prefix]]
    dict for {cell delay} $delays {
      set master [[[[ord::get_db_block] findInst $cell] getMaster] getName]
      set size [lsearch $sizes $master]
      set cut [expr {$size > 0 ? [lindex [dict get $seen $master] 0] - [lindex [dict get $seen [lindex $sizes $size-1]] 0] : $delay}]
      if {$step_left eq {} || $cut < $step_left} {
        set step_left $cut
      }
    }
    lappend table [format "%s\t%s\t%.1f\t%d\t%s\t%s" $name $class $slack [dict size $delays] \
      [expr {$step_left eq {} ? "-" : [format %.1f $step_left]}] [join [dict values $changes] /]]
  }
  if {$report ne {}} {
    set channel [open $report w]
    puts $channel "# port\tclass\thold slack at ff after the refit\tdelay cells\tsmallest step left\tcells removed/made smaller/made larger/added"
    puts $channel [join $table \n]
    close $channel
  }
  puts [format "refit at ports: %d ports, %d cells removed, %d made smaller, %d made larger, %d added, %d short of %.0f ps" \
    [dict size $ports] $removed $smaller $larger $inserted $short $target]
  puts "refit at ports: [join [lmap size $sizes {format "%s %.1f ps at ff" $size [lindex [dict get $seen $size] 0]}] {; }]"
  return [expr {$inserted - $removed}]
}

# with_port_hold_aside CLASSES SCRIPT runs SCRIPT, a repair of the router, with the hold checks from the
# input ports of CLASSES set aside, so that it leaves their ends to the cells on the port nets
proc with_port_hold_aside {classes script} {
  set ports [lmap entry [dict values [hold_input_ports $classes]] {lindex $entry 1}]
  set_false_path -hold -from $ports
  set status [catch {uplevel 1 $script} result options]
  unset_path_exceptions -hold -from $ports
  return -options $options $result
}
