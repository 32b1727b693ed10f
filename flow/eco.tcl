source flow/settings.tcl
source $::env(TECH)
source flow/repair.tcl
source flow/hold.tcl
read_db $results/detail_route.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $results/reports

# cut resistance of the kit for extraction, as in the detailed route stage
set channel [open [file join [file dirname $::tech_rcx_rules] setRC.tcl]]
foreach {- cut resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $resistance}]
}
close $channel

proc read_routed_parasitics {name} {
  global results route
  extract_parasitics -ext_model_file $::tech_rcx_rules
  write_spef $results/$name.spef
  foreach corner $route(corners) {
    read_spef -corner $corner $results/$name.spef
  }
}

proc misses {} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  return [list [sta::worst_slack -max] [sta::worst_slack -min] $electrical [llength [short_of_hold]]]
}

# ends short of their hold margin, a wider one behind input ports
proc short_of_hold {} {
  global eco
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $eco(port_hold_margin) -group_path_count 10000 -endpoint_path_count 1] {
    set margin [expr {[[get_property $path startpoint] is_top_level_port] ? $eco(port_hold_margin) : $eco(hold_margin)}]
    if {[get_property $path slack] < $margin} {
      lappend pins [get_property $path endpoint]
    }
  }
  return $pins
}

proc fill_cells {} {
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
  return [lsort -unique $fillers]
}

# nets of an instance's signal pins
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# extraction drops the router's patches, so write the database first
write_db $results/eco.odb
write_def $results/eco.def
read_routed_parasitics eco_before
lassign [misses] setup hold electrical short
puts [format "eco: before, worst setup slack %.1f ps, worst hold slack %.1f ps, %d ends short of the hold margin, %d electrical violations" \
  $setup $hold $short $electrical]
report_checks -path_delay max -group_path_count 10 -format full_clock > $results/reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock > $results/reports/eco_before_hold.rpt

set rounds 0
set delay_count 0
while {($setup < $eco(setup_margin) || $short > 0 || $electrical > 0) && $rounds < $eco(rounds)} {
  incr rounds

  # cells and places before the edits
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$electrical > 0} {
    repair_design
  }
  if {$setup < $eco(setup_margin)} {
    repair_setup $eco(setup_margin)
  }

  # hold
  # Hold repair pads every end near the margin too, some thousand cells for a dozen short ends. One delay
  # cell for each short end is the smallest change. It goes on the branch of the short path, or in front
  # of the end where the end has setup slack to give.
  set delay_cell [lindex $::tech_hold_buffers 0]
  foreach pin [short_of_hold] {
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    set target [expr {[[get_property $path startpoint] is_top_level_port] ? $eco(port_hold_margin) : $eco(hold_margin)}]
    set need [expr {$target - [get_property $path slack]}]
    set branch [hold_branch_pin $path [expr {2.0 * $need + 5.0}] $eco(setup_room)]
    if {$branch eq {}} {
      puts "eco: [get_full_name $pin] is short of hold and has no setup slack to give"
      continue
    }
    insert_buffer -load_pins [list $branch] -buffer_cell $delay_cell \
      -buffer_name eco_hold_${rounds}_$delay_count -net_name eco_hold_${rounds}_$delay_count
    incr delay_count
  }

  # only new and resized cells move
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach net [signal_nets $inst] {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set added [llength [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]]
  puts "eco: round $rounds, $added cells added, [dict size $touched] nets rerouted"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $::tech_route_bottom -top_routing_layer $::tech_route_top \
    -output_drc $results/reports/eco_drc.rpt -verbose 1
  set report [open $results/reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  filler_placement [fill_cells]
  global_connect
  write_db $results/eco.odb
  write_def $results/eco.def

  read_routed_parasitics eco_round_$rounds
  lassign [misses] setup hold electrical short
  puts [format "eco: round %d, %d routing violations, worst setup slack %.1f ps, worst hold slack %.1f ps, %d ends short of the hold margin, %d electrical violations" \
    $rounds $violations $setup $hold $short $electrical]
  if {$violations > 0} {
    error "eco: detailed routing left $violations violations"
  }
}
puts "eco: $rounds rounds"

# figures
check_placement -verbose
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {slew capacitance fanout} \
  > $results/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock > $results/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/eco_electrical.rpt
report_design_area
