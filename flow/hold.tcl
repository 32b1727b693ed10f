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
proc pad_input_ports {classes allowances ports registers target room {limit 6}} {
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
          -buffer_name port_hold_$added -net_name port_hold_$added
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

# pad_hold_branches MARGIN ROOM pads each end short of MARGIN at ff on the branch of its short path. A
# scan input is its own branch and is left to the router's hold repair.
# Paths are found again after every insertion, because an edit of the netlist retires the old ones.
proc pad_hold_branches {margin room {prefix hold_branch} {limit 4}} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner ff -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port] && [get_property $end lib_pin_name] in {SI SE}} {
      continue
    }
    if {[get_property $path slack] < $margin} {
      lappend ends [get_property $path endpoint]
    }
  }
  set added 0
  set left 0
  foreach end $ends {
    for {set step 0} {$step <= $limit} {incr step} {
      set path [lindex [find_timing_paths -to $end -path_delay min -corner ff -group_path_count 1] 0]
      set slack [get_property $path slack]
      if {$step > 0} {
        hold_cell_seen $cell [expr {$slack - $before}]
      }
      if {$slack >= $margin || $step == $limit} {
        break
      }
      set need [expr {$margin - $slack}]
      set pin [hold_branch_pin $path [expr {2.0 * $need + 5.0}] $room]
      if {$pin eq {}} {
        break
      }
      set cell [hold_cell_for $need]
      insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name ${prefix}_$added -net_name ${prefix}_$added
      incr added
      set before $slack
    }
    if {$slack < $margin} {
      incr left
    }
  }
  puts "hold branches: [llength $ends] ends short of $margin ps, $added delay cells, $left still short"
  return $added
}
