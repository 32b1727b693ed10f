source flow/settings.tcl
source $::env(TECH)

set routed $::env(RC_ROUTED)
set out $::env(RC_OUT)
set count [expr {[info exists ::env(RC_ENDPOINTS)] ? $::env(RC_ENDPOINTS) : 200}]
file mkdir $out

read_db $routed
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the kit's cut resistance, as the routed stages extract
set channel [open [file join [file dirname $::tech_rcx_rules] setRC.tcl]]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]]
close $channel
if {[llength $cuts] == 0} {
  error "rc_extract: no cut resistance in the kit's setRC.tcl"
}
foreach {- cut resistance} $cuts {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $resistance}]
}

# geometry before extraction, which drops the router's patches
write_def $out/routed.def
extract_parasitics -ext_model_file $::tech_rcx_rules
write_spef $out/routed.spef
foreach corner $route(corners) {
  read_spef -corner $corner $out/routed.spef
}
puts [format "rc_extract: %s, worst setup slack %.1f ps at ss" $routed [sta::worst_slack -max -corner ss]]

# worst endpoints by extracted setup slack at ss
set paths [find_timing_paths -path_delay max -corner ss -group_path_count [expr {4 * $count}] \
  -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  set slack [get_property $path slack]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
set rows [lsort -real -index 1 [lmap {name slack} $worst {list $name $slack}]]
if {[llength $rows] < $count} {
  error "rc_extract: only [llength $rows] constrained endpoints, $count wanted"
}
set channel [open $out/endpoints.tsv w]
puts $channel "# worst $count setup endpoints at ss on extracted wires of $routed, written by scripts/rc_extract.tcl"
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  puts $channel [format "%s\t%.3f" [lindex $row 0] [lindex $row 1]]
}
close $channel
puts "rc_extract: $count endpoints written to $out/endpoints.tsv"
