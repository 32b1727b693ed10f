source flow/settings.tcl
source $::env(TECH)

set database $::env(WORST_DB)
read_db $database
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $route(corners) {
  read_spef -corner $corner $::env(WORST_SPEF)
}

# the worst setup paths at ss, one an endpoint, with the delay cells on each
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 10}]
set output [open $::env(WORST_OUT) w]
puts $output "# worst setup paths at ss ($database, extracted), written by scripts/worst_paths.tcl"
puts $output "# slack\tstartpoint\tendpoint\tdelay cells (instance master delay)"
set rows {}
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set delays {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [get_property $pin instance]
      set master [get_property $cell ref_name]
      if {[string match HB* $master] && $previous ne {}} {
        lappend delays [format "%s %s %.1f" [get_full_name $cell] $master [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  lappend rows [list [get_property $path slack] [join [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $delays {; }]] \t]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
  puts $output [lindex $row 1]
}
close $output
puts "worst_paths: [expr {$count}] worst setup endpoints written to $::env(WORST_OUT)"
