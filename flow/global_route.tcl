source flow/settings.tcl
source $::env(TECH)
source flow/repair.tcl
source flow/hold.tcl
source flow/hold_allowance.tcl
read_db $results/cts.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source scripts/stage_margin.tcl
add_setup_uncertainty core_clk [stage_margin global_route]
source scripts/rc_gr_correction.tcl

file mkdir $results/reports
source flow/structures.tcl
set kept_before [kept_structures]

# routing layers
set_routing_layers -signal $::tech_route_bottom-$::tech_route_top -clock $::tech_clock_bottom-$::tech_route_top
dict for {layers adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# global route
# Without -allow_congestion the route stops with an error where an edge needs more tracks than it has.
# Edges over the adjusted capacity that still have free tracks are counted below and let pass.
global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $results/reports/global_route_first.rpt

# estimate
# Each layer's values are scaled by its routed length over its global-route length, because global
# routes are some 10% longer than the routed wires and lie on other layers. Clock nets have their own
# rows and factors, since they carry less capacitance per um and route longer on M6 and M7.
# set_layer_rc also writes the database's layers, which the routers read, so both see the set-up's values.
global_route_estimate flow/gr_length_table.csv $results/global_route_estimate
puts [format "global route: worst setup slack %.1f ps, worst hold slack %.1f ps before repair" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# repair on global routes
global_route -start_incremental
repair_design
repair_setup $route(setup_margin)
pad_hold_branches [expr {$route(hold_margin) + $route(hold_beyond)}] $route(hold_room) hold_branch 4 0
with_port_hold_aside [array get hold_ports] {repair_hold $route(hold_margin) $route(hold_beyond)}
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
report_kept_structures "global route" $kept_before [kept_structures]

# final global route
# The incremental update after repair can leave a few edges over the adjusted capacity, which a full
# route of the repaired netlist clears. Its markers stay in the database and would be reported again.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $results/reports/global_route_congestion.rpt
estimate_layer_values
global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $results/reports/global_route_congestion.rpt
estimate_layer_values flow/gr_length_table.csv
set overflow 0
if {[file exists $results/reports/global_route_congestion.rpt]} {
  set report [open $results/reports/global_route_congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "global route: $overflow gcell edges over the adjusted capacity, none short of tracks"

# hold after the full route
# The full route moves hold by up to some 20 ps from the incremental one, clock arrivals included, so the
# ends that it leaves short of the margin are topped up once more on incremental routes.
global_route_estimate flow/gr_length_table.csv $results/global_route_estimate
set hold [sta::worst_slack -min]
if {$hold < $route(hold_margin)} {
  puts [format "global route: worst hold slack %.1f ps after the full route, topped up again" $hold]
  file delete $results/reports/global_route_top_up.rpt
  global_route -start_incremental
  pad_hold_branches [expr {$route(hold_margin) + $route(hold_beyond)}] $route(hold_room) hold_after_route 4 0
  with_port_hold_aside [array get hold_ports] {repair_hold $route(hold_margin) $route(hold_beyond)}
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/reports/global_route_top_up.rpt
  global_connect
  check_placement -verbose
  report_kept_structures "global route top-up" $kept_before [kept_structures]
  if {[file exists $results/reports/global_route_top_up.rpt]} {
    set report [open $results/reports/global_route_top_up.rpt]
    incr overflow [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts "global route: $overflow gcell edges over the adjusted capacity after the top-up"
}

# antennas
# The kit has no antenna rules and no diode cell, but a kit with them gets diodes here.
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {$diodes ne {}} {
  repair_antennas [lindex $diodes 0] -ratio_margin $route(antenna_margin)
  detailed_placement
  global_connect
}
set antenna_violations [check_antennas -report_file $results/reports/global_route_antennas.rpt]
puts "antennas: [llength $diodes] diode cells in the libraries, $antenna_violations violations on global routes"

# figures
global_route_estimate flow/gr_length_table.csv $results/global_route_estimate
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "global route: worst setup slack %.1f ps, worst hold slack %.1f ps after repair" $setup $hold]
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {slew capacitance fanout} \
  > $results/reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock > $results/reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/global_route_electrical.rpt
report_design_area

# set-up values for the detailed router
estimate_layer_values

write_guides $results/global_route.guide
write_db $results/global_route.odb
write_def $results/global_route.def

if {$setup < $route(wns_limit) || $hold < 0} {
  error [format "global route leaves setup at %.1f ps and hold at %.1f ps; detailed routing waits for %.0f ps and 0" \
    $setup $hold $route(wns_limit)]
}
