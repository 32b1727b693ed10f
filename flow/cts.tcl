source flow/settings.tcl
source $::env(TECH)
source flow/repair.tcl
source flow/hold.tcl
read_db $results/place.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
read_sdc $::env(SDC)
source scripts/stage_margin.tcl
add_setup_uncertainty core_clk [stage_margin cts]

set block [ord::get_db_block]
file mkdir $results/reports

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a net, through buffers and inverters but not through clock gates
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# structures placement built
source flow/structures.tcl
set kept_before [kept_structures]

# clock wires
set_wire_rc -clock -layer $cts(wire_layer)

# macro clock pins
# The tree builder would put the memories on a macro tree of their own, which reached them well before the
# registers. They leave the clock here and get a buffer on the register tree once it stands.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [tree_root $net] in $clock_ports} {
      dict set macro_clocks $iterm [tree_root $net]
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $macro_clocks] macro clock pins held off the tree"

# trees
clock_tree_synthesis -buf_list $::tech_clock_buffers -root_buf $::tech_clock_root_buffer \
  -max_skew $cts(max_skew) -max_slew $cts(max_slew) -sink_clustering_size $cts(cluster_size) \
  -apply_ndr $cts(ndr)
report_cts -out_file $results/reports/cts.rpt

# small gated clocks
# A gate of a few registers may be left driving them straight, with no tree cell, so each such
# net gets one buffer.
set mended 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers > 0 && $registers <= $cts(small_gate)} {
    set name [$inst getName]
    insert_buffer -net [$net getName] -buffer_cell [lindex $::tech_clock_buffers 0] \
      -buffer_name clock_gate_buffer_$mended -net_name clock_gate_net_$mended
    puts "cts: buffer behind $name, which drives $registers registers straight"
    incr mended
  }
}
puts "cts: $mended small gated clocks given a buffer"

# macro clock pins onto the register tree
# Each memory gets a copy of the nearest leaf buffer of its own clock, fed from that buffer's input,
# so its pin sees about the same latency as the registers beside it.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    continue
  }
  set root [tree_root $output]
  if {$root eq "NULL" || $root ni $clock_ports} {
    continue
  }
  set flops 0
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential] && [$load findITerm GCLK] eq "NULL"} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops > 0 && $others == 0} {
    dict lappend leaves $root $inst
  }
}
set index 0
dict for {iterm root} $macro_clocks {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set nearest NULL
  set best Inf
  foreach leaf [dict get $leaves $root] {
    lassign [centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  $iterm connect $feed
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -load_pins [list [get_pins [$macro getName]/[[$iterm getMTerm] getName]]] \
    -buffer_cell [[$nearest getMaster] getName] -location $location \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
  puts [format "cts: %s/%s on %s, beside leaf %s, %.1f um away" [$macro getName] [[$iterm getMTerm] getName] \
    [$feed getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
add_setup_uncertainty core_clk [stage_margin cts]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# repair
detailed_placement
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_setup $cts(setup_margin)
source flow/hold_allowance.tcl
refit_input_ports [array get hold_ports] $cts(port_hold_target) $cts(port_hold_room) $results/reports/cts_port_refit.tsv
estimate_parasitics -placement
pad_hold_branches $cts(hold_margin) $cts(hold_room) hold_branch 4 0
estimate_parasitics -placement
with_port_hold_aside [array get hold_ports] {repair_hold $cts(hold_margin)}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_kept_structures cts $kept_before [kept_structures]

# figures
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/cts_electrical.rpt
report_design_area

write_db $results/cts.odb
write_def $results/cts.def
