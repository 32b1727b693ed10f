set side $::env(VIEWS_TIMING_SIDE)
set corner $::env(VIEWS_TIMING_CORNER)
set design $::env(VIEWS_TIMING_DESIGN)

proc list_file {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] "\n"] {expr {$line eq "" || [string match #* $line] ? [continue] : $line}}]
  close $channel
  return $lines
}

# one corner's cell libraries
# The model session reads them too, so that the derates on the macros find their cells.
foreach lib [list_file $::env(VIEWS_TIMING_LIBS)] {
  read_liberty $lib
}

# the netlist as the top, or the model under a wrapper with the same ports
# A wrapper would carry the netlist too, but read_spef -path leaves the nets of the block's ports without
# parasitics, which takes about 10 ps of wire off the root of core_clk, so the flat side is read as its own top.
switch -- $side {
  flat {
    read_verilog $::env(VIEWS_TIMING_NETLIST)
    link_design $design
    read_spef $::env(VIEWS_TIMING_SPEF)
    set top $design
  }
  model {
    read_liberty $::env(VIEWS_TIMING_MODEL)
    read_verilog $::env(VIEWS_TIMING_WRAPPER)
    link_design views_top
    set top [get_property [get_cells u_block] ref_name]
    set library [get_name [get_property [get_lib_cells */$top] library]]
  }
  default {
    error "views_timing: VIEWS_TIMING_SIDE must be flat or model, not '$side'"
  }
}
puts "timing: side $side corner $corner block $top [expr {$side eq "model" ? "library $library" : "instances [llength [get_cells *]]"}]"

read_sdc $::env(VIEWS_TIMING_SDC)

# one line a port: direction, worst setup and hold slack, latest and earliest arrival at an output
proc output_arrivals {path_delay} {
  with_output_to_variable text [list report_checks -path_delay $path_delay -to [all_outputs] \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> port required arrival]} {
      dict set found $port $arrival
    }
  }
  return $found
}
set late [output_arrivals max]
set early [output_arrivals min]

# An input that drives nothing still reports its own delay as a slack, so it counts as untimed.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set net [get_nets -quiet [list $name]]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
  set words [list $direction loads $loads]
  foreach {label property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    set untimed [expr {abs($slack) > 1e20 || ($direction eq "input" && !$loads)}]
    lappend words $label [expr {$untimed ? "none" : [format %.3f $slack]}]
  }
  foreach {label arrivals} [list late $late early $early] {
    lappend words $label [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : "none"}]
  }
  puts "timing: port $name [join $words]"
}
puts "timing: done"
