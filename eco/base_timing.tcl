source flow/settings.tcl
source eco/settings.tcl
source $::env(TECH)
read_db $eco(base)
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set results $eco(results)
file mkdir $results/reports

# release 1.2 timed as the repair stage times the changed block, for its aims and the record
set channel [open [file join [file dirname $::tech_rcx_rules] setRC.tcl]]
foreach {- cut resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $resistance}]
}
close $channel
extract_parasitics -ext_model_file $::tech_rcx_rules
write_spef $results/eco_base.spef
foreach corner $route(corners) {
  read_spef -corner $corner $results/eco_base.spef
}
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock > $results/reports/eco_base_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock > $results/reports/eco_base_hold.rpt
set channel [open $results/eco_base.timing w]
puts $channel [format "setup %.1f\nhold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel
puts [format "eco base: release 1.2, worst setup %.1f ps at ss, worst hold %.1f ps at ff" [sta::worst_slack -max] [sta::worst_slack -min]]
