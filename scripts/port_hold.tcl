source flow/settings.tcl
source $::env(TECH)

set database $::env(HOLD_DB)
read_db $database
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $route(corners) {
  read_spef -corner $corner $::env(HOLD_SPEF)
}

# late rising arrival at ff of a register's clock pin
proc late_arrival {pin} {
  with_output_to_variable report [list report_arrival -scene ff -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $report -> clock late]} {
    return $late
  }
  return {}
}

# every hold path from an input port to a register, with its capture clock against its reference launch
set output [open $::env(HOLD_OUT) w]
puts $output "# hold paths from input ports at ff ($database, extracted), written by scripts/port_hold.tcl"
puts $output "# port\tendpoint\tslack\tcapture\tlaunch"
set count 0
set unread 0
foreach port [get_ports -filter "direction == input"] {
  foreach path [find_timing_paths -from $port -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [$end instance]]/CLK]
    if {$clock_pin eq {}} {
      continue
    }
    set capture [late_arrival $clock_pin]
    if {$capture eq {}} {
      incr unread
      continue
    }
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    puts $output [format "%s\t%s\t%.3f\t%.3f\t%.3f" [get_full_name $port] [get_full_name $end] [get_property $path slack] $capture $launch]
    incr count
  }
}
close $output
puts "port_hold: $count hold paths from input ports to registers, $unread without a readable clock arrival"
if {$count == 0 || $unread > 0} {
  error "port_hold: $unread registers without a readable clock arrival, $count paths"
}
