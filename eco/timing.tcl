source flow/settings.tcl
source eco/settings.tcl
source $::env(TECH)
set layout $::env(ECO_TIMING_LAYOUT)
set mode $::env(ECO_TIMING_MODE)
read_db $layout/final.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# the whole block in one mode at ss and ff, as the repair stage extracts it, and the paths through the patch
set channel [open [file join [file dirname $::tech_rcx_rules] setRC.tcl]]
foreach {- cut resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $resistance}]
}
close $channel
set out $::env(ECO_TIMING_OUT)
file mkdir $out
extract_parasitics -ext_model_file $::tech_rcx_rules
write_spef $out/$mode.spef
foreach corner $route(corners) {
  read_spef -corner $corner $out/$mode.spef
}

proc worst {delay corner args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  return [expr {$slacks eq {} ? "none" : [format %.1f [tcl::mathfunc::min {*}$slacks]]}]
}

set patch [get_pins -quiet -of_objects [get_cells -quiet [list $::env(ECO_PREFIX)* $::env(ECO_REGISTERS)]]]
set through [expr {[llength $patch] > 0 ? [list -through $patch] : {}}]
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock > $out/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock > $out/${mode}_${corner}_hold.rpt
  set line [format "eco timing: %s %s, %s, setup %s ps, hold %s ps" [file tail $layout] $mode $corner \
    [worst max $corner] [worst min $corner]]
  if {$through ne {}} {
    append line [format "; through the patch setup %s ps, hold %s ps" [worst max $corner {*}$through] [worst min $corner {*}$through]]
  }
  puts $line
}
