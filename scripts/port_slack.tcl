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

# worst hold path from each input port at each corner
set mode $::env(PORT_MODE)
set output [open $::env(PORT_OUT) w]
puts $output "# hold slack of each input port ($database, extracted, [file tail $::env(PORT_SDC)]), written by scripts/port_slack.tcl"
puts $output "# mode\tcorner\tport\tslack\tendpoint\tdelay cells"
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
    puts $output [format "%s\t%s\t%s\t%.2f\t%s\t%d" $mode $corner $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] $cells]
    incr rows
  }
}
close $output
puts "port_slack: $rows port and corner pairs in $mode mode at [join $corners {, }]"
if {$rows == 0} {
  error "port_slack: no hold path from an input port"
}
