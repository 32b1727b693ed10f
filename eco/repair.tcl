source flow/settings.tcl
source eco/settings.tcl
source $::env(TECH)
source flow/repair.tcl
source flow/hold.tcl
read_db $eco(results)/eco_route.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]
source eco/cells.tcl
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $eco(results)
file mkdir $results/reports

# cut resistance of the kit for extraction, as in the base's routed stages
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

# ends short of their hold margin anywhere in the block, a wider one behind input ports
proc short_of_hold {} {
  global eco
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner ff -slack_max $eco(port_hold_margin) -group_path_count 100000 \
      -endpoint_path_count 1] {
    set margin [expr {[[get_property $path startpoint] is_top_level_port] ? $eco(port_hold_margin) : $eco(hold_margin)}]
    if {[get_property $path slack] < $margin} {
      lappend pins [get_property $path endpoint]
    }
  }
  return $pins
}

proc misses {} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  return [list [sta::worst_slack -max] [sta::worst_slack -min] $electrical [llength [short_of_hold]]]
}

proc worst {delay corner args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  return [expr {$slacks eq {} ? "none" : [format %.1f [tcl::mathfunc::min {*}$slacks]]}]
}

# the whole block, and the paths through the patch's cells
proc report_stage {name} {
  global results
  set patch [get_pins -of_objects [get_cells [list $eco(prefix)* $eco(registers)]]]
  puts [format "eco repair: %s, whole block setup %s ps at ss, hold %s ps at ff; through the patch setup %s ps, hold %s ps" \
    $name [worst max ss] [worst min ff] [worst max ss -through $patch] [worst min ff -through $patch]]
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock > $results/reports/eco_${name}_setup.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock > $results/reports/eco_${name}_hold.rpt
  report_checks -path_delay max -corner ss -through $patch -group_path_count 10 -format full_clock \
    > $results/reports/eco_${name}_patch_setup.rpt
  report_checks -path_delay min -corner ff -through $patch -group_path_count 10 -format full_clock \
    > $results/reports/eco_${name}_patch_hold.rpt
}

# The change gives back none of the base's setup slack, as this stage times release 1.2 (eco_base.timing).
set channel [open $results/eco_base.timing]
set base [string map {\n " "} [read $channel]]
close $channel
set setup_aim [expr {max($eco(setup_margin), [dict get $base setup])}]
puts [format "eco repair: release 1.2 times at %.1f ps setup, %.1f ps hold; the setup aim is %.1f ps" \
  [dict get $base setup] [dict get $base hold] $setup_aim]

write_db $results/eco_repair.odb
read_routed_parasitics eco_repair_before
lassign [misses] setup hold electrical short
report_stage before
puts [format "eco repair: before, %d ends short of the hold margin, %d electrical violations" $short $electrical]

set rounds 0
set added {}
set removed_fillers {}
set resized {}
while {($setup < $setup_aim || $short > 0 || $electrical > 0) && $rounds < $eco(rounds)} {
  incr rounds
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental

  # Start cells keep their size and place, so repairs add cells only.
  set kept [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}}]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  if {$electrical > 0} {
    repair_design
  }
  if {$setup < $setup_aim} {
    repair_setup $setup_aim
  }
  foreach inst $kept {
    $inst setDoNotTouch 0
  }

  # Where adding cells leaves setup short of the aim, a start cell on the worst paths takes the next drive
  # strength if it fits in place, and keeps it only if its path gains.
  if {[sta::worst_slack -max] < $setup_aim} {
    foreach path [find_timing_paths -path_delay max -corner ss -slack_max $setup_aim -group_path_count 40 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {![dict exists $before [$inst getName]] || [dict exists $resized [$inst getName]] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        set old [$inst getMaster]
        set stronger [stronger_master $old]
        if {$stronger eq "NULL"} {
          continue
        }
        set slack [get_property [lindex [find_timing_paths -to $end -path_delay max -corner ss] 0] slack]
        set taken [resize_in_place $inst $stronger]
        if {$taken eq -1} {
          puts "eco repair: [$inst getName] has no room in place for [$stronger getName]"
          continue
        }
        set gained [expr {[get_property [lindex [find_timing_paths -to $end -path_delay max -corner ss] 0] slack] - $slack}]
        if {$gained < 1.0} {
          puts [format "eco repair: %s as %s gains %+.1f ps, and stays as it was" [$inst getName] [$stronger getName] $gained]
          set location [$inst getLocation]
          $inst swapMaster $old
          $inst setLocation {*}$location
          restore_fillers $taken
          continue
        }
        dict set resized [$inst getName] [list [$old getName] [$stronger getName]]
        # its pins moved, so its nets are routed again
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        lappend removed_fillers {*}[lmap filler $taken {lrange $filler 0 1}]
        puts [format "eco repair: %s from %s to %s in place, %+.1f ps at %s" [$inst getName] [$old getName] \
          [$stronger getName] $gained [get_full_name $end]]
        if {[sta::worst_slack -max] >= $setup_aim} {
          break
        }
      }
      if {[sta::worst_slack -max] >= $setup_aim} {
        break
      }
    }
  }

  # one delay cell for each short end, on the branch of its short path, as the base's ECO stage does
  set count 0
  foreach pin [short_of_hold] {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner ff -group_path_count 1] 0]
    set target [expr {[[get_property $path startpoint] is_top_level_port] ? $eco(port_hold_margin) : $eco(hold_margin)}]
    set need [expr {$target - [get_property $path slack]}]
    set branch [hold_branch_pin $path [expr {2.0 * $need + 5.0}] $eco(setup_room)]
    if {$branch eq {}} {
      puts "eco repair: [get_full_name $pin] is short of hold and has no setup slack to give"
      continue
    }
    set name "$eco(prefix)hold_${rounds}_$count"
    insert_buffer -load_pins [list $branch] -buffer_cell [lindex $::tech_hold_buffers 0] -buffer_name $name -net_name $name
    incr count
  }

  set new [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
  lappend added {*}[lmap inst $new {$inst getName}]
  lappend removed_fillers {*}[place_new_cells $new]
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::tech_route_bottom -top_routing_layer $::tech_route_top \
    -output_drc $results/reports/eco_repair_drc.rpt -verbose 1
  set report [open $results/reports/eco_repair_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  write_db $results/eco_repair.odb

  read_routed_parasitics eco_repair_round_$rounds
  lassign [misses] setup hold electrical short
  puts [format "eco repair: round %d, %d cells added, %d routing violations, setup %.1f ps, hold %.1f ps, %d ends short of the hold margin, %d electrical violations" \
    $rounds [llength $new] $violations $setup $hold $short $electrical]
  if {$violations > 0} {
    error "eco repair: detailed routing left $violations violations"
  }
}
report_stage after
puts "eco repair: $rounds rounds, [llength $added] cells added"

set channel [open $results/eco_repair.added w]
foreach name $added {
  puts $channel $name
}
close $channel
set channel [open $results/eco_repair.resized w]
dict for {name masters} $resized {
  puts $channel [join [list $name {*}$masters] \t]
}
close $channel
set channel [open $results/eco_repair.fillers w]
foreach item $removed_fillers {
  puts $channel [join $item \t]
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/eco_repair_electrical.rpt
