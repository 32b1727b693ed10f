source flow/settings.tcl

proc list_file {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] "\n"] {expr {$line eq "" || [string match #* $line] ? [continue] : $line}}]
  close $channel
  return $lines
}

# slow and fast libraries in one session
set tech_dir [file dirname $::env(TECH)]
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach file [list_file $tech_dir/lib_$corner.txt] {
    read_liberty -corner $corner $file
  }
}

read_db $::env(RESET_DB)
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(RESET_SPEF)
}

# The reset reaches the ports through the clear pin of a synchronizer flop, and the timer follows clear
# pins only when told to.
set sta_preset_clear_arcs_enabled 1

set failed 0
set worst {}
foreach port $::env(RESET_OUTPUTS) {
  foreach corner $corners {
    set paths [find_timing_paths -from [get_ports core_rst_n] -to [get_ports $port] -path_delay max -corner $corner \
      -group_path_count 1]
    if {$paths eq {}} {
      puts "reset_ports: $port at $corner: no timed path from core_rst_n"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts [format "reset_ports: %s at %s: arrival %.1f ps, slack %.1f ps" $port $corner $arrival $slack]
    if {$slack < 0} {
      incr failed
    }
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $port $corner $arrival]
    }
  }
}

set checked [expr {2 * [llength $::env(RESET_OUTPUTS)]}]
if {$failed > 0} {
  puts "reset_ports: FAIL, $failed of $checked port and corner pairs without a met path from core_rst_n ($::env(RESET_MODE))"
  exit 1
}
puts [format "reset_ports: PASS, %d port and corner pairs from core_rst_n met (%s), worst %s at %s, arrival %.1f ps, slack %.1f ps" \
  $checked $::env(RESET_MODE) [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] [lindex $worst 0]]
