source flow/settings.tcl
source $::env(TECH)

set database $::env(STAGE_DB)
set spef $::env(STAGE_SPEF)
set out $::env(STAGE_OUT)
set clock core_clk

read_db $database
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $route(corners) {
  read_spef -corner $corner $spef
}

# clock gates of the kit, found by their gated output
source scripts/stage_margin.tcl
set gates [clock_gate_cells]
if {[llength $gates] == 0} {
  error "stage_clock_gates: no clock gate in $database"
}

# late rising arrival at ss, as the setup check at a gate enable sees its capture edge
proc rise_arrival {pin} {
  with_output_to_variable report [list report_arrival -scene ss -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    return $late
  }
  error "stage_clock_gates: no rising core_clk arrival at [get_full_name $pin]"
}

# registers of core_clk, gates and macros left out
# The database escapes the brackets in a name and the timer does not.
set gate_names [lmap gate $gates {$gate getName}]
set timer_names [lmap name $gate_names {string map {\\ {}} $name}]
set registers {}
set slews {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set cell [get_full_name [$pin instance]]
  if {$cell in $timer_names || [get_property [$pin instance] is_macro]} {
    continue
  }
  lappend registers [rise_arrival $pin]
  lappend slews [get_property $pin slew_max_rise]
}
if {[llength $registers] == 0} {
  error "stage_clock_gates: no register of $clock"
}
set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
set mean_slew [expr {[tcl::mathop::+ {*}$slews] / double([llength $slews])}]

set output [open $out w]
puts $output "# advance of each clock gate's clock pin on the mean register arrival of $clock at ss, and the"
puts $output "# registers' mean rising clock slew ($database, extracted), written by scripts/stage_clock_gates.tcl"
puts $output [format "# registers\t%d\t%.3f\t%.3f" [llength $registers] $mean $mean_slew]
foreach name $gate_names {
  set arrival [rise_arrival [get_pins $name/CLK]]
  puts $output [format "%s\t%.3f\t%.3f" $name $arrival [expr {$mean - $arrival}]]
}
close $output
puts [format "stage_clock_gates: %d gates, %d registers at a mean arrival of %.1f ps and a mean slew of %.1f ps" \
  [llength $gate_names] [llength $registers] $mean $mean_slew]
