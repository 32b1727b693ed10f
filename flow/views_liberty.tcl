source flow/settings.tcl

set tech_dir [file dirname $::env(TECH)]
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
if {$corner ni {ss tt ff}} {
  error "views: VIEWS_CORNER must be ss, tt or ff, not '$corner'"
}

proc list_file {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] "\n"] {expr {$line eq "" || [string match #* $line] ? [continue] : $line}}]
  close $channel
  return $lines
}

# one corner
# The technology set-up loads the slow and fast corners together. With both loaded the fast model gets
# the slow clock-to-output, so only this corner's libraries are read here.
# the release layout, or the changed block's where make names another
read_db $::env(VIEWS_LAYOUT)/final.odb
foreach lib [list_file $tech_dir/lib_$corner.txt] {
  read_liberty $lib
}

# parasitics and the hand-off constraints
read_spef $views/$design.spef
set sdc $views/$design.sdc
read_sdc $sdc

# the top times the models with OpenSTA
source_timing_hook

# model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The reset ports are bounded with the clock latency ignored, which a setup arc against the block's
# clock pin cannot express, so their arcs are also written with ideal clocks for the splice after this.
# The ideal clocks keep the tree's slew at the registers that the resets reach, since the recovery time
# depends on it (17.3 ps at a sharp edge against 25.4 ps at SS).
set channel [open $sdc]
set text [read $channel]
close $channel
set slews {}
foreach command [split [string map [list "\\\n" " "] $text] "\n"] {
  if {![regexp {^set_max_delay -ignore_clock_latency\s+-from (.*) [0-9.]+$} $command -> sources]} {
    continue
  }
  foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $sources] {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      foreach pin [get_pins -of_objects [[get_property $path endpoint] instance]] {
        if {[get_property $pin is_register_clock]} {
          set clock [get_name [get_property $pin clocks]]
          set slew [get_property $pin slew_max]
          dict set slews $clock [expr {[dict exists $slews $clock] ? max($slew, [dict get $slews $clock]) : $slew}]
        }
      }
    }
  }
}
unset_propagated_clock [all_clocks]
dict for {clock slew} $slews {
  set_clock_transition $slew [get_clocks $clock]
  puts [format "views: %s %s clock slew %.1f ps at the reset registers" $corner $clock $slew]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_${corner}_ideal.lib
set_propagated_clock [all_clocks]

# budget references
set seen {}
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[dict exists $seen $clock $pin]} {
    continue
  }
  dict set seen $clock $pin 1
  with_output_to_variable arrival [list report_arrival [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival -> early late]} {
    error "views: no rising $clock arrival at the reference pin $pin"
  }
  puts [format "views: %s %s budget reference %s, clock arrival %.2f to %.2f ps" $corner $clock $pin $early $late]
}
if {![dict size $seen]} {
  error "views: $sdc has no port delay with a reference pin"
}

# port paths on the macros
# The macros have a typical view only. A port arc whose worst path starts or ends at one rests on it.
foreach side {max min} {
  set paths [concat \
    [find_timing_paths -path_delay $side -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]]
  set on_macros 0
  foreach path $paths {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![$pin is_top_level_port] && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        incr on_macros
      }
    }
  }
  puts "views: $corner $side, $on_macros of [llength $paths] port paths start or end at a macro"
}
