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
read_db $results/final.odb
foreach lib [list_file $tech_dir/lib_$corner.txt] {
  read_liberty $lib
}

# parasitics and constraints
read_spef $views/$design.spef
set ::clock_tree_built 1
read_sdc $views/$design.sdc
set_propagated_clock [all_clocks]

# model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

foreach clock {core_clk cfg_clk} {
  puts [format "views: %s %s mean clock arrival at the registers %.1f ps" $corner $clock [mean_clock_arrival $clock]]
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
