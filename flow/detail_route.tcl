source flow/settings.tcl
source $::env(TECH)
read_db $results/global_route.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

file mkdir $results/reports

# detailed route
set_routing_layers -signal $::tech_route_bottom-$::tech_route_top -clock $::tech_clock_bottom-$::tech_route_top
detailed_route -bottom_routing_layer $::tech_route_bottom -top_routing_layer $::tech_route_top \
  -output_drc $results/reports/detail_route_drc.rpt -verbose 1

# fill
# The set-up names the fill cells of one threshold flavour, and a gap needs those of its neighbours'
# implant, so each is taken in every flavour that the libraries hold.
set fillers {}
foreach name $::tech_fill_cells {
  regsub {_[A-Z]+$} $name {} base
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match ${base}_* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose

# checks
set antenna_violations [check_antennas -report_file $results/reports/detail_route_antennas.rpt]
set report [open $results/reports/detail_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "detailed route: $violations violations, $antenna_violations antenna violations"

write_db $results/detail_route.odb
write_def $results/detail_route.def

# timing on extracted wires
# Extraction drops the router's patches, so the database is written before it. The set-up leaves 1 to
# 2 ohm on each cut, so the kit's values (6.3 to 17.2 ohm) are read from the platform's RC script.
set channel [open [file join [file dirname $::tech_rcx_rules] setRC.tcl]]
foreach {- cut resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $resistance}]
}
close $channel
extract_parasitics -ext_model_file $::tech_rcx_rules
write_spef $results/detail_route.spef
foreach corner $route(corners) {
  read_spef -corner $corner $results/detail_route.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts [format "detailed route: worst setup slack %.1f ps, worst hold slack %.1f ps on extracted wires" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {slew capacitance fanout} \
  > $results/reports/detail_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock > $results/reports/detail_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/detail_route_electrical.rpt
report_design_area
