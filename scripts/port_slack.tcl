source flow/settings.tcl

proc list_file {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] "\n"] {expr {$line eq "" || [string match #* $line] ? [continue] : $line}}]
  close $channel
  return $lines
}

# libraries of the corners asked for
set tech_dir [file dirname $::env(TECH)]
set corners $::env(PORT_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach file [list_file $tech_dir/lib_$corner.txt] {
    read_liberty -corner $corner $file
  }
}

set database $::env(PORT_DB)
read_db $database
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(PORT_SPEF)
}

# delay cells of hold repair on the port's own net, up to the first other cell
proc port_delay_cells {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set cells 0
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(port_hold|hold|eco_hold)} [$inst getName]]} {
        incr cells
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $cells
}

# delay cells of hold repair after the tree on a path, beside the port's own net
proc later_delay_cells {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_name [get_property $pin instance]]
    if {[regexp {^(hold|eco_hold)} $cell]} {
      dict set names $cell 1
    }
  }
  return [dict size $names]
}

# worst hold path from each input port at each corner
set mode $::env(PORT_MODE)
set output [open $::env(PORT_OUT) w]
puts $output "# hold slack of each input port ($database, extracted, [file tail $::env(PORT_SDC)]), written by scripts/port_slack.tcl"
puts $output "# mode\tcorner\tport\tslack\tendpoint\tdelay cells\tdelay cells after the tree"
set rows 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set cells [port_delay_cells $name]
  foreach corner $corners {
    set paths [find_timing_paths -from $port -path_delay min -corner $corner -group_path_count 1]
    if {$paths eq {}} {
      continue
    }
    set path [lindex $paths 0]
    puts $output [format "%s\t%s\t%s\t%.2f\t%s\t%d\t%d" $mode $corner $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] $cells [later_delay_cells $path]]
    incr rows
  }
}
close $output
puts "port_slack: $rows port and corner pairs in $mode mode at [join $corners {, }]"

# worst setup path from each class of input port at ss, with the delay cells on it
if {"ss" in $corners && [info exists ::env(PORT_CLASSES)]} {
  foreach class $::env(PORT_CLASSES) {
    lassign [split $class =] name pattern
    set paths [find_timing_paths -from [get_ports $pattern -filter "direction == input"] -path_delay max -corner ss \
      -group_path_count 1]
    if {$paths eq {}} {
      puts "port_slack: $mode, worst setup at ss from the $name ports: no path"
      continue
    }
    set path [lindex $paths 0]
    set delays {}
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cell [get_property $pin instance]
        if {[string match HB* [get_property $cell ref_name]] && $previous ne {}} {
          lappend delays [format "%s %s %.1f" [get_full_name $cell] [get_property $cell ref_name] [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    puts [format "port_slack: %s, worst setup at ss from the %s ports: %+.1f ps, %s to %s%s" $mode $name \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [expr {$delays eq {} ? "" : ", [join $delays {; }]"}]]
  }
}
if {$rows == 0} {
  error "port_slack: no hold path from an input port"
}
