source flow/settings.tcl
source $::env(TECH)

set stage $::env(STAGE)
set database $::env(STAGE_DB)
set endpoints $::env(STAGE_ENDPOINTS)
set out $::env(STAGE_OUT)
set margin [expr {[info exists ::env(STAGE_MARGIN)] ? $::env(STAGE_MARGIN) : 0}]
if {$stage ni {place cts global_route}} {
  error "stage_slack: unknown stage $stage"
}

read_db $database
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook

# timing as the stage sees it at its end
if {$stage eq "place"} {
  read_sdc $::env(SDC)
  set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
source scripts/stage_margin.tcl
add_setup_uncertainty core_clk $margin
if {$stage eq "place"} {
  model_placement_clock $::env(STAGE_ADVANCES)
}
if {$stage eq "cts"} {
  set_wire_rc -clock -layer $cts(wire_layer)
}
# A routed database is given global routes of its own, so that the estimate of global route can be
# compared with extraction on the same cells.
if {$stage eq "global_route" && [info exists ::env(STAGE_ROUTE_AGAIN)]} {
  set_routing_layers -signal $::tech_route_bottom-$::tech_route_top -clock $::tech_clock_bottom-$::tech_route_top
  dict for {layers adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_iterations $route(congestion_iterations) -allow_congestion
}
if {$stage eq "global_route"} {
  source scripts/rc_gr_correction.tcl
  global_route_estimate flow/gr_length_table.csv [file dirname $out]
} else {
  estimate_parasitics -placement
}
puts [format "stage_slack: %s with %.1f ps added uncertainty, worst setup slack %.1f ps at ss" \
  $stage $margin [sta::worst_slack -max -corner ss]]

# each listed endpoint by its exact name
set input [open $endpoints]
set output [open $out w]
puts $output "# setup slack at ss at the end of $stage ($database, $margin ps added uncertainty), written by scripts/stage_slack.tcl"
set missing 0
foreach line [split [read $input] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex [split $line \t] 0]
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  set found [lmap object $objects {expr {[get_full_name $object] eq $name ? $object : [continue]}}]
  set slack missing
  if {[llength $found] == 1} {
    set paths [find_timing_paths -to [lindex $found 0] -path_delay max -corner ss -group_path_count 1]
    if {$paths eq {}} {
      set slack unconstrained
    } else {
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      set slack [format %.3f $slack]
    }
  }
  if {![string is double $slack]} {
    incr missing
  }
  puts $output "$name\t$slack"
}
close $input
close $output
puts "stage_slack: $missing endpoints not found or not constrained in $stage"

# the same endpoints' paths, cell by cell
if {[info exists ::env(STAGE_PATHS)]} {
  source scripts/stage_paths.tcl
  write_stage_paths $endpoints $::env(STAGE_PATHS) [expr {[info exists ::env(STAGE_FROM)] ? $::env(STAGE_FROM) : {}}]
}
