read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_PROBE)
link_design views_probe

set block [get_cells u_block]
set model [sta::find_liberty_cell [get_property $block ref_name]]
puts "probe: library [get_name [get_libs *]] cell [get_property $block ref_name] pins [llength [get_pins -of_objects $block]]"

# clocks of each port, from the model's own checks and arcs
set inputs {}
set outputs {}
foreach arcs [$model timing_arc_sets] {
  set from [$arcs from]
  if {$from eq "NULL"} {
    continue
  }
  switch -- [$arcs role] {
    setup - hold {
      dict set inputs [[$arcs to] name] [$from name] 1
    }
    "Reg Clk to Q" {
      dict set outputs [[$arcs to] name] [$from name] 1
    }
  }
}
set clocks [lsort -unique [concat {*}[lmap {port found} [concat $inputs $outputs] {dict keys $found}]]]

# Every clock is propagated, so the arcs keep the block's clock latency. With one period for both
# clocks, each check's value is the required time less the period.
set period $::env(VIEWS_PERIOD)
foreach clock $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $::env(VIEWS_LOAD) [all_outputs]
dict for {port found} $inputs {
  foreach clock [dict keys $found] {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}
dict for {port found} $outputs {
  foreach clock [dict keys $found] {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}
puts "probe: clocks $clocks period $period inputs [dict size $inputs] outputs [dict size $outputs]"

# one line an end: label, clock, kind, port, required, arrival
proc report_ends {path_delay label} {
  with_output_to_variable text [list report_checks -path_delay $path_delay -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 3]
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^(?:max_delay/setup|min_delay/hold) group (\S+)} $line -> group]} {
      continue
    }
    if {[regexp {^(\S+) \((output|\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> end kind required arrival]} {
      set port [regsub {^u_block/} $end {}]
      puts "probe: $label $group [expr {$kind eq "output" ? "output" : "input"}] $port $required $arrival"
    }
  }
}
report_ends max max
report_ends min min

# An ideal clock at the pin takes the block's own insertion out of every arc.
unset_propagated_clock [all_clocks]
report_ends max ideal
